// Register stage between one ingress stream and its two queue lanes.
module ingress_fanout (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_last,
  input  logic        in_error,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_lanes,         // lanes that take the word
  output logic [31:0] out_data,
  output logic [3:0]  out_keep,
  output logic        out_last,
  output logic        out_error,
  output logic [1:0]  out_valid,
  input  logic [1:0]  out_ready
);

  logic send;

  // The lanes' readies are registers that allow for this stage, so a word
  // with two destinations moves into both lanes in the same cycle.
  assign in_ready = (!in_lanes[0] || out_ready[0]) && (!in_lanes[1] || out_ready[1]);
  assign send = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
    end else begin
      out_valid <= {2{send}} & in_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= in_data;
      out_keep <= in_keep;
      out_last <= in_last;
      out_error <= in_error;
    end
  end

endmodule
