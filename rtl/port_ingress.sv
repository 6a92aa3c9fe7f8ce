// Ingress of a switch port: pin registers, frame classification, delay line until the decision, and the outgoing streams.
module port_ingress #(
  parameter int PORT_ID  = 0,
  parameter bit CLASSIFY = 1'b1       // ring port: DLR and class 1 frames recognised
) (
  input  logic        clk,
  // Output and SRAM control registers clear through D, the others asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_keep,
  input  logic        rx_last,
  input  logic        rx_error,
  input  logic        rx_valid,
  output logic        rx_ready,

  input  logic [47:0] cfg_mac,
  input  logic        blocked,

  output logic        fwd_req_valid,
  output logic [47:0] fwd_req_dst,
  output logic [47:0] fwd_req_src,
  input  logic        fwd_resp_valid,
  input  logic [2:0]  fwd_resp_mask,

  output logic        flood_req,
  input  logic        flood_grant,
  output logic        flood_done,

  output logic [31:0] ing_data,
  output logic [3:0]  ing_keep,
  output logic        ing_last,
  output logic        ing_error,
  output logic        ing_valid,
  input  logic        ing_ready,
  output logic [2:0]  ing_dest,

  output logic        flt_req_valid,
  input  logic        flt_req_ready,
  output logic [31:0] flt_req_id,
  output logic [31:0] flt_req_seq,
  input  logic        flt_resp_valid,
  input  logic        flt_resp_accept,
  input  logic [5:0]  flt_resp_index,
  output logic        flt_end_valid,
  output logic        flt_end_good,

  output logic [31:0] pay_data,
  output logic [3:0]  pay_keep,
  output logic        pay_last,
  output logic        pay_error,
  output logic        pay_valid,
  output logic [5:0]  pay_index,

  output logic        beacon_rx
);

  localparam int LINE_DEPTH = 16;
  localparam int DECISIONS = 4;

  localparam logic [1:0] KIND_DROP    = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_CLASS1  = 2'd2;

  localparam logic [2:0] HOST_MASK  = 3'b100;
  localparam logic [2:0] OTHER_RING = (PORT_ID == 0) ? 3'b010 : 3'b001;

  // PIN REGISTERS
  logic        rx_ready_q;
  logic        rx_take;
  logic        pin_valid;
  logic [31:0] pin_data;
  logic [3:0]  pin_keep;
  logic        pin_last;           // holds the last flag of the latest word
  logic        pin_error;
  logic [4:0]  pin_index;          // word index, saturating
  logic        synced;             // first frame boundary after reset seen
  logic        word;               // pin word belongs to a frame that is kept

  assign rx_take = rx_valid & rx_ready_q;
  assign rx_ready = rx_ready_q;
  assign word = pin_valid & synced;

  always_ff @(posedge clk) begin
    if (rx_take) begin
      pin_data <= rx_data;
      pin_keep <= rx_keep;
      pin_error <= rx_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b1;
      pin_index <= 5'd0;
      synced <= 1'b0;
    end else begin
      pin_valid <= rx_take;
      if (rx_take) begin
        pin_last <= rx_last;
        if (pin_last) begin
          pin_index <= 5'd0;
        end else if (pin_index != 5'd31) begin
          pin_index <= pin_index + 5'd1;
        end
      end
      if (pin_valid && pin_last) begin
        synced <= 1'b1;
      end
    end
  end

  // DELAY LINE
  logic [37:0] line_mem [LINE_DEPTH];
  logic [3:0]  line_wr;
  logic [3:0]  line_rd;
  logic [4:0]  line_count;
  logic        line_pop;
  logic [31:0] head_data;
  logic [3:0]  head_keep;
  logic        head_last;
  logic        head_error;

  assign {head_error, head_last, head_keep, head_data} = line_mem[line_rd];

  always_ff @(posedge clk) begin
    if (word) begin
      line_mem[line_wr] <= {pin_error, pin_last, pin_keep, pin_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wr <= 4'd0;
      line_rd <= 4'd0;
      line_count <= 5'd0;
    end else begin
      if (word) begin
        line_wr <= line_wr + 4'd1;
      end
      if (line_pop) begin
        line_rd <= line_rd + 4'd1;
      end
      line_count <= line_count + {4'd0, word} - {4'd0, line_pop};
    end
  end

  // RX READY
  // Ready is registered, so it keeps room for the pin word and one more. The
  // decision queue only fills with frames far below the shortest length.
  logic [2:0] decision_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= ((line_count + {4'd0, pin_valid}) <= 5'(LINE_DEPTH - 2)) & (decision_count <= 3'd1);
    end
  end

  // FIELD POSITIONS
  logic       vlan;
  logic [4:0] field;               // word index with the VLAN tag removed
  logic       at_start;

  assign field = pin_index - {4'd0, vlan};
  assign at_start = word & (pin_index == 5'd0);

  // ADDRESS FIELDS
  logic dst_high_own;
  logic dst_own;
  logic src_high_own;
  logic src_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_req_dst <= 48'd0;
      fwd_req_src <= 48'd0;
      dst_high_own <= 1'b0;
      dst_own <= 1'b0;
      src_high_own <= 1'b0;
      src_own <= 1'b0;
    end else if (word) begin
      if (pin_index == 5'd0) begin
        fwd_req_dst[47:16] <= pin_data;
        dst_high_own <= pin_data == cfg_mac[47:16];
      end
      if (pin_index == 5'd1) begin
        fwd_req_dst[15:0] <= pin_data[31:16];
        fwd_req_src[47:32] <= pin_data[15:0];
        dst_own <= dst_high_own & (pin_data[31:16] == cfg_mac[15:0]);
        src_high_own <= pin_data[15:0] == cfg_mac[47:32];
      end
      if (pin_index == 5'd2) begin
        fwd_req_src[31:0] <= pin_data;
        src_own <= src_high_own & (pin_data == cfg_mac[31:0]);
      end
    end
  end

  // CLASS FIELDS
  // The EtherType test runs at field 3 of both the tag word and the word after
  // it, and the second run wins for a tagged frame.
  logic type_dlr;
  logic type_ip;
  logic ihl_ok;
  logic beacon_type;
  logic udp_ok;
  logic port_ok;
  logic final_q;                   // class fields complete

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan <= 1'b0;
      type_dlr <= 1'b0;
      type_ip <= 1'b0;
      ihl_ok <= 1'b0;
      beacon_type <= 1'b0;
      udp_ok <= 1'b0;
      port_ok <= 1'b0;
    end else if (word) begin
      if (pin_index == 5'd0) begin
        vlan <= 1'b0;
        type_dlr <= 1'b0;
        type_ip <= 1'b0;
        ihl_ok <= 1'b0;
        beacon_type <= 1'b0;
        udp_ok <= 1'b0;
        port_ok <= 1'b0;
      end
      if (pin_index == 5'd3) begin
        vlan <= pin_data[31:16] == 16'h8100;
      end
      if (field == 5'd3) begin
        type_dlr <= pin_data[31:16] == 16'h80E1;
        type_ip <= pin_data[31:16] == 16'h0800;
        ihl_ok <= pin_data[15:8] == 8'h45;
      end
      if (field == 5'd4) begin
        beacon_type <= pin_data[31:24] == 8'h01;
      end
      if (field == 5'd5) begin
        udp_ok <= pin_data[7:0] == 8'd17;
      end
      if (field == 5'd9) begin
        port_ok <= pin_data[31:16] == 16'h08AE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_q <= 1'b0;
    end else if (word) begin
      if (CLASSIFY) begin
        final_q <= (pin_index != 5'd0) & (final_q | (field == 5'd9));
      end else begin
        final_q <= (pin_index != 5'd0) & (final_q | (pin_index == 5'd2));
      end
    end
  end

  // FORWARDING REQUEST
  // One lookup is outstanding at a time. A frame that reaches its source
  // address while an older lookup is open, or arrives on a blocked port, gets
  // none, and is only kept if it needs no forwarding answer.
  logic       lookup_open;         // a request awaits its answer
  logic       lookup_mine;         // that request is this frame's
  logic       lookup_made;         // this frame has a request
  logic       answer_have;
  logic [2:0] answer_mask;
  logic       lookup_start;

  assign lookup_start = word & (pin_index == 5'd2) & ~(lookup_open & ~fwd_resp_valid) & ~(CLASSIFY & blocked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_req_valid <= 1'b0;
    end else begin
      fwd_req_valid <= lookup_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_open <= 1'b0;
      lookup_mine <= 1'b0;
      lookup_made <= 1'b0;
      answer_have <= 1'b0;
      answer_mask <= 3'd0;
    end else begin
      if (lookup_start) begin
        lookup_open <= 1'b1;
      end else if (fwd_resp_valid) begin
        lookup_open <= 1'b0;
      end
      if (at_start) begin
        lookup_mine <= 1'b0;
        lookup_made <= 1'b0;
        answer_have <= 1'b0;
      end else if (lookup_start) begin
        lookup_mine <= 1'b1;
        lookup_made <= 1'b1;
      end else if (fwd_resp_valid && lookup_mine) begin
        lookup_mine <= 1'b0;
        answer_have <= 1'b1;
        answer_mask <= fwd_resp_mask;
      end
    end
  end

  // DECISION
  logic       decided;
  logic       own_beacon;
  logic       class1;
  logic       needs_answer;
  logic       answer_ready;
  logic [2:0] forward_mask;
  logic [1:0] decide_kind;
  logic [2:0] decide_dest;
  logic       decide_fire;
  logic       decide_force;
  logic       decision_push;
  logic [1:0] push_kind;
  logic [2:0] push_dest;
  logic       push_multi;

  assign own_beacon = CLASSIFY & type_dlr & beacon_type & src_own;
  assign class1 = CLASSIFY & dst_own & type_ip & ihl_ok & udp_ok & port_ok;
  assign answer_ready = answer_have | (fwd_resp_valid & lookup_mine);
  assign forward_mask = answer_have ? answer_mask : fwd_resp_mask;

  always_comb begin
    needs_answer = 1'b0;
    decide_kind = KIND_FORWARD;
    decide_dest = forward_mask;
    if (CLASSIFY && type_dlr) begin
      decide_kind = own_beacon ? KIND_DROP : KIND_FORWARD;
      decide_dest = OTHER_RING;
    end else if (CLASSIFY && blocked) begin
      decide_kind = KIND_DROP;
    end else if (class1) begin
      decide_kind = KIND_CLASS1;
    end else if (CLASSIFY && dst_own) begin
      decide_dest = HOST_MASK;
    end else if (!lookup_made) begin
      decide_kind = KIND_DROP;
    end else begin
      needs_answer = 1'b1;
    end
  end

  // A frame that ends before its decision is dropped, at the latest with its
  // last word, so a decision never waits on a word that cannot arrive.
  assign decide_fire = ~at_start & final_q & ~decided & (~needs_answer | answer_ready);
  assign decide_force = word & pin_last & (at_start | ~decided) & ~decide_fire;
  assign decision_push = decide_fire | decide_force;
  assign push_kind = (decide_force || (decide_kind == KIND_FORWARD && decide_dest == 3'd0)) ? KIND_DROP : decide_kind;
  assign push_dest = decide_dest;
  assign push_multi = (decide_dest[0] & decide_dest[1]) | (decide_dest[0] & decide_dest[2]) | (decide_dest[1] & decide_dest[2]);

  logic class1_frame;
  logic beacon_frame;
  logic frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b1;
      class1_frame <= 1'b0;
      beacon_frame <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (decision_push) begin
        decided <= 1'b1;
        class1_frame <= ~decide_force & (decide_kind == KIND_CLASS1);
        beacon_frame <= ~decide_force & own_beacon;
      end else if (at_start) begin
        decided <= 1'b0;
        class1_frame <= 1'b0;
        beacon_frame <= 1'b0;
      end
      if (word) begin
        frame_error <= ~pin_last & (frame_error & ~at_start | pin_error);
      end
    end
  end

  // DECISION QUEUE
  logic [6:0] decision_mem [DECISIONS];  // kind, dest, multi, VLAN tag
  logic [1:0] decision_wr;
  logic [1:0] decision_rd;
  logic       decision_empty;
  logic       decision_pop;
  logic [1:0] next_kind;
  logic [2:0] next_dest;
  logic       next_multi;
  logic       next_tagged;

  assign decision_empty = decision_count == 3'd0;
  assign {next_kind, next_dest, next_multi, next_tagged} = decision_mem[decision_rd];

  always_ff @(posedge clk) begin
    if (decision_push) begin
      decision_mem[decision_wr] <= {push_kind, push_dest, push_multi, vlan};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_wr <= 2'd0;
      decision_rd <= 2'd0;
      decision_count <= 3'd0;
    end else begin
      if (decision_push) begin
        decision_wr <= decision_wr + 2'd1;
      end
      if (decision_pop) begin
        decision_rd <= decision_rd + 2'd1;
      end
      decision_count <= decision_count + {2'd0, decision_push} - {2'd0, decision_pop};
    end
  end

  // BEACON RECEIVED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beacon_rx <= 1'b0;
    end else begin
      beacon_rx <= word & pin_last & beacon_frame & ~pin_error & ~frame_error;
    end
  end

  // FILTER REQUEST
  // The filter admits a request within a few cycles, well before the next
  // frame's ID word, so the held ID and sequence registers are never reloaded
  // under a waiting request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flt_req_id <= 32'd0;
      flt_req_seq <= 32'd0;
    end else if (word) begin
      if (field == 5'd12) begin
        flt_req_id <= pin_data;
      end
      if (field == 5'd13) begin
        flt_req_seq <= pin_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flt_req_valid <= 1'b0;
    end else if (word && field == 5'd13 && class1_frame && !pin_last) begin
      flt_req_valid <= 1'b1;
    end else if (flt_req_ready) begin
      flt_req_valid <= 1'b0;
    end
  end

  // FILTER ANSWERS
  logic [6:0] answer_mem [2];      // accept, connection index
  logic       filter_wr;
  logic       filter_rd;
  logic [1:0] filter_count;
  logic       filter_pop;
  logic       filter_accept;
  logic [5:0] filter_index;

  assign {filter_accept, filter_index} = answer_mem[filter_rd];

  always_ff @(posedge clk) begin
    if (flt_resp_valid) begin
      answer_mem[filter_wr] <= {flt_resp_accept, flt_resp_index};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_wr <= 1'b0;
      filter_rd <= 1'b0;
      filter_count <= 2'd0;
    end else begin
      if (flt_resp_valid) begin
        filter_wr <= ~filter_wr;
      end
      if (filter_pop) begin
        filter_rd <= ~filter_rd;
      end
      filter_count <= filter_count + {1'b0, flt_resp_valid} - {1'b0, filter_pop};
    end
  end

  // OUTPUT SIDE
  // The first word of a frame leaves in the cycle that its decision is taken
  // from the queue, so frames follow each other without an idle cycle.
  logic       out_active;
  logic [1:0] out_kind;
  logic [2:0] out_dest;
  logic       out_multi;
  logic       out_tagged;
  logic [4:0] out_index;
  logic       out_sticky;          // error on an earlier word
  logic       out_filtered;        // filter answer taken
  logic       out_accept;
  logic [5:0] out_conn;
  logic       out_payload;

  logic       starting;
  logic [1:0] cur_kind;
  logic [2:0] cur_dest;
  logic       cur_multi;
  logic       cur_tagged;
  logic [4:0] cur_index;
  logic       cur_sticky;
  logic       cur_payload;
  logic       cur_filtered;
  logic       answer_needed;
  logic       lane_free;
  logic       releasing;
  logic       ing_multi;
  logic       token_ok;
  logic       end_error;

  assign starting = ~out_active;
  assign cur_kind = starting ? next_kind : out_kind;
  assign cur_dest = starting ? next_dest : out_dest;
  assign cur_multi = starting ? next_multi : out_multi;
  assign cur_tagged = starting ? next_tagged : out_tagged;
  assign cur_index = starting ? 5'd0 : out_index;
  assign cur_sticky = ~starting & out_sticky;
  assign cur_payload = ~starting & out_payload;
  assign cur_filtered = ~starting & out_filtered;
  assign answer_needed = (cur_kind == KIND_CLASS1) & (cur_index == {4'b0111, cur_tagged});
  assign lane_free = ~ing_valid | ing_ready;
  assign releasing = ing_valid & ing_ready & ing_last & ing_multi;
  assign token_ok = ~cur_multi | (flood_req & flood_grant & ~releasing);
  assign end_error = head_error | cur_sticky;

  assign line_pop = (line_count != 5'd0)
                  & ~(starting & decision_empty)
                  & (~answer_needed | (filter_count != 2'd0))
                  & ((cur_kind != KIND_FORWARD) | (lane_free & token_ok));
  assign decision_pop = line_pop & starting;
  assign filter_pop = line_pop & answer_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_kind <= KIND_DROP;
      out_dest <= 3'd0;
      out_multi <= 1'b0;
      out_tagged <= 1'b0;
      out_index <= 5'd0;
      out_sticky <= 1'b0;
      out_filtered <= 1'b0;
      out_accept <= 1'b0;
      out_conn <= 6'd0;
      out_payload <= 1'b0;
    end else if (line_pop) begin
      out_active <= ~head_last;
      out_kind <= cur_kind;
      out_dest <= cur_dest;
      out_multi <= cur_multi;
      out_tagged <= cur_tagged;
      out_index <= (cur_index == 5'd31) ? 5'd31 : cur_index + 5'd1;
      out_sticky <= cur_sticky | head_error;
      out_filtered <= cur_filtered | answer_needed;
      out_payload <= cur_payload | answer_needed;
      if (answer_needed) begin
        out_accept <= filter_accept;
        out_conn <= filter_index;
      end
    end
  end

  // INGRESS STREAM
  logic forward_pop;

  assign forward_pop = line_pop & (cur_kind == KIND_FORWARD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
    end else if (forward_pop) begin
      ing_valid <= 1'b1;
    end else if (ing_ready) begin
      ing_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_last <= 1'b0;
      ing_multi <= 1'b0;
      ing_dest <= 3'd0;
    end else if (forward_pop) begin
      ing_last <= head_last;
      ing_multi <= cur_multi;
      ing_dest <= cur_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_pop) begin
      ing_data <= head_data;
      ing_keep <= head_keep;
      ing_error <= head_last & end_error;
    end
  end

  // FLOOD TOKEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flood_req <= 1'b0;
      flood_done <= 1'b0;
    end else begin
      flood_done <= releasing;
      if (releasing) begin
        flood_req <= 1'b0;
      end else if (starting && !decision_empty && next_kind == KIND_FORWARD && next_multi) begin
        flood_req <= 1'b1;
      end
    end
  end

  // PAYLOAD STREAM AND FILTER END
  logic payload_pop;
  logic end_pop;

  assign payload_pop = line_pop & (cur_kind == KIND_CLASS1) & cur_payload & out_accept;
  assign end_pop = line_pop & (cur_kind == KIND_CLASS1) & head_last & (cur_filtered | answer_needed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
      flt_end_valid <= 1'b0;
    end else begin
      pay_valid <= payload_pop;
      flt_end_valid <= end_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_pop) begin
      pay_data <= head_data;
      pay_keep <= head_keep;
      pay_last <= head_last;
      pay_error <= head_last & end_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_index <= 6'd0;
      flt_end_good <= 1'b0;
    end else begin
      if (payload_pop) begin
        pay_index <= out_conn;
      end
      if (end_pop) begin
        flt_end_good <= ~end_error;
      end
    end
  end

endmodule
