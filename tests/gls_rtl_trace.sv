// ==========================================================================
// gls_rtl_trace.sv
// Port trace of the RTL, on its own clock edges
// ==========================================================================

bind urial_eq gls_port_trace u_gls_trace (.core_reference(core_clk), .apb_reference(apb_clk), .core_bench(-1.0),
                                          .apb_bench(-1.0), .*);
