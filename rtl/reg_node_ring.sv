// Register ring side of the register node, on reg_clk.
module reg_node_ring #(
  parameter logic [7:0] NODE_ID = 8'h2A
) (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        scan_en,

  input  logic [7:0]  reg_in_data,
  input  logic        reg_in_valid,
  output logic [7:0]  reg_out_data,
  output logic        reg_out_valid,

  output logic [2:0]  held_control,
  output logic [47:0] held_mac,
  output logic [8:0]  held_interval,
  output logic [15:0] held_timeout,
  output logic [7:0]  held_age,
  output logic [7:0]  held_precedence,
  output logic        cfg_toggle,

  output logic        mbx_write,
  output logic [1:0]  mbx_target,
  output logic [7:0]  mbx_addr,
  output logic [63:0] mbx_wdata,
  output logic        req_toggle,
  output logic        reg_alive,

  input  logic        ack_toggle,
  input  logic        core_alive,
  input  logic [63:0] rsp_rdata,
  input  logic        rsp_error
);

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CONTROL  = 8'h01;
  localparam logic [7:0] ADDR_MAC_HI   = 8'h02;
  localparam logic [7:0] ADDR_MAC_LO   = 8'h03;
  localparam logic [7:0] ADDR_INTERVAL = 8'h04;
  localparam logic [7:0] ADDR_TIMEOUT  = 8'h05;
  localparam logic [7:0] ADDR_AGE      = 8'h06;
  localparam logic [7:0] ADDR_PRECEDENCE = 8'h07;
  localparam logic [7:0] ADDR_MBX_CMD  = 8'h10;
  localparam logic [7:0] ADDR_MBX_ADDR = 8'h11;
  localparam logic [7:0] ADDR_WDATA_HI = 8'h12;
  localparam logic [7:0] ADDR_WDATA_LO = 8'h13;
  localparam logic [7:0] ADDR_RDATA_HI = 8'h14;
  localparam logic [7:0] ADDR_RDATA_LO = 8'h15;
  localparam logic [7:0] ADDR_STATUS   = 8'h16;

  // PACKET POSITION
  // Position 7 means "not at a packet start": it is also the reset value, so
  // that the tail of a packet cut by the reset passes unchanged.
  logic [2:0]  position;
  logic        for_node;
  logic        command_taken;
  logic        command_known;
  logic        is_write;
  logic        is_read;
  logic [7:0]  reg_addr;
  logic [31:0] packet_data;
  logic        write_commit;
  logic [31:0] read_value;
  logic        data_byte;

  assign data_byte = reg_in_valid && (position >= 3'd3) && (position <= 3'd6);
  assign command_taken = for_node && !reg_in_data[7];
  assign command_known = (reg_in_data == 8'h01) || (reg_in_data == 8'h02);

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      position <= 3'd7;
      for_node <= 1'b0;
      is_write <= 1'b0;
      is_read <= 1'b0;
      reg_addr <= '0;
      write_commit <= 1'b0;
    end else begin
      write_commit <= reg_in_valid && (position == 3'd6) && is_write;
      if (!reg_in_valid) begin
        position <= 3'd0;
      end else if (position != 3'd7) begin
        position <= position + 3'd1;
      end
      if (reg_in_valid && (position == 3'd0)) begin
        for_node <= (reg_in_data == NODE_ID);
      end
      if (reg_in_valid && (position == 3'd1)) begin
        is_write <= command_taken && (reg_in_data == 8'h01);
        is_read <= command_taken && (reg_in_data == 8'h02);
      end
      if (reg_in_valid && (position == 3'd2)) begin
        reg_addr <= reg_in_data;
      end
    end
  end

  // DATA BYTES
  // Read data is taken in one piece at byte 3, so the four bytes never tear.
  always_ff @(posedge reg_clk) begin
    if (data_byte) begin
      if (!is_read) begin
        packet_data <= {packet_data[23:0], reg_in_data};
      end else if (position == 3'd3) begin
        packet_data <= {read_value[23:0], 8'h00};
      end else begin
        packet_data <= {packet_data[23:0], 8'h00};
      end
    end
  end

  // PASS-THROUGH
  logic [7:0] out_byte;

  always_comb begin
    out_byte = reg_in_data;
    if (position == 3'd1 && command_taken) begin
      out_byte = reg_in_data | (command_known ? 8'h80 : 8'hC0);
    end else if (data_byte && is_read) begin
      out_byte = (position == 3'd3) ? read_value[31:24] : packet_data[31:24];
    end
  end

  // The output pins clear through D, the rest of the node asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_out_valid <= 1'b0;
      reg_out_data <= '0;
    end else begin
      reg_out_valid <= reg_in_valid;
      reg_out_data <= reg_in_valid ? out_byte : 8'h00;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // MAILBOX HANDSHAKE
  logic        core_alive_sync;
  logic        core_alive_seen;
  logic        ack_sync;
  logic        ack_delayed;
  logic        core_ready;
  logic        mbx_busy;
  logic        mbx_error;
  logic        mbx_start;
  logic        mbx_done;
  logic        mbx_abort;
  logic        config_write;
  logic        core_waiting;

  sync_2ff u_core_alive_sync (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The acknowledge takes one stage more than the core's alive flag, so a core
  // reset is always seen as an abort before its cleared toggle arrives.
  assign core_ready = core_alive_sync && (ack_delayed == req_toggle);
  assign mbx_start = write_commit && (reg_addr == ADDR_MBX_CMD) && !mbx_busy;
  assign mbx_done = mbx_busy && core_alive_sync && (ack_delayed == req_toggle);
  assign mbx_abort = mbx_busy && !core_alive_sync;
  assign core_waiting = !core_alive_sync || (!mbx_busy && !core_ready);
  assign config_write = write_commit && (reg_addr >= ADDR_CONTROL) && (reg_addr <= ADDR_PRECEDENCE);

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      ack_delayed <= 1'b0;
      core_alive_seen <= 1'b0;
      req_toggle <= 1'b0;
      mbx_busy <= 1'b0;
      mbx_error <= 1'b0;
      cfg_toggle <= 1'b0;
      reg_alive <= 1'b0;
    end else begin
      ack_delayed <= ack_sync;
      core_alive_seen <= core_alive_sync;
      reg_alive <= 1'b1;

      if (mbx_start) begin
        if (core_ready) begin
          req_toggle <= !req_toggle;
          mbx_busy <= 1'b1;
          mbx_error <= 1'b0;
        end else begin
          mbx_error <= 1'b1;
        end
      end else if (mbx_done) begin
        mbx_busy <= 1'b0;
        mbx_error <= rsp_error;
      end else if (mbx_abort) begin
        mbx_busy <= 1'b0;
        mbx_error <= 1'b1;
      end

      // Send the configuration again whenever the core comes out of reset.
      if (config_write || (core_alive_sync && !core_alive_seen)) begin
        cfg_toggle <= !cfg_toggle;
      end
    end
  end

  // REGISTER BANK
  logic        bank_clk;
  logic        bank_enable;
  logic [63:0] mbx_rdata;

  // The gate also opens during reset, so that the bank clears even where the
  // reset was already low when simulation started and no edge came.
  assign bank_enable = write_commit || mbx_done || !reg_reset_n;

  clock_gate u_bank_gate (
    .clk         (reg_clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      held_control <= 3'd0;
      held_mac <= '0;
      held_interval <= 9'd400;
      held_timeout <= 16'd1960;
      held_age <= 8'd20;
      held_precedence <= 8'd0;
      mbx_write <= 1'b0;
      mbx_target <= 2'd0;
      mbx_addr <= '0;
      mbx_wdata <= '0;
      mbx_rdata <= '0;
    end else begin
      if (write_commit) begin
        case (reg_addr)
          ADDR_CONTROL:  held_control <= packet_data[2:0];
          ADDR_MAC_HI:   held_mac[47:32] <= packet_data[15:0];
          ADDR_MAC_LO:   held_mac[31:0] <= packet_data;
          ADDR_INTERVAL: held_interval <= packet_data[8:0];
          ADDR_TIMEOUT:  held_timeout <= packet_data[15:0];
          ADDR_AGE:      held_age <= packet_data[7:0];
          ADDR_PRECEDENCE: held_precedence <= packet_data[7:0];
          default:       ;
        endcase
      end
      // Request fields hold still while a transfer is in flight.
      if (write_commit && !mbx_busy) begin
        case (reg_addr)
          ADDR_MBX_CMD: begin
            mbx_write <= packet_data[0];
            mbx_target <= packet_data[5:4];
          end
          ADDR_MBX_ADDR: mbx_addr <= packet_data[7:0];
          ADDR_WDATA_HI: mbx_wdata[63:32] <= packet_data;
          ADDR_WDATA_LO: mbx_wdata[31:0] <= packet_data;
          default:       ;
        endcase
      end
      if (mbx_done) begin
        mbx_rdata <= rsp_rdata;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (reg_addr)
      ADDR_ID:       read_value = 32'h0DA1_0001;
      ADDR_CONTROL:  read_value = {29'd0, held_control};
      ADDR_MAC_HI:   read_value = {16'd0, held_mac[47:32]};
      ADDR_MAC_LO:   read_value = held_mac[31:0];
      ADDR_INTERVAL: read_value = {23'd0, held_interval};
      ADDR_TIMEOUT:  read_value = {16'd0, held_timeout};
      ADDR_AGE:      read_value = {24'd0, held_age};
      ADDR_PRECEDENCE: read_value = {24'd0, held_precedence};
      ADDR_MBX_CMD:  read_value = {26'd0, mbx_target, 3'd0, mbx_write};
      ADDR_MBX_ADDR: read_value = {24'd0, mbx_addr};
      ADDR_WDATA_HI: read_value = mbx_wdata[63:32];
      ADDR_WDATA_LO: read_value = mbx_wdata[31:0];
      ADDR_RDATA_HI: read_value = mbx_rdata[63:32];
      ADDR_RDATA_LO: read_value = mbx_rdata[31:0];
      ADDR_STATUS:   read_value = {29'd0, core_waiting, mbx_error, mbx_busy};
      default:       read_value = 32'd0;
    endcase
  end

endmodule
