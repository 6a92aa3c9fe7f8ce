// Host port of the switch: ingress through the forwarding decision, egress from the two ring lanes.
module host_port #(
  parameter int STALL_CYCLES = 8192
) (
  input  logic        clk,
  // Output and SRAM control registers clear through D, the others asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // PINS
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

  // EGRESS SOURCES
  input  logic [31:0] r0q_data,
  input  logic [3:0]  r0q_keep,
  input  logic        r0q_last,
  input  logic        r0q_error,
  input  logic        r0q_valid,
  output logic        r0q_ready,
  input  logic [31:0] r1q_data,
  input  logic [3:0]  r1q_keep,
  input  logic        r1q_last,
  input  logic        r1q_error,
  input  logic        r1q_valid,
  output logic        r1q_ready,
  output logic        egress_stalled
);

  // INGRESS
  // The class 1 and DLR outputs exist only on a ring port and are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  port_ingress #(
    .PORT_ID  (2),
    .CLASSIFY (1'b0)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_data         (host_rx_data),
    .rx_keep         (host_rx_keep),
    .rx_last         (host_rx_last),
    .rx_error        (host_rx_error),
    .rx_valid        (host_rx_valid),
    .rx_ready        (host_rx_ready),
    .cfg_mac         (48'd0),
    .blocked         (1'b0),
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
    .flt_req_valid   (),
    .flt_req_ready   (1'b1),
    .flt_req_id      (),
    .flt_req_seq     (),
    .flt_resp_valid  (1'b0),
    .flt_resp_accept (1'b0),
    .flt_resp_index  (6'd0),
    .flt_end_valid   (),
    .flt_end_good    (),
    .pay_data        (),
    .pay_keep        (),
    .pay_last        (),
    .pay_error       (),
    .pay_valid       (),
    .pay_index       (),
    .beacon_rx       ()
  );

  // EGRESS
  port_egress #(
    .ROUND_ROBIN  (1'b1),
    .STALL_CYCLES (STALL_CYCLES)
  ) u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_data        (host_tx_data),
    .tx_keep        (host_tx_keep),
    .tx_last        (host_tx_last),
    .tx_error       (host_tx_error),
    .tx_valid       (host_tx_valid),
    .tx_ready       (host_tx_ready),
    .blocked        (1'b0),
    .bcn_data       (32'd0),
    .bcn_keep       (4'd0),
    .bcn_last       (1'b0),
    .bcn_error      (1'b0),
    .bcn_valid      (1'b0),
    .bcn_ready      (),
    .prd_data       (32'd0),
    .prd_keep       (4'd0),
    .prd_last       (1'b0),
    .prd_error      (1'b0),
    .prd_valid      (1'b0),
    .prd_ready      (),
    .tq_data        (r0q_data),
    .tq_keep        (r0q_keep),
    .tq_last        (r0q_last),
    .tq_error       (r0q_error),
    .tq_valid       (r0q_valid),
    .tq_ready       (r0q_ready),
    .lq_data        (r1q_data),
    .lq_keep        (r1q_keep),
    .lq_last        (r1q_last),
    .lq_error       (r1q_error),
    .lq_valid       (r1q_valid),
    .lq_ready       (r1q_ready),
    .egress_stalled (egress_stalled)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
