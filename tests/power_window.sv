// ==========================================================================
// power_window.sv
// Start of the power window at the enabling CTRL write
// ==========================================================================
`timescale 1ns / 1ps

module power_window;

  bit started = 1'b0;

  // The testbench enables its channels as the last step of its set-up, so
  // activity counts from the first CTRL write that sets an enable bit.
  always @(posedge urial_eq_tb.dut.apb_clk) begin
    if (!started && urial_eq_tb.dut.apb_psel === 1'b1 && urial_eq_tb.dut.apb_penable === 1'b1
        && urial_eq_tb.dut.apb_pready === 1'b1 && urial_eq_tb.dut.apb_pwrite === 1'b1
        && urial_eq_tb.dut.apb_paddr === 12'h004 && urial_eq_tb.dut.apb_pwdata[3:0] !== 4'h0) begin
      started = 1'b1;
      $display("WINDOW start %0.3f ns", $realtime);
    end
  end

  final $display("WINDOW end %0.3f ns", $realtime);

endmodule
