// Egress of a switch port: source choice at frame boundaries, pin registers, abort word and stall detection.
module port_egress #(
  parameter bit ROUND_ROBIN  = 1'b0,   // host: lanes alternate, no beacon or producer source
  parameter int STALL_CYCLES = 8192
) (
  input  logic        clk,
  // Output and SRAM control registers clear through D, the others asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  output logic [31:0] tx_data,
  output logic [3:0]  tx_keep,
  output logic        tx_last,
  output logic        tx_error,
  output logic        tx_valid,
  input  logic        tx_ready,

  input  logic        blocked,

  input  logic [31:0] bcn_data,
  input  logic [3:0]  bcn_keep,
  input  logic        bcn_last,
  input  logic        bcn_error,
  input  logic        bcn_valid,
  output logic        bcn_ready,

  input  logic [31:0] prd_data,
  input  logic [3:0]  prd_keep,
  input  logic        prd_last,
  input  logic        prd_error,
  input  logic        prd_valid,
  output logic        prd_ready,

  input  logic [31:0] tq_data,
  input  logic [3:0]  tq_keep,
  input  logic        tq_last,
  input  logic        tq_error,
  input  logic        tq_valid,
  output logic        tq_ready,

  input  logic [31:0] lq_data,
  input  logic [3:0]  lq_keep,
  input  logic        lq_last,
  input  logic        lq_error,
  input  logic        lq_valid,
  output logic        lq_ready,

  output logic        egress_stalled
);

  localparam logic [1:0] FROM_BEACON   = 2'd0;
  localparam logic [1:0] FROM_PRODUCER = 2'd1;
  localparam logic [1:0] FROM_TRANSIT  = 2'd2;
  localparam logic [1:0] FROM_LOCAL    = 2'd3;

  localparam int COUNT_BITS = $clog2(STALL_CYCLES);

  // STATE
  logic       active;              // inside a frame of source
  logic [1:0] source;
  logic       discard;             // frame is read and thrown away
  logic       abort_pending;       // abort word goes before the next frame
  logic       local_last;          // round robin: local lane served last
  logic       skid_valid;
  logic       up_ready;

  assign up_ready = ~skid_valid;

  // SOURCE CHOICE
  // A blocked ring port still empties producer and local frames so that
  // neither waits on it, but sends only beacons and transit.
  logic [1:0] pick;
  logic       pick_discard;

  always_comb begin
    pick = FROM_LOCAL;
    if (ROUND_ROBIN) begin
      if (tq_valid && (!lq_valid || local_last)) begin
        pick = FROM_TRANSIT;
      end
    end else if (bcn_valid) begin
      pick = FROM_BEACON;
    end else if (prd_valid && !blocked) begin
      pick = FROM_PRODUCER;
    end else if (tq_valid) begin
      pick = FROM_TRANSIT;
    end else if (prd_valid) begin
      pick = FROM_PRODUCER;
    end
    pick_discard = ~ROUND_ROBIN & ((blocked & ((pick == FROM_PRODUCER) | (pick == FROM_LOCAL))) | (egress_stalled & (pick == FROM_PRODUCER)));
  end

  logic [1:0]  sel_source;
  logic        sel_discard;
  logic        abort_now;
  logic        sel_valid;
  logic [31:0] sel_data;
  logic [3:0]  sel_keep;
  logic        sel_last;
  logic        sel_error;
  logic        sel_open;           // selected source may move a word
  logic        move;
  logic        emit;
  logic [37:0] emit_word;

  assign sel_source = active ? source : pick;
  assign sel_discard = active ? discard : pick_discard;
  assign abort_now = ~active & abort_pending;

  always_comb begin
    case (sel_source)
      FROM_BEACON: begin
        sel_valid = bcn_valid;
        sel_data = bcn_data;
        sel_keep = bcn_keep;
        sel_last = bcn_last;
        sel_error = bcn_error;
      end
      FROM_PRODUCER: begin
        sel_valid = prd_valid;
        sel_data = prd_data;
        sel_keep = prd_keep;
        sel_last = prd_last;
        sel_error = prd_error;
      end
      FROM_TRANSIT: begin
        sel_valid = tq_valid;
        sel_data = tq_data;
        sel_keep = tq_keep;
        sel_last = tq_last;
        sel_error = tq_error;
      end
      default: begin
        sel_valid = lq_valid;
        sel_data = lq_data;
        sel_keep = lq_keep;
        sel_last = lq_last;
        sel_error = lq_error;
      end
    endcase
  end

  assign sel_open = ~abort_now & (sel_discard | up_ready);
  assign move = sel_valid & sel_open;
  assign emit = (move & ~sel_discard) | (abort_now & up_ready);
  assign emit_word = abort_now ? {1'b1, 1'b1, 4'd0, 32'd0} : {sel_error, sel_last, sel_keep, sel_data};

  assign bcn_ready = sel_open & (sel_source == FROM_BEACON);
  assign prd_ready = sel_open & (sel_source == FROM_PRODUCER);
  assign tq_ready = sel_open & (sel_source == FROM_TRANSIT);
  assign lq_ready = sel_open & (sel_source == FROM_LOCAL);

  // STALL DETECTION
  logic [COUNT_BITS-1:0] stall_count;
  logic                  stall_start;
  logic                  cut;

  assign stall_start = ~egress_stalled & tx_valid & ~tx_ready & (stall_count == COUNT_BITS'(STALL_CYCLES - 1));
  assign cut = stall_start & active & ((source == FROM_TRANSIT) | (source == FROM_LOCAL));

  // A producer copy cut by a stall is read to its end and thrown away, so the
  // producer's pin on the input bank is always released.
  logic cut_producer;

  assign cut_producer = stall_start & active & (source == FROM_PRODUCER) & ~discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
      egress_stalled <= 1'b0;
    end else if (!tx_valid || tx_ready) begin
      stall_count <= '0;
      egress_stalled <= 1'b0;
    end else if (stall_start) begin
      egress_stalled <= 1'b1;
    end else if (!egress_stalled) begin
      stall_count <= stall_count + 1'b1;
    end
  end

  // FRAME STATE
  // A queue frame cut by a stall is ended by the abort word, because the queue
  // discards the rest of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      source <= FROM_BEACON;
      discard <= 1'b0;
      abort_pending <= 1'b1;
      local_last <= 1'b0;
    end else begin
      if (cut) begin
        active <= 1'b0;
      end else if (move) begin
        active <= ~sel_last;
        source <= sel_source;
        discard <= sel_discard;
      end
      if (cut_producer) begin
        discard <= 1'b1;
      end
      if ((cut || cut_producer) && !discard) begin
        abort_pending <= 1'b1;
      end else if (abort_now && up_ready) begin
        abort_pending <= 1'b0;
      end
      if (move && !active) begin
        local_last <= sel_source == FROM_LOCAL;
      end
    end
  end

  // OUTPUT REGISTERS
  // The skid register lets the upstream ready come from a flop while tx_ready
  // acts only on the pin registers.
  logic [37:0] skid_word;
  logic        tx_take;

  assign tx_take = ~tx_valid | tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (tx_take) begin
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !tx_take) begin
      skid_word <= emit_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= 32'd0;
      tx_keep <= 4'd0;
      tx_last <= 1'b0;
      tx_error <= 1'b0;
    end else if (tx_take) begin
      tx_valid <= skid_valid | emit;
      if (skid_valid) begin
        {tx_error, tx_last, tx_keep, tx_data} <= skid_word;
      end else if (emit) begin
        {tx_error, tx_last, tx_keep, tx_data} <= emit_word;
      end
    end
  end

endmodule
