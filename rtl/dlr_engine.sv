// DLR ring supervisor: microsecond tick, beacon timing, ring state and port blocking.
module dlr_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] cfg_mac,
  input  logic        cfg_supervisor_en,
  input  logic [8:0]  cfg_interval_us,
  input  logic [15:0] cfg_timeout_us,
  input  logic [7:0]  cfg_precedence,

  input  logic [1:0]  beacon_rx,

  output logic [31:0] bcn0_data,
  output logic [3:0]  bcn0_keep,
  output logic        bcn0_last,
  output logic        bcn0_error,
  output logic        bcn0_valid,
  input  logic        bcn0_ready,

  output logic [31:0] bcn1_data,
  output logic [3:0]  bcn1_keep,
  output logic        bcn1_last,
  output logic        bcn1_error,
  output logic        bcn1_valid,
  input  logic        bcn1_ready,

  output logic [1:0]  blocked,
  output logic        flush_start,
  output logic [31:0] flush_count,
  output logic        tick_us,
  output logic        ring_state
);

  // MICROSECOND TICK
  // Two periods of 133 cycles and one of 134 give exactly 3 us per 400 cycles.
  logic [7:0] tick_count;
  logic [1:0] tick_phase;
  logic       tick_end;

  assign tick_end = (tick_count == ((tick_phase == 2'd2) ? 8'd133 : 8'd132));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick_phase <= '0;
      tick_us <= 1'b0;
    end else begin
      tick_us <= tick_end;
      if (tick_end) begin
        tick_count <= '0;
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
      end else begin
        tick_count <= tick_count + 8'd1;
      end
    end
  end

  // BEACON INTERVAL
  logic [8:0]  interval_count;
  logic        beacon_due;
  logic [31:0] sequence_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
      beacon_due <= 1'b0;
      sequence_id <= '0;
    end else begin
      beacon_due <= 1'b0;
      if (!cfg_supervisor_en) begin
        interval_count <= '0;
      end else if (tick_us) begin
        if (interval_count >= cfg_interval_us - 9'd1) begin
          interval_count <= '0;
          beacon_due <= 1'b1;
        end else begin
          interval_count <= interval_count + 9'd1;
        end
      end
      if (beacon_due) begin
        sequence_id <= sequence_id + 32'd1;
      end
    end
  end

  // BEACON GENERATORS
  dlr_beacon #(.SOURCE_PORT(8'd1)) u_beacon0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (beacon_due),
    .source_mac  (cfg_mac),
    .sequence_id (sequence_id),
    .ring_normal (ring_state),
    .interval_us (cfg_interval_us),
    .timeout_us  (cfg_timeout_us),
    .precedence  (cfg_precedence),
    .out_data    (bcn0_data),
    .out_last    (bcn0_last),
    .out_valid   (bcn0_valid),
    .out_ready   (bcn0_ready)
  );

  dlr_beacon #(.SOURCE_PORT(8'd2)) u_beacon1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (beacon_due),
    .source_mac  (cfg_mac),
    .sequence_id (sequence_id),
    .ring_normal (ring_state),
    .interval_us (cfg_interval_us),
    .timeout_us  (cfg_timeout_us),
    .precedence  (cfg_precedence),
    .out_data    (bcn1_data),
    .out_last    (bcn1_last),
    .out_valid   (bcn1_valid),
    .out_ready   (bcn1_ready)
  );

  assign bcn0_keep = 4'b1111;
  assign bcn1_keep = 4'b1111;
  assign bcn0_error = 1'b0;
  assign bcn1_error = 1'b0;

  // BEACON RETURN TIMERS
  logic [15:0] return_count [2];
  logic [1:0]  live;
  logic [1:0]  timeout_hit;
  logic [1:0]  timeout_event;
  logic        both_live;

  for (genvar port = 0; port < 2; port++) begin : g_timer
    assign timeout_hit[port] = live[port] && !beacon_rx[port] && (return_count[port] >= cfg_timeout_us);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_count[port] <= '0;
        live[port] <= 1'b0;
        timeout_event[port] <= 1'b0;
      end else begin
        timeout_event[port] <= cfg_supervisor_en && timeout_hit[port];
        if (!cfg_supervisor_en) begin
          return_count[port] <= '0;
          live[port] <= 1'b0;
        end else if (beacon_rx[port]) begin
          return_count[port] <= '0;
          live[port] <= 1'b1;
        end else if (timeout_hit[port]) begin
          live[port] <= 1'b0;
        end else if (tick_us && live[port]) begin
          return_count[port] <= return_count[port] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      both_live <= 1'b0;
    end else begin
      both_live <= cfg_supervisor_en && (live == 2'b11);
    end
  end

  // RING STATE, BLOCKING AND FLUSH
  // Blocking and the flush pulse are separate registers fed from the same
  // event flops, so neither waits for the other.
  logic to_fault;
  logic to_normal;

  assign to_fault = ring_state && (!cfg_supervisor_en || (timeout_event != 2'b00));
  assign to_normal = !ring_state && cfg_supervisor_en && both_live && (timeout_event == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= 1'b0;
      blocked <= 2'b00;
      flush_start <= 1'b0;
    end else begin
      flush_start <= to_fault || to_normal;
      if (to_fault) begin
        ring_state <= 1'b0;
        blocked <= 2'b00;
      end else if (to_normal) begin
        ring_state <= 1'b1;
        blocked <= 2'b10;
      end
    end
  end

  // FLUSH COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (flush_start) begin
      flush_count <= flush_count + 32'd1;
    end
  end

`ifndef SYNTHESIS
  // The checks start once reset has been seen, since the synchronized rst_n is
  // itself unknown from power-up.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (blocked != 2'b11) else $error("dlr_engine: both ring ports blocked");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
