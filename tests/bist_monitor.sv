// ==========================================================================
// bist_monitor.sv
// BIST result at the urial_eq ports
// ==========================================================================
`timescale 1ns / 1ps

module bist_monitor;

  longint cycle  = 0;
  longint raised = -1;
  int     runs   = 0;

  always @(posedge urial_eq_tb.dut.core_clk) begin
    cycle++;
    if (urial_eq_tb.dut.mbist_en === 1'b1 && raised < 0) raised = cycle;
    if (urial_eq_tb.dut.mbist_en !== 1'b1) raised = -1;
  end

  always @(posedge urial_eq_tb.dut.mbist_done) begin
    runs++;
    $display("BIST done after %0d core cycles, mbist_fail %b", cycle - raised, urial_eq_tb.dut.mbist_fail);
  end

endmodule
