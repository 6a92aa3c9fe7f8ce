// Class 1 producer: RPI schedule over the state SRAM and frame build from the header templates and input banks.
module producer #(
  parameter int CONN_COUNT = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tick_us,
  input  logic        cfg_producer_en,
  input  logic [1:0]  blocked,
  input  logic [1:0]  egress_stalled,

  input  logic        tbl_req_valid,
  input  logic        tbl_req_write,
  input  logic [1:0]  tbl_req_target,
  input  logic [7:0]  tbl_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tbl_req_wdata,    // [47:24] ignored, next due starts at now
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tbl_req_ready,
  output logic        tbl_resp_valid,
  output logic [63:0] tbl_resp_rdata,
  output logic        tbl_resp_error,

  output logic        pin_valid,
  output logic [5:0]  pin_index,
  output logic        unpin,
  output logic        rd_valid,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,
  input  logic [7:0]  rd_len,

  output logic        prd_req_valid,
  output logic [47:0] prd_req_dst,
  input  logic        prd_resp_valid,
  input  logic [1:0]  prd_resp_mask,

  output logic [31:0] prd0_data,
  output logic [3:0]  prd0_keep,
  output logic        prd0_last,
  output logic        prd0_error,
  output logic        prd0_valid,
  input  logic        prd0_ready,

  output logic [31:0] prd1_data,
  output logic [3:0]  prd1_keep,
  output logic        prd1_last,
  output logic        prd1_error,
  output logic        prd1_valid,
  input  logic        prd1_ready
);

  localparam int SHARED_WORDS = 16;
  localparam int SLOT_WORDS = 5;
  localparam int TEMPLATE_WORDS = SHARED_WORDS + SLOT_WORDS * CONN_COUNT;
  localparam logic [5:0] LAST_ROW = 6'(CONN_COUNT - 1);

  // ELABORATION CHECKS
  if (CONN_COUNT < 24 || CONN_COUNT > 48) begin : g_count_check
    $error("producer: CONN_COUNT must be 24 to 48");
  end
  if (TEMPLATE_WORDS > 256) begin : g_template_check
    $error("producer: header templates exceed the 256-word SRAM");
  end
  if (CONN_COUNT > 64) begin : g_state_check
    $error("producer: state rows exceed the 64-row SRAM");
  end

  // MICROSECOND TIME
  logic [23:0] now_us;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_us <= '0;
    end else if (tick_us) begin
      now_us <= now_us + 24'd1;
    end
  end

  // SRAMS
  logic        tpl_en;
  logic        tpl_we;
  logic [7:0]  tpl_addr;
  logic [31:0] tpl_wdata;
  logic [31:0] tpl_rdata;
  logic [31:0] tpl_word;
  logic        state_en;
  logic        state_we;
  logic [5:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;
  logic [63:0] state_word;

  sram_1p_256x32 u_template (
    .clk   (clk),
    .en    (tpl_en),
    .we    (tpl_we),
    .addr  (tpl_addr),
    .wdata (tpl_wdata),
    .rdata (tpl_rdata)
  );

  sram_1p_64x64 u_state (
    .clk   (clk),
    .en    (state_en),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  always_ff @(posedge clk) begin
    tpl_word <= tpl_rdata;
    state_word <= state_rdata;
  end

  // SEQUENCER
  typedef enum logic [3:0] {
    S_IDLE,
    S_TABLE,
    S_ROW_WAIT,
    S_ROW_EVAL,
    S_NEW_DUE,
    S_PREFETCH,
    S_LOOKUP,
    S_LOOKUP_WAIT,
    S_SUM,
    S_FOLD,
    S_FINAL,
    S_COPY,
    S_RUN,
    S_FINISH
  } step_t;

  step_t       step;
  logic [1:0]  wait_count;
  logic        pass_pending;
  logic        pass_active;
  logic [5:0]  row;
  logic [7:0]  slot_base;
  logic        table_hit;
  logic        table_error;
  logic        last_row;
  logic        table_template;
  logic        table_failed;

  assign table_hit = tbl_req_valid && (tbl_req_target == 2'd1 || tbl_req_target == 2'd2);
  assign table_error = (tbl_req_target == 2'd2) && (tbl_req_addr >= 8'(CONN_COUNT));
  assign tbl_req_ready = (step == S_IDLE) && (tbl_req_target == 2'd1 || tbl_req_target == 2'd2);
  assign last_row = (row == LAST_ROW);

  // Connection fields
  logic [23:0] rpi;
  logic [23:0] new_due;
  logic [23:0] due_from_last;
  logic [23:0] due_from_now;
  logic [15:0] cip_sequence;
  logic [47:0] dst_mac;
  logic [10:0] data_length;
  logic [31:0] dst_ip;
  logic [31:0] conn_id;
  logic [31:0] encap_sequence;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [15:0] item_length;
  logic [9:0]  last_word;
  logic [3:0]  last_keep;
  logic [7:0]  bank_words;
  logic [19:0] sum;
  logic [16:0] folded;
  logic [15:0] checksum;
  logic [1:0]  ports_left;
  logic        sent;
  logic [1:0]  usable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] since_due;               // sign bit only
  logic [23:0] since_next;              // sign bit only
  /* verilator lint_on UNUSEDSIGNAL */
  logic        row_due;

  assign usable = ~blocked & ~egress_stalled;
  assign since_due = now_us - state_word[47:24];
  assign since_next = now_us - due_from_last;
  // Wrap-safe compare: due when the time since the due time is not negative.
  assign row_due = (state_word[23:0] != 24'd0) && !since_due[23];

  // Prefetch issue and tags
  logic [3:0]  prefetch_count;
  logic [7:0]  prefetch_addr;
  logic [3:0]  prefetch_tag [3];
  logic [2:0]  prefetch_valid;

  always_comb begin
    case (prefetch_count)
      4'd5:    prefetch_addr = 8'd3;
      4'd6:    prefetch_addr = 8'd4;
      4'd7:    prefetch_addr = 8'd5;
      4'd8:    prefetch_addr = 8'd6;
      default: prefetch_addr = slot_base + {4'd0, prefetch_count};
    endcase
  end

  // Frame builder
  logic        frame_start;
  logic        frame_port;
  logic        frame_done;
  logic        frame_tpl_read;
  logic [3:0]  frame_tpl_addr;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic        out_last;

  // SRAM CONTROL
  // Every SRAM control register is loaded every cycle and clears through D.
  logic        next_tpl_en;
  logic        next_tpl_we;
  logic [7:0]  next_tpl_addr;
  logic        next_state_en;
  logic        next_state_we;

  always_comb begin
    next_tpl_en = 1'b0;
    next_tpl_we = 1'b0;
    next_tpl_addr = tpl_addr;
    next_state_en = 1'b0;
    next_state_we = 1'b0;
    case (step)
      S_IDLE: begin
        if (table_hit && !table_error) begin
          next_tpl_en = (tbl_req_target == 2'd1);
          next_tpl_we = (tbl_req_target == 2'd1) && tbl_req_write;
          next_tpl_addr = tbl_req_addr;
          next_state_en = (tbl_req_target == 2'd2);
          next_state_we = (tbl_req_target == 2'd2) && tbl_req_write;
        end else if (!table_hit && pass_active) begin
          next_state_en = 1'b1;
        end
      end
      S_PREFETCH: begin
        next_tpl_en = 1'b1;
        next_tpl_addr = prefetch_addr;
      end
      S_RUN: begin
        next_tpl_en = frame_tpl_read;
        next_tpl_addr = {4'd0, frame_tpl_addr};
      end
      S_FINISH: begin
        next_tpl_en = sent;
        next_tpl_we = sent;
        next_tpl_addr = slot_base + 8'd4;
        next_state_en = 1'b1;
        next_state_we = 1'b1;
      end
      default: ;
    endcase
  end

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_en <= 1'b0;
      tpl_we <= 1'b0;
      tpl_addr <= '0;
      state_en <= 1'b0;
      state_we <= 1'b0;
      state_addr <= '0;
    end else begin
      tpl_en <= next_tpl_en;
      tpl_we <= next_tpl_we;
      tpl_addr <= next_tpl_addr;
      state_en <= next_state_en;
      state_we <= next_state_we;
      if (step == S_IDLE && table_hit) begin
        state_addr <= tbl_req_addr[5:0];
      end else if (step == S_IDLE || step == S_FINISH) begin
        state_addr <= row;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (step == S_IDLE) begin
      tpl_wdata <= tbl_req_wdata[31:0];
      state_wdata <= {tbl_req_wdata[63:48], now_us, tbl_req_wdata[23:0]};
    end else begin
      tpl_wdata <= encap_sequence + 32'd1;
      state_wdata <= {sent ? cip_sequence + 16'd1 : cip_sequence, new_due, rpi};
    end
  end

  // STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= S_IDLE;
      wait_count <= '0;
      pass_pending <= 1'b0;
      pass_active <= 1'b0;
      row <= '0;
      slot_base <= 8'(SHARED_WORDS);
      prefetch_count <= '0;
      pin_valid <= 1'b0;
      unpin <= 1'b0;
      prd_req_valid <= 1'b0;
      tbl_resp_valid <= 1'b0;
      table_template <= 1'b0;
      table_failed <= 1'b0;
      frame_start <= 1'b0;
      frame_port <= 1'b0;
      ports_left <= '0;
      sent <= 1'b0;
    end else begin
      pin_valid <= 1'b0;
      unpin <= 1'b0;
      prd_req_valid <= 1'b0;
      tbl_resp_valid <= 1'b0;
      frame_start <= 1'b0;
      if (tick_us) begin
        pass_pending <= 1'b1;
      end

      case (step)
        // Table accesses are taken only between connections, so the
        // read-modify-write of a connection never meets one.
        S_IDLE: begin
          wait_count <= '0;
          if (table_hit) begin
            table_template <= (tbl_req_target == 2'd1);
            table_failed <= table_error;
            step <= S_TABLE;
          end else if (pass_active) begin
            step <= S_ROW_WAIT;
          end else if (pass_pending) begin
            pass_pending <= 1'b0;
            pass_active <= 1'b1;
            row <= '0;
            slot_base <= 8'(SHARED_WORDS);
          end
        end

        S_TABLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            tbl_resp_valid <= 1'b1;
            step <= S_IDLE;
          end
        end

        S_ROW_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            step <= S_ROW_EVAL;
          end
        end

        S_ROW_EVAL: begin
          if (row_due) begin
            step <= S_NEW_DUE;
          end else begin
            step <= S_IDLE;
            row <= row + 6'd1;
            slot_base <= slot_base + 8'(SLOT_WORDS);
            pass_active <= !last_row;
          end
        end

        S_NEW_DUE: begin
          sent <= 1'b0;
          prefetch_count <= '0;
          if (cfg_producer_en) begin
            pin_valid <= 1'b1;
            step <= S_PREFETCH;
          end else begin
            step <= S_FINISH;
          end
        end

        S_PREFETCH: begin
          prefetch_count <= prefetch_count + 4'd1;
          if (prefetch_count == 4'd8) begin
            step <= S_LOOKUP;
          end
        end

        S_LOOKUP: begin
          if (prefetch_valid == 3'd0) begin
            prd_req_valid <= 1'b1;
            step <= S_LOOKUP_WAIT;
          end
        end

        S_LOOKUP_WAIT: begin
          if (prd_resp_valid) begin
            ports_left <= prd_resp_mask;
            step <= S_SUM;
          end
        end

        S_SUM: step <= S_FOLD;

        S_FOLD: step <= S_FINAL;

        S_FINAL: step <= S_COPY;

        // One copy per ring port, port 0 first, each from the same pinned bank.
        S_COPY: begin
          if (ports_left[0] && usable[0]) begin
            frame_start <= 1'b1;
            frame_port <= 1'b0;
            ports_left[0] <= 1'b0;
            sent <= 1'b1;
            step <= S_RUN;
          end else if (ports_left[1] && usable[1]) begin
            frame_start <= 1'b1;
            frame_port <= 1'b1;
            ports_left[1] <= 1'b0;
            sent <= 1'b1;
            step <= S_RUN;
          end else begin
            unpin <= 1'b1;
            step <= S_FINISH;
          end
        end

        S_RUN: begin
          if (frame_done) begin
            step <= S_COPY;
          end
        end

        default: begin
          step <= S_IDLE;
          row <= row + 6'd1;
          slot_base <= slot_base + 8'(SLOT_WORDS);
          pass_active <= !last_row;
        end
      endcase
    end
  end

  assign pin_index = row;

  // PREFETCH CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= '0;
      prefetch_tag[0] <= '0;
      prefetch_tag[1] <= '0;
      prefetch_tag[2] <= '0;
    end else begin
      prefetch_valid <= {prefetch_valid[1:0], step == S_PREFETCH};
      prefetch_tag[0] <= prefetch_count;
      prefetch_tag[1] <= prefetch_tag[0];
      prefetch_tag[2] <= prefetch_tag[1];
    end
  end

  // Template fields arrive three cycles after their read; the checksum
  // gathers the IPv4 header halves as they pass.
  always_ff @(posedge clk) begin
    if (step == S_NEW_DUE) begin
      sum <= '0;
    end else if (prefetch_valid[2]) begin
      case (prefetch_tag[2])
        4'd0: dst_mac[47:16] <= tpl_word;
        4'd1: begin
          dst_mac[15:0] <= tpl_word[15:0];
          data_length <= tpl_word[26:16];
        end
        4'd2: begin
          dst_ip <= tpl_word;
          sum <= sum + {4'd0, tpl_word[31:16]} + {4'd0, tpl_word[15:0]};
        end
        4'd3: conn_id <= tpl_word;
        4'd4: encap_sequence <= tpl_word;
        4'd5: sum <= sum + {4'd0, tpl_word[15:0]};
        4'd6: sum <= sum + {4'd0, tpl_word[15:0]};
        default: sum <= sum + {4'd0, tpl_word[31:16]} + {4'd0, tpl_word[15:0]};
      endcase
    end else if (step == S_SUM) begin
      sum <= sum + {4'd0, ip_length};
    end
  end

  // ROW FIELDS AND LENGTHS
  // A connection that fell more than one RPI behind restarts from now, so a
  // stopped producer never sends a burst to catch up.
  always_ff @(posedge clk) begin
    if (step == S_ROW_EVAL) begin
      rpi <= state_word[23:0];
      cip_sequence <= state_word[63:48];
      due_from_last <= state_word[47:24] + state_word[23:0];
      due_from_now <= now_us + state_word[23:0];
    end
    if (step == S_NEW_DUE) begin
      new_due <= since_next[23] ? due_from_last : due_from_now;
    end
    if (step == S_LOOKUP) begin
      ip_length <= 16'd48 + {5'd0, data_length};
      udp_length <= 16'd28 + {5'd0, data_length};
      item_length <= 16'd2 + {5'd0, data_length};
      last_word <= 10'((12'd65 + {1'b0, data_length}) >> 2);
      case (data_length[1:0] + 2'd2)
        2'd0:    last_keep <= 4'b1111;
        2'd1:    last_keep <= 4'b1000;
        2'd2:    last_keep <= 4'b1100;
        default: last_keep <= 4'b1110;
      endcase
    end
    if (step == S_LOOKUP_WAIT) begin
      bank_words <= rd_len;
    end
    if (step == S_FOLD) begin
      folded <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
    end
    if (step == S_FINAL) begin
      checksum <= ~(folded[15:0] + {15'd0, folded[16]});
    end
  end

  assign prd_req_dst = dst_mac;

  // TABLE RESPONSE
  logic [63:0] response_word;

  always_ff @(posedge clk) begin
    if (step == S_TABLE && wait_count == 2'd2) begin
      response_word <= table_template ? {32'd0, tpl_word} : state_word;
    end
  end

  // Responses are zero outside their valid cycle, so the table port can be
  // gathered by OR at the top.
  assign tbl_resp_rdata = tbl_resp_valid ? response_word : 64'd0;
  assign tbl_resp_error = tbl_resp_valid && table_failed;

  // FRAME BUILD
  logic out_valid0;
  logic out_valid1;

  producer_frame u_frame (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (frame_start),
    .start_port     (frame_port),
    .done           (frame_done),
    .dst_mac        (dst_mac),
    .dst_ip         (dst_ip),
    .conn_id        (conn_id),
    .encap_sequence (encap_sequence),
    .cip_sequence   (cip_sequence),
    .ip_length      (ip_length),
    .udp_length     (udp_length),
    .item_length    (item_length),
    .checksum       (checksum),
    .last_word      (last_word),
    .last_keep      (last_keep),
    .bank_words     (bank_words),
    .tpl_read       (frame_tpl_read),
    .tpl_read_addr  (frame_tpl_addr),
    .tpl_word       (tpl_word),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .out_data       (out_data),
    .out_keep       (out_keep),
    .out_last       (out_last),
    .out_valid0     (out_valid0),
    .out_valid1     (out_valid1),
    .out_ready0     (prd0_ready),
    .out_ready1     (prd1_ready)
  );

  assign prd0_data = out_data;
  assign prd0_keep = out_keep;
  assign prd0_last = out_last;
  assign prd0_error = 1'b0;
  assign prd0_valid = out_valid0;
  assign prd1_data = out_data;
  assign prd1_keep = out_keep;
  assign prd1_last = out_last;
  assign prd1_error = 1'b0;
  assign prd1_valid = out_valid1;

endmodule
