// Reset synchronizer whose output asserts and releases on the clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized too, so that every register cleared by the
  // output changes right after a clock edge and the clears are timed.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
