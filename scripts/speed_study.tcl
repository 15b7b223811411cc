# ==========================================================================
# speed_study.tcl
# One level, mode and corner of a layout timed in detail
# ==========================================================================

set level  $::env(SPEED_LEVEL)
set mode   $::env(SPEED_MODE)
set corner $::env(SPEED_CORNER)
set out    $::env(SPEED_OUT)

file mkdir $out/paths
set records [open $out/records.tsv w]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

foreach lib $::env(SPEED_LIBS) {
  read_liberty $lib
}
if {$level eq "channel"} {
  read_verilog $::env(SPEED_CHANNEL_NETLIST)
  link_design eq_channel
  set partitions {{}}
} else {
  if {$level eq "flat"} {
    read_verilog $::env(SPEED_CHANNEL_NETLIST)
  }
  read_verilog $::env(SPEED_TOP_NETLIST)
  link_design urial_eq
  set partitions {u_chan0/ u_chan1/ u_chan2/ u_chan3/}
}

proc read_parasitics {} {
  if {$::level eq "channel"} {
    read_spef $::env(SPEED_CHANNEL_SPEF)
  } else {
    read_spef $::env(SPEED_TOP_SPEF)
  }
  if {$::level eq "flat"} {
    foreach partition $::partitions {
      read_spef -path [string trimright $partition /] $::env(SPEED_CHANNEL_SPEF)
    }
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick from the arrivals they see, so the wires are
# read before them. They are read again after, since a port load set later
# is timed wrongly until then.
read_parasitics
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
read_parasitics

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc record {args} {
  puts $::records [join $args \t]
}

set path_count 0

# The worst path of a search as a JSON file of its own, named in the records
proc report_path {section name side args} {
  set file [format "paths/%s_%04d.json" $side [incr ::path_count]]
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args \
    -fields {fanout capacitance slew} -format json > $::out/$file
  record path $section $name $side $file
}

# Register group of a pin: the instance without bit indices and the
# synthesis suffix, with the pin's own name where the cell is no flop
proc pin_key {pin} {
  if {[get_property $pin is_port]} {
    return port:[regsub -all {\[[0-9]+\]} [get_full_name $pin] {}]
  }
  set instance [get_property $pin instance]
  set name [regsub {\$_[A-Za-z0-9_]+$} [get_full_name $instance] {}]
  set name [regsub -all {\[[0-9]+\]} $name {}]
  set lib_pin [regsub -all {\[[0-9]+\]} [get_property $pin lib_pin_name] {}]
  if {[string match {sg13g2_*df*} [get_property $instance ref_name]]} {
    return $name
  }
  return $name/$lib_pin
}

proc slack_of {path} {
  if {$path eq ""} {
    return none
  }
  return [format "%.4f" [get_property $path slack]]
}

# Worst path and the count of constrained endpoints of a search
proc search {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack {*}$args]
  return [list [llength $ends] [slack_of [lindex $ends 0]]]
}

record session $level $mode $corner

# --------------------------------------------------------------------------
# Every endpoint
# --------------------------------------------------------------------------

# The worst path of each endpoint and path group, late and early. Every
# register group with a negative slack gets its worst path written.
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set key [pin_key $pin]
    set slack [get_property $end slack]
    set role [string map {{ } _} [$end check_role]]
    record end $side $role [string map {{ } _} [$end path_group_name]] $key [get_full_name $pin] \
      [get_full_name [get_property $end startpoint]] [format "%.4f" $slack] \
      [format "%.4f" [get_property $end arrival]] [format "%.4f" [get_property $end required]]
    if {$slack < 0 && (![dict exists $worst $role,$key] || $slack < [lindex [dict get $worst $role,$key] 0])} {
      dict set worst $role,$key [list $slack $pin $role $key]
    }
  }
  dict for {name entry} $worst {
    lassign $entry slack pin role key
    report_path group $role|$key $side -to $pin
  }
}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

set sram_clock_pins {A_CLK A_BIST_CLK}

proc is_flop {instance} {
  return [string match {sg13g2_*df*} [get_property $instance ref_name]]
}

# Clock pins of the flops that capture a macro's read data or launch into
# its inputs
proc facing_clock_pins {macro} {
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $::sram_clock_pins} {
      lappend inputs $pin
    }
  }
  set found {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    if {![get_property $end is_port] && [is_flop [get_property $end instance]]} {
      lappend found [get_pins [get_full_name [get_property $end instance]]/CLK]
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]
        && [is_flop [get_property $start instance]]} {
      lappend found $start
    }
  }
  return [lsort -unique $found]
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach macro $macros {
  set name [get_full_name $macro]

  # Clock lead over the facing flops, latest rise against latest rise
  set macro_arrival {}
  foreach pin_name $sram_clock_pins {
    set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
    if {$macro_arrival eq {} || $arrival > $macro_arrival} {
      set macro_arrival $arrival
    }
  }
  set leads {}
  foreach pin [facing_clock_pins $macro] {
    lappend leads [expr {[get_property $pin arrival_max_rise] - $macro_arrival}]
  }
  if {[llength $leads]} {
    set leads [lsort -real $leads]
    set mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    record sram_lead $name [llength $leads] [format "%.4f" [lindex $leads 0]] [format "%.4f" $mean] \
      [format "%.4f" [lindex $leads end]] [format "%.4f" $macro_arrival]
  } else {
    record sram_lead $name 0 none none none [format "%.4f" $macro_arrival]
  }

  foreach side {max min} {
    # Read data into its registers
    set dout [get_pins -of_objects $macro -filter "direction == output"]
    lassign [search $side -through $dout] count slack
    record sram $name read $side $count $slack
    if {$count} {
      report_path sram $name|read $side -through $dout
    }

    # Address, data, enables and BIST controls into the macro
    set families {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set family [regsub -all {\[[0-9]+\]} [get_property $pin lib_pin_name] {}]
      if {$family ni $sram_clock_pins} {
        dict lappend families $family $pin
      }
    }
    dict for {family pins} $families {
      lassign [search $side -to $pins] count slack
      record sram $name $family $side $count $slack
      if {$count} {
        report_path sram $name|$family $side -to $pins
      }
    }
  }
}

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------

if {$level eq "channel"} {
  set port_groups {
    seg        in  {seg_valid seg_data* seg_first seg_last seg_phase* seg_discard* seg_set* seg_range*}
    seg_ready  out {seg_ready}
    wake       in  {wake}
    smp        out {smp_valid smp_data* smp_last}
    smp_credit in  {smp_credit}
    busy       out {busy}
    cfg_in     in  {cfg_req cfg_write cfg_mem cfg_addr* cfg_wdata*}
    cfg_out    out {cfg_ack cfg_rdata*}
    bist_in    in  {bist_mode bist_men bist_wen bist_ren bist_addr* bist_data bist_clear}
    bist_out   out {bist_fail*}
    resets     in  {core_rst_n func_rst_n}
    scan_en    in  {scan_en}
    scan_in    in  {scan_in*}
    scan_out   out {scan_out*}
  }
} else {
  set port_groups {
    s_axis        in  {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tdest* s_axis_tuser*}
    s_axis_tready out {s_axis_tready}
    m_axis        out {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tdest*}
    m_axis_tready in  {m_axis_tready}
    apb_in        in  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}
    apb_out       out {apb_prdata* apb_pready apb_pslverr}
    mbist_out     out {mbist_done mbist_fail}
    resets        in  {core_rst_n apb_rst_n mbist_en}
    scan_en       in  {scan_en}
    scan_in       in  {scan_in*}
    scan_out      out {scan_out*}
  }
}

foreach {group direction patterns} $port_groups {
  set ports [get_ports $patterns]
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach side {max min} {
    lassign [search $side $option $ports] count slack
    record port $group $direction $side $count $slack
    if {$count} {
      report_path port $group $side $option $ports
    }
  }
}

# --------------------------------------------------------------------------
# Ready signals
# --------------------------------------------------------------------------

if {$level ne "channel"} {
  # Every register that m_axis_tready reaches, and its worst path
  set ready [get_ports m_axis_tready]
  set flops 0
  foreach pin [get_fanout -from $ready -endpoints_only] {
    if {![get_property $pin is_port] && [is_flop [get_property $pin instance]]} {
      incr flops
    }
  }
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -from $ready -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack]
    record ready_in $side [llength $ends] [slack_of [lindex $ends 0]] $flops
    foreach end $ends {
      set pin [get_property $end endpoint]
      record ready_end $side [pin_key $pin] [get_full_name $pin] [format "%.4f" [get_property $end slack]]
    }
  }
}

# --------------------------------------------------------------------------
# Root clock gate enables
# --------------------------------------------------------------------------

# The register behind each partition's root gate, and the paths into it
# through each partition input that reaches it
foreach partition $partitions {
  if {$level eq "top"} {
    # The partition is a timing view here, so its wake pin is the end.
    foreach side {max min} {
      set pins [get_pins ${partition}wake]
      lassign [search $side -to $pins] count slack
      record gate [string trimright $partition /] view wake $side $slack
      report_path gate [string trimright $partition /]|wake $side -to $pins
    }
    continue
  }
  set gate [get_cells -quiet $partition$::env(SPEED_ROOT_GATE)]
  if {![llength $gate]} {
    error "no root gate $partition$::env(SPEED_ROOT_GATE)"
  }
  set enables {}
  foreach start [get_fanin -to [get_pins $partition$::env(SPEED_ROOT_GATE)/GATE] -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      lappend enables [get_property $start instance]
    }
  }
  if {[llength $enables] != 1} {
    error "root gate $partition$::env(SPEED_ROOT_GATE): [llength $enables] enable registers"
  }
  set enable [get_full_name [lindex $enables 0]]
  set data [get_pins $enable/D]
  if {$partition eq ""} {
    set inputs [get_ports * -filter "direction == input"]
  } else {
    set inputs [get_pins $partition* -filter "direction == input"]
  }
  foreach side {max min} {
    lassign [search $side -to $data] count slack
    record gate [string trimright $partition /] $enable all $side $slack
    report_path gate [string trimright $partition /]|all $side -to $data
  }
  foreach input $inputs {
    set through [expr {$partition eq "" ? "-from" : "-through"}]
    set ends [find_timing_paths -path_delay max $through $input -to $data]
    if {![llength $ends]} {
      continue
    }
    set input_name [lindex [split [get_full_name $input] /] end]
    foreach side {max min} {
      lassign [search $side $through $input -to $data] count slack
      record gate [string trimright $partition /] $enable $input_name $side $slack
      report_path gate [string trimright $partition /]|$input_name $side $through $input -to $data
    }
  }
}

# The top's wake register, which gathers the scheduler's and the register
# unit's requests
if {$level ne "channel"} {
  foreach side {max min} {
    set pins [get_pins -quiet {partition_wake*/D}]
    lassign [search $side -to $pins] count slack
    record gate top partition_wake all $side $slack
    report_path gate top|partition_wake $side -to $pins
  }
}

# --------------------------------------------------------------------------
# Asynchronous clears of the stream handshakes
# --------------------------------------------------------------------------

# The registers behind s_axis_tready and m_axis_tvalid at the top, and
# behind seg_ready and smp_valid in the partition
set handshake_ports [expr {$level eq "channel" ? {seg_ready smp_valid} : {s_axis_tready m_axis_tvalid}}]
foreach port_name $handshake_ports {
  foreach start [get_fanin -to [get_ports $port_name] -startpoints_only] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    set register [get_full_name [get_property $start instance]]
    set clears [get_pins -quiet $register/RESET_B]
    if {![llength $clears]} {
      record handshake $port_name $register none max none
      continue
    }
    foreach side {max min} {
      lassign [search $side -to $clears] count slack
      record handshake $port_name $register [get_full_name $clears] $side $slack
      if {$count} {
        report_path handshake $port_name|$register $side -to $clears
      }
    }
  }
}

record done
close $records
