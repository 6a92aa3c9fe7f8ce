// Application port: command decode on app_in, read responses on app_out.
module app_port (
  /* verilator lint_off SYNCASYNCNET */
  input  logic        clk,
  input  logic        rst_n,                // pin registers clear through D
  /* verilator lint_on SYNCASYNCNET */

  input  logic [63:0] app_in_data,
  input  logic        app_in_last,
  input  logic        app_in_valid,
  output logic        app_in_ready,
  output logic [63:0] app_out_data,
  output logic        app_out_last,
  output logic        app_out_valid,
  input  logic        app_out_ready,

  output logic [5:0]  wr_index,
  output logic [63:0] wr_data,
  output logic        wr_last,
  output logic        wr_valid,
  input  logic        wr_ready,

  output logic        rd_req_valid,
  output logic [5:0]  rd_req_index,
  input  logic        rd_req_ready,
  input  logic [63:0] rd_data,
  input  logic        rd_last,
  input  logic        rd_valid,
  output logic        rd_ready
);

  localparam logic [3:0]  OP_WRITE = 4'h1;
  localparam logic [3:0]  OP_READ = 4'h2;
  localparam logic [63:0] ABORT_WORD = 64'hF000_0000_0000_0000;

  // INPUT REGISTERS
  // A main register and a skid register, so that app_in_ready comes from a
  // flop and no word is lost when the decoder stalls.
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        in_pop;
  logic        in_take;

  assign in_take = app_in_valid && app_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_in_ready <= 1'b0;
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!in_valid || in_pop) begin
        in_valid <= skid_valid || in_take;
        skid_valid <= 1'b0;
        app_in_ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid || in_take;
        app_in_ready <= !(skid_valid || in_take);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_last <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      if (!in_valid || in_pop) begin
        if (skid_valid) begin
          in_data <= skid_data;
          in_last <= skid_last;
        end else begin
          in_data <= app_in_data;
          in_last <= app_in_last;
        end
      end
      if (in_take) begin
        skid_data <= app_in_data;
        skid_last <= app_in_last;
      end
    end
  end

  // COMMAND DECODE
  typedef enum logic [1:0] {
    CMD_SYNC    = 2'd0,
    CMD_HEADER  = 2'd1,
    CMD_WRITE   = 2'd2,
    CMD_DISCARD = 2'd3
  } cmd_state_t;

  cmd_state_t  cmd_state;
  logic [3:0]  opcode;
  logic        read_issue;

  assign opcode = in_data[63:60];
  assign read_issue = cmd_state == CMD_HEADER && in_valid && opcode == OP_READ && !rd_req_valid;

  assign wr_valid = cmd_state == CMD_WRITE && in_valid;
  assign wr_data = in_data;
  assign wr_last = in_last;

  always_comb begin
    case (cmd_state)
      CMD_HEADER: in_pop = in_valid && (opcode != OP_READ || !rd_req_valid);
      CMD_WRITE: in_pop = in_valid && wr_ready;
      default: in_pop = in_valid;
    endcase
  end

  // After a reset the first command may be a fragment, so words are
  // discarded up to and including the first last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_state <= CMD_SYNC;
      wr_index <= '0;
    end else if (in_pop) begin
      case (cmd_state)
        CMD_HEADER: begin
          if (in_last)
            cmd_state <= CMD_HEADER;
          else if (opcode == OP_WRITE)
            cmd_state <= CMD_WRITE;
          else
            cmd_state <= CMD_DISCARD;
          wr_index <= in_data[53:48];
        end
        default: begin
          if (in_last)
            cmd_state <= CMD_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_index <= '0;
    end else if (read_issue) begin
      rd_req_valid <= 1'b1;
      rd_req_index <= in_data[53:48];
    end else if (rd_req_ready) begin
      rd_req_valid <= 1'b0;
    end
  end

  // OUTPUT REGISTERS
  // app_out is driven from the main register, with a skid register behind it
  // so that rd_ready comes from a flop. The abort word goes first after reset.
  logic        abort_due;
  logic        out_skid_valid;
  logic [63:0] out_skid_data;
  logic        out_skid_last;
  logic        out_take;
  logic        out_load;

  assign out_take = rd_valid && rd_ready;
  assign out_load = !app_out_valid || app_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_out_valid <= 1'b0;
      app_out_data <= '0;
      app_out_last <= 1'b0;
      abort_due <= 1'b1;
      out_skid_valid <= 1'b0;
      rd_ready <= 1'b0;
    end else begin
      if (out_load) begin
        if (abort_due) begin
          app_out_valid <= 1'b1;
          app_out_data <= ABORT_WORD;
          app_out_last <= 1'b1;
          abort_due <= 1'b0;
        end else if (out_skid_valid) begin
          app_out_valid <= 1'b1;
          app_out_data <= out_skid_data;
          app_out_last <= out_skid_last;
        end else begin
          app_out_valid <= out_take;
          app_out_data <= rd_data;
          app_out_last <= rd_last;
        end
        out_skid_valid <= out_skid_valid && out_take;
        rd_ready <= !abort_due && !(out_skid_valid && out_take);
      end else begin
        out_skid_valid <= out_skid_valid || out_take;
        rd_ready <= !abort_due && !(out_skid_valid || out_take);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_skid_data <= '0;
      out_skid_last <= 1'b0;
    end else if (out_take) begin
      out_skid_data <= rd_data;
      out_skid_last <= rd_last;
    end
  end

endmodule
