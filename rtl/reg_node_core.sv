// Core side of the register node: configuration capture, mailbox execution and status reads.
module reg_node_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  held_control,
  input  logic [47:0] held_mac,
  input  logic [8:0]  held_interval,
  input  logic [15:0] held_timeout,
  input  logic [7:0]  held_age,
  input  logic [7:0]  held_precedence,
  input  logic        cfg_toggle,

  input  logic        mbx_write,
  input  logic [1:0]  mbx_target,
  input  logic [7:0]  mbx_addr,
  input  logic [63:0] mbx_wdata,
  input  logic        req_toggle,
  input  logic        reg_alive,

  output logic        ack_toggle,
  output logic        core_alive,
  output logic [63:0] rsp_rdata,
  output logic        rsp_error,

  output logic        cfg_supervisor_en,
  output logic        cfg_filter_en,
  output logic        cfg_producer_en,
  output logic [47:0] cfg_mac,
  output logic [8:0]  cfg_interval_us,
  output logic [15:0] cfg_timeout_us,
  output logic [7:0]  cfg_age_limit,
  output logic [7:0]  cfg_precedence,

  output logic        tbl_req_valid,
  output logic        tbl_req_write,
  output logic [1:0]  tbl_req_target,
  output logic [7:0]  tbl_req_addr,
  output logic [63:0] tbl_req_wdata,
  input  logic        tbl_req_ready,
  input  logic        tbl_resp_valid,
  input  logic [63:0] tbl_resp_rdata,
  input  logic        tbl_resp_error,

  input  logic        ring_state,
  input  logic [1:0]  blocked,
  input  logic [31:0] flush_count,
  input  logic [31:0] filter_drops,
  input  logic [31:0] bank_drops
);

  // SYNCHRONIZERS
  logic req_sync;
  logic req_delayed;
  logic reg_alive_sync;
  logic cfg_sync;
  logic cfg_delayed;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_2ff u_reg_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_alive),
    .q     (reg_alive_sync)
  );

  sync_2ff u_cfg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_toggle),
    .q     (cfg_sync)
  );

  // SETTLING AFTER RESET
  // The toggles take one stage more than the alive flag, so the register side's
  // reset is always seen before its cleared toggles arrive. The core stays
  // out of the handshake until its own synchronizers show settled values.
  logic [1:0] settle_count;
  logic       settled;
  logic       live;

  assign settled = (settle_count == 2'd3);
  assign live = settled && reg_alive_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_delayed <= 1'b0;
      cfg_delayed <= 1'b0;
      settle_count <= 2'd0;
      core_alive <= 1'b0;
    end else begin
      req_delayed <= req_sync;
      cfg_delayed <= cfg_sync;
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      core_alive <= settled;
    end
  end

  // CONFIGURATION CAPTURE
  logic cfg_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_seen <= 1'b0;
      cfg_supervisor_en <= 1'b0;
      cfg_filter_en <= 1'b0;
      cfg_producer_en <= 1'b0;
      cfg_mac <= '0;
      cfg_interval_us <= 9'd400;
      cfg_timeout_us <= 16'd1960;
      cfg_age_limit <= 8'd20;
      cfg_precedence <= 8'd0;
    end else if (!live) begin
      cfg_seen <= cfg_delayed;
    end else if (cfg_delayed != cfg_seen) begin
      cfg_seen <= cfg_delayed;
      cfg_supervisor_en <= held_control[0];
      cfg_filter_en <= held_control[1];
      cfg_producer_en <= held_control[2];
      cfg_mac <= held_mac;
      cfg_interval_us <= held_interval;
      cfg_timeout_us <= held_timeout;
      cfg_age_limit <= held_age;
      cfg_precedence <= held_precedence;
    end
  end

  // MAILBOX EXECUTION
  typedef enum logic [1:0] {
    MBX_IDLE,
    MBX_ISSUE,
    MBX_WAIT,
    MBX_LOCAL
  } mbx_state_t;

  mbx_state_t mbx_state;
  logic       req_seen;
  logic       resync;
  logic [63:0] status_value;
  logic       status_error;

  always_comb begin
    status_value = '0;
    status_error = tbl_req_write;
    case (tbl_req_addr)
      8'd0:    status_value[0] = ring_state;
      8'd1:    status_value[1:0] = blocked;
      8'd2:    status_value[31:0] = flush_count;
      8'd3:    status_value[31:0] = filter_drops;
      8'd4:    status_value[31:0] = bank_drops;
      default: status_error = 1'b1;
    endcase
  end

  // While the register side is in reset, or was during this transfer, the
  // toggle copies follow the request toggle instead of answering it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbx_state <= MBX_IDLE;
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      resync <= 1'b1;
      tbl_req_valid <= 1'b0;
      tbl_req_write <= 1'b0;
      tbl_req_target <= 2'd0;
      tbl_req_addr <= '0;
    end else begin
      if (!live) begin
        resync <= 1'b1;
      end
      case (mbx_state)
        MBX_IDLE: begin
          if (!live || resync) begin
            req_seen <= req_delayed;
            ack_toggle <= req_delayed;
            resync <= !live;
          end else if (req_delayed != req_seen) begin
            req_seen <= req_delayed;
            tbl_req_write <= mbx_write;
            tbl_req_target <= mbx_target;
            tbl_req_addr <= mbx_addr;
            if (mbx_target == 2'd3) begin
              mbx_state <= MBX_LOCAL;
            end else begin
              tbl_req_valid <= 1'b1;
              mbx_state <= MBX_ISSUE;
            end
          end
        end
        MBX_ISSUE: begin
          if (tbl_req_ready) begin
            tbl_req_valid <= 1'b0;
            mbx_state <= MBX_WAIT;
          end
        end
        MBX_WAIT: begin
          if (tbl_resp_valid) begin
            if (live && !resync) begin
              ack_toggle <= req_seen;
            end
            mbx_state <= MBX_IDLE;
          end
        end
        default: begin
          if (live && !resync) begin
            ack_toggle <= req_seen;
          end
          mbx_state <= MBX_IDLE;
        end
      endcase
    end
  end

  // MAILBOX DATA
  always_ff @(posedge clk) begin
    if (mbx_state == MBX_IDLE && live && !resync && req_delayed != req_seen) begin
      tbl_req_wdata <= mbx_wdata;
    end
  end

  // The response has no reset, so that a core reset cannot change it while
  // the register side takes it after the acknowledge.
  always_ff @(posedge clk) begin
    if (mbx_state == MBX_WAIT && tbl_resp_valid) begin
      rsp_rdata <= tbl_resp_rdata;
      rsp_error <= tbl_resp_error;
    end else if (mbx_state == MBX_LOCAL) begin
      rsp_rdata <= status_value;
      rsp_error <= status_error;
    end
  end

endmodule
