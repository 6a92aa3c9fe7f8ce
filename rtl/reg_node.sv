// Register ring node with its configuration crossing and mailbox to the core domain.
module reg_node #(
  parameter logic [7:0] NODE_ID = 8'h2A
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic [7:0]  reg_in_data,
  input  logic        reg_in_valid,
  output logic [7:0]  reg_out_data,
  output logic        reg_out_valid,

  input  logic        clk,
  input  logic        rst_n,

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

  // REGISTER RING RESET
  logic reg_reset_n;

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_reset_n)
  );

  // CROSSING SIGNALS
  logic [2:0]  held_control;
  logic [47:0] held_mac;
  logic [8:0]  held_interval;
  logic [15:0] held_timeout;
  logic [7:0]  held_age;
  logic [7:0]  held_precedence;
  logic        cfg_toggle;
  logic        mbx_write;
  logic [1:0]  mbx_target;
  logic [7:0]  mbx_addr;
  logic [63:0] mbx_wdata;
  logic        req_toggle;
  logic        reg_alive;
  logic        ack_toggle;
  logic        core_alive;
  logic [63:0] rsp_rdata;
  logic        rsp_error;

  // REGISTER RING SIDE
  reg_node_ring #(.NODE_ID(NODE_ID)) u_ring (
    .reg_clk       (reg_clk),
    .reg_reset_n   (reg_reset_n),
    .scan_en       (scan_en),
    .reg_in_data   (reg_in_data),
    .reg_in_valid  (reg_in_valid),
    .reg_out_data  (reg_out_data),
    .reg_out_valid (reg_out_valid),
    .held_control  (held_control),
    .held_mac      (held_mac),
    .held_interval (held_interval),
    .held_timeout  (held_timeout),
    .held_age      (held_age),
    .held_precedence (held_precedence),
    .cfg_toggle    (cfg_toggle),
    .mbx_write     (mbx_write),
    .mbx_target    (mbx_target),
    .mbx_addr      (mbx_addr),
    .mbx_wdata     (mbx_wdata),
    .req_toggle    (req_toggle),
    .reg_alive     (reg_alive),
    .ack_toggle    (ack_toggle),
    .core_alive    (core_alive),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

  // CORE SIDE
  reg_node_core u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .held_control      (held_control),
    .held_mac          (held_mac),
    .held_interval     (held_interval),
    .held_timeout      (held_timeout),
    .held_age          (held_age),
    .held_precedence   (held_precedence),
    .cfg_toggle        (cfg_toggle),
    .mbx_write         (mbx_write),
    .mbx_target        (mbx_target),
    .mbx_addr          (mbx_addr),
    .mbx_wdata         (mbx_wdata),
    .req_toggle        (req_toggle),
    .reg_alive         (reg_alive),
    .ack_toggle        (ack_toggle),
    .core_alive        (core_alive),
    .rsp_rdata         (rsp_rdata),
    .rsp_error         (rsp_error),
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
