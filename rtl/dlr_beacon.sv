// DLR beacon frame generator for one ring port.
module dlr_beacon #(
  parameter logic [7:0] SOURCE_PORT = 8'd1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [47:0] source_mac,
  input  logic [31:0] sequence_id,
  input  logic        ring_normal,
  input  logic [8:0]  interval_us,
  input  logic [15:0] timeout_us,
  input  logic [7:0]  precedence,

  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam logic [3:0] LAST_WORD = 4'd14;

  logic [3:0]  word_index;
  logic [3:0]  next_index;
  logic [31:0] held_sequence;
  logic [7:0]  held_state;
  logic [31:0] next_word;
  logic        advance;

  assign advance = out_valid && out_ready;
  assign next_index = word_index + 4'd1;

  // WORD SELECT
  // Ring state uses the DLR codes: 1 normal, 2 fault.
  always_comb begin
    case (next_index)
      4'd1:    next_word = {16'h0001, source_mac[47:32]};
      4'd2:    next_word = source_mac[31:0];
      4'd3:    next_word = 32'h80E1_0201;
      4'd4:    next_word = {8'h01, SOURCE_PORT, 16'h0000};
      4'd5:    next_word = {16'h0000, held_sequence[31:16]};
      4'd6:    next_word = {held_sequence[15:0], held_state, precedence};
      4'd7:    next_word = {23'd0, interval_us};
      4'd8:    next_word = {16'd0, timeout_us};
      default: next_word = 32'd0;
    endcase
  end

  // OUTPUT REGISTER
  // A start that finds the previous beacon still waiting is dropped, so that
  // a stalled port never delays the other port's beacons.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      word_index <= '0;
      held_sequence <= '0;
      held_state <= 8'h02;
    end else begin
      if (start && !out_valid) begin
        held_sequence <= sequence_id;
        held_state <= ring_normal ? 8'h01 : 8'h02;
        out_valid <= 1'b1;
        out_last <= 1'b0;
        word_index <= 4'd0;
      end else if (advance) begin
        out_valid <= !out_last;
        out_last <= (next_index == LAST_WORD);
        word_index <= next_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !out_valid) begin
      out_data <= 32'h0121_6C00;
    end else if (advance) begin
      out_data <= next_word;
    end
  end

endmodule
