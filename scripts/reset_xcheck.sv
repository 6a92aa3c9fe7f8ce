// Resets ovar_dlr from an unknown state and checks that no control output stays unknown.
`timescale 1ns / 1ps

module reset_xcheck;

  localparam real CORE_HALF_NS = 3.75;
  localparam real REG_HALF_NS = 25.0;
  localparam real CORE_RESET_NS = 165.0;      // minimum lengths from the specification
  localparam real REG_RESET_NS = 150.0;
  localparam int  SETTLE_EDGES = 4;           // ports may leave reset after edge 3 following the pin's rise
  localparam real PHASE_NS = 3000.0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // The register clock starts off the core clock's edges, as an asynchronous
  // clock would.
  initial begin
    #1.3;
    forever #(REG_HALF_NS) reg_clk = !reg_clk;
  end

  // IDLE INPUTS
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic        ring0_rx_ready;
  logic [31:0] ring0_tx_data;
  logic [3:0]  ring0_tx_keep;
  logic        ring0_tx_last;
  logic        ring0_tx_error;
  logic        ring0_tx_valid;
  logic        ring1_rx_ready;
  logic [31:0] ring1_tx_data;
  logic [3:0]  ring1_tx_keep;
  logic        ring1_tx_last;
  logic        ring1_tx_error;
  logic        ring1_tx_valid;
  logic        host_rx_ready;
  logic [31:0] host_tx_data;
  logic [3:0]  host_tx_keep;
  logic        host_tx_last;
  logic        host_tx_error;
  logic        host_tx_valid;
  logic        app_in_ready;
  logic [63:0] app_out_data;
  logic        app_out_last;
  logic        app_out_valid;
  logic [7:0]  reg_out_data;
  logic        reg_out_valid;
  logic [7:0]  scan_out;

  ovar_dlr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring0_rx_data  (32'd0),
    .ring0_rx_keep  (4'hF),
    .ring0_rx_last  (1'b0),
    .ring0_rx_error (1'b0),
    .ring0_rx_valid (1'b0),
    .ring0_rx_ready (ring0_rx_ready),
    .ring0_tx_data  (ring0_tx_data),
    .ring0_tx_keep  (ring0_tx_keep),
    .ring0_tx_last  (ring0_tx_last),
    .ring0_tx_error (ring0_tx_error),
    .ring0_tx_valid (ring0_tx_valid),
    .ring0_tx_ready (1'b1),
    .ring1_rx_data  (32'd0),
    .ring1_rx_keep  (4'hF),
    .ring1_rx_last  (1'b0),
    .ring1_rx_error (1'b0),
    .ring1_rx_valid (1'b0),
    .ring1_rx_ready (ring1_rx_ready),
    .ring1_tx_data  (ring1_tx_data),
    .ring1_tx_keep  (ring1_tx_keep),
    .ring1_tx_last  (ring1_tx_last),
    .ring1_tx_error (ring1_tx_error),
    .ring1_tx_valid (ring1_tx_valid),
    .ring1_tx_ready (1'b1),
    .host_rx_data   (32'd0),
    .host_rx_keep   (4'hF),
    .host_rx_last   (1'b0),
    .host_rx_error  (1'b0),
    .host_rx_valid  (1'b0),
    .host_rx_ready  (host_rx_ready),
    .host_tx_data   (host_tx_data),
    .host_tx_keep   (host_tx_keep),
    .host_tx_last   (host_tx_last),
    .host_tx_error  (host_tx_error),
    .host_tx_valid  (host_tx_valid),
    .host_tx_ready  (1'b1),
    .app_in_data    (64'd0),
    .app_in_last    (1'b0),
    .app_in_valid   (1'b0),
    .app_in_ready   (app_in_ready),
    .app_out_data   (app_out_data),
    .app_out_last   (app_out_last),
    .app_out_valid  (app_out_valid),
    .app_out_ready  (1'b1),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_in_data    (8'd0),
    .reg_in_valid   (1'b0),
    .reg_out_data   (reg_out_data),
    .reg_out_valid  (reg_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // EDGES SINCE EACH RELEASE
  int   core_edges = 0;
  int   reg_edges = 0;
  real  core_release_ns = 0.0;
  real  reg_release_ns = 0.0;
  logic core_armed = 1'b0;
  logic reg_armed = 1'b0;

  always @(posedge core_rst_n) begin
    core_edges = 0;
    core_release_ns = $realtime;
  end

  always @(posedge reg_rst_n) begin
    reg_edges = 0;
    reg_release_ns = $realtime;
  end

  // Checks start after the first release of both resets and then never stop,
  // so a later reset of either domain must keep every output known as well.
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_rst_n && core_release_ns > 0.0 && core_edges >= SETTLE_EDGES) core_armed = 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    if (reg_rst_n && reg_release_ns > 0.0 && reg_edges >= SETTLE_EDGES) reg_armed = 1'b1;
  end

  // CHECKS
  localparam int SIGNALS = 32;
  logic [SIGNALS-1:0] reported = '0;
  int failures = 0;
  int checked = 0;

  task automatic check(input int id, input string name, input logic unknown, input string domain);
    checked++;
    if (unknown && !reported[id]) begin
      reported[id] = 1'b1;
      failures++;
      if (domain == "core")
        $display("FAIL %s is unknown at %0.2f ns, core cycle %0d after core_rst_n rose at %0.2f ns",
                 name, $realtime, core_edges, core_release_ns);
      else
        $display("FAIL %s is unknown at %0.2f ns, reg cycle %0d after reg_rst_n rose at %0.2f ns",
                 name, $realtime, reg_edges, reg_release_ns);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      check(0, "ring0_rx_ready", $isunknown(ring0_rx_ready), "core");
      check(1, "ring0_tx_valid", $isunknown(ring0_tx_valid), "core");
      check(2, "ring0_tx_last", $isunknown(ring0_tx_last), "core");
      check(3, "ring0_tx_error", $isunknown(ring0_tx_error), "core");
      check(4, "ring0_tx_keep", $isunknown(ring0_tx_keep), "core");
      check(5, "ring0_tx_data while ring0_tx_valid", ring0_tx_valid === 1'b1 && $isunknown(ring0_tx_data), "core");
      check(6, "ring1_rx_ready", $isunknown(ring1_rx_ready), "core");
      check(7, "ring1_tx_valid", $isunknown(ring1_tx_valid), "core");
      check(8, "ring1_tx_last", $isunknown(ring1_tx_last), "core");
      check(9, "ring1_tx_error", $isunknown(ring1_tx_error), "core");
      check(10, "ring1_tx_keep", $isunknown(ring1_tx_keep), "core");
      check(11, "ring1_tx_data while ring1_tx_valid", ring1_tx_valid === 1'b1 && $isunknown(ring1_tx_data), "core");
      check(12, "host_rx_ready", $isunknown(host_rx_ready), "core");
      check(13, "host_tx_valid", $isunknown(host_tx_valid), "core");
      check(14, "host_tx_last", $isunknown(host_tx_last), "core");
      check(15, "host_tx_error", $isunknown(host_tx_error), "core");
      check(16, "host_tx_keep", $isunknown(host_tx_keep), "core");
      check(17, "host_tx_data while host_tx_valid", host_tx_valid === 1'b1 && $isunknown(host_tx_data), "core");
      check(18, "app_in_ready", $isunknown(app_in_ready), "core");
      check(19, "app_out_valid", $isunknown(app_out_valid), "core");
      check(20, "app_out_last", $isunknown(app_out_last), "core");
      check(21, "app_out_data while app_out_valid", app_out_valid === 1'b1 && $isunknown(app_out_data), "core");
      check(22, "scan_out", $isunknown(scan_out), "core");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      check(23, "reg_out_valid", $isunknown(reg_out_valid), "reg");
      check(24, "reg_out_data while reg_out_valid", reg_out_valid === 1'b1 && $isunknown(reg_out_data), "reg");
    end
  end

  // RESET SEQUENCE
  // Each reset is held low for exactly its minimum length, at times that fall
  // between clock edges.
  task automatic pulse_core;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg;
    reg_rst_n = 1'b0;
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  initial begin
    // both together, from the unknown state
    #101.3;
    fork
      pulse_core;
      pulse_reg;
    join
    #(PHASE_NS);
    if (!core_armed || !reg_armed) begin
      $display("FAIL checks never started (core %0d, reg %0d edges since release)", core_edges, reg_edges);
      failures++;
    end

    // core alone
    #0.9;
    pulse_core;
    #(PHASE_NS);

    // register ring alone
    #17.1;
    pulse_reg;
    #(PHASE_NS);

    // overlapping, register ring first
    #3.2;
    fork
      pulse_reg;
      begin
        #70.0;
        pulse_core;
      end
    join
    #(PHASE_NS);

    if (failures == 0) begin
      $display("reset_xcheck: passed, %0d samples of control outputs known", checked);
      $finish;
    end
    $fatal(1, "reset_xcheck: %0d outputs unknown after reset", failures);
  end

endmodule
