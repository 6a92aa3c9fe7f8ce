// Forwarding table of two hashed ways with learning, aging, flush walk and the flood token.
module fwd_engine (
  input  logic        clk,
  // Output and SRAM control registers clear through D, the others asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // PORT REQUESTS
  input  logic        req0_valid,
  input  logic [47:0] req0_dst,
  input  logic [47:0] req0_src,
  output logic        resp0_valid,
  output logic [2:0]  resp0_mask,
  input  logic        req1_valid,
  input  logic [47:0] req1_dst,
  input  logic [47:0] req1_src,
  output logic        resp1_valid,
  output logic [2:0]  resp1_mask,
  input  logic        req2_valid,
  input  logic [47:0] req2_dst,
  input  logic [47:0] req2_src,
  output logic        resp2_valid,
  output logic [2:0]  resp2_mask,

  // PRODUCER LOOKUP
  input  logic        prd_req_valid,
  input  logic [47:0] prd_req_dst,
  output logic        prd_resp_valid,
  output logic [1:0]  prd_resp_mask,

  // RING STATE AND AGING
  input  logic        flush_start,
  input  logic [1:0]  blocked,
  input  logic        tick_us,
  input  logic [7:0]  cfg_age_limit,
  output logic        flush_busy,

  // FLOOD TOKEN
  input  logic [2:0]  flood_req,
  output logic [2:0]  flood_grant,
  input  logic [2:0]  flood_done
);

  // Entry: [63] valid, [62:61] port, [60:53] learn time in seconds, [47:0] MAC.
  localparam logic [1:0] STEP_IDLE  = 2'd0;
  localparam logic [1:0] STEP_DST   = 2'd1;
  localparam logic [1:0] STEP_SRC   = 2'd2;
  localparam logic [1:0] STEP_LEARN = 2'd3;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_DST  = 3'd1;
  localparam logic [2:0] OP_SRC  = 3'd2;
  localparam logic [2:0] OP_PRD  = 3'd3;
  localparam logic [2:0] OP_AGE  = 3'd4;

  function automatic logic [7:0] hash_way0(input logic [47:0] mac);
    hash_way0 = mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0];
  endfunction

  function automatic logic [7:0] hash_way1(input logic [47:0] mac);
    hash_way1 = {mac[45:40], mac[47:46]} ^ {mac[36:32], mac[39:37]} ^ {mac[27:24], mac[31:28]}
              ^ {mac[18:16], mac[23:19]} ^ {mac[9:8], mac[15:10]} ^ {mac[0], mac[7:1]};
  endfunction

  function automatic logic [2:0] port_bit(input logic [1:0] port);
    port_bit = {port == 2'd2, port == 2'd1, port == 2'd0};
  endfunction

  logic        req_valid [3];
  logic [47:0] req_dst [3];
  logic [47:0] req_src [3];

  // REQUEST REGISTERS
  // Requests and their row addresses are registered here, because the ports
  // sit at both edges of the die. Addresses stay valid until the port's next
  // request, at least 12 cycles later.
  logic [2:0] req_raw;
  logic [2:0] req_valid_q;
  logic [7:0] dst_addr0 [3];
  logic [7:0] dst_addr1 [3];
  logic [7:0] src_addr0 [3];
  logic [7:0] src_addr1 [3];
  logic [7:0] prd_addr0;
  logic [7:0] prd_addr1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 3'b000;
    end else begin
      req_valid_q <= req_raw;
    end
  end

  assign req_raw = {req2_valid, req1_valid, req0_valid};
  assign req_valid[0] = req_valid_q[0];
  assign req_valid[1] = req_valid_q[1];
  assign req_valid[2] = req_valid_q[2];
  assign req_dst[0] = req0_dst;
  assign req_dst[1] = req1_dst;
  assign req_dst[2] = req2_dst;
  assign req_src[0] = req0_src;
  assign req_src[1] = req1_src;
  assign req_src[2] = req2_src;

  for (genvar p = 0; p < 3; p++) begin : g_addr
    always_ff @(posedge clk) begin
      if (req_raw[p]) begin
        dst_addr0[p] <= hash_way0(req_dst[p]);
        dst_addr1[p] <= hash_way1(req_dst[p]);
        src_addr0[p] <= hash_way0(req_src[p]);
        src_addr1[p] <= hash_way1(req_src[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prd_req_valid) begin
      prd_addr0 <= hash_way0(prd_req_dst);
      prd_addr1 <= hash_way1(prd_req_dst);
    end
  end

  // TIME IN SECONDS
  logic [19:0] micro_count;
  logic [7:0]  seconds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      micro_count <= 20'd0;
      seconds <= 8'd0;
    end else if (tick_us) begin
      if (micro_count == 20'd999_999) begin
        micro_count <= 20'd0;
        seconds <= seconds + 8'd1;
      end else begin
        micro_count <= micro_count + 20'd1;
      end
    end
  end

  // SLOT SCHEDULE
  // Slots 0 to 2 belong to the ports and slot 3 to maintenance, so a lookup
  // never waits on another requester.
  logic [1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // PIPELINE REGISTERS (declared ahead of the issue stage that reads them)
  logic [2:0] match_op;
  logic [1:0] match_who;
  logic       match_hit0;
  logic       match_hit1;
  logic       match_live0;
  logic       match_live1;
  logic       match_old0;
  logic       match_old1;
  logic [1:0] match_port0;
  logic [1:0] match_port1;
  logic       match_group;

  // PORT STEPS
  logic [1:0] step [3];
  logic       pending [3];
  logic [1:0] step_now [3];

  for (genvar p = 0; p < 3; p++) begin : g_step
    assign step_now[p] = (step[p] == STEP_IDLE && req_valid[p]) ? STEP_DST : step[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step[p] <= STEP_IDLE;
        pending[p] <= 1'b0;
      end else begin
        if (req_valid[p] && step[p] != STEP_IDLE) begin
          pending[p] <= 1'b1;
        end
        if (slot == 2'(p)) begin
          case (step_now[p])
            STEP_DST: step[p] <= STEP_SRC;
            STEP_SRC: step[p] <= STEP_LEARN;
            STEP_LEARN: begin
              step[p] <= (pending[p] | req_valid[p]) ? STEP_DST : STEP_IDLE;
              pending[p] <= 1'b0;
            end
            default: step[p] <= STEP_IDLE;
          endcase
        end else begin
          step[p] <= step_now[p];
        end
      end
    end
  end

  // FLUSH WALK STATE
  // Reset starts a walk, because the ways hold random rows after power-up.
  logic [7:0] clear_ptr;
  logic       flush_busy_q;

  assign flush_busy = flush_busy_q;

  // AGE WALK STATE
  logic [7:0] age_ptr;
  logic       age_write;           // next maintenance slot writes the aged row
  logic [1:0] age_clash;           // a learn wrote that row since it was read

  // PRODUCER REQUEST
  logic prd_pending;
  logic prd_now;

  assign prd_now = prd_pending;

  // ISSUE
  logic [1:0]  port;
  logic [1:0]  port_step;
  logic [47:0] key;
  logic [7:0]  key_addr0;
  logic [7:0]  key_addr1;
  logic        above0;
  logic        above1;
  logic        allow0;
  logic        allow1;
  logic        learn_way;
  logic        learn_ok;
  logic        maint_prd;
  logic        maint_clear;
  logic        maint_age_read;
  logic        maint_age_write;
  logic [1:0]  expire;

  logic        issue_en0;
  logic        issue_en1;
  logic        issue_we;
  logic [7:0]  issue_addr0;
  logic [7:0]  issue_addr1;
  logic [63:0] issue_wdata;
  logic [2:0]  issue_op;

  assign port = slot;

  always_comb begin
    case (slot)
      2'd0: port_step = step_now[0];
      2'd1: port_step = step_now[1];
      2'd2: port_step = step_now[2];
      default: port_step = STEP_IDLE;
    endcase
  end

  always_comb begin
    case (slot)
      2'd0: key = (port_step == STEP_DST) ? req_dst[0] : req_src[0];
      2'd1: key = (port_step == STEP_DST) ? req_dst[1] : req_src[1];
      2'd2: key = (port_step == STEP_DST) ? req_dst[2] : req_src[2];
      default: key = prd_req_dst;
    endcase
  end

  always_comb begin
    case (slot)
      2'd0: key_addr0 = (port_step == STEP_DST) ? dst_addr0[0] : src_addr0[0];
      2'd1: key_addr0 = (port_step == STEP_DST) ? dst_addr0[1] : src_addr0[1];
      2'd2: key_addr0 = (port_step == STEP_DST) ? dst_addr0[2] : src_addr0[2];
      default: key_addr0 = prd_addr0;
    endcase
  end

  always_comb begin
    case (slot)
      2'd0: key_addr1 = (port_step == STEP_DST) ? dst_addr1[0] : src_addr1[0];
      2'd1: key_addr1 = (port_step == STEP_DST) ? dst_addr1[1] : src_addr1[1];
      2'd2: key_addr1 = (port_step == STEP_DST) ? dst_addr1[2] : src_addr1[2];
      default: key_addr1 = prd_addr1;
    endcase
  end

  // Rows at or above the walk pointer read as misses and are not learned
  // while a flush runs, and a flush that starts now counts already.
  assign above0 = flush_start | (flush_busy_q & (key_addr0 >= clear_ptr));
  assign above1 = flush_start | (flush_busy_q & (key_addr1 >= clear_ptr));
  assign allow0 = ~above0;
  assign allow1 = ~above1;

  // WRITES SINCE THE SOURCE READ
  // A port learns on the rows that its source lookup read four cycles
  // earlier. The writes issued in the three slots between (other ports'
  // learns, the flush walk and aged rows) are recorded against that port's
  // rows, and the learn takes them in place of what was read.
  logic [1:0] seen_set [3];
  logic [1:0] seen_live [3];
  logic [1:0] seen_hit [3];
  logic [2:0] source_equal;        // pairs 0-1, 0-2 and 1-2
  logic [1:0] write_set [3];
  logic [3:0] writer_equal [3];      // by writing slot
  logic [1:0] learn_set;
  logic [1:0] learn_live;
  logic [1:0] learn_hit;
  logic       row_hit0;
  logic       row_hit1;
  logic       row_live0;
  logic       row_live1;

  always_ff @(posedge clk) begin
    source_equal <= {req_src[1] == req_src[2], req_src[0] == req_src[2], req_src[0] == req_src[1]};
  end

  assign writer_equal[0] = {1'b0, source_equal[1], source_equal[0], 1'b0};
  assign writer_equal[1] = {1'b0, source_equal[2], 1'b0, source_equal[0]};
  assign writer_equal[2] = {1'b0, 1'b0, source_equal[2], source_equal[1]};

  for (genvar p = 0; p < 3; p++) begin : g_seen
    assign write_set[p] = {issue_we & issue_en1 & (issue_addr1 == src_addr1[p]),
                           issue_we & issue_en0 & (issue_addr0 == src_addr0[p])};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_set[p] <= 2'b00;
        seen_live[p] <= 2'b00;
        seen_hit[p] <= 2'b00;
      end else if (slot == 2'(p) && port_step == STEP_SRC) begin
        seen_set[p] <= 2'b00;
      end else if (slot != 2'(p)) begin
        for (int way = 0; way < 2; way++) begin
          if (write_set[p][way]) begin
            seen_set[p][way] <= 1'b1;
            seen_live[p][way] <= issue_wdata[63];
            seen_hit[p][way] <= issue_wdata[63] & writer_equal[p][slot];
          end
        end
      end
    end
  end

  always_comb begin
    case (slot)
      2'd0: {learn_set, learn_live, learn_hit} = {seen_set[0], seen_live[0], seen_hit[0]};
      2'd1: {learn_set, learn_live, learn_hit} = {seen_set[1], seen_live[1], seen_hit[1]};
      default: {learn_set, learn_live, learn_hit} = {seen_set[2], seen_live[2], seen_hit[2]};
    endcase
  end

  assign row_hit0 = learn_set[0] ? learn_hit[0] : match_hit0;
  assign row_hit1 = learn_set[1] ? learn_hit[1] : match_hit1;
  assign row_live0 = learn_set[0] ? learn_live[0] : match_live0;
  assign row_live1 = learn_set[1] ? learn_live[1] : match_live1;

  // Learn way: the way that holds the address, then a free way, then way 0.
  always_comb begin
    learn_way = 1'b0;
    if (row_hit0 && allow0) begin
      learn_way = 1'b0;
    end else if (row_hit1 && allow1) begin
      learn_way = 1'b1;
    end else if (!row_live0 && allow0) begin
      learn_way = 1'b0;
    end else if (!row_live1 && allow1) begin
      learn_way = 1'b1;
    end else if (!allow0) begin
      learn_way = 1'b1;
    end
  end

  assign learn_ok = (port_step == STEP_LEARN) & ~key[40] & (learn_way ? allow1 : allow0);

  assign maint_prd = (slot == 2'd3) & prd_now;
  assign maint_clear = (slot == 2'd3) & ~prd_now & flush_busy_q & ~flush_start;
  assign maint_age_read = (slot == 2'd3) & ~prd_now & ~flush_busy_q & ~flush_start & ~age_write;
  assign maint_age_write = (slot == 2'd3) & ~prd_now & ~flush_busy_q & ~flush_start & age_write;
  assign expire = {match_old1 & ~age_clash[1], match_old0 & ~age_clash[0]} & {2{match_op == OP_AGE}};

  always_comb begin
    issue_en0 = 1'b0;
    issue_en1 = 1'b0;
    issue_we = 1'b0;
    issue_addr0 = key_addr0;
    issue_addr1 = key_addr1;
    issue_wdata = 64'd0;
    issue_op = OP_NONE;
    if (slot != 2'd3) begin
      case (port_step)
        STEP_DST: begin
          issue_en0 = 1'b1;
          issue_en1 = 1'b1;
          issue_op = OP_DST;
        end
        STEP_SRC: begin
          issue_en0 = 1'b1;
          issue_en1 = 1'b1;
          issue_op = OP_SRC;
        end
        STEP_LEARN: begin
          issue_en0 = learn_ok & ~learn_way;
          issue_en1 = learn_ok & learn_way;
          issue_we = 1'b1;
          issue_wdata = {1'b1, port, seconds, 5'd0, key};
        end
        default: begin
        end
      endcase
    end else if (maint_prd) begin
      issue_en0 = 1'b1;
      issue_en1 = 1'b1;
      issue_op = OP_PRD;
    end else if (maint_clear) begin
      issue_en0 = 1'b1;
      issue_en1 = 1'b1;
      issue_we = 1'b1;
      issue_addr0 = clear_ptr;
      issue_addr1 = clear_ptr;
    end else if (maint_age_read) begin
      issue_en0 = 1'b1;
      issue_en1 = 1'b1;
      issue_addr0 = age_ptr;
      issue_addr1 = age_ptr;
      issue_op = OP_AGE;
    end else if (maint_age_write) begin
      issue_en0 = expire[0];
      issue_en1 = expire[1];
      issue_we = 1'b1;
      issue_addr0 = age_ptr;
      issue_addr1 = age_ptr;
    end
  end

  // MAINTENANCE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prd_pending <= 1'b0;
      clear_ptr <= 8'd0;
      flush_busy_q <= 1'b1;
      age_ptr <= 8'd0;
      age_write <= 1'b0;
      age_clash <= 2'd0;
    end else begin
      if (maint_prd) begin
        prd_pending <= 1'b0;
      end else if (prd_req_valid) begin
        prd_pending <= 1'b1;
      end

      if (flush_start) begin
        clear_ptr <= 8'd0;
        flush_busy_q <= 1'b1;
      end else if (maint_clear) begin
        clear_ptr <= clear_ptr + 8'd1;
        if (clear_ptr == 8'd255) begin
          flush_busy_q <= 1'b0;
        end
      end

      // An aged row is read in one maintenance slot and written in the next.
      // A slot taken by something else makes the walk read the row again.
      if (flush_start || flush_busy_q) begin
        age_write <= 1'b0;
      end else if (maint_age_read) begin
        age_write <= 1'b1;
        age_clash <= 2'd0;
      end else if (slot == 2'd3) begin
        age_write <= 1'b0;
        if (maint_age_write) begin
          age_ptr <= age_ptr + 8'd1;
        end
      end
      if (issue_we && issue_en0 && slot != 2'd3 && issue_addr0 == age_ptr) begin
        age_clash[0] <= 1'b1;
      end
      if (issue_we && issue_en1 && slot != 2'd3 && issue_addr1 == age_ptr) begin
        age_clash[1] <= 1'b1;
      end
    end
  end

  // SRAM CONTROL REGISTERS
  logic        way_en0;
  logic        way_en1;
  logic        way_we;
  logic [7:0]  way_addr0;
  logic [7:0]  way_addr1;
  logic [63:0] way_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_en0 <= 1'b0;
      way_en1 <= 1'b0;
      way_we <= 1'b0;
    end else begin
      way_en0 <= issue_en0;
      way_en1 <= issue_en1;
      way_we <= issue_we;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_addr0 <= 8'd0;
      way_addr1 <= 8'd0;
    end else begin
      way_addr0 <= issue_addr0;
      way_addr1 <= issue_addr1;
    end
  end

  always_ff @(posedge clk) begin
    way_wdata <= issue_wdata;
  end

  // WAYS
  logic [63:0] way_rdata0;
  logic [63:0] way_rdata1;

  sram_1p_256x64 u_way0 (
    .clk   (clk),
    .en    (way_en0),
    .we    (way_we),
    .addr  (way_addr0),
    .wdata (way_wdata),
    .rdata (way_rdata0)
  );

  sram_1p_256x64 u_way1 (
    .clk   (clk),
    .en    (way_en1),
    .we    (way_we),
    .addr  (way_addr1),
    .wdata (way_wdata),
    .rdata (way_rdata1)
  );

  // READ PIPELINE
  // A read that was issued before a flush started is marked stale at every
  // stage, so no answer computed after the flush uses old rows.
  logic [2:0]  read_op;
  logic [1:0]  read_who;
  logic [1:0]  read_stale;
  logic [2:0]  sram_op;
  logic [1:0]  sram_who;
  logic [1:0]  sram_stale;
  logic [2:0]  capture_op;
  logic [1:0]  capture_who;
  logic [1:0]  capture_stale;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] capture0;         // bits [52:48] are reserved
  logic [63:0] capture1;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_op <= OP_NONE;
      read_who <= 2'd0;
      read_stale <= 2'd0;
      sram_op <= OP_NONE;
      sram_who <= 2'd0;
      sram_stale <= 2'd0;
      capture_op <= OP_NONE;
      capture_who <= 2'd0;
      capture_stale <= 2'd0;
    end else begin
      read_op <= issue_op;
      read_who <= port;
      read_stale <= {above1, above0} & {2{issue_op != OP_AGE}};
      sram_op <= read_op;
      sram_who <= read_who;
      sram_stale <= read_stale | {2{flush_start}};
      capture_op <= sram_op;
      capture_who <= sram_who;
      capture_stale <= sram_stale | {2{flush_start}};
    end
  end

  always_ff @(posedge clk) begin
    capture0 <= way_rdata0;
    capture1 <= way_rdata1;
  end

  // COMPARE
  logic [47:0] match_key;
  logic [1:0]  stale_now;
  logic        live0;
  logic        live1;
  logic [7:0]  age0;
  logic [7:0]  age1;

  always_comb begin
    match_key = prd_req_dst;
    if (capture_op == OP_DST || capture_op == OP_SRC) begin
      case (capture_who)
        2'd0: match_key = (capture_op == OP_DST) ? req_dst[0] : req_src[0];
        2'd1: match_key = (capture_op == OP_DST) ? req_dst[1] : req_src[1];
        default: match_key = (capture_op == OP_DST) ? req_dst[2] : req_src[2];
      endcase
    end
  end

  assign stale_now = capture_stale | {2{flush_start}};
  assign live0 = capture0[63] & ~stale_now[0];
  assign live1 = capture1[63] & ~stale_now[1];
  assign age0 = seconds - capture0[60:53];
  assign age1 = seconds - capture1[60:53];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_op <= OP_NONE;
      match_who <= 2'd0;
      match_hit0 <= 1'b0;
      match_hit1 <= 1'b0;
      match_live0 <= 1'b0;
      match_live1 <= 1'b0;
      match_old0 <= 1'b0;
      match_old1 <= 1'b0;
      match_port0 <= 2'd0;
      match_port1 <= 2'd0;
      match_group <= 1'b0;
    end else begin
      match_op <= capture_op;
      match_who <= capture_who;
      match_hit0 <= live0 & (capture0[47:0] == match_key);
      match_hit1 <= live1 & (capture1[47:0] == match_key);
      match_live0 <= live0;
      match_live1 <= live1;
      match_old0 <= capture0[63] & (age0 > cfg_age_limit);
      match_old1 <= capture1[63] & (age1 > cfg_age_limit);
      match_port0 <= capture0[62:61];
      match_port1 <= capture1[62:61];
      match_group <= match_key[40];
    end
  end

  // ANSWERS
  // Known unicast goes to its port, everything else floods; the source port
  // and blocked ports are removed.
  logic       found;
  logic [1:0] found_port;
  logic [2:0] answer;
  logic [2:0] port_answer;
  logic [2:0] resp_valid;
  logic [2:0] resp_mask;

  assign found = (match_hit0 | match_hit1) & ~match_group & ~flush_start;
  assign found_port = match_hit0 ? match_port0 : match_port1;
  assign answer = (found ? port_bit(found_port) : 3'b111) & ~{1'b0, blocked};
  assign port_answer = answer & ~port_bit(match_who);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 3'd0;
      prd_resp_valid <= 1'b0;
    end else begin
      resp_valid <= port_bit(match_who) & {3{match_op == OP_DST}};
      prd_resp_valid <= match_op == OP_PRD;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_mask <= 3'd0;
      prd_resp_mask <= 2'd0;
    end else begin
      if (match_op == OP_DST) begin
        resp_mask <= port_answer;
      end
      if (match_op == OP_PRD) begin
        prd_resp_mask <= answer[1:0];
      end
    end
  end

  assign resp0_valid = resp_valid[0];
  assign resp1_valid = resp_valid[1];
  assign resp2_valid = resp_valid[2];
  assign resp0_mask = resp_mask;
  assign resp1_mask = resp_mask;
  assign resp2_mask = resp_mask;

  // FLOOD TOKEN
  // One token for frames with more than one destination, granted round robin
  // and returned with flood_done at the frame's last word.
  logic       token_busy;
  logic [1:0] token_owner;
  logic [1:0] token_next;
  logic       token_take;

  always_comb begin
    token_next = token_owner;
    token_take = 1'b0;
    case (token_owner)
      2'd0: begin
        if (flood_req[1]) begin
          token_next = 2'd1;
        end else if (flood_req[2]) begin
          token_next = 2'd2;
        end else begin
          token_next = 2'd0;
        end
      end
      2'd1: begin
        if (flood_req[2]) begin
          token_next = 2'd2;
        end else if (flood_req[0]) begin
          token_next = 2'd0;
        end else begin
          token_next = 2'd1;
        end
      end
      default: begin
        if (flood_req[0]) begin
          token_next = 2'd0;
        end else if (flood_req[1]) begin
          token_next = 2'd1;
        end else begin
          token_next = 2'd2;
        end
      end
    endcase
    token_take = ~token_busy & (|flood_req);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_busy <= 1'b0;
      token_owner <= 2'd0;
    end else if (token_take) begin
      token_busy <= 1'b1;
      token_owner <= token_next;
    end else if (token_busy && flood_done[token_owner]) begin
      token_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flood_grant <= 3'd0;
    end else if (token_take) begin
      flood_grant <= port_bit(token_next);
    end else if (token_busy && flood_done[token_owner]) begin
      flood_grant <= 3'd0;
    end
  end

endmodule
