// DLR ring switch and CIP implicit I/O adapter.
module ovar_dlr #(
  parameter int CONN_COUNT = 24
) (
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // RING PORT 0
  input  logic [31:0] ring0_rx_data,
  input  logic [3:0]  ring0_rx_keep,
  input  logic        ring0_rx_last,
  input  logic        ring0_rx_error,
  input  logic        ring0_rx_valid,
  output logic        ring0_rx_ready,
  output logic [31:0] ring0_tx_data,
  output logic [3:0]  ring0_tx_keep,
  output logic        ring0_tx_last,
  output logic        ring0_tx_error,
  output logic        ring0_tx_valid,
  input  logic        ring0_tx_ready,

  // RING PORT 1
  input  logic [31:0] ring1_rx_data,
  input  logic [3:0]  ring1_rx_keep,
  input  logic        ring1_rx_last,
  input  logic        ring1_rx_error,
  input  logic        ring1_rx_valid,
  output logic        ring1_rx_ready,
  output logic [31:0] ring1_tx_data,
  output logic [3:0]  ring1_tx_keep,
  output logic        ring1_tx_last,
  output logic        ring1_tx_error,
  output logic        ring1_tx_valid,
  input  logic        ring1_tx_ready,

  // HOST PORT
  input  logic [31:0] host_rx_data,
  input  logic [3:0]  host_rx_keep,
  input  logic        host_rx_last,
  input  logic        host_rx_error,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [31:0] host_tx_data,
  output logic [3:0]  host_tx_keep,
  output logic        host_tx_last,
  output logic        host_tx_error,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,

  // APPLICATION PORT
  input  logic [63:0] app_in_data,
  input  logic        app_in_last,
  input  logic        app_in_valid,
  output logic        app_in_ready,
  output logic [63:0] app_out_data,
  output logic        app_out_last,
  output logic        app_out_valid,
  input  logic        app_out_ready,

  // REGISTER RING
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [7:0]  reg_in_data,
  input  logic        reg_in_valid,
  output logic [7:0]  reg_out_data,
  output logic        reg_out_valid,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Chains are stitched by the flow after placement.
  assign scan_out = 8'd0;

  // CONFIGURATION AND STATUS
  logic [47:0] cfg_mac;
  logic        cfg_supervisor_en;
  logic        cfg_filter_en;
  logic        cfg_producer_en;
  logic [8:0]  cfg_interval_us;
  logic [15:0] cfg_timeout_us;
  logic [7:0]  cfg_age_limit;
  logic [7:0]  cfg_precedence;
  logic        ring_state;
  logic [1:0]  blocked;
  logic        flush_start;
  logic [31:0] flush_count;
  logic        flush_busy;
  logic        tick_us;
  logic [31:0] filter_drops;
  logic [31:0] bank_drops;

  // TABLE PORT
  logic        tbl_req_valid;
  logic        tbl_req_write;
  logic [1:0]  tbl_req_target;
  logic [7:0]  tbl_req_addr;
  logic [63:0] tbl_req_wdata;
  logic        tbl_req_ready;
  logic        tbl_resp_valid;
  logic [63:0] tbl_resp_rdata;
  logic        tbl_resp_error;
  logic        filter_tbl_ready;
  logic        filter_tbl_resp_valid;
  logic [63:0] filter_tbl_resp_rdata;
  logic        filter_tbl_resp_error;
  logic        producer_tbl_ready;
  logic        producer_tbl_resp_valid;
  logic [63:0] producer_tbl_resp_rdata;
  logic        producer_tbl_resp_error;

  assign tbl_req_ready = (tbl_req_target == 2'd0) ? filter_tbl_ready : producer_tbl_ready;
  assign tbl_resp_valid = filter_tbl_resp_valid | producer_tbl_resp_valid;
  assign tbl_resp_rdata = filter_tbl_resp_rdata | producer_tbl_resp_rdata;
  assign tbl_resp_error = filter_tbl_resp_error | producer_tbl_resp_error;

  // INGRESS STREAMS
  logic [31:0] r0_ing_data;
  logic [3:0]  r0_ing_keep;
  logic        r0_ing_last;
  logic        r0_ing_error;
  logic        r0_ing_valid;
  logic        r0_ing_ready;
  logic [2:0]  r0_ing_dest;
  logic [31:0] r1_ing_data;
  logic [3:0]  r1_ing_keep;
  logic        r1_ing_last;
  logic        r1_ing_error;
  logic        r1_ing_valid;
  logic        r1_ing_ready;
  logic [2:0]  r1_ing_dest;
  logic [31:0] h_ing_data;
  logic [3:0]  h_ing_keep;
  logic        h_ing_last;
  logic        h_ing_error;
  logic        h_ing_valid;
  logic        h_ing_ready;
  logic [2:0]  h_ing_dest;

  // QUEUE LANES
  // Lane inputs come from a register stage at each ingress, so that no path
  // runs from one lane's ready across the die to another lane's write.
  logic [31:0] r0f_data;
  logic [3:0]  r0f_keep;
  logic        r0f_last;
  logic        r0f_error;
  logic [1:0]  r0f_valid;
  logic [1:0]  r0f_ready;
  logic [31:0] r1f_data;
  logic [3:0]  r1f_keep;
  logic        r1f_last;
  logic        r1f_error;
  logic [1:0]  r1f_valid;
  logic [1:0]  r1f_ready;
  logic [31:0] hf_data;
  logic [3:0]  hf_keep;
  logic        hf_last;
  logic        hf_error;
  logic [1:0]  hf_valid;
  logic [1:0]  hf_ready;

  ingress_fanout u_ring0_fanout (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   (r0_ing_data),
    .in_keep   (r0_ing_keep),
    .in_last   (r0_ing_last),
    .in_error  (r0_ing_error),
    .in_valid  (r0_ing_valid),
    .in_ready  (r0_ing_ready),
    .in_lanes  ({r0_ing_dest[2], r0_ing_dest[1]}),
    .out_data  (r0f_data),
    .out_keep  (r0f_keep),
    .out_last  (r0f_last),
    .out_error (r0f_error),
    .out_valid (r0f_valid),
    .out_ready (r0f_ready)
  );

  ingress_fanout u_ring1_fanout (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   (r1_ing_data),
    .in_keep   (r1_ing_keep),
    .in_last   (r1_ing_last),
    .in_error  (r1_ing_error),
    .in_valid  (r1_ing_valid),
    .in_ready  (r1_ing_ready),
    .in_lanes  ({r1_ing_dest[2], r1_ing_dest[0]}),
    .out_data  (r1f_data),
    .out_keep  (r1f_keep),
    .out_last  (r1f_last),
    .out_error (r1f_error),
    .out_valid (r1f_valid),
    .out_ready (r1f_ready)
  );

  ingress_fanout u_host_fanout (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   (h_ing_data),
    .in_keep   (h_ing_keep),
    .in_last   (h_ing_last),
    .in_error  (h_ing_error),
    .in_valid  (h_ing_valid),
    .in_ready  (h_ing_ready),
    .in_lanes  ({h_ing_dest[1], h_ing_dest[0]}),
    .out_data  (hf_data),
    .out_keep  (hf_keep),
    .out_last  (hf_last),
    .out_error (hf_error),
    .out_valid (hf_valid),
    .out_ready (hf_ready)
  );

  // EGRESS STREAMS
  logic [31:0] r0_tq_data;
  logic [3:0]  r0_tq_keep;
  logic        r0_tq_last;
  logic        r0_tq_error;
  logic        r0_tq_valid;
  logic        r0_tq_ready;
  logic [31:0] r0_lq_data;
  logic [3:0]  r0_lq_keep;
  logic        r0_lq_last;
  logic        r0_lq_error;
  logic        r0_lq_valid;
  logic        r0_lq_ready;
  logic [31:0] r1_tq_data;
  logic [3:0]  r1_tq_keep;
  logic        r1_tq_last;
  logic        r1_tq_error;
  logic        r1_tq_valid;
  logic        r1_tq_ready;
  logic [31:0] r1_lq_data;
  logic [3:0]  r1_lq_keep;
  logic        r1_lq_last;
  logic        r1_lq_error;
  logic        r1_lq_valid;
  logic        r1_lq_ready;
  logic [31:0] h_r0q_data;
  logic [3:0]  h_r0q_keep;
  logic        h_r0q_last;
  logic        h_r0q_error;
  logic        h_r0q_valid;
  logic        h_r0q_ready;
  logic [31:0] h_r1q_data;
  logic [3:0]  h_r1q_keep;
  logic        h_r1q_last;
  logic        h_r1q_error;
  logic        h_r1q_valid;
  logic        h_r1q_ready;
  logic        r0_stalled;
  logic        r1_stalled;
  logic        h_stalled;

  // BEACON AND PRODUCER STREAMS
  logic [31:0] bcn0_data;
  logic [3:0]  bcn0_keep;
  logic        bcn0_last;
  logic        bcn0_error;
  logic        bcn0_valid;
  logic        bcn0_ready;
  logic [31:0] bcn1_data;
  logic [3:0]  bcn1_keep;
  logic        bcn1_last;
  logic        bcn1_error;
  logic        bcn1_valid;
  logic        bcn1_ready;
  logic [31:0] prd0_data;
  logic [3:0]  prd0_keep;
  logic        prd0_last;
  logic        prd0_error;
  logic        prd0_valid;
  logic        prd0_ready;
  logic [31:0] prd1_data;
  logic [3:0]  prd1_keep;
  logic        prd1_last;
  logic        prd1_error;
  logic        prd1_valid;
  logic        prd1_ready;
  logic [1:0]  beacon_rx;

  // The centre units reach the ring ports through register slices.
  logic [31:0] bcn0_up_data;
  logic [3:0]  bcn0_up_keep;
  logic        bcn0_up_last;
  logic        bcn0_up_error;
  logic        bcn0_up_valid;
  logic        bcn0_up_ready;
  logic [31:0] bcn1_up_data;
  logic [3:0]  bcn1_up_keep;
  logic        bcn1_up_last;
  logic        bcn1_up_error;
  logic        bcn1_up_valid;
  logic        bcn1_up_ready;
  logic [31:0] prd0_up_data;
  logic [3:0]  prd0_up_keep;
  logic        prd0_up_last;
  logic        prd0_up_error;
  logic        prd0_up_valid;
  logic        prd0_up_ready;
  logic [31:0] prd1_up_data;
  logic [3:0]  prd1_up_keep;
  logic        prd1_up_last;
  logic        prd1_up_error;
  logic        prd1_up_valid;
  logic        prd1_up_ready;

  stream_skid u_bcn0_slice (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   (bcn0_up_data),
    .in_keep   (bcn0_up_keep),
    .in_last   (bcn0_up_last),
    .in_error  (bcn0_up_error),
    .in_valid  (bcn0_up_valid),
    .in_ready  (bcn0_up_ready),
    .out_data  (bcn0_data),
    .out_keep  (bcn0_keep),
    .out_last  (bcn0_last),
    .out_error (bcn0_error),
    .out_valid (bcn0_valid),
    .out_ready (bcn0_ready)
  );

  stream_skid u_bcn1_slice (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   (bcn1_up_data),
    .in_keep   (bcn1_up_keep),
    .in_last   (bcn1_up_last),
    .in_error  (bcn1_up_error),
    .in_valid  (bcn1_up_valid),
    .in_ready  (bcn1_up_ready),
    .out_data  (bcn1_data),
    .out_keep  (bcn1_keep),
    .out_last  (bcn1_last),
    .out_error (bcn1_error),
    .out_valid (bcn1_valid),
    .out_ready (bcn1_ready)
  );

  stream_skid u_prd0_slice (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   (prd0_up_data),
    .in_keep   (prd0_up_keep),
    .in_last   (prd0_up_last),
    .in_error  (prd0_up_error),
    .in_valid  (prd0_up_valid),
    .in_ready  (prd0_up_ready),
    .out_data  (prd0_data),
    .out_keep  (prd0_keep),
    .out_last  (prd0_last),
    .out_error (prd0_error),
    .out_valid (prd0_valid),
    .out_ready (prd0_ready)
  );

  stream_skid u_prd1_slice (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   (prd1_up_data),
    .in_keep   (prd1_up_keep),
    .in_last   (prd1_up_last),
    .in_error  (prd1_up_error),
    .in_valid  (prd1_up_valid),
    .in_ready  (prd1_up_ready),
    .out_data  (prd1_data),
    .out_keep  (prd1_keep),
    .out_last  (prd1_last),
    .out_error (prd1_error),
    .out_valid (prd1_valid),
    .out_ready (prd1_ready)
  );


  // FORWARDING
  logic        r0_fwd_req_valid;
  logic [47:0] r0_fwd_req_dst;
  logic [47:0] r0_fwd_req_src;
  logic        r0_fwd_resp_valid;
  logic [2:0]  r0_fwd_resp_mask;
  logic        r1_fwd_req_valid;
  logic [47:0] r1_fwd_req_dst;
  logic [47:0] r1_fwd_req_src;
  logic        r1_fwd_resp_valid;
  logic [2:0]  r1_fwd_resp_mask;
  logic        h_fwd_req_valid;
  logic [47:0] h_fwd_req_dst;
  logic [47:0] h_fwd_req_src;
  logic        h_fwd_resp_valid;
  logic [2:0]  h_fwd_resp_mask;
  logic [2:0]  flood_req;
  logic [2:0]  flood_grant;
  logic [2:0]  flood_done;
  logic        prd_req_valid;
  logic [47:0] prd_req_dst;
  logic        prd_resp_valid;
  logic [1:0]  prd_resp_mask;

  // FILTER AND OUTPUT BANKS
  logic        r0_flt_req_valid;
  logic        r0_flt_req_ready;
  logic [31:0] r0_flt_req_id;
  logic [31:0] r0_flt_req_seq;
  logic        r0_flt_resp_valid;
  logic        r0_flt_resp_accept;
  logic [5:0]  r0_flt_resp_index;
  logic        r0_flt_end_valid;
  logic        r0_flt_end_good;
  logic [31:0] r0_pay_data;
  logic [3:0]  r0_pay_keep;
  logic        r0_pay_last;
  logic        r0_pay_error;
  logic        r0_pay_valid;
  logic [5:0]  r0_pay_index;
  logic        r1_flt_req_valid;
  logic        r1_flt_req_ready;
  logic [31:0] r1_flt_req_id;
  logic [31:0] r1_flt_req_seq;
  logic        r1_flt_resp_valid;
  logic        r1_flt_resp_accept;
  logic [5:0]  r1_flt_resp_index;
  logic        r1_flt_end_valid;
  logic        r1_flt_end_good;
  logic [31:0] r1_pay_data;
  logic [3:0]  r1_pay_keep;
  logic        r1_pay_last;
  logic        r1_pay_error;
  logic        r1_pay_valid;
  logic [5:0]  r1_pay_index;
  logic        cancel_valid;
  logic [5:0]  cancel_index;
  logic [1:0]  cancel_port;

  // APPLICATION SIDE
  logic [5:0]  wr_index;
  logic [63:0] wr_data;
  logic        wr_last;
  logic        wr_valid;
  logic        wr_ready;
  logic        rd_req_valid;
  logic [5:0]  rd_req_index;
  logic        rd_req_ready;
  logic [63:0] rd_data;
  logic        rd_last;
  logic        rd_valid;
  logic        rd_ready;
  logic [3:0]  rd_status;
  logic        pin_valid;
  logic [5:0]  pin_index;
  logic        unpin;
  logic        bank_rd_valid;
  logic [7:0]  bank_rd_addr;
  logic [63:0] bank_rd_data;
  logic [7:0]  bank_rd_len;

  // RING PORTS
  ring_port #(.PORT_ID(0)) u_ring0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .rx_data         (ring0_rx_data),
    .rx_keep         (ring0_rx_keep),
    .rx_last         (ring0_rx_last),
    .rx_error        (ring0_rx_error),
    .rx_valid        (ring0_rx_valid),
    .rx_ready        (ring0_rx_ready),
    .tx_data         (ring0_tx_data),
    .tx_keep         (ring0_tx_keep),
    .tx_last         (ring0_tx_last),
    .tx_error        (ring0_tx_error),
    .tx_valid        (ring0_tx_valid),
    .tx_ready        (ring0_tx_ready),
    .cfg_mac         (cfg_mac),
    .blocked         (blocked[0]),
    .ing_data        (r0_ing_data),
    .ing_keep        (r0_ing_keep),
    .ing_last        (r0_ing_last),
    .ing_error       (r0_ing_error),
    .ing_valid       (r0_ing_valid),
    .ing_ready       (r0_ing_ready),
    .ing_dest        (r0_ing_dest),
    .fwd_req_valid   (r0_fwd_req_valid),
    .fwd_req_dst     (r0_fwd_req_dst),
    .fwd_req_src     (r0_fwd_req_src),
    .fwd_resp_valid  (r0_fwd_resp_valid),
    .fwd_resp_mask   (r0_fwd_resp_mask),
    .flood_req       (flood_req[0]),
    .flood_grant     (flood_grant[0]),
    .flood_done      (flood_done[0]),
    .flt_req_valid   (r0_flt_req_valid),
    .flt_req_ready   (r0_flt_req_ready),
    .flt_req_id      (r0_flt_req_id),
    .flt_req_seq     (r0_flt_req_seq),
    .flt_resp_valid  (r0_flt_resp_valid),
    .flt_resp_accept (r0_flt_resp_accept),
    .flt_resp_index  (r0_flt_resp_index),
    .flt_end_valid   (r0_flt_end_valid),
    .flt_end_good    (r0_flt_end_good),
    .pay_data        (r0_pay_data),
    .pay_keep        (r0_pay_keep),
    .pay_last        (r0_pay_last),
    .pay_error       (r0_pay_error),
    .pay_valid       (r0_pay_valid),
    .pay_index       (r0_pay_index),
    .beacon_rx       (beacon_rx[0]),
    .tq_data         (r0_tq_data),
    .tq_keep         (r0_tq_keep),
    .tq_last         (r0_tq_last),
    .tq_error        (r0_tq_error),
    .tq_valid        (r0_tq_valid),
    .tq_ready        (r0_tq_ready),
    .lq_data         (r0_lq_data),
    .lq_keep         (r0_lq_keep),
    .lq_last         (r0_lq_last),
    .lq_error        (r0_lq_error),
    .lq_valid        (r0_lq_valid),
    .lq_ready        (r0_lq_ready),
    .bcn_data        (bcn0_data),
    .bcn_keep        (bcn0_keep),
    .bcn_last        (bcn0_last),
    .bcn_error       (bcn0_error),
    .bcn_valid       (bcn0_valid),
    .bcn_ready       (bcn0_ready),
    .prd_data        (prd0_data),
    .prd_keep        (prd0_keep),
    .prd_last        (prd0_last),
    .prd_error       (prd0_error),
    .prd_valid       (prd0_valid),
    .prd_ready       (prd0_ready),
    .egress_stalled  (r0_stalled)
  );

  ring_port #(.PORT_ID(1)) u_ring1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .rx_data         (ring1_rx_data),
    .rx_keep         (ring1_rx_keep),
    .rx_last         (ring1_rx_last),
    .rx_error        (ring1_rx_error),
    .rx_valid        (ring1_rx_valid),
    .rx_ready        (ring1_rx_ready),
    .tx_data         (ring1_tx_data),
    .tx_keep         (ring1_tx_keep),
    .tx_last         (ring1_tx_last),
    .tx_error        (ring1_tx_error),
    .tx_valid        (ring1_tx_valid),
    .tx_ready        (ring1_tx_ready),
    .cfg_mac         (cfg_mac),
    .blocked         (blocked[1]),
    .ing_data        (r1_ing_data),
    .ing_keep        (r1_ing_keep),
    .ing_last        (r1_ing_last),
    .ing_error       (r1_ing_error),
    .ing_valid       (r1_ing_valid),
    .ing_ready       (r1_ing_ready),
    .ing_dest        (r1_ing_dest),
    .fwd_req_valid   (r1_fwd_req_valid),
    .fwd_req_dst     (r1_fwd_req_dst),
    .fwd_req_src     (r1_fwd_req_src),
    .fwd_resp_valid  (r1_fwd_resp_valid),
    .fwd_resp_mask   (r1_fwd_resp_mask),
    .flood_req       (flood_req[1]),
    .flood_grant     (flood_grant[1]),
    .flood_done      (flood_done[1]),
    .flt_req_valid   (r1_flt_req_valid),
    .flt_req_ready   (r1_flt_req_ready),
    .flt_req_id      (r1_flt_req_id),
    .flt_req_seq     (r1_flt_req_seq),
    .flt_resp_valid  (r1_flt_resp_valid),
    .flt_resp_accept (r1_flt_resp_accept),
    .flt_resp_index  (r1_flt_resp_index),
    .flt_end_valid   (r1_flt_end_valid),
    .flt_end_good    (r1_flt_end_good),
    .pay_data        (r1_pay_data),
    .pay_keep        (r1_pay_keep),
    .pay_last        (r1_pay_last),
    .pay_error       (r1_pay_error),
    .pay_valid       (r1_pay_valid),
    .pay_index       (r1_pay_index),
    .beacon_rx       (beacon_rx[1]),
    .tq_data         (r1_tq_data),
    .tq_keep         (r1_tq_keep),
    .tq_last         (r1_tq_last),
    .tq_error        (r1_tq_error),
    .tq_valid        (r1_tq_valid),
    .tq_ready        (r1_tq_ready),
    .lq_data         (r1_lq_data),
    .lq_keep         (r1_lq_keep),
    .lq_last         (r1_lq_last),
    .lq_error        (r1_lq_error),
    .lq_valid        (r1_lq_valid),
    .lq_ready        (r1_lq_ready),
    .bcn_data        (bcn1_data),
    .bcn_keep        (bcn1_keep),
    .bcn_last        (bcn1_last),
    .bcn_error       (bcn1_error),
    .bcn_valid       (bcn1_valid),
    .bcn_ready       (bcn1_ready),
    .prd_data        (prd1_data),
    .prd_keep        (prd1_keep),
    .prd_last        (prd1_last),
    .prd_error       (prd1_error),
    .prd_valid       (prd1_valid),
    .prd_ready       (prd1_ready),
    .egress_stalled  (r1_stalled)
  );

  // HOST PORT
  host_port u_host (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .host_rx_data   (host_rx_data),
    .host_rx_keep   (host_rx_keep),
    .host_rx_last   (host_rx_last),
    .host_rx_error  (host_rx_error),
    .host_rx_valid  (host_rx_valid),
    .host_rx_ready  (host_rx_ready),
    .host_tx_data   (host_tx_data),
    .host_tx_keep   (host_tx_keep),
    .host_tx_last   (host_tx_last),
    .host_tx_error  (host_tx_error),
    .host_tx_valid  (host_tx_valid),
    .host_tx_ready  (host_tx_ready),
    .ing_data       (h_ing_data),
    .ing_keep       (h_ing_keep),
    .ing_last       (h_ing_last),
    .ing_error      (h_ing_error),
    .ing_valid      (h_ing_valid),
    .ing_ready      (h_ing_ready),
    .ing_dest       (h_ing_dest),
    .fwd_req_valid  (h_fwd_req_valid),
    .fwd_req_dst    (h_fwd_req_dst),
    .fwd_req_src    (h_fwd_req_src),
    .fwd_resp_valid (h_fwd_resp_valid),
    .fwd_resp_mask  (h_fwd_resp_mask),
    .flood_req      (flood_req[2]),
    .flood_grant    (flood_grant[2]),
    .flood_done     (flood_done[2]),
    .r0q_data       (h_r0q_data),
    .r0q_keep       (h_r0q_keep),
    .r0q_last       (h_r0q_last),
    .r0q_error      (h_r0q_error),
    .r0q_valid      (h_r0q_valid),
    .r0q_ready      (h_r0q_ready),
    .r1q_data       (h_r1q_data),
    .r1q_keep       (h_r1q_keep),
    .r1q_last       (h_r1q_last),
    .r1q_error      (h_r1q_error),
    .r1q_valid      (h_r1q_valid),
    .r1q_ready      (h_r1q_ready),
    .egress_stalled (h_stalled)
  );

  // EGRESS QUEUES
  egress_queue u_ring0_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .drop        (r0_stalled),
    .a_in_data   (r1f_data),
    .a_in_keep   (r1f_keep),
    .a_in_last   (r1f_last),
    .a_in_error  (r1f_error),
    .a_in_valid  (r1f_valid[0]),
    .a_in_ready  (r1f_ready[0]),
    .a_out_data  (r0_tq_data),
    .a_out_keep  (r0_tq_keep),
    .a_out_last  (r0_tq_last),
    .a_out_error (r0_tq_error),
    .a_out_valid (r0_tq_valid),
    .a_out_ready (r0_tq_ready),
    .b_in_data   (hf_data),
    .b_in_keep   (hf_keep),
    .b_in_last   (hf_last),
    .b_in_error  (hf_error),
    .b_in_valid  (hf_valid[0]),
    .b_in_ready  (hf_ready[0]),
    .b_out_data  (r0_lq_data),
    .b_out_keep  (r0_lq_keep),
    .b_out_last  (r0_lq_last),
    .b_out_error (r0_lq_error),
    .b_out_valid (r0_lq_valid),
    .b_out_ready (r0_lq_ready)
  );

  egress_queue u_ring1_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .drop        (r1_stalled),
    .a_in_data   (r0f_data),
    .a_in_keep   (r0f_keep),
    .a_in_last   (r0f_last),
    .a_in_error  (r0f_error),
    .a_in_valid  (r0f_valid[0]),
    .a_in_ready  (r0f_ready[0]),
    .a_out_data  (r1_tq_data),
    .a_out_keep  (r1_tq_keep),
    .a_out_last  (r1_tq_last),
    .a_out_error (r1_tq_error),
    .a_out_valid (r1_tq_valid),
    .a_out_ready (r1_tq_ready),
    .b_in_data   (hf_data),
    .b_in_keep   (hf_keep),
    .b_in_last   (hf_last),
    .b_in_error  (hf_error),
    .b_in_valid  (hf_valid[1]),
    .b_in_ready  (hf_ready[1]),
    .b_out_data  (r1_lq_data),
    .b_out_keep  (r1_lq_keep),
    .b_out_last  (r1_lq_last),
    .b_out_error (r1_lq_error),
    .b_out_valid (r1_lq_valid),
    .b_out_ready (r1_lq_ready)
  );

  egress_queue u_host_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .drop        (h_stalled),
    .a_in_data   (r0f_data),
    .a_in_keep   (r0f_keep),
    .a_in_last   (r0f_last),
    .a_in_error  (r0f_error),
    .a_in_valid  (r0f_valid[1]),
    .a_in_ready  (r0f_ready[1]),
    .a_out_data  (h_r0q_data),
    .a_out_keep  (h_r0q_keep),
    .a_out_last  (h_r0q_last),
    .a_out_error (h_r0q_error),
    .a_out_valid (h_r0q_valid),
    .a_out_ready (h_r0q_ready),
    .b_in_data   (r1f_data),
    .b_in_keep   (r1f_keep),
    .b_in_last   (r1f_last),
    .b_in_error  (r1f_error),
    .b_in_valid  (r1f_valid[1]),
    .b_in_ready  (r1f_ready[1]),
    .b_out_data  (h_r1q_data),
    .b_out_keep  (h_r1q_keep),
    .b_out_last  (h_r1q_last),
    .b_out_error (h_r1q_error),
    .b_out_valid (h_r1q_valid),
    .b_out_ready (h_r1q_ready)
  );

  // FORWARDING ENGINE
  fwd_engine u_fwd (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .req0_valid     (r0_fwd_req_valid),
    .req0_dst       (r0_fwd_req_dst),
    .req0_src       (r0_fwd_req_src),
    .resp0_valid    (r0_fwd_resp_valid),
    .resp0_mask     (r0_fwd_resp_mask),
    .req1_valid     (r1_fwd_req_valid),
    .req1_dst       (r1_fwd_req_dst),
    .req1_src       (r1_fwd_req_src),
    .resp1_valid    (r1_fwd_resp_valid),
    .resp1_mask     (r1_fwd_resp_mask),
    .req2_valid     (h_fwd_req_valid),
    .req2_dst       (h_fwd_req_dst),
    .req2_src       (h_fwd_req_src),
    .resp2_valid    (h_fwd_resp_valid),
    .resp2_mask     (h_fwd_resp_mask),
    .prd_req_valid  (prd_req_valid),
    .prd_req_dst    (prd_req_dst),
    .prd_resp_valid (prd_resp_valid),
    .prd_resp_mask  (prd_resp_mask),
    .flush_start    (flush_start),
    .blocked        (blocked),
    .tick_us        (tick_us),
    .cfg_age_limit  (cfg_age_limit),
    .flush_busy     (flush_busy),
    .flood_req      (flood_req),
    .flood_grant    (flood_grant),
    .flood_done     (flood_done)
  );

  // DLR ENGINE
  dlr_engine u_dlr (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .cfg_mac           (cfg_mac),
    .cfg_supervisor_en (cfg_supervisor_en),
    .cfg_interval_us   (cfg_interval_us),
    .cfg_timeout_us    (cfg_timeout_us),
    .cfg_precedence    (cfg_precedence),
    .beacon_rx         (beacon_rx),
    .bcn0_data         (bcn0_up_data),
    .bcn0_keep         (bcn0_up_keep),
    .bcn0_last         (bcn0_up_last),
    .bcn0_error        (bcn0_up_error),
    .bcn0_valid        (bcn0_up_valid),
    .bcn0_ready        (bcn0_up_ready),
    .bcn1_data         (bcn1_up_data),
    .bcn1_keep         (bcn1_up_keep),
    .bcn1_last         (bcn1_up_last),
    .bcn1_error        (bcn1_up_error),
    .bcn1_valid        (bcn1_up_valid),
    .bcn1_ready        (bcn1_up_ready),
    .blocked           (blocked),
    .flush_start       (flush_start),
    .flush_count       (flush_count),
    .tick_us           (tick_us),
    .ring_state        (ring_state)
  );

  // CONNECTION FILTER
  conn_filter #(.CONN_COUNT(CONN_COUNT)) u_filter (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tick_us        (tick_us),
    .cfg_filter_en  (cfg_filter_en),
    .req0_valid     (r0_flt_req_valid),
    .req0_ready     (r0_flt_req_ready),
    .req0_id        (r0_flt_req_id),
    .req0_seq       (r0_flt_req_seq),
    .resp0_valid    (r0_flt_resp_valid),
    .resp0_accept   (r0_flt_resp_accept),
    .resp0_index    (r0_flt_resp_index),
    .end0_valid     (r0_flt_end_valid),
    .end0_good      (r0_flt_end_good),
    .req1_valid     (r1_flt_req_valid),
    .req1_ready     (r1_flt_req_ready),
    .req1_id        (r1_flt_req_id),
    .req1_seq       (r1_flt_req_seq),
    .resp1_valid    (r1_flt_resp_valid),
    .resp1_accept   (r1_flt_resp_accept),
    .resp1_index    (r1_flt_resp_index),
    .end1_valid     (r1_flt_end_valid),
    .end1_good      (r1_flt_end_good),
    .tbl_req_valid  (tbl_req_valid && tbl_req_target == 2'd0),
    .tbl_req_write  (tbl_req_write),
    .tbl_req_addr   (tbl_req_addr),
    .tbl_req_wdata  (tbl_req_wdata),
    .tbl_req_ready  (filter_tbl_ready),
    .tbl_resp_valid (filter_tbl_resp_valid),
    .tbl_resp_rdata (filter_tbl_resp_rdata),
    .tbl_resp_error (filter_tbl_resp_error),
    .cancel_valid   (cancel_valid),
    .cancel_index   (cancel_index),
    .cancel_port    (cancel_port),
    .drop_count     (filter_drops)
  );

  // OUTPUT BANKS
  output_buffer #(.CONN_COUNT(CONN_COUNT)) u_obuf (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .pay0_data    (r0_pay_data),
    .pay0_keep    (r0_pay_keep),
    .pay0_last    (r0_pay_last),
    .pay0_error   (r0_pay_error),
    .pay0_valid   (r0_pay_valid),
    .pay0_index   (r0_pay_index),
    .pay1_data    (r1_pay_data),
    .pay1_keep    (r1_pay_keep),
    .pay1_last    (r1_pay_last),
    .pay1_error   (r1_pay_error),
    .pay1_valid   (r1_pay_valid),
    .pay1_index   (r1_pay_index),
    .cancel_valid (cancel_valid),
    .cancel_index (cancel_index),
    .cancel_port  (cancel_port),
    .rd_req_valid (rd_req_valid),
    .rd_req_index (rd_req_index),
    .rd_req_ready (rd_req_ready),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_status    (rd_status),
    .drop_count   (bank_drops)
  );

  // INPUT BANKS
  input_buffer #(.CONN_COUNT(CONN_COUNT)) u_ibuf (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .wr_index  (wr_index),
    .wr_data   (wr_data),
    .wr_last   (wr_last),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .pin_valid (pin_valid),
    .pin_index (pin_index),
    .unpin     (unpin),
    .rd_valid  (bank_rd_valid),
    .rd_addr   (bank_rd_addr),
    .rd_data   (bank_rd_data),
    .rd_len    (bank_rd_len)
  );

  // APPLICATION PORT
  app_port u_app (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .app_in_data   (app_in_data),
    .app_in_last   (app_in_last),
    .app_in_valid  (app_in_valid),
    .app_in_ready  (app_in_ready),
    .app_out_data  (app_out_data),
    .app_out_last  (app_out_last),
    .app_out_valid (app_out_valid),
    .app_out_ready (app_out_ready),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .rd_req_valid  (rd_req_valid),
    .rd_req_index  (rd_req_index),
    .rd_req_ready  (rd_req_ready),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready)
  );

  // PRODUCER
  producer #(.CONN_COUNT(CONN_COUNT)) u_producer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tick_us         (tick_us),
    .cfg_producer_en (cfg_producer_en),
    .blocked         (blocked),
    .egress_stalled  ({r1_stalled, r0_stalled}),
    .tbl_req_valid   (tbl_req_valid),
    .tbl_req_write   (tbl_req_write),
    .tbl_req_target  (tbl_req_target),
    .tbl_req_addr    (tbl_req_addr),
    .tbl_req_wdata   (tbl_req_wdata),
    .tbl_req_ready   (producer_tbl_ready),
    .tbl_resp_valid  (producer_tbl_resp_valid),
    .tbl_resp_rdata  (producer_tbl_resp_rdata),
    .tbl_resp_error  (producer_tbl_resp_error),
    .pin_valid       (pin_valid),
    .pin_index       (pin_index),
    .unpin           (unpin),
    .rd_valid        (bank_rd_valid),
    .rd_addr         (bank_rd_addr),
    .rd_data         (bank_rd_data),
    .rd_len          (bank_rd_len),
    .prd_req_valid   (prd_req_valid),
    .prd_req_dst     (prd_req_dst),
    .prd_resp_valid  (prd_resp_valid),
    .prd_resp_mask   (prd_resp_mask),
    .prd0_data       (prd0_up_data),
    .prd0_keep       (prd0_up_keep),
    .prd0_last       (prd0_up_last),
    .prd0_error      (prd0_up_error),
    .prd0_valid      (prd0_up_valid),
    .prd0_ready      (prd0_up_ready),
    .prd1_data       (prd1_up_data),
    .prd1_keep       (prd1_up_keep),
    .prd1_last       (prd1_up_last),
    .prd1_error      (prd1_up_error),
    .prd1_valid      (prd1_up_valid),
    .prd1_ready      (prd1_up_ready)
  );

  // REGISTER RING NODE
  reg_node u_regs (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .reg_in_data       (reg_in_data),
    .reg_in_valid      (reg_in_valid),
    .reg_out_data      (reg_out_data),
    .reg_out_valid     (reg_out_valid),
    .clk               (core_clk),
    .rst_n             (rst_n),
    .cfg_supervisor_en (cfg_supervisor_en),
    .cfg_filter_en     (cfg_filter_en),
    .cfg_producer_en   (cfg_producer_en),
    .cfg_mac           (cfg_mac),
    .cfg_interval_us   (cfg_interval_us),
    .cfg_timeout_us    (cfg_timeout_us),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_precedence    (cfg_precedence),
    .tbl_req_valid     (tbl_req_valid),
    .tbl_req_write     (tbl_req_write),
    .tbl_req_target    (tbl_req_target),
    .tbl_req_addr      (tbl_req_addr),
    .tbl_req_wdata     (tbl_req_wdata),
    .tbl_req_ready     (tbl_req_ready),
    .tbl_resp_valid    (tbl_resp_valid),
    .tbl_resp_rdata    (tbl_resp_rdata),
    .tbl_resp_error    (tbl_resp_error),
    .ring_state        (ring_state),
    .blocked           (blocked),
    .flush_count       (flush_count),
    .filter_drops      (filter_drops),
    .bank_drops        (bank_drops)
  );

endmodule
