`timescale 1ns / 1ps

module ovar_dlr_tb;
  import ovar_dlr_tb_pkg::*;

  // CLOCKS AND RESETS
  real core_period = 7.5;
  real reg_period = 50.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint core_cycle = 0;
  longint reg_cycle = 0;
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
  end

  initial begin
    #(core_period * 0.5);
    forever begin
      core_clk = 1'b1;
      #(core_period * 0.5);
      core_clk = 1'b0;
      #(core_period * 0.5);
    end
  end

  initial begin
    #(reg_period * 0.37);
    forever begin
      reg_clk = 1'b1;
      #(reg_period * 0.5);
      reg_clk = 1'b0;
      #(reg_period * 0.5);
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // PORTS
  logic [31:0] ring0_rx_data, ring1_rx_data, host_rx_data;
  logic [3:0] ring0_rx_keep, ring1_rx_keep, host_rx_keep;
  logic ring0_rx_last, ring1_rx_last, host_rx_last;
  logic ring0_rx_error, ring1_rx_error, host_rx_error;
  logic ring0_rx_valid, ring1_rx_valid, host_rx_valid;
  logic ring0_rx_ready, ring1_rx_ready, host_rx_ready;
  logic [31:0] ring0_tx_data, ring1_tx_data, host_tx_data;
  logic [3:0] ring0_tx_keep, ring1_tx_keep, host_tx_keep;
  logic ring0_tx_last, ring1_tx_last, host_tx_last;
  logic ring0_tx_error, ring1_tx_error, host_tx_error;
  logic ring0_tx_valid, ring1_tx_valid, host_tx_valid;
  logic ring0_tx_ready, ring1_tx_ready, host_tx_ready;
  logic [63:0] app_in_data, app_out_data;
  logic app_in_last, app_in_valid, app_in_ready;
  logic app_out_last, app_out_valid, app_out_ready;
  logic [7:0] reg_in_data, reg_out_data;
  logic reg_in_valid, reg_out_valid;
  logic [7:0] scan_out;

  ovar_dlr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring0_rx_data  (ring0_rx_data),
    .ring0_rx_keep  (ring0_rx_keep),
    .ring0_rx_last  (ring0_rx_last),
    .ring0_rx_error (ring0_rx_error),
    .ring0_rx_valid (ring0_rx_valid),
    .ring0_rx_ready (ring0_rx_ready),
    .ring0_tx_data  (ring0_tx_data),
    .ring0_tx_keep  (ring0_tx_keep),
    .ring0_tx_last  (ring0_tx_last),
    .ring0_tx_error (ring0_tx_error),
    .ring0_tx_valid (ring0_tx_valid),
    .ring0_tx_ready (ring0_tx_ready),
    .ring1_rx_data  (ring1_rx_data),
    .ring1_rx_keep  (ring1_rx_keep),
    .ring1_rx_last  (ring1_rx_last),
    .ring1_rx_error (ring1_rx_error),
    .ring1_rx_valid (ring1_rx_valid),
    .ring1_rx_ready (ring1_rx_ready),
    .ring1_tx_data  (ring1_tx_data),
    .ring1_tx_keep  (ring1_tx_keep),
    .ring1_tx_last  (ring1_tx_last),
    .ring1_tx_error (ring1_tx_error),
    .ring1_tx_valid (ring1_tx_valid),
    .ring1_tx_ready (ring1_tx_ready),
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
    .app_in_data    (app_in_data),
    .app_in_last    (app_in_last),
    .app_in_valid   (app_in_valid),
    .app_in_ready   (app_in_ready),
    .app_out_data   (app_out_data),
    .app_out_last   (app_out_last),
    .app_out_valid  (app_out_valid),
    .app_out_ready  (app_out_ready),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_in_data    (reg_in_data),
    .reg_in_valid   (reg_in_valid),
    .reg_out_data   (reg_out_data),
    .reg_out_valid  (reg_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // AGENTS
  stream_source #(.PORT(PORT_RING0)) ring0_source (
    .clk(core_clk), .rst_n(core_rst_n), .data(ring0_rx_data), .keep(ring0_rx_keep), .last(ring0_rx_last),
    .error(ring0_rx_error), .valid(ring0_rx_valid), .ready(ring0_rx_ready));
  stream_source #(.PORT(PORT_RING1)) ring1_source (
    .clk(core_clk), .rst_n(core_rst_n), .data(ring1_rx_data), .keep(ring1_rx_keep), .last(ring1_rx_last),
    .error(ring1_rx_error), .valid(ring1_rx_valid), .ready(ring1_rx_ready));
  stream_source #(.PORT(PORT_HOST)) host_source (
    .clk(core_clk), .rst_n(core_rst_n), .data(host_rx_data), .keep(host_rx_keep), .last(host_rx_last),
    .error(host_rx_error), .valid(host_rx_valid), .ready(host_rx_ready));

  stream_sink #(.PORT(PORT_RING0)) ring0_sink (
    .clk(core_clk), .rst_n(core_rst_n), .data(ring0_tx_data), .keep(ring0_tx_keep), .last(ring0_tx_last),
    .error(ring0_tx_error), .valid(ring0_tx_valid), .ready(ring0_tx_ready));
  stream_sink #(.PORT(PORT_RING1)) ring1_sink (
    .clk(core_clk), .rst_n(core_rst_n), .data(ring1_tx_data), .keep(ring1_tx_keep), .last(ring1_tx_last),
    .error(ring1_tx_error), .valid(ring1_tx_valid), .ready(ring1_tx_ready));
  stream_sink #(.PORT(PORT_HOST)) host_sink (
    .clk(core_clk), .rst_n(core_rst_n), .data(host_tx_data), .keep(host_tx_keep), .last(host_tx_last),
    .error(host_tx_error), .valid(host_tx_valid), .ready(host_tx_ready));

  app_agent app (
    .clk(core_clk), .rst_n(core_rst_n), .in_data(app_in_data), .in_last(app_in_last), .in_valid(app_in_valid),
    .in_ready(app_in_ready), .out_data(app_out_data), .out_last(app_out_last), .out_valid(app_out_valid),
    .out_ready(app_out_ready));

  reg_ring_agent regs (
    .clk(reg_clk), .rst_n(reg_rst_n), .in_data(reg_in_data), .in_valid(reg_in_valid), .out_data(reg_out_data),
    .out_valid(reg_out_valid));

  ref_model model ();

  // SCOREBOARD
  typedef struct {
    int index;
    longint cycle;
  } read_t;

  read_t reads_outstanding[$];
  bit app_abort_due = 1'b1;
  longint app_responses = 0;
  bit loop_beacons = 1'b0;                     // return own beacons as a closed ring would
  bit corrupt_beacons = 1'b0;                  // return them with rx_error instead
  longint beacons_looped = 0;
  int app_header_limit = 8;
  int app_word_gap_limit = 20;

  function automatic void push_frame(int port, frame_t frame);
    case (port)
      PORT_RING0: ring0_source.push_frame(frame);
      PORT_RING1: ring1_source.push_frame(frame);
      default: host_source.push_frame(frame);
    endcase
  endfunction

  function automatic int queued_frames(int port);
    case (port)
      PORT_RING0: return ring0_source.pending.size();
      PORT_RING1: return ring1_source.pending.size();
      default: return host_source.pending.size();
    endcase
  endfunction

  function automatic void loop_back(int port, frame_t frame);
    frame_t copy = frame;
    if (!loop_beacons || port == PORT_HOST || frame_ethertype(frame) != ETHERTYPE_DLR
        || frame_source(frame) != model.own_mac)
      return;
    if (corrupt_beacons)
      copy[copy.size() - 1][37] = 1'b1;
    push_frame(port == PORT_RING0 ? PORT_RING1 : PORT_RING0, copy);
    beacons_looped++;
  endfunction

  // Ingress records reach the model before egress records of the same cycle
  always @(negedge core_clk) begin
    sent_t sent;
    received_t received;
    response_t response;
    command_t command;
    read_t read;

    header_t header;
    while (ring0_source.headers.size() != 0) begin
      header = ring0_source.headers.pop_front();
      model.header(PORT_RING0, header.words, header.first_cycle, header.after_reset);
    end
    while (ring1_source.headers.size() != 0) begin
      header = ring1_source.headers.pop_front();
      model.header(PORT_RING1, header.words, header.first_cycle, header.after_reset);
    end
    while (host_source.headers.size() != 0) begin
      header = host_source.headers.pop_front();
      model.header(PORT_HOST, header.words, header.first_cycle, header.after_reset);
    end
    while (ring0_source.completed.size() != 0) begin
      sent = ring0_source.completed.pop_front();
      model.ingress(PORT_RING0, sent.words, sent.first_cycle, sent.id_cycle, sent.last_cycle, sent.after_reset);
    end
    while (ring1_source.completed.size() != 0) begin
      sent = ring1_source.completed.pop_front();
      model.ingress(PORT_RING1, sent.words, sent.first_cycle, sent.id_cycle, sent.last_cycle, sent.after_reset);
    end
    while (host_source.completed.size() != 0) begin
      sent = host_source.completed.pop_front();
      model.ingress(PORT_HOST, sent.words, sent.first_cycle, sent.id_cycle, sent.last_cycle, sent.after_reset);
    end

    while (ring0_sink.received.size() != 0) begin
      received = ring0_sink.received.pop_front();
      model.egress(PORT_RING0, received.words, received.first_cycle);
      loop_back(PORT_RING0, received.words);
    end
    while (ring1_sink.received.size() != 0) begin
      received = ring1_sink.received.pop_front();
      model.egress(PORT_RING1, received.words, received.first_cycle);
      loop_back(PORT_RING1, received.words);
    end
    while (host_sink.received.size() != 0) begin
      received = host_sink.received.pop_front();
      model.egress(PORT_HOST, received.words, received.first_cycle);
    end

    while (app.done.size() != 0) begin
      command = app.done.pop_front();
      if (command.kind == COMMAND_WRITE && command.index < 64)
        model.input_write(command.index, command.words, command.cycle);
      if (command.kind == COMMAND_READ) begin
        read.index = command.index;
        read.cycle = command.cycle;
        reads_outstanding.push_back(read);
        if (command.index < 64)
          model.read_started(command.index);
      end
    end

    while (app.responses.size() != 0) begin
      response = app.responses.pop_front();
      app_responses++;
      if (response.words[response.words.size() - 1] == APP_ABORT) begin
        if (!app_abort_due)
          report_error($sformatf("app_out abort response without a core reset at cycle %0d", response.last_cycle));
        app_abort_due = 1'b0;
        reads_outstanding = {};
        continue;
      end
      if (app_abort_due) begin
        report_error($sformatf("app_out first response after reset is not the abort word at cycle %0d",
                               response.last_cycle));
        app_abort_due = 1'b0;
      end
      if (reads_outstanding.size() == 0) begin
        report_error($sformatf("app_out response without a read at cycle %0d", response.last_cycle));
        continue;
      end
      read = reads_outstanding.pop_front();
      if (app.out_ready_percent == 100 && response.first_cycle - read.cycle > app_header_limit)
        report_error($sformatf("app read %0d: header %0d cycles after the command", read.index,
                               response.first_cycle - read.cycle));
      if (read.index < 64)
        model.read_check(read.index, response.words, read.cycle, response.last_cycle);
      else if (response.words.size() != 2 || response.words[0][59:56] != 4'h1 || response.words[0][15:0] != 0)
        report_error($sformatf("app read %0d: header %016h for an index past CONN_COUNT", read.index,
                               response.words[0]));
    end
  end

  // Gaps between response words with app_out_ready high
  longint app_last_word_cycle = 0;
  longint ready_reported_read = -1;
  bit app_in_response = 1'b0;
  always @(posedge core_clk) begin
    if (app_out_valid && app_out_ready) begin
      if (app_in_response && app.out_ready_percent == 100 && core_cycle - app_last_word_cycle > app_word_gap_limit)
        report_error($sformatf("app_out words %0d cycles apart at cycle %0d", core_cycle - app_last_word_cycle,
                               core_cycle));
      app_in_response = !app_out_last;
      app_last_word_cycle = core_cycle;
    end
    if (!core_rst_n)
      app_in_response = 1'b0;
    if (reads_outstanding.size() != 0 && app_in_ready && core_rst_n && app.reset_low_cycles == 0
        && core_cycle > reads_outstanding[0].cycle + 1) begin
      if (ready_reported_read != reads_outstanding[0].cycle)
        report_error($sformatf("app_in_ready high while a read response is owed at cycle %0d", core_cycle));
      ready_reported_read = reads_outstanding[0].cycle;
    end
  end

  // OUTPUT ACTIVITY
  longint active_cycles[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  always @(posedge core_clk) begin
    active_cycles[0] += ring0_tx_valid;
    active_cycles[1] += ring1_tx_valid;
    active_cycles[2] += host_tx_valid;
    active_cycles[3] += app_out_valid;
    active_cycles[4] += ring0_rx_ready;
    active_cycles[5] += host_rx_ready;
    active_cycles[6] += app_in_ready;
  end

  always @(posedge reg_clk)
    active_cycles[7] += reg_out_valid;

  // WATCHDOG
  longint watchdog_cycles = 400000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_cycle >= watchdog_cycles);
    $display("ERROR watchdog: test %s still running at cycle %0d", test_name, core_cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  final begin
    if (error_count != 0)
      $display("valid or ready cycles: tx %0d %0d %0d, app_out %0d, rx_ready %0d %0d, app_in_ready %0d, reg_out %0d",
               active_cycles[0], active_cycles[1], active_cycles[2], active_cycles[3], active_cycles[4],
               active_cycles[5], active_cycles[6], active_cycles[7]);
  end

  // COMMON STEPS
  logic [47:0] own_mac = 48'h02_4F_56_41_52_2A;
  logic [31:0] control_value = 32'h0;
  real core_reset_ns = CORE_RESET_MIN_NS;
  real reg_reset_ns = REG_RESET_MIN_NS;

  function automatic logic [47:0] station(int n);
    return {8'h02, 8'(n * 37 + 1), 8'(n * 59 + 3), 8'(n * 71 + 5), 8'(n * 83 + 7), 8'(n * 97 + 11)};
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_app_abort();
    longint limit = core_cycle + 200;
    while (app_abort_due && core_cycle < limit)
      @(posedge core_clk);
    if (app_abort_due)
      report_error($sformatf("no app_out abort response after the core reset at cycle %0d", core_cycle));
    app_abort_due = 1'b0;
    app.push_raw('{64'h0});
  endtask

  // Both resets are low from time 0
  task automatic release_resets();
    #(core_reset_ns);
    core_rst_n = 1'b1;
    #(reg_reset_ns);
    reg_rst_n = 1'b1;
    wait_reg(4);
  endtask

  task automatic write_config(logic [31:0] control, int interval_us, int timeout_us);
    regs.write(REG_MAC_HI, {16'h0, own_mac[47:32]});
    regs.write(REG_MAC_LO, own_mac[31:0]);
    regs.write(REG_BEACON_INTERVAL, interval_us);
    regs.write(REG_BEACON_TIMEOUT, timeout_us);
    regs.write(REG_CONTROL, control);
    model.own_mac = own_mac;
    model.supervisor_enable = control[0];
    model.filter_enable = control[1];
    model.producer_enable = control[2];
    control_value = control;
    wait_reg(6);
  endtask

  task automatic bring_up(logic [31:0] control, int interval_us, int timeout_us);
    logic [31:0] value;
    model.own_mac = own_mac;
    release_resets();
    wait_app_abort();
    regs.read(REG_ID, value);
    if (value != ID_VALUE)
      report_error($sformatf("ID register reads %08h", value));
    write_config(control, interval_us, timeout_us);
  endtask

  // Mailbox writes that also keep the model in step
  task automatic set_connection(int index, logic [31:0] id, int timeout_us, bit valid);
    logic [63:0] entry = {valid, 7'h0, 24'(timeout_us), id};
    longint start = core_cycle;
    regs.table_write(TARGET_CONNECTIONS, 8'(index), entry);
    model.table_connection(index, entry, start, core_cycle);
  endtask

  task automatic read_connection(int index, output logic [63:0] entry);
    regs.table_read(TARGET_CONNECTIONS, 8'(index), entry);
  endtask

  // One read on the application port, waited for
  task automatic app_read(int index);
    longint limit = core_cycle + 3000;
    app.push_read(index);
    @(posedge core_clk);
    while ((!app.idle() || reads_outstanding.size() != 0) && core_cycle < limit)
      @(posedge core_clk);
    if (core_cycle >= limit)
      report_error($sformatf("app read %0d got no response", index));
  endtask

  task automatic set_template(int address, logic [31:0] value);
    regs.table_write(TARGET_TEMPLATES, 8'(address), {32'h0, value});
    model.template_write(address, value);
  endtask

  task automatic set_producer(int index, int rpi_us, bit enabled);
    logic [63:0] entry = {enabled, 39'h0, 24'(rpi_us)};
    regs.table_write(TARGET_PRODUCER, 8'(index), entry);
    model.producer_write(index, entry, core_cycle);
  endtask

  task automatic read_status(int address, output logic [31:0] value);
    logic [63:0] entry;
    regs.table_read(TARGET_STATUS, 8'(address), entry);
    value = entry[31:0];
  endtask

  task automatic shared_header(logic [15:0] vlan_tci);
    set_template(0, {16'h0, own_mac[47:32]});
    set_template(1, own_mac[31:0]);
    set_template(2, {ETHERTYPE_VLAN, vlan_tci});
    set_template(3, {ETHERTYPE_IP, 16'h4500});
    set_template(4, 32'h0000_1234);
    set_template(5, 32'h4000_4011);
    set_template(6, 32'hC0A8_0101);
    set_template(7, {16'd2222, 16'd2222});
    set_template(8, 32'h0000_0200);
    set_template(9, 32'h0280_0800);
    set_template(10, 32'hB100_0000);
  endtask

  task automatic connection_slot(int index, logic [47:0] destination, int data_bytes, logic [31:0] id,
                                 logic [31:0] encap);
    int slot = 16 + 5 * index;
    set_template(slot, destination[47:16]);
    set_template(slot + 1, {5'h0, 11'(data_bytes), destination[15:0]});
    set_template(slot + 2, {16'hC0A8, 8'h02, 8'(index)});
    set_template(slot + 3, id);
    set_template(slot + 4, encap);
  endtask

  function automatic qframe_t random_words(int count);
    qframe_t words;
    repeat (count)
      words.push_back({$urandom(), $urandom()});
    return words;
  endfunction

  function automatic frame_t random_frame(logic [47:0] destination, logic [47:0] source, int shortest, int longest,
                                          int error_percent);
    int words = $urandom_range(longest, shortest);
    int last_bytes = $urandom_range(4, 1);
    bit error = $urandom_range(99) < error_percent;
    return ether_frame(destination, source, 16'h88B5, words, last_bytes, error, $urandom());
  endfunction

  function automatic logic [31:0] payload_word(int index, int number, int word);
    return {8'(index), 8'(number), 16'(word * 4099 + number * 31)};
  endfunction

  function automatic frame_t cip_frame(logic [31:0] id, logic [31:0] sequence_number, int payload_words, bit error,
                                       int number);
    logic [31:0] payload[$];
    for (int i = 0; i < payload_words; i++)
      payload.push_back(payload_word(int'(id[7:0]), number, i));
    return class1_frame(own_mac, station(40), id, sequence_number, payload, error, 1'b0);
  endfunction

  function automatic bit streams_idle();
    return ring0_source.idle() && ring1_source.idle() && host_source.idle() && !ring0_sink.busy()
        && !ring1_sink.busy() && !host_sink.busy() && app.idle() && reads_outstanding.size() == 0;
  endfunction

  // Wait until every owed frame has left; optional ones get a little longer
  task automatic drain(int limit);
    longint deadline = core_cycle + limit;
    while (core_cycle < deadline && !(streams_idle() && model.outstanding(1'b0) == 0))
      @(posedge core_clk);
    wait_core(300);
    if (!streams_idle())
      report_error($sformatf("streams still busy at cycle %0d", core_cycle));
    void'(model.outstanding(1'b1));
    model.forget_optional();
  endtask

  // CHECKS AT THE END
  task automatic finish_test();
    $display("frames delivered ring0 %0d ring1 %0d host %0d, beacons %0d/%0d, producer %0d/%0d, aborts %0d/%0d/%0d",
             model.delivered[0], model.delivered[1], model.delivered[2], model.beacons_seen[0], model.beacons_seen[1],
             model.producer_seen[0], model.producer_seen[1], model.aborts_seen[0], model.aborts_seen[1],
             model.aborts_seen[2]);
    $display("class 1 frames accepted %0d dropped %0d, app responses %0d, cycles %0d", model.class1_accepted,
             model.class1_dropped, app_responses, core_cycle);
    $display("valid or ready cycles: tx %0d %0d %0d, app_out %0d, rx_ready %0d %0d, app_in_ready %0d, reg_out %0d",
             active_cycles[0], active_cycles[1], active_cycles[2], active_cycles[3], active_cycles[4],
             active_cycles[5], active_cycles[6], active_cycles[7]);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count != 0 || model.outstanding(1'b0) != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // WORKLOAD
  // ring0 -> ring1 learned transit, ring1 -> host local, host -> ring0 learned unicast, every source saturated
  bit feeding = 1'b0;
  localparam int CONN_COUNT = 32;
  localparam int WINDOW_CYCLES = 20000;

  task automatic feed(int port, logic [47:0] destination, logic [47:0] source);
    frame_t frame;
    while (feeding) begin
      if (queued_frames(port) < 2) begin
        frame = random_frame(destination, source, MIN_FRAME_WORDS, MAX_FRAME_WORDS, 3);
        push_frame(port, frame);
      end
      @(posedge core_clk);
    end
  endtask

  task automatic test_workload();
    logic [47:0] ring0_station = station(1);
    logic [47:0] ring1_station = station(2);
    logic [47:0] host_station = station(3);
    longint first[3];
    longint accepted[3];
    real rate[3];
    real lowest;
    frame_t frame;

    bring_up(32'h7, 100, 1960);
    shared_header(16'h0005);
    for (int i = 0; i < 2; i++) begin
      connection_slot(i, 48'h01_00_5E_00_00_10 + i, 32, 32'h1000_0000 + i, 32'h100);
      app.push_write(i, random_words(4));
      set_producer(i, 50, 1'b1);
    end

    // learning, one frame at a time
    frame = random_frame(BROADCAST_MAC, ring1_station, 20, 20, 0);
    push_frame(PORT_RING1, frame);
    wait_core(100);
    frame = random_frame(BROADCAST_MAC, ring0_station, 20, 20, 0);
    push_frame(PORT_RING0, frame);
    wait_core(100);
    frame = random_frame(BROADCAST_MAC, host_station, 20, 20, 0);
    push_frame(PORT_HOST, frame);
    wait_core(200);

    ring0_source.gap_percent = 0;
    feeding = 1'b1;
    fork
      feed(PORT_RING0, ring1_station, ring0_station);
      feed(PORT_RING1, own_mac, ring1_station);
      feed(PORT_HOST, ring0_station, host_station);
    join_none
    wait_core(3000);
    first[0] = ring0_source.accepted_words;
    first[1] = ring1_source.accepted_words;
    first[2] = host_source.accepted_words;
    wait_core(WINDOW_CYCLES);
    accepted[0] = ring0_source.accepted_words - first[0];
    accepted[1] = ring1_source.accepted_words - first[1];
    accepted[2] = host_source.accepted_words - first[2];
    feeding = 1'b0;

    lowest = 2.0;
    for (int p = 0; p < 3; p++) begin
      rate[p] = real'(accepted[p]) / real'(WINDOW_CYCLES);
      if (rate[p] < lowest)
        lowest = rate[p];
    end
    $display("accepted words per cycle: ring0 %0.4f ring1 %0.4f host %0.4f", rate[0], rate[1], rate[2]);
    $display("FIGURE stream_words_per_cycle %0.4f", lowest);

    drain(20000);
    for (int p = 0; p < 2; p++)
      if (model.beacons_seen[p] < 1)
        report_error($sformatf("no beacon on %s in the workload", source_name(p)));
    for (int i = 0; i < 2; i++)
      if (model.producer_frames[i] < 3)
        report_error($sformatf("producer connection %0d sent %0d frames in the workload", i, model.producer_frames[i]));
    finish_test();
  endtask


  // FORWARDING
  // One frame at a time, so that each first word must leave within 24 cycles
  task automatic send_alone(int port, frame_t frame);
    push_frame(port, frame);
    drain(3000);
  endtask

  task automatic test_forward();
    logic [47:0] a = station(11);
    logic [47:0] b = station(12);
    logic [47:0] c = station(13);
    logic [47:0] d = station(14);
    frame_t frame;

    bring_up(32'h0, 400, 1960);
    model.latency_limit = 24;

    // flood, learn, unicast, filtered
    frame = random_frame(BROADCAST_MAC, a, 20, 20, 0);
    send_alone(PORT_RING0, frame);
    frame = random_frame(d, b, 30, 30, 0);
    send_alone(PORT_RING1, frame);
    frame = random_frame(a, c, 15, 15, 0);
    send_alone(PORT_HOST, frame);
    frame = random_frame(a, b, 40, 40, 0);
    send_alone(PORT_RING1, frame);
    frame = random_frame(a, a, 25, 25, 0);
    send_alone(PORT_RING0, frame);
    frame = random_frame(b, c, 16, 16, 0);
    send_alone(PORT_HOST, frame);
    frame = random_frame(c, a, 17, 17, 0);
    send_alone(PORT_RING0, frame);

    // local, tagged, bad, short, longest, group, other DLR frames
    frame = random_frame(own_mac, b, 22, 22, 0);
    send_alone(PORT_RING1, frame);
    frame = vlan_frame(a, b, 16'h0064, 33, 2, 1'b0, $urandom());
    send_alone(PORT_RING1, frame);
    frame = random_frame(b, a, 50, 50, 100);
    send_alone(PORT_RING0, frame);
    for (int bytes = 1; bytes <= 4; bytes++) begin
      frame = ether_frame(c, b, 16'h88B5, 15 + bytes, bytes, 1'b0, $urandom());
      send_alone(PORT_RING1, frame);
    end
    frame = ether_frame(a, c, 16'h88B5, 14, 4, 1'b0, 32'h5157);
    send_alone(PORT_HOST, frame);
    frame = ether_frame(BROADCAST_MAC, c, 16'h88B5, 3, 4, 1'b0, 32'h5158);
    send_alone(PORT_HOST, frame);
    frame = random_frame(BROADCAST_MAC, c, MAX_FRAME_WORDS, MAX_FRAME_WORDS, 0);
    send_alone(PORT_HOST, frame);
    frame = random_frame(48'h01_00_5E_7F_00_01, b, 60, 60, 0);
    send_alone(PORT_RING1, frame);
    frame = ether_frame(48'h01_21_6C_00_00_02, d, ETHERTYPE_DLR, 15, 4, 1'b0, 32'h0201_0300);
    send_alone(PORT_RING0, frame);

    // a station that moves to the other ring port
    frame = random_frame(BROADCAST_MAC, a, 20, 20, 0);
    send_alone(PORT_RING1, frame);
    frame = random_frame(a, c, 20, 20, 0);
    send_alone(PORT_HOST, frame);

    // mixed traffic with gaps and back-pressure on every stream
    model.latency_limit = 0;
    ring0_source.gap_percent = 20;
    ring1_source.gap_percent = 10;
    host_source.gap_percent = 30;
    ring0_sink.ready_percent = 70;
    ring1_sink.ready_percent = 50;
    host_sink.ready_percent = 85;
    for (int i = 0; i < 60; i++) begin
      int port = $urandom_range(2);
      logic [47:0] source = (port == PORT_RING0) ? c : (port == PORT_RING1) ? a : b;
      logic [47:0] destination;
      case ($urandom_range(4))
        0: destination = BROADCAST_MAC;
        1: destination = a;
        2: destination = b;
        3: destination = c;
        default: destination = (port == PORT_HOST) ? d : own_mac;
      endcase
      frame = random_frame(destination, source, MIN_FRAME_WORDS, 120, 5);
      push_frame(port, frame);
    end
    drain(60000);
    check_round_robin();

    // three longest broadcasts in one cycle with every egress held, rule 1
    ring0_source.gap_percent = 0;
    ring1_source.gap_percent = 0;
    host_source.gap_percent = 0;
    ring0_sink.stall = 1'b1;
    ring1_sink.stall = 1'b1;
    host_sink.stall = 1'b1;
    for (int round = 0; round < 2; round++) begin
      frame = random_frame(BROADCAST_MAC, c, 375, 375, 0);
      push_frame(PORT_RING0, frame);
      frame = random_frame(BROADCAST_MAC, a, 375, 375, 0);
      push_frame(PORT_RING1, frame);
      frame = random_frame(BROADCAST_MAC, b, 375, 375, 0);
      push_frame(PORT_HOST, frame);
    end
    wait_core(2000);
    ring0_sink.stall = 1'b0;
    ring1_sink.stall = 1'b0;
    host_sink.stall = 1'b0;
    drain(20000);
    ring0_sink.ready_percent = 100;
    ring1_sink.ready_percent = 100;
    host_sink.ready_percent = 100;
    finish_test();
  endtask

  // Host egress takes its two lanes in turn when both hold frames
  task automatic check_round_robin();
    frame_t frame;
    host_sink.stall = 1'b1;
    for (int i = 0; i < 6; i++) begin
      frame = random_frame(own_mac, station(20), 15, 15, 0);
      push_frame(PORT_RING0, frame);
      frame = random_frame(own_mac, station(21), 15, 15, 0);
      push_frame(PORT_RING1, frame);
    end
    wait_core(400);
    model.host_order = {};
    host_sink.stall = 1'b0;
    drain(4000);
    for (int i = 1; i < model.host_order.size(); i++)
      if (model.host_order[i] == model.host_order[i - 1])
        report_error($sformatf("host egress sent two frames in a row from %s with both lanes full",
                               source_name(model.host_order[i])));
  endtask


  // CONNECTION FILTER
  localparam logic [31:0] CONNECTION_BASE = 32'h4A10_0000;

  function automatic logic [31:0] connection(int index);
    return CONNECTION_BASE + 32'(index * 257);
  endfunction

  int cip_number = 0;

  task automatic send_cip(int port, int id_index, logic [31:0] sequence_number, int payload_words, bit error);
    frame_t frame;
    cip_number++;
    frame = cip_frame(connection(id_index), sequence_number, payload_words, error, cip_number);
    push_frame(port, frame);
  endtask

  task automatic wait_streams(int limit);
    longint deadline = core_cycle + limit;
    while (!(ring0_source.idle() && ring1_source.idle()) && core_cycle < deadline)
      @(posedge core_clk);
    wait_core(80);
  endtask

  task automatic expect_expired(int index, bit expired, string when);
    logic [63:0] entry;
    read_connection(index, entry);
    if (entry[61] != expired || entry[63] != 1'b1 || entry[31:0] != model.connection_id[index])
      report_error($sformatf("connection %0d %s: entry %016h, expected expired %0d", index, when, entry, expired));
  endtask

  // Filter drop counter against the model; the model then takes the counter's value, so each step stands alone
  task automatic check_filter_drops(string step);
    logic [31:0] value;
    read_status(3, value);
    if (value != model.filter_refused)
      report_error($sformatf("filter drops read %0d after %s, expected %0d", value, step, model.filter_refused));
    model.filter_refused = value;
  endtask

  task automatic test_filter();
    logic [31:0] value;
    logic [63:0] entry;
    longint start;

    bring_up(32'h2, 400, 1960);
    ring0_source.insist_ready = 1'b1;
    ring1_source.insist_ready = 1'b1;
    for (int i = 0; i < 4; i++)
      set_connection(i, connection(i), i == 0 ? 60 : 100000, 1'b1);
    read_connection(1, entry);
    if (entry[63:60] != 4'b1100 || entry[55:0] != {24'd100000, connection(1)})
      report_error($sformatf("connection 1 reads %016h after its write", entry));
    app_read(0);

    // fresh entry, advancing, repeated and older numbers, a bad frame with a flipped bit
    send_cip(PORT_RING0, 0, 32'h0000_0105, 16, 1'b0);
    wait_streams(500);
    app_read(0);
    send_cip(PORT_RING0, 0, 32'h0000_0106, 10, 1'b0);
    wait_streams(500);
    app_read(0);
    send_cip(PORT_RING1, 0, 32'h0000_0106, 12, 1'b0);
    send_cip(PORT_RING1, 0, 32'h0000_0103, 12, 1'b0);
    send_cip(PORT_RING1, 0, 32'h0010_0106, 12, 1'b1);
    send_cip(PORT_RING1, 9, 32'h0000_0200, 12, 1'b0);
    wait_streams(500);
    app_read(0);
    send_cip(PORT_RING1, 0, 32'h0000_0107, 7, 1'b0);
    send_cip(PORT_RING0, 1, 32'h0000_0001, 40, 1'b0);
    wait_streams(800);
    app_read(0);
    app_read(1);
    app_read(40);
    check_filter_drops("sequence checks");

    // watchdog kept alive, then left to expire, then revived
    for (int i = 0; i < 4; i++) begin
      wait_core(2600);
      send_cip(i % 2, 0, 32'h0000_0110 + i, 4, 1'b0);
    end
    wait_streams(500);
    expect_expired(0, 1'b0, "with frames every 20 us");
    wait_core(60 * 134);
    expect_expired(0, 1'b1, "after 60 us without frames");
    send_cip(PORT_RING0, 0, 32'h0000_0120, 4, 1'b0);
    wait_streams(500);
    expect_expired(0, 1'b0, "after the next good frame");

    // fresh connection that never receives a frame
    set_connection(4, connection(4), 30, 1'b1);
    expect_expired(4, 1'b0, "just after its write");
    wait_core(40 * 134);
    expect_expired(4, 1'b1, "30 us after its write without frames");
    check_filter_drops("watchdog");

    // ID words on both ring ports in one cycle, every phase, some bad
    for (int phase = 0; phase < 8; phase++) begin
      send_cip(PORT_RING0, 1, 32'h0000_0010 + phase, 2, phase == 5);
      send_cip(PORT_RING1, 2, 32'h0000_0010 + phase, 2, phase == 6);
      wait_core(17 + phase % 4);
      if (phase % 4 == 3) begin
        wait_streams(300);
        app_read(1);
        app_read(2);
      end
    end
    wait_streams(300);
    app_read(1);
    app_read(2);
    check_filter_drops("both ports in one cycle");

    // the same connection on both ring ports, good and bad first copies
    send_cip(PORT_RING0, 3, 32'h0000_0040, 6, 1'b0);
    send_cip(PORT_RING1, 3, 32'h0000_0040, 6, 1'b0);
    wait_streams(300);
    app_read(3);
    send_cip(PORT_RING0, 3, 32'h0000_0041, 6, 1'b1);
    wait_core(3);
    send_cip(PORT_RING1, 3, 32'h0000_0041, 6, 1'b0);
    wait_streams(300);
    app_read(3);
    ring1_source.gap_percent = 0;
    send_cip(PORT_RING0, 3, 32'h0000_0042, 6, 1'b1);
    wait_streams(300);
    send_cip(PORT_RING1, 3, 32'h0000_0042, 6, 1'b0);
    wait_streams(300);
    app_read(3);
    check_filter_drops("copies on both ports");

    // reopened entry with a lower start number
    set_connection(1, connection(5), 100000, 1'b1);
    app_read(1);
    send_cip(PORT_RING1, 5, 32'h0000_0002, 6, 1'b0);
    wait_streams(300);
    app_read(1);

    // entry rewritten while its frame is in flight, rule 3
    ring0_source.gap_percent = 60;
    send_cip(PORT_RING0, 2, 32'h0000_0050, 330, 1'b0);
    wait_core(60);
    set_connection(2, connection(2), 100000, 1'b1);
    wait_streams(3000);
    ring0_source.gap_percent = 0;
    app_read(2);
    send_cip(PORT_RING0, 2, 32'h0000_0001, 6, 1'b0);
    wait_streams(300);
    app_read(2);
    check_filter_drops("table writes");

    // back-to-back frames of one connection on each ring port
    for (int i = 0; i < 8; i++) begin
      send_cip(PORT_RING0, 3, 32'h0000_0080 + i, 16, 1'b0);
      send_cip(PORT_RING1, 2, 32'h0000_0080 + i, 16, 1'b0);
    end
    wait_streams(2000);
    app_read(2);
    app_read(3);
    check_filter_drops("back-to-back frames");

    // both ring ports into one bank while the application reads it, R7
    app.out_ready_percent = 100;
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          send_cip(PORT_RING0, 3, 32'h0000_0100 + i, 16, 1'b0);
          send_cip(PORT_RING1, 2, 32'h0000_0100 + i, 16, 1'b0);
        end
        wait_streams(4000);
      end
      begin
        for (int i = 0; i < 40; i++)
          app_read(2 + i % 2);
      end
    join

    check_filter_drops("frames during reads");

    // disabled filter refuses everything
    write_config(32'h0, 400, 1960);
    send_cip(PORT_RING0, 3, 32'h0000_0200, 6, 1'b0);
    wait_streams(300);
    app_read(3);

    check_filter_drops("the disabled filter");
    read_status(4, value);
    $display("output bank drops %0d", value);
    drain(2000);
    finish_test();
  endtask


  // PRODUCER
  // Frame k of a connection leaves within the bound of its due time, the first frame's time plus k RPIs
  task automatic check_producer_times(int index, int rpi_us, int bound_cycles);
    longint first;
    if (model.producer_frames[index] == 0)
      return;
    first = model.producer_cycles[index * 65536];
    for (int k = 1; k < model.producer_frames[index]; k++) begin
      longint due = first + longint'(real'(k * rpi_us) * 133.333);
      longint seen = model.producer_cycles[index * 65536 + k];
      if (seen > due + bound_cycles + 134 || seen < due - bound_cycles - 134)
        report_error($sformatf("producer connection %0d frame %0d left at cycle %0d, due about %0d", index, k,
                               seen, due));
    end
  endtask

  task automatic feed_transit();
    fork
      feed(PORT_RING0, station(32), station(31));
      feed(PORT_RING1, station(31), station(32));
    join_none
  endtask

  task automatic test_producer();
    frame_t frame;
    int expected_frames;
    longint start;

    bring_up(32'h4, 400, 1960);
    shared_header(16'h2005);

    // destinations learned on ring 0, ring 1 and the host
    for (int i = 0; i < 3; i++) begin
      frame = random_frame(BROADCAST_MAC, station(50 + i), 16, 16, 0);
      push_frame(i, frame);
    end
    wait_core(300);

    // every connection with its own header, indices 16 and above included (R1)
    for (int i = 0; i < 32; i++) begin
      logic [47:0] destination;
      case (i % 5)
        0: destination = station(50);
        1: destination = station(51);
        2: destination = station(52);
        3: destination = 48'h01_00_5E_00_01_00 + i;
        default: destination = station(60 + i);
      endcase
      connection_slot(i, destination, (i * 7) % 70 + 1, 32'hC1A5_0000 + 32'(i * 4111), 32'h0001_0000 * i + 32'hFFFF_FFF0);
      if (i % 4 != 3) begin
        app.push_write(i, random_words(1 + i % 9));
      end
    end
    app.push_write(1, random_words(12));
    wait_core(100);
    start = core_cycle;
    for (int i = 0; i < 32; i++)
      set_producer(i, 40 + i % 3, 1'b1);
    wait_core(120 * 134);
    write_config(32'h0, 400, 1960);
    drain(4000);
    for (int i = 0; i < 32; i++) begin
      expected_frames = (i % 5 == 2) ? 0 : 2;
      if (model.producer_frames[i] < expected_frames || (i % 5 == 2 && model.producer_frames[i] != 0))
        report_error($sformatf("producer connection %0d sent %0d frames", i, model.producer_frames[i]));
    end

    // flooded connection under full transit load with writes during its frames (R2)
    for (int i = 0; i < 32; i++)
      set_producer(i, 40, 1'b0);
    frame = random_frame(BROADCAST_MAC, station(31), 16, 16, 0);
    push_frame(PORT_RING0, frame);
    frame = random_frame(BROADCAST_MAC, station(32), 16, 16, 0);
    push_frame(PORT_RING1, frame);
    wait_core(300);
    connection_slot(0, 48'h01_00_5E_00_02_00, 60, 32'hC1A5_7777, 32'h0000_0100);
    write_config(32'h4, 400, 1960);
    feeding = 1'b1;
    feed_transit();
    set_producer(0, 20, 1'b1);
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          app.push_write(0, random_words(8));
          wait_core($urandom_range(60, 5));
        end
      end
    join
    feeding = 1'b0;
    drain(20000);
    check_producer_times(0, 20, 1000);
    if (model.producer_frames[0] < 5)
      report_error($sformatf("flooded connection sent %0d frames under transit load", model.producer_frames[0]));
    finish_test();
  endtask

  // APPLICATION PORT
  task automatic test_app();
    frame_t frame;
    logic [31:0] value;

    bring_up(32'h6, 400, 1960);
    shared_header(16'h0007);
    connection_slot(0, 48'h01_00_5E_00_03_00, 80, 32'hA0A0_0001, 32'h10);
    connection_slot(1, station(70), 24, 32'hA0A0_0002, 32'h20);
    set_connection(1, connection(1), 100000, 1'b1);
    set_connection(2, connection(2), 100000, 1'b1);

    // command forms: unknown opcode, empty write, index past CONN_COUNT, a write past the slot
    app.push_raw('{64'h5000_0000_0000_0002, 64'h1234, 64'h5678});
    app_read(2);
    app.push_raw('{64'h1000_0000_0000_0000});
    app_read(CONN_COUNT + 3);
    app.push_write(0, random_words(11));
    app.push_write(CONN_COUNT + 1, random_words(3));
    wait_core(100);
    set_producer(0, 15, 1'b1);
    set_producer(1, 25, 1'b1);

    // back-to-back writes while the producer sends under tx_ready back-pressure (R3)
    ring0_sink.ready_percent = 30;
    ring1_sink.ready_percent = 45;
    app.out_ready_percent = 35;
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          app.push_write(i % 2, random_words(1 + $urandom_range(9)));
          if (i % 7 == 0)
            app.push_read(1 + i % 2);
          wait_core($urandom_range(200, 1));
        end
      end
      begin
        for (int i = 0; i < 40; i++) begin
          send_cip(PORT_RING0, 1, 32'h0000_0100 + i, $urandom_range(16, 1), 1'b0);
          send_cip(PORT_RING1, 1, 32'h0000_0100 + i, $urandom_range(16, 1), 1'b0);
          send_cip(PORT_RING1, 2, 32'h0000_0100 + i, 8, i % 9 == 4);
          wait_core($urandom_range(120, 30));
        end
      end
      begin
        for (int i = 0; i < 50; i++)
          app_read(1 + i % 2);
      end
    join
    app.out_ready_percent = 100;
    ring0_sink.ready_percent = 100;
    ring1_sink.ready_percent = 100;
    write_config(32'h2, 400, 1960);
    drain(10000);
    app_read(1);
    app_read(2);
    read_status(4, value);
    $display("output bank drops %0d", value);
    finish_test();
  endtask

  // TEST SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    model.core_reset();
    $display("test %s seed %0d core period %0.3f ns reg period %0.3f ns", test_name, seed, core_period, reg_period);
    case (test_name)
      "workload": test_workload();
      "forward": test_forward();
      "filter": test_filter();
      "producer": test_producer();
      "app": test_app();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_test();
      end
    endcase
  end

endmodule
