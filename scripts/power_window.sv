`timescale 1ns/1ps
// The locked bench inside a wrapper that watches the eight header valids at the
// ports of the subsystem. At each rising edge of clk it notes whether all eight are
// high, and at the end prints the first and the last such edge of the longest run of
// consecutive edges with all eight high, as times in ns. Used by scripts/power_window.
module power_window_top;

  mopti_ecmp_tb tb ();

  logic all_valid;
  int run_start;
  int run_length;
  real run_start_ns;
  real best_start_ns;
  real best_end_ns;
  int best_length;
  real last_ns;

  assign all_valid = tb.dut.hdr0_valid & tb.dut.hdr1_valid & tb.dut.hdr2_valid & tb.dut.hdr3_valid &
                     tb.dut.hdr4_valid & tb.dut.hdr5_valid & tb.dut.hdr6_valid & tb.dut.hdr7_valid;

  initial begin
    run_length = 0;
    best_length = 0;
  end

  always @(posedge tb.clk) begin
    if (all_valid === 1'b1) begin
      if (run_length == 0) run_start_ns = $realtime;
      run_length++;
      last_ns = $realtime;
      if (run_length > best_length) begin
        best_length = run_length;
        best_start_ns = run_start_ns;
        best_end_ns = last_ns;
      end
    end else begin
      run_length = 0;
    end
  end

  final $display("WINDOW %0.3f %0.3f %0d", best_start_ns, best_end_ns, best_length);

endmodule
