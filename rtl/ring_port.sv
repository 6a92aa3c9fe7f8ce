// Ring port of the switch: ingress classification and delay line, egress scheduler.
module ring_port #(
  parameter int PORT_ID      = 0,
  parameter int STALL_CYCLES = 8192
) (
  input  logic        clk,
  // Output and SRAM control registers clear through D, the others asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // PINS
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_keep,
  input  logic        rx_last,
  input  logic        rx_error,
  input  logic        rx_valid,
  output logic        rx_ready,
  output logic [31:0] tx_data,
  output logic [3:0]  tx_keep,
  output logic        tx_last,
  output logic        tx_error,
  output logic        tx_valid,
  input  logic        tx_ready,

  // CONFIGURATION AND RING STATE
  input  logic [47:0] cfg_mac,
  input  logic        blocked,

  // INGRESS STREAM
  output logic [31:0] ing_data,
  output logic [3:0]  ing_keep,
  output logic        ing_last,
  output logic        ing_error,
  output logic        ing_valid,
  input  logic        ing_ready,
  output logic [2:0]  ing_dest,

  // FORWARDING
  output logic        fwd_req_valid,
  output logic [47:0] fwd_req_dst,
  output logic [47:0] fwd_req_src,
  input  logic        fwd_resp_valid,
  input  logic [2:0]  fwd_resp_mask,
  output logic        flood_req,
  input  logic        flood_grant,
  output logic        flood_done,

  // CONNECTION FILTER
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

  // DLR
  output logic        beacon_rx,

  // EGRESS SOURCES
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
  output logic        egress_stalled
);

  if (PORT_ID < 0 || PORT_ID > 1) begin : g_port_check
    $error("ring_port: PORT_ID must be 0 or 1");
  end

  // INGRESS
  port_ingress #(
    .PORT_ID  (PORT_ID),
    .CLASSIFY (1'b1)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_data         (rx_data),
    .rx_keep         (rx_keep),
    .rx_last         (rx_last),
    .rx_error        (rx_error),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .cfg_mac         (cfg_mac),
    .blocked         (blocked),
    .fwd_req_valid   (fwd_req_valid),
    .fwd_req_dst     (fwd_req_dst),
    .fwd_req_src     (fwd_req_src),
    .fwd_resp_valid  (fwd_resp_valid),
    .fwd_resp_mask   (fwd_resp_mask),
    .flood_req       (flood_req),
    .flood_grant     (flood_grant),
    .flood_done      (flood_done),
    .ing_data        (ing_data),
    .ing_keep        (ing_keep),
    .ing_last        (ing_last),
    .ing_error       (ing_error),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_dest        (ing_dest),
    .flt_req_valid   (flt_req_valid),
    .flt_req_ready   (flt_req_ready),
    .flt_req_id      (flt_req_id),
    .flt_req_seq     (flt_req_seq),
    .flt_resp_valid  (flt_resp_valid),
    .flt_resp_accept (flt_resp_accept),
    .flt_resp_index  (flt_resp_index),
    .flt_end_valid   (flt_end_valid),
    .flt_end_good    (flt_end_good),
    .pay_data        (pay_data),
    .pay_keep        (pay_keep),
    .pay_last        (pay_last),
    .pay_error       (pay_error),
    .pay_valid       (pay_valid),
    .pay_index       (pay_index),
    .beacon_rx       (beacon_rx)
  );

  // EGRESS
  port_egress #(
    .ROUND_ROBIN  (1'b0),
    .STALL_CYCLES (STALL_CYCLES)
  ) u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_data        (tx_data),
    .tx_keep        (tx_keep),
    .tx_last        (tx_last),
    .tx_error       (tx_error),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .blocked        (blocked),
    .bcn_data       (bcn_data),
    .bcn_keep       (bcn_keep),
    .bcn_last       (bcn_last),
    .bcn_error      (bcn_error),
    .bcn_valid      (bcn_valid),
    .bcn_ready      (bcn_ready),
    .prd_data       (prd_data),
    .prd_keep       (prd_keep),
    .prd_last       (prd_last),
    .prd_error      (prd_error),
    .prd_valid      (prd_valid),
    .prd_ready      (prd_ready),
    .tq_data        (tq_data),
    .tq_keep        (tq_keep),
    .tq_last        (tq_last),
    .tq_error       (tq_error),
    .tq_valid       (tq_valid),
    .tq_ready       (tq_ready),
    .lq_data        (lq_data),
    .lq_keep        (lq_keep),
    .lq_last        (lq_last),
    .lq_error       (lq_error),
    .lq_valid       (lq_valid),
    .lq_ready       (lq_ready),
    .egress_stalled (egress_stalled)
  );

endmodule
