// Shifts a known pattern through every scan chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_flush;

  localparam int  CHAINS = 8;
  localparam int  PATTERN_BITS = 128;
  localparam int  MOST_EDGES = 8192;
  localparam real SHIFT_HALF_NS = 20.0;       // 25 MHz shift

  // TESTER
  // Both clock ports take the one shift clock, and both resets stay released,
  // since scan_mode bypasses the reset synchronizers.
  logic       shift_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  ovar_dlr dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring0_rx_data  (32'd0),
    .ring0_rx_keep  (4'd0),
    .ring0_rx_last  (1'b0),
    .ring0_rx_error (1'b0),
    .ring0_rx_valid (1'b0),
    .ring0_rx_ready (),
    .ring0_tx_data  (),
    .ring0_tx_keep  (),
    .ring0_tx_last  (),
    .ring0_tx_error (),
    .ring0_tx_valid (),
    .ring0_tx_ready (1'b0),
    .ring1_rx_data  (32'd0),
    .ring1_rx_keep  (4'd0),
    .ring1_rx_last  (1'b0),
    .ring1_rx_error (1'b0),
    .ring1_rx_valid (1'b0),
    .ring1_rx_ready (),
    .ring1_tx_data  (),
    .ring1_tx_keep  (),
    .ring1_tx_last  (),
    .ring1_tx_error (),
    .ring1_tx_valid (),
    .ring1_tx_ready (1'b0),
    .host_rx_data   (32'd0),
    .host_rx_keep   (4'd0),
    .host_rx_last   (1'b0),
    .host_rx_error  (1'b0),
    .host_rx_valid  (1'b0),
    .host_rx_ready  (),
    .host_tx_data   (),
    .host_tx_keep   (),
    .host_tx_last   (),
    .host_tx_error  (),
    .host_tx_valid  (),
    .host_tx_ready  (1'b0),
    .app_in_data    (64'd0),
    .app_in_last    (1'b0),
    .app_in_valid   (1'b0),
    .app_in_ready   (),
    .app_out_data   (),
    .app_out_last   (),
    .app_out_valid  (),
    .app_out_ready  (1'b0),
    .reg_clk        (shift_clk),
    .reg_rst_n      (1'b1),
    .reg_in_data    (8'd0),
    .reg_in_valid   (1'b0),
    .reg_out_data   (),
    .reg_out_valid  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERNS
  int   length [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  logic seen [CHAINS][MOST_EDGES];

  initial begin
    int   failures;
    int   edges;
    int   found;
    int   given;
    logic [15:0] lfsr;

    failures = 0;
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), given)) begin
        $display("FAIL no length given for chain %0d", chain);
        failures++;
      end
      length[chain] = given;
      if (length[chain] + PATTERN_BITS + 1 > edges) edges = length[chain] + PATTERN_BITS + 1;
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
    if (failures) $fatal(1, "scan_flush: chain lengths missing");
    if (edges >= MOST_EDGES) $fatal(1, "scan_flush: chains longer than %0d flops", MOST_EDGES - PATTERN_BITS);

    // SHIFT
    // Inputs change on the falling edge and outputs are read just before it,
    // so seen[chain][k] is the scan output after k rising edges.
    #(SHIFT_HALF_NS);
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_count < PATTERN_BITS ? pattern[chain][edge_count] : 1'b0;
      #(SHIFT_HALF_NS) shift_clk = 1'b1;
      #(SHIFT_HALF_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][edge_count + 1] = scan_out[chain];
      shift_clk = 1'b0;
    end

    // COMPARE
    // A chain of N flops shows the pattern's first bit after exactly N edges.
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      for (int delay = 0; delay + PATTERN_BITS <= edges && found < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
          if (seen[chain][delay + bit_index] !== pattern[chain][bit_index]) match = 1'b0;
        if (match) found = delay;
      end
      if (found < 0) begin
        $display("FAIL chain %0d: the pattern never leaves scan_out[%0d] within %0d edges, %0d flops listed",
                 chain, chain, edges, length[chain]);
        failures++;
      end else if (found != length[chain]) begin
        $display("FAIL chain %0d: the pattern leaves scan_out[%0d] after %0d edges, %0d flops listed",
                 chain, chain, found, length[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, the pattern leaves after %0d edges", chain, length[chain], found);
      end
    end

    if (failures) $fatal(1, "scan_flush: %0d chains failed", failures);
    $display("scan_flush: passed");
    $finish;
  end

endmodule
