// Reset synchronizer that never asserts its output, so no register of its domain is cleared.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  assign rst_out_n = 1'b1;

endmodule
