// ==========================================================================
// scan_capture_tb.sv
// Scan capture of urial_eq against directly set flop states
// ==========================================================================
`timescale 1ns / 1ps

module scan_capture_tb;

  // ========================================================================
  // Constants
  // ========================================================================
  localparam int  CHAINS      = 20;
  localparam int  PARTS       = 5;
  localparam int  DOMAINS     = 2;
  localparam int  CORE        = 0;
  localparam int  APB         = 1;
  localparam int  INPUT_BITS  = 134;
  localparam int  SHOWN       = 20;
  localparam real PERIOD      = 50.0;
  localparam real CORE_PERIOD = 6.25;
  localparam real APB_PERIOD  = 20.0;
  localparam int  BIST_LIMIT  = 10000;

  localparam string DOMAIN_NAME [DOMAINS] = '{"core_clk", "apb_clk"};
  localparam string PART_NAME   [PARTS]   = '{"top", "u_chan0", "u_chan1", "u_chan2", "u_chan3"};

  // ========================================================================
  // Ports
  // ========================================================================
  logic        core_clk   = 1'b0;
  logic        apb_clk    = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n  = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [19:0] scan_in    = '0;
  logic [19:0] scan_out;
  logic        mbist_en   = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic [1:0]  s_axis_tdest  = '0;
  logic [13:0] s_axis_tuser  = '0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tdest;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [3:0]  apb_pstrb     = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  urial_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  scan_capture_flops flops ();

  // ========================================================================
  // Chains and masked flops
  // ========================================================================
  int    flop_count;
  string flop_name   [];
  int    flop_part   [];
  bit    flop_masked [];
  int    index_of    [string];
  int    chain_first  [CHAINS];
  int    chain_length [CHAINS];
  int    longest;
  int    masked_count;
  bit    failed;
  string reasons;

  function automatic void fault(string reason);
    failed = 1'b1;
    reasons = {reasons, (reasons == "") ? "" : "; ", reason};
  endfunction

  function automatic int part_of(string name);
    for (int part = 1; part < PARTS; part++) begin
      string prefix = {PART_NAME[part], "/"};
      if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix) return part;
    end
    return 0;
  endfunction

  function automatic bit read_order(string path);
    int    handle;
    string line;
    string names [$];
    int    chain = -1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fault($sformatf("cannot open order file %s", path));
      return 0;
    end
    while ($fgets(line, handle)) begin
      int    index, length;
      string word, scan_input, scan_output, clock;
      if ($sscanf(line, "%s", word) != 1 || word.getc(0) == "#") continue;
      if (word == "chain") begin
        if ($sscanf(line, "chain %d %s %s %s %d", index, scan_input, scan_output, clock, length) != 5 ||
            index != chain + 1 || index >= CHAINS) begin
          fault($sformatf("bad chain head in the order file: %s", line));
          $fclose(handle);
          return 0;
        end
        chain = index;
        chain_first[chain]  = names.size();
        chain_length[chain] = length;
      end else if (chain >= 0) begin
        names.push_back(word);
      end
    end
    $fclose(handle);
    if (chain != CHAINS - 1) begin
      fault($sformatf("order file holds %0d chains", chain + 1));
      return 0;
    end
    for (int index = 0; index < CHAINS; index++) begin
      int listed = ((index + 1 < CHAINS) ? chain_first[index + 1] : names.size()) - chain_first[index];
      if (listed != chain_length[index]) begin
        fault($sformatf("chain %0d lists %0d flops for length %0d", index, listed, chain_length[index]));
        return 0;
      end
    end
    flop_count  = names.size();
    flop_name   = new[flop_count];
    flop_part   = new[flop_count];
    flop_masked = new[flop_count];
    foreach (names[index]) begin
      flop_name[index] = names[index];
      flop_part[index] = part_of(names[index]);
      index_of[names[index]] = index;
    end
    longest = 0;
    foreach (chain_length[index]) if (chain_length[index] > longest) longest = chain_length[index];
    return 1;
  endfunction

  function automatic bit read_masked(string path);
    int    handle;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fault($sformatf("cannot open masked flop file %s", path));
      return 0;
    end
    masked_count = 0;
    while ($fgets(line, handle)) begin
      string word;
      if ($sscanf(line, "%s", word) != 1 || word.getc(0) == "#") continue;
      if (!index_of.exists(word)) begin
        fault($sformatf("masked flop %s is on no chain", word));
        $fclose(handle);
        return 0;
      end
      if (!flop_masked[index_of[word]]) masked_count++;
      flop_masked[index_of[word]] = 1'b1;
    end
    $fclose(handle);
    return 1;
  endfunction

  // ========================================================================
  // Patterns
  // ========================================================================
  int                    pattern_count;
  int                    pattern_domain [];
  bit                    pattern_state  [][];
  logic [INPUT_BITS-1:0] pattern_inputs [];
  logic                  expected       [][];
  longint unsigned       random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic void make_patterns(int per_domain, int seed);
    random_state  = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (random_state == 0) random_state = 1;
    pattern_count  = DOMAINS * per_domain;
    pattern_domain = new[pattern_count];
    pattern_state  = new[pattern_count];
    pattern_inputs = new[pattern_count];
    expected       = new[pattern_count];
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      logic [191:0] drawn = {next_random(), next_random(), next_random()};
      pattern_domain[pattern] = pattern % DOMAINS;
      pattern_inputs[pattern] = drawn[INPUT_BITS-1:0];
      pattern_state[pattern]  = new[flop_count];
      expected[pattern]       = new[flop_count];
      for (int base = 0; base < flop_count; base += 64) begin
        longint unsigned bits = next_random();
        for (int bit_index = 0; bit_index < 64 && base + bit_index < flop_count; bit_index++)
          pattern_state[pattern][base + bit_index] = bits[bit_index];
      end
    end
  endfunction

  task automatic apply_inputs(int pattern);
    {s_axis_tvalid, s_axis_tdata, s_axis_tlast, s_axis_tdest, s_axis_tuser, m_axis_tready,
     apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb} = pattern_inputs[pattern];
  endtask

  // ========================================================================
  // Clock pulses
  // ========================================================================
  task automatic pulse(bit core, bit apb);
    #(PERIOD / 2.0);
    core_clk = core;
    apb_clk  = apb;
    #(PERIOD / 2.0);
    core_clk = 1'b0;
    apb_clk  = 1'b0;
  endtask

  // scan_en is low for one and a half periods before the capture edge and
  // high again a full period before the unload.
  task automatic capture(int domain);
    scan_en = 1'b0;
    #(PERIOD);
    pulse(domain == CORE, domain == APB);
    scan_en = 1'b1;
    #(PERIOD);
  endtask

  // ========================================================================
  // Reference: state set directly, one capture pulse
  // ========================================================================
  task automatic reference(int pattern);
    apply_inputs(pattern);
    for (int index = 0; index < flop_count; index++) flops.state[index] = pattern_state[pattern][index];
    scan_en = 1'b1;
    flops.force_flops();
    pulse(1'b1, 1'b1);
    flops.release_flops();
    capture(pattern_domain[pattern]);
    flops.sample_flops();
    for (int index = 0; index < flop_count; index++) expected[pattern][index] = flops.sampled[index];
  endtask

  // ========================================================================
  // Pattern file between the two runs
  // ========================================================================
  function automatic void write_patterns(string path);
    int handle = $fopen(path, "w");
    if (handle == 0) begin
      fault($sformatf("cannot write %s", path));
      return;
    end
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      $fwrite(handle, "pattern %0d domain %0d inputs %b\nstate ", pattern, pattern_domain[pattern],
              pattern_inputs[pattern]);
      for (int index = 0; index < flop_count; index++) $fwrite(handle, "%b", pattern_state[pattern][index]);
      $fwrite(handle, "\nexpect ");
      for (int index = 0; index < flop_count; index++) $fwrite(handle, "%b", expected[pattern][index]);
      $fwrite(handle, "\n");
    end
    $fclose(handle);
  endfunction

  function automatic bit read_row(int handle, string key, int pattern);
    int character;
    for (int index = 0; index < key.len(); index++)
      if ($fgetc(handle) != key.getc(index)) return 0;
    for (int index = 0; index < flop_count; index++) begin
      character = $fgetc(handle);
      if (key == "state ") begin
        if (character != "0" && character != "1") return 0;
        pattern_state[pattern][index] = character == "1";
      end else begin
        case (character)
          "0":     expected[pattern][index] = 1'b0;
          "1":     expected[pattern][index] = 1'b1;
          "x":     expected[pattern][index] = 1'bx;
          "z":     expected[pattern][index] = 1'bz;
          default: return 0;
        endcase
      end
    end
    return $fgetc(handle) == "\n";
  endfunction

  function automatic bit read_patterns(string path, int count);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fault($sformatf("cannot open pattern file %s", path));
      return 0;
    end
    pattern_count  = count;
    pattern_domain = new[count];
    pattern_inputs = new[count];
    pattern_state  = new[count];
    expected       = new[count];
    for (int pattern = 0; pattern < count; pattern++) begin
      string                 line;
      int                    number, domain;
      logic [INPUT_BITS-1:0] drawn;
      pattern_state[pattern] = new[flop_count];
      expected[pattern]      = new[flop_count];
      if (!$fgets(line, handle) || $sscanf(line, "pattern %d domain %d inputs %b", number, domain, drawn) != 3 ||
          number != pattern || domain < 0 || domain >= DOMAINS ||
          !read_row(handle, "state ", pattern) || !read_row(handle, "expect ", pattern)) begin
        fault($sformatf("pattern file %s is damaged at pattern %0d", path, pattern));
        $fclose(handle);
        return 0;
      end
      pattern_domain[pattern] = domain;
      pattern_inputs[pattern] = drawn;
    end
    if ($fgetc(handle) != -1) fault($sformatf("pattern file %s holds more than %0d patterns", path, count));
    $fclose(handle);
    return !failed;
  endfunction

  // ========================================================================
  // Scan: load, capture, unload
  // ========================================================================
  longint compared   [DOMAINS][PARTS];
  longint mismatches [DOMAINS][PARTS];
  longint skipped    [DOMAINS][PARTS];
  longint chain_compared   [CHAINS];
  longint chain_mismatches [CHAINS];
  int     shown;

  function automatic void check_bit(int pattern, int chain, int position, logic unloaded);
    int   index  = chain_first[chain] + position;
    int   domain = pattern_domain[pattern];
    int   part   = flop_part[index];
    logic value  = expected[pattern][index];
    if (flop_masked[index]) begin
      skipped[domain][part]++;
      return;
    end
    compared[domain][part]++;
    chain_compared[chain]++;
    if ($isunknown(unloaded) || $isunknown(value) || unloaded !== value) begin
      mismatches[domain][part]++;
      chain_mismatches[chain]++;
      if (shown++ < SHOWN)
        $display("MISMATCH pattern %0d %s chain %0d position %0d flop %s expected %b unloaded %b", pattern,
                 DOMAIN_NAME[domain], chain, position, flop_name[index], value, unloaded);
    end
  endfunction

  // A bit driven before rising edge k of a load of `longest` edges ends at
  // position longest - 1 - k, and before edge k the flop at position
  // length - 1 - k is on scan_out.
  task automatic scan_all();
    scan_en = 1'b1;
    for (int pattern = 0; pattern <= pattern_count; pattern++) begin
      if (pattern < pattern_count) apply_inputs(pattern);
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int length = chain_length[chain];
          if (pattern > 0 && cycle < length) check_bit(pattern - 1, chain, length - 1 - cycle, scan_out[chain]);
          if (pattern < pattern_count && cycle >= longest - length)
            scan_in[chain] = pattern_state[pattern][chain_first[chain] + longest - 1 - cycle];
          else
            scan_in[chain] = 1'b0;
        end
        pulse(1'b1, 1'b1);
      end
      if (pattern < pattern_count) capture(pattern_domain[pattern]);
    end
  endtask

  // ========================================================================
  // Exit and memory BIST at the functional clocks
  // ========================================================================
  bit free_clocks = 1'b0;

  initial begin
    wait (free_clocks);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (free_clocks);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  task automatic exit_and_bist();
    int waited = 0;
    scan_en    = 1'b0;
    scan_in    = '0;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #(PERIOD);
    test_mode = 1'b0;
    #(PERIOD);
    {s_axis_tvalid, s_axis_tdata, s_axis_tlast, s_axis_tdest, s_axis_tuser} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb} = '0;
    m_axis_tready = 1'b1;
    free_clocks = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (10) @(negedge core_clk);
    repeat (2) @(negedge apb_clk);
    @(negedge core_clk);
    $display("EXIT mbist_done %b after the reset release", mbist_done);
    if (mbist_done !== 1'b0) fault("mbist_done not low after the reset release");

    mbist_en = 1'b1;
    while (mbist_done !== 1'b1 && waited < BIST_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (mbist_done === 1'b1) begin
      $display("BIST done after %0d core cycles, mbist_fail %b", waited, mbist_fail);
      if (mbist_fail !== 1'b0) fault("mbist_fail not low after the BIST run");
    end else begin
      fault($sformatf("mbist_done did not rise within %0d core cycles", BIST_LIMIT));
    end
    @(negedge core_clk);
    mbist_en = 1'b0;
  endtask

  // ========================================================================
  // Results
  // ========================================================================
  task automatic print_results();
    $display("CAPTURE flops %0d masked %0d chains %0d patterns %0d", flop_count, masked_count, CHAINS,
             pattern_count);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %2d length %5d compared %0d mismatches %0d", chain, chain_length[chain],
               chain_compared[chain], chain_mismatches[chain]);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      longint count [3] = '{0, 0, 0};
      int     patterns = 0;
      foreach (pattern_domain[pattern]) if (pattern_domain[pattern] == domain) patterns++;
      for (int part = 0; part < PARTS; part++) begin
        count[0] += compared[domain][part];
        count[1] += mismatches[domain][part];
        count[2] += skipped[domain][part];
      end
      $display("DOMAIN %s patterns %0d compared %0d mismatches %0d masked %0d", DOMAIN_NAME[domain], patterns,
               count[0], count[1], count[2]);
    end
    for (int part = 0; part < PARTS; part++) begin
      longint count [3] = '{0, 0, 0};
      for (int domain = 0; domain < DOMAINS; domain++) begin
        count[0] += compared[domain][part];
        count[1] += mismatches[domain][part];
        count[2] += skipped[domain][part];
      end
      $display("PARTITION %s patterns %0d compared %0d mismatches %0d masked %0d", PART_NAME[part],
               pattern_count, count[0], count[1], count[2]);
    end
  endtask

  // ========================================================================
  // Run
  // ========================================================================
  // A net that a force can reach slows the whole simulation. The reference
  // states therefore come from a run of their own, and the scan run, built
  // with an access module without forces, reads them from a pattern file.
  task automatic enter_test_mode();
    #(PERIOD);
    test_mode = 1'b1;
    #(PERIOD);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    #(PERIOD);
  endtask

  initial begin
    static string  phase      = "scan";
    static int     per_domain = 16;
    static int     seed       = 1;
    static longint total      = 0;
    string         order_path, masked_path, pattern_path;

    if (!$value$plusargs("order=%s", order_path)) fault("no order file given");
    if (!$value$plusargs("masked=%s", masked_path)) fault("no masked flop file given");
    if (!$value$plusargs("pattern_file=%s", pattern_path)) fault("no pattern file given");
    void'($value$plusargs("phase=%s", phase));
    void'($value$plusargs("patterns=%d", per_domain));
    void'($value$plusargs("seed=%d", seed));
    if (phase != "reference" && phase != "scan") fault($sformatf("unknown phase %s", phase));
    if (!failed && read_order(order_path) && read_masked(masked_path)) begin
      if (flop_count != flops.FLOPS)
        fault($sformatf("order file lists %0d flops, the access module %0d", flop_count, flops.FLOPS));
    end
    if (!failed && phase == "scan") void'(read_patterns(pattern_path, DOMAINS * per_domain));
    if (failed) begin
      $display("CAPTURE FAIL: %s", reasons);
      $finish;
    end

    if (phase == "reference") begin
      make_patterns(per_domain, seed);
      enter_test_mode();
      for (int pattern = 0; pattern < pattern_count; pattern++) reference(pattern);
      write_patterns(pattern_path);
      $display("REFERENCE patterns %0d flops %0d seed %0d", pattern_count, flop_count, seed);
      if (failed) $display("CAPTURE FAIL: %s", reasons);
      else $display("CAPTURE REFERENCE DONE");
      $finish;
    end

    enter_test_mode();
    scan_all();
    exit_and_bist();
    print_results();
    for (int domain = 0; domain < DOMAINS; domain++)
      for (int part = 0; part < PARTS; part++) total += mismatches[domain][part];
    if (total) fault($sformatf("%0d mismatches", total));
    if (failed) $display("CAPTURE FAIL: %s", reasons);
    else $display("CAPTURE PASS");
    $finish;
  end

endmodule
