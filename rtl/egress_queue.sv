// Egress queue of one port, two cut-through lanes that a stalled egress empties.
module egress_queue (
  input  logic        clk,
  // Output and SRAM control registers clear through D, the others asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        drop,

  input  logic [31:0] a_in_data,
  input  logic [3:0]  a_in_keep,
  input  logic        a_in_last,
  input  logic        a_in_error,
  input  logic        a_in_valid,
  output logic        a_in_ready,
  output logic [31:0] a_out_data,
  output logic [3:0]  a_out_keep,
  output logic        a_out_last,
  output logic        a_out_error,
  output logic        a_out_valid,
  input  logic        a_out_ready,

  input  logic [31:0] b_in_data,
  input  logic [3:0]  b_in_keep,
  input  logic        b_in_last,
  input  logic        b_in_error,
  input  logic        b_in_valid,
  output logic        b_in_ready,
  output logic [31:0] b_out_data,
  output logic [3:0]  b_out_keep,
  output logic        b_out_last,
  output logic        b_out_error,
  output logic        b_out_valid,
  input  logic        b_out_ready
);

  // LANE A
  queue_lane u_lane_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .drop      (drop),
    .in_data   (a_in_data),
    .in_keep   (a_in_keep),
    .in_last   (a_in_last),
    .in_error  (a_in_error),
    .in_valid  (a_in_valid),
    .in_ready  (a_in_ready),
    .out_data  (a_out_data),
    .out_keep  (a_out_keep),
    .out_last  (a_out_last),
    .out_error (a_out_error),
    .out_valid (a_out_valid),
    .out_ready (a_out_ready)
  );

  // LANE B
  queue_lane u_lane_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .drop      (drop),
    .in_data   (b_in_data),
    .in_keep   (b_in_keep),
    .in_last   (b_in_last),
    .in_error  (b_in_error),
    .in_valid  (b_in_valid),
    .in_ready  (b_in_ready),
    .out_data  (b_out_data),
    .out_keep  (b_out_keep),
    .out_last  (b_out_last),
    .out_error (b_out_error),
    .out_valid (b_out_valid),
    .out_ready (b_out_ready)
  );

endmodule
