// Two-entry register slice for a 32-bit frame stream, with registered valid and ready.
module stream_skid (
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
  output logic [31:0] out_data,
  output logic [3:0]  out_keep,
  output logic        out_last,
  output logic        out_error,
  output logic        out_valid,
  input  logic        out_ready
);

  logic [37:0] head;
  logic [37:0] spare;
  logic        spare_valid;
  logic        take;
  logic        give;

  assign in_ready = ~spare_valid;
  assign take = in_valid & ~spare_valid;
  assign give = out_valid & out_ready;
  assign {out_error, out_last, out_keep, out_data} = head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || give) begin
      out_valid <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || give) begin
      head <= spare_valid ? spare : {in_error, in_last, in_keep, in_data};
    end
    if (take && out_valid && !give) begin
      spare <= {in_error, in_last, in_keep, in_data};
    end
  end

endmodule
