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
  longint core_release_cycle = 0;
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
  bit loop_into[2] = '{1'b1, 1'b1};            // ring ingresses that receive the looped beacons
  longint beacon_in_cycle[2] = '{-1, -1};      // last own beacon accepted on each ring ingress
  bit corrupt_beacons = 1'b0;                  // return them with rx_error instead
  longint beacons_looped = 0;
  int app_header_cycles = 6;                   // read header accepted to response header, port idle
  int app_after_trailer = 5;                   // earlier trailer to the header of a read that waited for it
  int app_handover_lead = 4;                   // a read reaches the output buffer this long before its header
  int app_word_gap_limit = 2 * SLOT_WORDS + 8;
  longint app_trailer_cycle = -1;
  longint app_header_cycle = -1;
  longint app_checked_reads = 0;               // reads whose wait behind an earlier read was timed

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

    // Copies into ring port 1 come back one word longer, as padding on the ring may make them
    if (port == PORT_RING0) begin
      word_t tail = copy[copy.size() - 1];
      copy[copy.size() - 1] = make_word(word_data(tail), 4'b1111, 1'b0, 1'b0);
      copy.push_back(make_word(32'h0, 4'b1111, 1'b1, word_error(tail)));
    end
    if (!loop_into[port == PORT_RING0 ? PORT_RING1 : PORT_RING0])
      return;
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
    while (ring0_source.sources.size() != 0) begin
      header = ring0_source.sources.pop_front();
      model.source(PORT_RING0, header.words, header.first_cycle, header.source_cycle, header.after_reset);
    end
    while (ring1_source.sources.size() != 0) begin
      header = ring1_source.sources.pop_front();
      model.source(PORT_RING1, header.words, header.first_cycle, header.source_cycle, header.after_reset);
    end
    while (host_source.sources.size() != 0) begin
      header = host_source.sources.pop_front();
      model.source(PORT_HOST, header.words, header.first_cycle, header.source_cycle, header.after_reset);
    end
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
      note_ingress(PORT_RING0, sent);
      model.ingress(PORT_RING0, sent.words, sent.first_cycle, sent.id_cycle, sent.last_cycle, sent.after_reset);
    end
    while (ring1_source.completed.size() != 0) begin
      sent = ring1_source.completed.pop_front();
      note_ingress(PORT_RING1, sent);
      model.ingress(PORT_RING1, sent.words, sent.first_cycle, sent.id_cycle, sent.last_cycle, sent.after_reset);
    end
    while (host_source.completed.size() != 0) begin
      sent = host_source.completed.pop_front();
      note_ingress(PORT_HOST, sent);
      model.ingress(PORT_HOST, sent.words, sent.first_cycle, sent.id_cycle, sent.last_cycle, sent.after_reset);
    end

    while (ring0_sink.received.size() != 0) begin
      received = ring0_sink.received.pop_front();
      note_egress(PORT_RING0, received);
      model.egress(PORT_RING0, received.words, received.first_cycle);
      loop_back(PORT_RING0, received.words);
    end
    while (ring1_sink.received.size() != 0) begin
      received = ring1_sink.received.pop_front();
      note_egress(PORT_RING1, received);
      model.egress(PORT_RING1, received.words, received.first_cycle);
      loop_back(PORT_RING1, received.words);
    end
    while (host_sink.received.size() != 0) begin
      received = host_sink.received.pop_front();
      note_egress(PORT_HOST, received);
      model.egress(PORT_HOST, received.words, received.first_cycle);
    end

    while (app.done.size() != 0) begin
      command = app.done.pop_front();
      if (command.kind == COMMAND_WRITE)
        model.input_write(command.index, command.words, command.cycle);
      if (command.kind == COMMAND_READ) begin
        read.index = command.index;
        read.cycle = command.cycle;
        reads_outstanding.push_back(read);
        if (command.index < CONN_COUNT)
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
      check_app_timing(read, response);
      app_trailer_cycle = response.last_cycle;
      app_header_cycle = response.first_cycle;
      if (read.index < CONN_COUNT)
        model.read_check(read.index, response.words, read.cycle, response.last_cycle);
      else if (response.words.size() != 2 || response.words[0][59:56] != 4'h1 || response.words[0][15:0] != 0)
        report_error($sformatf("app read %0d: header %016h for an index past CONN_COUNT", read.index,
                               response.words[0]));
    end
  end

  // Read timing with app_out_ready held high. The output buffer takes a read in the cycle after the earlier
  // trailer has left it, so a waiting read's header follows that trailer by a fixed count. A read that comes
  // while another still waits stays in the input register, and one more word may follow it until the waiting
  // read has been passed on.
  function automatic void check_app_timing(read_t read, response_t response);
    longint expected = read.cycle + app_header_cycles;
    longint handover = response.first_cycle - app_handover_lead;
    bit waited = app_trailer_cycle + app_after_trailer > expected;
    read_t next;
    int words;

    if (waited)
      expected = app_trailer_cycle + app_after_trailer;
    if (app.ready_low_cycle < read.cycle && (!waited || app.ready_low_cycle < app_header_cycle)) begin
      if (response.first_cycle != expected)
        report_error($sformatf("app read %0d taken at cycle %0d: header at cycle %0d, expected %0d (earlier trailer at %0d)",
                               read.index, read.cycle, response.first_cycle, expected, app_trailer_cycle));
      if (waited)
        app_checked_reads++;
    end

    if (reads_outstanding.size() == 0 || app.ready_low_cycle >= read.cycle)
      return;
    next = reads_outstanding[0];
    if (next.cycle >= handover)
      return;
    words = 0;
    foreach (app.in_cycles[i])
      if (app.in_cycles[i] > next.cycle && app.in_cycles[i] <= handover + 1)
        words++;
    if (words > 1)
      report_error($sformatf("app read %0d held at cycle %0d: %0d words taken after it before cycle %0d",
                             next.index, next.cycle, words, handover + 2));
  endfunction

  // Gaps between response words with app_out_ready high
  longint app_last_word_cycle = 0;
  bit app_in_response = 1'b0;
  always @(posedge core_clk) begin
    if (app.armed && core_rst_n && app_out_valid && app_out_ready) begin
      if (app_in_response && app.out_ready_percent == 100 && core_cycle - app_last_word_cycle > app_word_gap_limit)
        report_error($sformatf("app_out words %0d cycles apart at cycle %0d", core_cycle - app_last_word_cycle,
                               core_cycle));
      app_in_response = !app_out_last;
      app_last_word_cycle = core_cycle;
    end
    if (!core_rst_n) begin
      app_in_response = 1'b0;
      reads_outstanding = {};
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
    core_release_cycle = core_cycle;
    model.learn_unsure_until = core_cycle + 1300;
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
    write_config(control & ~32'h4, interval_us, timeout_us);

    // State rows hold whatever the SRAM powered up with, so every row is written before the producer runs
    if (control[2]) begin
      for (int i = 0; i < CONN_COUNT; i++)
        set_producer(i, 0, 1'b0);
      write_config(control, interval_us, timeout_us);
    end
    discard_first_frames();
  endtask

  // Each ingress discards the first frame after a core reset
  task automatic discard_first_frames();
    for (int p = 0; p < 3; p++)
      push_frame(p, random_frame(station(99), station(98), 15, 15, 0));
    wait_core(60);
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
    logic [63:0] entry = {40'h0, enabled ? 24'(rpi_us) : 24'd0};
    model.producer_write(index, entry, core_cycle);
    regs.table_write(TARGET_PRODUCER, 8'(index), entry);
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
  localparam int WINDOW_CYCLES = 20000;

  task automatic feed(int port, logic [47:0] destination, logic [47:0] source, logic [47:0] other = destination,
                      int other_percent = 0);
    frame_t frame;
    while (feeding) begin
      if (queued_frames(port) < 2) begin
        frame = random_frame($urandom_range(99) < other_percent ? other : destination, source, MIN_FRAME_WORDS,
                             MAX_FRAME_WORDS, 3);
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
    row_learns();
    finish_test();
  endtask

  // TWO ADDRESSES OF ONE ROW
  // An address and its partner (low bytes xor 03:03) have the same way 0 row and different way 1 rows. Each case
  // takes the next address of the pattern whose rows no learned address holds, so the table is empty there.
  localparam logic [47:0] ROW_BASE = 48'hDC_60_90_43_51_D0;
  localparam logic [47:0] ROW_PARTNER = 48'h00_00_00_00_03_03;
  localparam logic [47:0] SAME_ROWS_LOW = 48'h00_00_00_00_FF_FF;   // keeps h0 and h1
  localparam logic [47:0] SAME_ROWS_HIGH = 48'h00_00_FF_FF_00_00;  // keeps h0 and h1
  int row_candidate = 0;
  longint ingress_first[3] = '{-1, -1, -1};    // first word of the last frame on each ingress

  function automatic logic [47:0] fresh_row_address();
    logic [47:0] address;
    do begin
      address = ROW_BASE ^ {8'h00, 8'(row_candidate), 32'h0};
      row_candidate++;
    end while (!(model.rows_empty(address) && model.rows_empty(address ^ ROW_PARTNER)) && row_candidate < 256);
    if (row_candidate >= 256)
      report_error("no address of the row pattern has empty rows");
    return address;
  endfunction

  // Two broadcasts whose first words are accepted spacing cycles apart, the first in a cycle of the given phase
  // of the four-cycle slot schedule
  task automatic learn_close(int first, logic [47:0] first_source, int second, logic [47:0] second_source,
                             int spacing, int phase);
    while (core_cycle % 4 != phase)
      @(posedge core_clk);
    push_frame(first, random_frame(BROADCAST_MAC, first_source, 16, 16, 0));
    wait_core(spacing);
    push_frame(second, random_frame(BROADCAST_MAC, second_source, 16, 16, 0));
    drain(3000);
    if (ingress_first[second] - ingress_first[first] != spacing)
      report_error($sformatf("%s and %s learning frames began %0d cycles apart, meant %0d", source_name(first),
                             source_name(second), ingress_first[second] - ingress_first[first], spacing));
  endtask

  task automatic send_to(int port, logic [47:0] destination);
    push_frame(port, random_frame(destination, station(16 + port), 20, 20, 0));
  endtask

  // Both addresses stay learned, whichever slot comes first
  task automatic row_pair_case(int first, int second, int spacing, int phase);
    logic [47:0] address = fresh_row_address();
    logic [47:0] partner = address ^ ROW_PARTNER;
    int third = 3 - first - second;
    int errors_before = error_count;
    learn_close(first, address, second, partner, spacing, phase);
    send_to(third, address);
    send_to(third, partner);
    drain(3000);
    if (error_count != errors_before)
      report_error($sformatf("%012h from %s and %012h from %s, %0d cycles apart in phase %0d: each must reach its own port alone",
                             address, source_name(first), partner, source_name(second), spacing, phase));
  endtask

  // Full row: the later slot's address takes way 0, which had lost its first entry to the earlier one
  task automatic full_row_case(int first, int second, int phase);
    logic [47:0] way0_entry = fresh_row_address();
    logic [47:0] way1_entry = way0_entry ^ ROW_PARTNER;
    logic [47:0] earlier = way1_entry ^ SAME_ROWS_LOW;
    logic [47:0] later = way1_entry ^ SAME_ROWS_HIGH;
    int third = 3 - first - second;
    int errors_before = error_count;
    send_alone(first, random_frame(BROADCAST_MAC, way0_entry, 16, 16, 0));
    send_alone(second, random_frame(BROADCAST_MAC, way1_entry, 16, 16, 0));

    // three cycles apart, so that the slot order is that of the ports' requests
    learn_close(first, earlier, second, later, 3, phase);
    send_to(third, way0_entry);
    send_to(third, way1_entry);
    send_to(third, earlier);
    send_to(third, later);
    drain(3000);
    if (error_count != errors_before)
      report_error($sformatf("full row of %012h and %012h: %012h from %s, then %012h from %s in phase %0d",
                             way0_entry, way1_entry, earlier, source_name(first), later, source_name(second), phase));
  endtask

  task automatic row_learns();
    int pairs[3][2] = '{'{PORT_RING0, PORT_RING1}, '{PORT_RING1, PORT_HOST}, '{PORT_HOST, PORT_RING0}};
    for (int p = 0; p < 3; p++)
      send_alone(p, random_frame(BROADCAST_MAC, station(16 + p), 20, 20, 0));
    foreach (pairs[k])
      for (int spacing = 0; spacing < 3; spacing++)
        for (int phase = 0; phase < 4; phase++)
          row_pair_case(pairs[k][0], pairs[k][1], spacing, phase);
    foreach (pairs[k])
      full_row_case(pairs[k][0], pairs[k][1], k);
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
    if (entry[61] != expired || entry[63] != 1'b1 || entry[31:0] != model.connection_id[index]
        || entry[62] != model.connection_fresh[index])
      report_error($sformatf("connection %0d %s: entry %016h, expected expired %0d fresh %0d", index, when, entry,
                             expired, model.connection_fresh[index]));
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
    read_status(4, value);
    model.bank_drops = value;
    send_cip(PORT_RING1, 0, 32'h0000_0107, 7, 1'b0);
    send_cip(PORT_RING0, 1, 32'h0000_0001, 40, 1'b0);
    wait_streams(800);
    read_status(4, value);
    if (value != model.bank_drops)
      report_error($sformatf("output bank drops read %0d after a frame longer than its slot, expected %0d", value,
                             model.bank_drops));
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
    set_connection(6, connection(6), 100000, 1'b1);
    expect_expired(4, 1'b1, "after a write of entry 6");
    expect_expired(1, 1'b0, "after a write of entry 6");
    expect_expired(6, 1'b0, "after its write");
    set_connection(4, connection(4), 100000, 1'b1);
    expect_expired(4, 1'b0, "after it was written again");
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

    // A swap that meets a slow read of its connection waits for the read, which returns the old frame whole.
    // The long frame after it arrives while that swap waits.
    app.out_ready_percent = 10;
    for (int round = 0; round < 3; round++) begin
      send_cip(PORT_RING0, 3, 32'h0000_0300 + 32'(3 * round), 2 * SLOT_WORDS, 1'b0);
      wait_streams(300);
      send_cip(PORT_RING0, 3, 32'h0000_0301 + 32'(3 * round), 2, 1'b0);
      send_cip(PORT_RING0, 3, 32'h0000_0302 + 32'(3 * round), 2 * SLOT_WORDS, 1'b0);
      wait_core(4 + 4 * round);
      app_read(3);
      wait_streams(300);
    end
    app.out_ready_percent = 100;
    app_read(3);
    check_filter_drops("swaps behind reads");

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


  // PROBES AND RESETS
  localparam logic [15:0] PROBE_TYPE = 16'h88B6;
  longint probe_ingress[int];                  // first word cycle of each probe frame, by number
  int probe_first_flooded = -1;                // first probe that left on ring port 1
  bit watch_host = 1'b0;
  bit host_first_seen = 1'b0;
  frame_t host_first_frame;                    // first host egress frame after watch_host was set
  longint host_stall_count = 0;

  longint ring1_stall_count = 0;

  always @(posedge core_clk) begin
    host_stall_count <= (host_tx_valid && !host_tx_ready) ? host_stall_count + 1 : 0;
    ring1_stall_count <= (ring1_tx_valid && !ring1_tx_ready) ? ring1_stall_count + 1 : 0;
  end

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  function automatic void note_ingress(int port, sent_t sent);
    if (trace)
      $display("in  %s %0d..%0d after_reset %0d %s", source_name(port), sent.first_cycle, sent.last_cycle,
               sent.after_reset, frame_text(sent.words));
    ingress_first[port] = sent.first_cycle;
    if (port != PORT_HOST && frame_ethertype(sent.words) == ETHERTYPE_DLR && frame_source(sent.words) == own_mac)
      beacon_in_cycle[port] = sent.last_cycle;
    if (frame_ethertype(sent.words) == PROBE_TYPE && sent.words.size() > 4)
      probe_ingress[int'(word_data(sent.words[4]))] = sent.first_cycle;
  endfunction

  function automatic void note_egress(int port, received_t received);
    if (trace)
      $display("out %s %0d..%0d %s", source_name(port), received.first_cycle, received.last_cycle,
               frame_text(received.words));
    if (port == PORT_RING1 && probe_first_flooded < 0 && frame_ethertype(received.words) == PROBE_TYPE)
      probe_first_flooded = int'(word_data(received.words[4]));
    if (port == PORT_HOST && watch_host && !host_first_seen) begin
      host_first_frame = received.words;
      host_first_seen = 1'b1;
    end
  endfunction

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    model.core_reset();
    model.beacon_sequence_known = '{1'b0, 1'b0};
    app_abort_due = 1'b1;
    $display("core reset from cycle %0d", core_cycle);
    #(length_ns);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    model.learn_unsure_until = core_cycle + 1300;
  endtask

  // The core takes the reset configuration after a register reset
  task automatic reg_reset_pulse(real length_ns);
    reg_rst_n = 1'b0;
    model.supervisor_enable = 1'b0;
    model.filter_enable = 1'b0;
    model.producer_enable = 1'b0;
    model.precedence_write_start(8'h00, core_cycle);
    #(length_ns);
    reg_rst_n = 1'b1;

    // Beacons stop once the core has the reset configuration, well within 200 cycles of the release
    model.precedence_write_end(core_cycle + 200);
  endtask

  task automatic start_feeding();
    feeding = 1'b1;
    fork
      feed(PORT_RING0, station(2), station(1));
      feed(PORT_RING1, station(3), station(2));
      feed(PORT_HOST, station(1), station(3));
    join_none
  endtask

  task automatic stop_feeding();
    feeding = 1'b0;
    wait_core(2);
  endtask

  task automatic learn_stations();
    for (int p = 0; p < 3; p++)
      send_alone(p, random_frame(BROADCAST_MAC, station(p + 1), 20, 20, 0));
  endtask

  // Mailbox transfer with its status, polled until busy clears
  task automatic mailbox_status(bit write_access, int target, int address, logic [63:0] value,
                                output logic [63:0] entry, output logic [31:0] status);
    regs.mailbox(write_access, target, 8'(address), value, entry, status);
    if (status[0])
      report_error($sformatf("mailbox target %0d address %0d still busy", target, address));
  endtask

  // Retries while the core side is not yet ready after a reset
  task automatic mailbox_retry(bit write_access, int target, int address, logic [63:0] value,
                               output logic [63:0] entry);
    logic [31:0] status;
    int tries = 0;
    do begin
      mailbox_status(write_access, target, address, value, entry, status);
      tries++;
    end while (status[1] && tries < 6);
    if (status[1])
      report_error($sformatf("mailbox target %0d address %0d ends with error %0d times after a reset", target,
                             address, tries));
  endtask

  task automatic expect_status(int address, logic [31:0] expected, string when);
    logic [63:0] entry;
    mailbox_retry(1'b0, TARGET_STATUS, address, 64'h0, entry);
    if (entry[31:0] != expected)
      report_error($sformatf("core status %0d reads %0d %s, expected %0d", address, entry[31:0], when, expected));
  endtask

  task automatic expect_entry_invalid(int index, string when);
    logic [63:0] entry;
    mailbox_retry(1'b0, TARGET_CONNECTIONS, index, 64'h0, entry);
    if (entry[63])
      report_error($sformatf("connection %0d reads %016h %s, expected invalid", index, entry, when));
  endtask

  // MBX_STATUS once busy has cleared, or after 20 reads
  task automatic mailbox_done(output logic [31:0] status);
    int polls = 0;
    do begin
      regs.read(REG_MBX_STATUS, status);
      polls++;
    end while (status[0] && polls < 20);
  endtask

  // A connection table write of entry 3 cut by a core reset offset core cycles after MBX_CMD byte 6
  task automatic mailbox_reset_case(int offset, bit error_due, bit read_after, bit prepared = 1'b0);
    logic [31:0] status;
    logic [63:0] entry;
    if (!prepared) begin
      regs.write(REG_MBX_ADDR, 32'd3);
      regs.write(REG_MBX_WDATA_HI, {1'b1, 7'h0, 24'd5000});
      regs.write(REG_MBX_WDATA_LO, connection(3));
    end
    fork
      regs.write(REG_MBX_CMD, 32'h1);
      begin
        while (regs.sent.size() < 7)
          @(posedge core_clk);
        wait_core(offset);
        core_reset_pulse(CORE_RESET_MIN_NS);
      end
    join
    mailbox_done(status);
    if (status[0] || (error_due && !status[1]))
      report_error($sformatf("core reset %0d cycles into a table write: MBX_STATUS %0h", offset, status));
    regs.high_known = 1'b0;
    wait_app_abort();
    model.table_connection(3, 64'h0, core_cycle, core_cycle);
    if (read_after)
      expect_entry_invalid(3, $sformatf("after a core reset %0d cycles into its write", offset));
  endtask

  // DLR SUPERVISOR
  task automatic wait_beacons(int count, int limit);
    longint deadline = core_cycle + limit;
    longint first[2] = '{model.beacons_seen[0], model.beacons_seen[1]};
    while (core_cycle < deadline
           && (model.beacons_seen[0] < first[0] + count || model.beacons_seen[1] < first[1] + count))
      @(posedge core_clk);
    if (core_cycle >= deadline)
      report_error($sformatf("fewer than %0d beacons on a ring port in %0d cycles", count, limit));
  endtask

  task automatic wait_ring_state(logic [31:0] state, int limit);
    logic [63:0] entry;
    longint deadline = core_cycle + limit;
    do
      mailbox_retry(1'b0, TARGET_STATUS, 0, 64'h0, entry);
    while (entry[31:0] != state && core_cycle < deadline);
    if (entry[31:0] != state)
      report_error($sformatf("ring state %0d after %0d cycles, expected %0d", entry[31:0], limit, state));
  endtask

  task automatic dlr_blocked_traffic(logic [47:0] near, logic [47:0] far);
    // ring port 1 blocked: it passes DLR frames only, both ways
    send_alone(PORT_RING1, random_frame(BROADCAST_MAC, station(90), 20, 20, 0));
    send_alone(PORT_RING1, random_frame(near, station(91), 30, 30, 0));
    send_alone(PORT_RING1, ether_frame(48'h01_21_6C_00_00_02, station(92), ETHERTYPE_DLR, 18, 2, 1'b0, 32'h0201_0500));
    send_alone(PORT_RING0, ether_frame(48'h01_21_6C_00_00_03, station(93), ETHERTYPE_DLR, 16, 4, 1'b0, 32'h0201_0600));
    send_alone(PORT_RING0, random_frame(BROADCAST_MAC, near, 20, 20, 0));
    send_alone(PORT_HOST, random_frame(BROADCAST_MAC, far, 20, 20, 0));
    send_alone(PORT_HOST, random_frame(own_mac, far, 20, 20, 0));
    send_alone(PORT_HOST, random_frame(near, far, 25, 25, 0));
  endtask

  task automatic test_dlr();
    int interval_us = 100;
    int timeout_us = 200;
    logic [47:0] near = station(61);
    logic [47:0] far = station(62);
    real timeout_cycles = real'(timeout_us) * 400.0 / 3.0;
    longint expiry;
    longint first_flood;
    int probe = 0;

    bring_up(32'h0, interval_us, timeout_us);
    model.beacon_interval = interval_us;
    model.beacon_timeout = timeout_us;
    model.beacon_state = 2;
    loop_beacons = 1'b1;
    write_config(32'h1, interval_us, timeout_us);

    // first round in fault, then own beacons back on both ports close the ring
    wait_beacons(1, 16000);
    model.beacon_state = 0;
    wait_ring_state(32'd1, 16000);
    model.blocked = 2'b10;
    model.flush_table();
    wait_core(100);
    model.beacon_state = 1;
    expect_status(1, 32'b10, "in the normal state");
    expect_status(2, 32'd1, "after the ring closed");
    dlr_blocked_traffic(near, far);
    wait_beacons(1, 16000);

    // own beacons no longer return on ring port 0
    loop_into[PORT_RING0] = 1'b0;
    while (!ring0_source.idle())
      @(posedge core_clk);
    expiry = beacon_in_cycle[PORT_RING0] + longint'(timeout_cycles);
    model.beacon_state = 0;
    model.uncertain_until = expiry + 800;
    probe_first_flooded = -1;
    while (core_cycle < expiry - 3 * 134)
      @(posedge core_clk);
    while (core_cycle < expiry + 3 * 134) begin
      if (queued_frames(PORT_HOST) < 2) begin
        push_frame(PORT_HOST, ether_frame(near, far, PROBE_TYPE, 15, 4, 1'b0, 32'(probe)));
        probe++;
      end
      @(posedge core_clk);
    end
    drain(3000);
    model.blocked = 2'b00;
    model.flush_table();
    model.beacon_state = 2;

    // unblock and flush seen at the ports within one tick of the timeout
    if (probe_first_flooded < 0)
      report_error($sformatf("no flooding after the ring port 0 timeout due at cycle %0d", expiry));
    else begin
      first_flood = probe_ingress[probe_first_flooded];
      if (first_flood < expiry - 134 - 16 || first_flood > expiry + 134 + 16)
        report_error($sformatf("first flooded frame entered at cycle %0d, timeout due at cycle %0d", first_flood,
                               expiry));
      $display("timeout due at cycle %0d, first flooded frame entered at cycle %0d", expiry, first_flood);
    end
    expect_status(0, 32'd0, "after the timeout");
    expect_status(1, 32'd0, "after the timeout");
    expect_status(2, 32'd2, "after the timeout");
    send_alone(PORT_RING1, random_frame(BROADCAST_MAC, station(94), 20, 20, 0));
    send_alone(PORT_HOST, random_frame(station(94), far, 20, 20, 0));
    wait_beacons(1, 16000);
    for (int p = 0; p < 2; p++)
      if (model.beacon_shortest[p] < interval_us * 400 / 3 - 400 || model.beacon_longest[p] > interval_us * 400 / 3 + 400)
        report_error($sformatf("%s beacons %0d to %0d cycles apart for %0d us", source_name(p),
                               model.beacon_shortest[p], model.beacon_longest[p], interval_us));
    dlr_precedence(interval_us, timeout_us);
    precedence_register_resets();
    finish_test();
  endtask

  // SUPERVISOR PRECEDENCE
  // Register 0x07 alone, with the model told when the write may reach the core
  task automatic write_precedence(logic [31:0] value);
    model.precedence_write_start(value[7:0], core_cycle);
    regs.write(REG_SUPERVISOR_PRECEDENCE, value);
    model.precedence_write_end(core_cycle);
  endtask

  // The register side holds the value, and both ports' next beacons carry it
  task automatic expect_precedence(logic [7:0] value, string when);
    logic [31:0] held;
    regs.read(REG_SUPERVISOR_PRECEDENCE, held);
    if (held != {24'h0, value})
      report_error($sformatf("SUPERVISOR_PRECEDENCE reads %08h %s, expected %02h", held, when, value));
    wait_beacons(1, 16000);
    for (int p = 0; p < 2; p++)
      if (model.beacon_precedence[p] != value)
        report_error($sformatf("%s beacon %0d carries precedence %02h %s, expected %02h", source_name(p),
                               model.beacon_sequence[p], model.beacon_precedence[p], when, value));
  endtask

  // Ring port 1 is held by a longest DLR frame from ring port 0 when beacon N starts, so ring port 0 sends N
  // before the write and ring port 1 builds its word 6 after it
  task automatic precedence_behind_frame(int interval_us, logic [7:0] old_byte, logic [7:0] new_byte);
    frame_t frame = ether_frame(48'h01_21_6C_00_00_02, station(95), ETHERTYPE_DLR, MAX_FRAME_WORDS, 4, 1'b0,
                                32'h0201_0700);
    longint next_beacon;
    longint written;
    longint seen;
    logic [31:0] sequence_id;
    logic [7:0] port0_byte;

    next_beacon = model.beacon_cycle[PORT_RING0] + longint'(real'(interval_us) * 400.0 / 3.0);
    while (next_beacon - 100 <= core_cycle)
      next_beacon += longint'(real'(interval_us) * 400.0 / 3.0);
    while (core_cycle < next_beacon - 100)
      @(posedge core_clk);
    push_frame(PORT_RING0, frame);
    seen = model.beacons_seen[PORT_RING0];
    while (model.beacons_seen[PORT_RING0] == seen && core_cycle < next_beacon + 400)
      @(posedge core_clk);
    sequence_id = model.beacon_sequence[PORT_RING0];
    port0_byte = model.beacon_precedence[PORT_RING0];
    if (model.beacon_sequence[PORT_RING1] == sequence_id)
      report_error($sformatf("ring port 1 sent beacon %0d before the write, so no long frame held it", sequence_id));

    write_precedence({24'h0, new_byte});
    written = core_cycle;
    while (model.beacon_sequence[PORT_RING1] != sequence_id && core_cycle < written + 2000)
      @(posedge core_clk);
    if (model.beacon_sequence[PORT_RING1] != sequence_id || model.beacon_cycle[PORT_RING1] <= written)
      report_error($sformatf("ring port 1 sent beacon %0d at cycle %0d, not after the write that ended at cycle %0d",
                             sequence_id, model.beacon_cycle[PORT_RING1], written));
    if (model.precedence_loose != sequence_id)
      report_error($sformatf("beacon %0d was not under way at the write", sequence_id));
    if (port0_byte != old_byte || model.beacon_precedence[PORT_RING1] != new_byte)
      report_error($sformatf("beacon %0d carries precedence %02h on ring port 0 and %02h on ring port 1, expected %02h and %02h",
                             sequence_id, port0_byte, model.beacon_precedence[PORT_RING1], old_byte, new_byte));
  endtask

  task automatic dlr_precedence(int interval_us, int timeout_us);
    logic [31:0] sequence_id[2];

    // a write of the register alone, far from any beacon: the next sequence ID carries it on both ports
    while (core_cycle < model.beacon_cycle[PORT_RING0] + 1000)
      @(posedge core_clk);
    sequence_id = model.beacon_sequence;
    write_precedence(32'hFFFF_FFA5);
    expect_precedence(8'hA5, "after a write of the register alone");
    for (int p = 0; p < 2; p++)
      if (model.beacon_sequence[p] != sequence_id[p] + 1)
        report_error($sformatf("%s beacon %0d is the first checked after beacon %0d", source_name(p),
                               model.beacon_sequence[p], sequence_id[p]));
    if (model.precedence_loose >= 0)
      report_error($sformatf("beacon %0d was under way at a write between two beacons", model.precedence_loose));

    precedence_behind_frame(interval_us, 8'hA5, 8'h5A);
    expect_precedence(8'h5A, "from the sequence ID after the held beacon");

    // core reset alone: the core takes the value again with the rest of the configuration
    core_reset_pulse(CORE_RESET_MIN_NS);
    wait_app_abort();
    discard_first_frames();
    expect_precedence(8'h5A, "after a core reset");

    // register reset alone: 0x07 clears, and the core takes the reset configuration
    reg_reset_pulse(REG_RESET_MIN_NS);
    wait_reg(6);
    write_config(32'h1, interval_us, timeout_us);
    expect_precedence(8'h00, "after a register reset");
    drain(3000);
  endtask

  // PRECEDENCE UNDER A REGISTER RESET
  // A 0x07 write whose crossing meets a register reset, which falls at offset_ns from the edge that samples byte 6
  localparam logic [7:0] PRECEDENCE_OLD = 8'h5A;
  localparam logic [7:0] PRECEDENCE_NEW = 8'hA5;
  localparam int SHORT_INTERVAL_US = 1;
  int precedence_kept = 0;
  int precedence_taken = 0;

  // The interval is below the supported range and is used as written, so a beacon comes every tick
  task automatic short_interval_config(bit timeout_write);
    regs.write(REG_MAC_HI, {16'h0, own_mac[47:32]});
    regs.write(REG_MAC_LO, own_mac[31:0]);
    regs.write(REG_BEACON_INTERVAL, SHORT_INTERVAL_US);
    if (timeout_write)
      regs.write(REG_BEACON_TIMEOUT, 32'd1960);
    write_precedence({24'h0, PRECEDENCE_OLD});
  endtask

  task automatic supervisor_on();
    regs.write(REG_CONTROL, 32'h1);
    model.supervisor_enable = 1'b1;
    wait_beacons(1, 1000);
  endtask

  task automatic precedence_reset_case(real offset_ns, int phase, bit timeout_write);
    int interval_cycles = SHORT_INTERVAL_US * 400 / 3;
    longint seen[2];
    longint previous[2];
    logic [7:0] kept;
    longint deadline;
    longint released;

    // byte 6 in each of the three phases of the core clock
    while (reg_cycle % 3 != phase)
      @(posedge reg_clk);
    model.precedence_write_start(PRECEDENCE_NEW, core_cycle);
    model.precedence_either = 1'b1;
    regs.queue_packet('{REG_NODE_ID, 8'h01, REG_SUPERVISOR_PRECEDENCE, 8'h00, 8'h00, 8'h00, PRECEDENCE_NEW});
    do
      @(posedge reg_clk);
    while (!reg_in_valid);
    #(6.0 * reg_period + offset_ns);
    reg_rst_n = 1'b0;
    model.supervisor_enable = 1'b0;

    // The next beacon on each port is built after the reset has reached both sides
    wait_core(40);
    seen = '{model.beacons_seen[0], model.beacons_seen[1]};
    previous = '{model.beacon_cycle[0], model.beacon_cycle[1]};
    deadline = core_cycle + 2 * interval_cycles;
    while (core_cycle < deadline && (model.beacons_seen[0] == seen[0] || model.beacons_seen[1] == seen[1]))
      @(posedge core_clk);
    for (int p = 0; p < 2; p++)
      if (model.beacons_seen[p] == seen[p])
        report_error($sformatf("%s sent no beacon in %0d cycles of a register reset at %0.0f ns from byte 6 of a 0x07 write",
                               source_name(p), 2 * interval_cycles, offset_ns));
      else if (model.beacon_cycle[p] - previous[p] < interval_cycles - 3
               || model.beacon_cycle[p] - previous[p] > interval_cycles + 3)
        report_error($sformatf("%s beacons %0d cycles apart across a register reset, interval %0d us", source_name(p),
                               model.beacon_cycle[p] - previous[p], SHORT_INTERVAL_US));
    kept = model.beacon_precedence[0];
    if (model.beacon_precedence[1] != kept)
      report_error($sformatf("ring ports carry precedence %02h and %02h in a register reset at %0.0f ns from byte 6",
                             kept, model.beacon_precedence[1], offset_ns));
    if (kept == PRECEDENCE_NEW)
      precedence_taken++;
    else
      precedence_kept++;

    // Only a beacon under way when the core takes the reset configuration may carry 0
    reg_rst_n = 1'b1;
    released = core_cycle;
    model.precedence = kept;
    model.precedence_either = 1'b0;
    model.precedence_write_start(8'h00, released);
    model.precedence_write_end(released + 200);
    wait_reg(4);
    short_interval_config(timeout_write);
    while (core_cycle < released + 200 + interval_cycles + 20)
      @(posedge core_clk);
    for (int p = 0; p < 2; p++)
      if (model.beacon_cycle[p] > released + 200)
        report_error($sformatf("%s beacon at cycle %0d, %0d cycles after a register reset ended", source_name(p),
                               model.beacon_cycle[p], model.beacon_cycle[p] - released));
    supervisor_on();
  endtask

  // An extra TIMEOUT write on every other case flips cfg_toggle once more, so that the write under test moves
  // the toggle both ways
  task automatic precedence_register_resets();
    regs.write(REG_CONTROL, 32'h0);
    wait_core(300);
    loop_beacons = 1'b0;
    model.beacon_interval = SHORT_INTERVAL_US;
    model.beacon_timeout = 1960;
    short_interval_config(1'b1);
    supervisor_on();
    for (int k = 0; k < 61; k++)
      precedence_reset_case(-99.0 + 2.0 * k, k % 3, k % 2);
    $display("0x07 writes under a register reset: %0d kept %02h, %0d took %02h", precedence_kept, PRECEDENCE_OLD,
             precedence_taken, PRECEDENCE_NEW);
    if (precedence_kept == 0 || precedence_taken == 0)
      report_error("0x07 writes under a register reset: the sweep did not reach both outcomes");
  endtask

  // STALLED EGRESS
  task automatic test_stall();
    logic [47:0] west = station(71);
    logic [47:0] east = station(72);
    logic [47:0] north = station(73);
    longint beacons[2];
    longint ring1_frames;
    longint deadline;

    bring_up(32'h1, 100, 1960);
    send_alone(PORT_RING0, random_frame(BROADCAST_MAC, west, 20, 20, 0));
    send_alone(PORT_RING1, random_frame(BROADCAST_MAC, east, 20, 20, 0));
    send_alone(PORT_HOST, random_frame(BROADCAST_MAC, north, 20, 20, 0));

    // broadcasts into a host egress that accepts nothing
    host_sink.stall = 1'b1;
    model.egress_optional = 3'b100;
    ring0_source.gap_percent = 30;
    ring1_source.gap_percent = 30;
    feeding = 1'b1;
    fork
      feed(PORT_RING0, BROADCAST_MAC, west);
      feed(PORT_RING1, west, east);
    join_none
    // ring port 0 waits for the full host lane until the stall, and no longer
    deadline = core_cycle + 3 * STALL_CYCLES;
    while (!(ring0_rx_valid && !ring0_rx_ready && host_stall_count > 1000) && core_cycle < deadline)
      @(posedge core_clk);
    while (!(ring0_rx_valid && ring0_rx_ready) && core_cycle < deadline)
      @(posedge core_clk);
    if (host_stall_count < STALL_CYCLES || host_stall_count > STALL_CYCLES + 64)
      report_error($sformatf("ring port 0 resumed after the host egress held its word for %0d cycles",
                             host_stall_count));
    wait_core(40);

    // Stalled: transit and beacons go on, and no ingress waits. Ring port 0 now sends unicast frames, because
    // back-to-back broadcasts may fill its delay line while the next one waits for the flood token.
    feeding = 1'b0;
    while (!(ring0_source.idle() && ring1_source.idle()))
      @(posedge core_clk);
    wait_core(50);
    feeding = 1'b1;
    fork
      feed(PORT_RING0, east, west, north, 25);
      feed(PORT_RING1, west, east);
    join_none
    wait_core(2);
    ring0_source.insist_ready = 1'b1;
    ring1_source.insist_ready = 1'b1;
    beacons[0] = model.beacons_seen[0];
    beacons[1] = model.beacons_seen[1];
    ring1_frames = model.delivered[1];
    wait_core(14000);
    if (model.beacons_seen[0] == beacons[0] || model.beacons_seen[1] == beacons[1])
      report_error("no beacon while the host egress was stalled");
    if (model.delivered[1] < ring1_frames + 20)
      report_error($sformatf("ring port 1 sent %0d frames while the host egress was stalled",
                             model.delivered[1] - ring1_frames));
    feeding = 1'b0;
    while (!(ring0_source.idle() && ring1_source.idle()))
      @(posedge core_clk);
    wait_core(50);
    ring0_source.insist_ready = 1'b0;
    ring1_source.insist_ready = 1'b0;
    drain(2000);

    // the host egress restarts with the abort word
    model.abort_allowed[PORT_HOST] = 1'b1;
    watch_host = 1'b1;
    host_first_seen = 1'b0;
    host_sink.stall = 1'b0;
    wait_core(500);
    model.egress_optional = 3'b000;
    if (!host_first_seen || !is_abort_word(host_first_frame[host_first_frame.size() - 1]))
      report_error("host egress did not end its cut frame with the abort word after the stall");
    watch_host = 1'b0;

    // Ring port 1 stalls while transit keeps arriving with gaps, so the drop most likely ends inside a frame
    // and between two of its words. The tail of that frame must be discarded.
    model.egress_optional = 3'b010;
    ring0_source.gap_percent = 60;
    feeding = 1'b1;
    fork
      feed(PORT_RING0, east, west);
    join_none
    for (int round = 0; round < 3; round++) begin
      ring1_sink.stall = 1'b1;
      deadline = core_cycle + 3 * STALL_CYCLES;
      while (ring1_stall_count < STALL_CYCLES + 300 + 97 * round && core_cycle < deadline)
        @(posedge core_clk);
      model.abort_allowed[PORT_RING1] = 1'b1;
      ring1_sink.stall = 1'b0;
      wait_core(1000);
    end
    feeding = 1'b0;
    while (!ring0_source.idle())
      @(posedge core_clk);
    drain(4000);
    model.egress_optional = 3'b000;

    ring0_source.gap_percent = 0;
    ring1_source.gap_percent = 0;
    for (int i = 0; i < 4; i++)
      send_alone(i % 2, random_frame(BROADCAST_MAC, i % 2 ? east : west, 40, 60, 0));
    finish_test();
  endtask

  // RESETS
  // A core reset alone in mid-traffic, then an access on every port in the first cycle after it
  task automatic reset_core_alone();
    logic [63:0] entry;
    logic [31:0] status;
    regs.write(REG_MBX_ADDR, 32'd2);
    start_feeding();
    app.out_ready_percent = 30;
    app.push_read(CONN_COUNT);
    wait_core($urandom_range(400, 150));
    #($urandom_range(7000) / 1000.0);
    fork
      core_reset_pulse(CORE_RESET_MIN_NS);
      begin
        #(CORE_RESET_MIN_NS - 20.0);
        app.push_read(1);
      end
    join
    fork
      regs.write(REG_MBX_CMD, 32'h30);
      wait_core(300);
    join
    app.out_ready_percent = 100;
    stop_feeding();
    regs.read(REG_MBX_STATUS, status);
    if (status[0])
      report_error($sformatf("MBX_STATUS %0h after a transfer started as the core reset ended", status));
    wait_app_abort();
    drain(8000);
    expect_status(2, 32'd0, "after a core reset");
    app_read(1);
    learn_stations();
  endtask

  // A register reset alone in mid-traffic, cutting a packet, then a packet from the first cycle after it
  task automatic reset_reg_alone();
    logic [31:0] value;
    start_feeding();
    regs.drive_data = '{8'h00, REG_NODE_ID, 8'h01, REG_AGE_LIMIT, 8'h00, 8'h00, 8'h00, 8'h21, 8'h00};
    regs.drive_valid = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
    fork
      begin
        wait_reg(4);
        #1;
        reg_rst_n = 1'b0;
        model.supervisor_enable = 1'b0;
        model.filter_enable = 1'b0;
        model.producer_enable = 1'b0;
        #(REG_RESET_MIN_NS - 30.0);
        regs.drive_data = '{REG_NODE_ID, 8'h01, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00};
        regs.drive_valid = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
        #30.0;
        reg_rst_n = 1'b1;
      end
    join
    wait_reg(12);
    stop_feeding();
    drain(8000);
    regs.read(REG_CONTROL, value);
    if (value != 32'h0)
      report_error($sformatf("CONTROL reads %08h after a packet that began in the first cycle after a register reset",
                             value));
    regs.read(REG_AGE_LIMIT, value);
    if (value != 32'd20)
      report_error($sformatf("AGE_LIMIT reads %0d after a register reset", value));
    write_config(32'h2, 400, 1960);
    expect_status(3, 32'd0, "after a register reset");
  endtask

  // Both resets from a random start, each at its minimum length
  task automatic reset_both();
    real core_delay;
    real reg_delay;
    for (int round = 0; round < 3; round++) begin
      start_feeding();
      app.push_read(CONN_COUNT);
      wait_core($urandom_range(300, 50));
      core_delay = $urandom_range(200000) / 1000.0;
      reg_delay = $urandom_range(200000) / 1000.0;
      fork
        begin
          #(core_delay);
          core_reset_pulse(CORE_RESET_MIN_NS);
        end
        begin
          #(reg_delay);
          reg_reset_pulse(REG_RESET_MIN_NS);
        end
      join
      wait_core(40);
      stop_feeding();
      wait_app_abort();
      drain(8000);
      wait_reg(4);
      write_config(32'h2, 400, 1960);
      expect_status(4, 32'd0, "after both resets");
      app_read(0);
      learn_stations();
    end
  endtask

  // R9: core reset at the first, middle and last word of a longest frame, with app_in and app_out busy
  task automatic app_busy();
    longint deadline = core_cycle + 60;
    app.push_read(0);
    app.push_write(1, random_words(SLOT_WORDS));
    while (!app_out_valid && core_cycle < deadline)
      @(posedge core_clk);
  endtask

  task automatic reset_long_frame();
    int positions[3] = '{1, MAX_FRAME_WORDS / 2, MAX_FRAME_WORDS - 1};
    longint deadline;
    foreach (positions[k]) begin
      set_connection(0, connection(0), 100000, 1'b1);
      send_cip(PORT_RING1, 0, 32'h0000_0001, 2 * SLOT_WORDS, 1'b0);
      wait_streams(500);
      app.out_ready_percent = 20;
      app.in_gap_percent = 85;
      if (k == 0)
        app_busy();
      push_frame(PORT_RING0, random_frame(BROADCAST_MAC, station(1), MAX_FRAME_WORDS, MAX_FRAME_WORDS, 0));
      deadline = core_cycle + 2000;
      while (ring0_source.current.size() < positions[k] - 12 && core_cycle < deadline)
        @(posedge core_clk);
      if (k != 0)
        app_busy();
      while (ring0_source.current.size() < positions[k] && core_cycle < deadline)
        @(posedge core_clk);
      if (ring0_source.current.size() != positions[k] || !(app_out_valid || app.current.size() != 0)
          || !(app_in_valid || app.pending.size() != 0))
        report_error($sformatf("reset meant for word %0d comes at word %0d, %0d response words in, %0d command words to go",
                               positions[k], ring0_source.current.size(), app.current.size(), app.pending.size()));
      core_reset_pulse(CORE_RESET_MIN_NS);
      push_frame(PORT_RING0, random_frame(BROADCAST_MAC, station(1), 30, 30, 0));
      wait_core(100);
      app.out_ready_percent = 100;
      app.in_gap_percent = 0;
      wait_app_abort();
      drain(8000);
      discard_first_frames();
    end
    learn_stations();
  endtask

  task automatic test_resets();
    bring_up(32'h2, 400, 1960);
    learn_stations();
    reset_core_alone();
    reset_reg_alone();
    reset_both();
    reset_long_frame();
    // The mailbox registers keep their values across core resets, so only MBX_CMD is written again
    for (int offset = 0; offset < 112; offset++)
      mailbox_reset_case(offset, offset < 2, 1'b1, offset != 0);
    expect_entry_invalid(3, "after the reset sweep");
    finish_test();
  endtask

  // MAILBOX AND REGISTERS
  task automatic check_registers();
    logic [7:0] addresses[12] = '{REG_CONTROL, REG_MAC_HI, REG_MAC_LO, REG_BEACON_INTERVAL, REG_BEACON_TIMEOUT,
                                  REG_AGE_LIMIT, REG_SUPERVISOR_PRECEDENCE, REG_MBX_ADDR, REG_MBX_WDATA_HI,
                                  REG_MBX_WDATA_LO, REG_MBX_CMD, REG_ID};
    logic [31:0] resets[12] = '{0, 0, 0, 400, 1960, 20, 0, 0, 0, 0, 0, ID_VALUE};
    logic [31:0] masks[11] = '{32'h7, 32'hFFFF, 32'hFFFF_FFFF, 32'h1FF, 32'hFFFF, 32'hFF, 32'hFF, 32'hFF,
                               32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h31};
    logic [31:0] patterns[11] = '{32'hFFFF_FFFA, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FEC8, 32'h1234_5678,
                                  32'h8765_4321, 32'hC3C3_C35A, 32'h0000_0000, 32'h0F0F_F0F0, 32'hF0F0_0F0F,
                                  32'hFFFF_FFFE};
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] read_data;
    logic [7:0] answer_command;
    logic [7:0] answer_address;
    bit answered;
    logic [7:0] packet[7];
    logic [7:0] answer[7];
    logic [7:0] unknown[4] = '{8'h08, 8'h0F, 8'h17, 8'hFF};

    foreach (resets[i]) begin
      regs.read(addresses[i], value);
      if (value != resets[i])
        report_error($sformatf("register %02h reads %08h after reset, expected %08h", addresses[i], value, resets[i]));
    end
    foreach (patterns[i]) begin
      if (addresses[i] == REG_SUPERVISOR_PRECEDENCE)
        write_precedence(patterns[i]);
      else
        regs.write(addresses[i], patterns[i]);
      if (addresses[i] == REG_MBX_CMD)
        wait_reg(20);
      regs.read(addresses[i], value);
      if (value != (patterns[i] & masks[i]))
        report_error($sformatf("register %02h reads %08h after writing %08h", addresses[i], value, patterns[i]));
    end

    // read-only and unknown registers
    regs.write(REG_ID, 32'h1234_5678);
    regs.read(REG_ID, value);
    if (value != ID_VALUE)
      report_error($sformatf("ID reads %08h after a write", value));
    for (int address = REG_MBX_RDATA_HI; address <= REG_MBX_STATUS; address++) begin
      regs.read(8'(address), previous);
      regs.write(8'(address), ~previous);
      regs.read(8'(address), value);
      if (value != previous)
        report_error($sformatf("read-only register %02h changed from %08h to %08h", address, previous, value));
    end
    foreach (unknown[u]) begin
      regs.write(unknown[u], 32'hFFFF_FFFF);
      regs.read(unknown[u], value);
      if (value != 32'h0)
        report_error($sformatf("unknown register %02h reads %08h", unknown[u], value));
    end

    // unknown command, a packet for another node and one already answered
    regs.access(8'h03, REG_AGE_LIMIT, 32'h11, read_data, answer_command, answer_address, answered);
    if (!answered || answer_command != 8'hC3)
      report_error($sformatf("unknown command answered %02h", answer_command));
    packet = '{8'h2B, 8'h01, REG_AGE_LIMIT, 8'h00, 8'h00, 8'h00, 8'h22};
    regs.transfer(packet, answer, answered);
    if (!answered || answer != packet)
      report_error("packet for another node changed on its way through");
    packet = '{REG_NODE_ID, 8'h81, REG_AGE_LIMIT, 8'h00, 8'h00, 8'h00, 8'h33};
    regs.transfer(packet, answer, answered);
    if (!answered || answer != packet)
      report_error("packet with its command already answered changed on its way through");
    regs.read(REG_AGE_LIMIT, value);
    if (value != 32'h21)
      report_error($sformatf("AGE_LIMIT reads %08h after packets that must not execute", value));
  endtask

  task automatic mailbox_targets();
    logic [63:0] entry;
    logic [31:0] status;
    logic [31:0] time_us;
    int template_addresses[6] = '{0, 15, 16, 135, 136, 255};

    // connection table, every index, each ID and timeout bit once at 0 and once at 1
    for (int i = 0; i < CONN_COUNT; i++)
      set_connection(i, ~(connection(i) ^ 32'(i << 24)), 24'h7F_FFFF ^ 24'(100000 + i * 4097), 1'b1);
    for (int i = 0; i < CONN_COUNT; i++) begin
      read_connection(i, entry);
      if (entry != {4'b1100, 4'h0, 24'h7F_FFFF ^ 24'(100000 + i * 4097), ~(connection(i) ^ 32'(i << 24))})
        report_error($sformatf("connection %0d reads %016h", i, entry));
    end
    for (int i = 0; i < CONN_COUNT; i++)
      set_connection(i, connection(i) ^ 32'(i << 24), 100000 + i * 4097, 1'b1);
    for (int i = 0; i < CONN_COUNT; i++) begin
      read_connection(i, entry);
      if (entry != {4'b1100, 4'h0, 24'(100000 + i * 4097), connection(i) ^ 32'(i << 24)})
        report_error($sformatf("connection %0d reads %016h", i, entry));
    end
    set_connection(9, connection(9), 100, 1'b0);
    read_connection(9, entry);
    if (entry[63:62] != 2'b01)
      report_error($sformatf("removed connection 9 reads %016h", entry));

    // templates, state rows and core status
    foreach (template_addresses[k])
      set_template(template_addresses[k], 32'hC0DE_0000 + 32'(template_addresses[k] * 773));
    foreach (template_addresses[k]) begin
      mailbox_status(1'b0, TARGET_TEMPLATES, template_addresses[k], 64'h0, entry, status);
      if (status[1] || entry[31:0] != 32'hC0DE_0000 + 32'(template_addresses[k] * 773))
        report_error($sformatf("template %0d reads %016h status %0h", template_addresses[k], entry, status));
    end
    for (int i = 0; i < CONN_COUNT; i += CONN_COUNT - 1) begin
      logic [63:0] row = {16'h1234 + 16'(i), 24'h0, i == 0 ? 24'd0 : 24'd8388607};
      regs.table_write(TARGET_PRODUCER, 8'(i), row);
      time_us = 32'(longint'(real'(core_cycle - core_release_cycle) * 3.0 / 400.0));
      regs.table_read(TARGET_PRODUCER, 8'(i), entry);
      if (entry[63:48] != row[63:48] || entry[23:0] != row[23:0])
        report_error($sformatf("producer row %0d reads %016h after writing %016h", i, entry, row));
      if (!(24'(entry[47:24] - time_us[23:0] + 24'd8) inside {[24'd0 : 24'd10]})
          && !(24'(entry[47:24] - time_us[23:0] - row[23:0] + 24'd8) inside {[24'd0 : 24'd10]}))
        report_error($sformatf("producer row %0d next due %0d us, written at about %0d us", i, entry[47:24], time_us));
    end
    for (int address = 0; address < 5; address++) begin
      mailbox_status(1'b0, TARGET_STATUS, address, 64'h0, entry, status);
      if (status[1] || entry[31:0] != 32'h0)
        report_error($sformatf("core status %0d reads %016h status %0h", address, entry, status));
    end

    // requests that end with error
    mailbox_status(1'b0, TARGET_CONNECTIONS, CONN_COUNT, 64'h0, entry, status);
    if (!status[1])
      report_error("read of connection CONN_COUNT ends without error");
    mailbox_status(1'b1, TARGET_CONNECTIONS, 255, 64'h8000_0000_0000_0001, entry, status);
    if (!status[1])
      report_error("write of connection 255 ends without error");
    mailbox_status(1'b1, TARGET_PRODUCER, CONN_COUNT, 64'h1, entry, status);
    if (!status[1])
      report_error("write of producer row CONN_COUNT ends without error");
    mailbox_status(1'b0, TARGET_STATUS, 5, 64'h0, entry, status);
    if (!status[1])
      report_error("read of core status 5 ends without error");
    mailbox_status(1'b1, TARGET_STATUS, 0, 64'h1, entry, status);
    if (!status[1])
      report_error("write to core status ends without error");

    // Every entry expires, and a write of it clears expired before the scanner could set it again
    for (int i = 0; i < CONN_COUNT; i++)
      set_connection(i, connection(i) ^ 32'(i << 24), 20, 1'b1);
    wait_core(40 * 134);
    for (int i = 0; i < CONN_COUNT; i++) begin
      read_connection(i, entry);
      if (entry[63:60] != 4'b1110)
        report_error($sformatf("connection %0d reads %016h 40 us after a write with a 20 us timeout", i, entry));
      set_connection(i, connection(i) ^ 32'(i << 24), 100000 + i * 4097, 1'b1);
      read_connection(i, entry);
      if (entry[63:60] != 4'b1100)
        report_error($sformatf("expired connection %0d reads %016h after it was written again", i, entry));
    end
  endtask

  // R8: register reset after an odd and an even number of transfers, the last one a write of entry 7
  task automatic mailbox_reg_reset_parity();
    logic [63:0] entry;
    for (int round = 0; round < 3; round++) begin
      if (round == 2)
        expect_status(3, 32'(model.filter_refused), "before a register reset");
      set_connection(7, connection(7), 100000, 1'b1);
      send_cip(PORT_RING0, 7, 32'h0000_0010 + round, 4, 1'b0);
      wait_streams(400);
      app_read(7);
      reg_reset_pulse(REG_RESET_MIN_NS);
      wait_reg(6);
      write_config(32'h2, 400, 1960);
      read_connection(7, entry);
      if (entry[63:60] != 4'b1000 || entry[31:0] != connection(7))
        report_error($sformatf("connection 7 reads %016h after a register reset, round %0d", entry, round));
      read_connection(5, entry);
      if (entry[63:62] != 2'b11 || entry[31:0] != (connection(5) ^ 32'(5 << 24)))
        report_error($sformatf("connection 5 reads %016h after a register reset, round %0d", entry, round));
      regs.table_read(TARGET_TEMPLATES, 8'd136, entry);
      if (entry[31:0] != 32'hC0DE_0000 + 32'(136 * 773))
        report_error($sformatf("template 136 reads %016h after a register reset", entry));
    end
  endtask

  task automatic test_mailbox();
    logic [63:0] entry;
    logic [63:0] held;
    logic [31:0] status;
    logic [31:0] high;
    logic [31:0] low;
    model.own_mac = own_mac;
    release_resets();
    wait_app_abort();
    discard_first_frames();
    check_registers();
    write_config(32'h2, 400, 1960);
    mailbox_targets();
    mailbox_reg_reset_parity();

    // a request while the core is in reset
    regs.table_read(TARGET_TEMPLATES, 8'd136, held);
    core_rst_n = 1'b0;
    model.core_reset();
    app_abort_due = 1'b1;
    wait_reg(6);
    regs.read(REG_MBX_STATUS, status);
    if (status[2] != 1'b1)
      report_error($sformatf("MBX_STATUS %0h while the core is in reset", status));

    // The register side keeps the last read entry, since no transfer has ended
    regs.read(REG_MBX_RDATA_HI, high);
    regs.read(REG_MBX_RDATA_LO, low);
    if ({high, low} != held)
      report_error($sformatf("MBX_RDATA reads %08h_%08h in a core reset, the last read gave %016h", high, low, held));
    mailbox_status(1'b0, TARGET_STATUS, 0, 64'h0, entry, status);
    if (status[2:0] != 3'b110)
      report_error($sformatf("read while the core is in reset ends with MBX_STATUS %0h", status));
    mailbox_status(1'b1, TARGET_CONNECTIONS, 2, 64'h8000_0000_0000_0002, entry, status);
    if (status[2:0] != 3'b110)
      report_error($sformatf("write while the core is in reset ends with MBX_STATUS %0h", status));
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    wait_app_abort();
    expect_entry_invalid(2, "after a write refused in reset");

    // protocol model cases: a core reset as a transfer starts, and a register reset after it
    mailbox_reset_case(0, 1'b1, 1'b1);
    mailbox_reset_case(1, 1'b1, 1'b1);
    expect_status(0, 32'd0, "after the core reset");
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        expect_status(4, 32'd0, "before a swallowed write");
      mailbox_reset_case(0, 1'b1, 1'b0);
      reg_reset_pulse(REG_RESET_MIN_NS);
      wait_reg(6);
      write_config(32'h2, 400, 1960);
      set_connection(0, connection(20 + round), 7000, 1'b1);
      set_connection(5, connection(25 + round), 9000, 1'b1);
      read_connection(0, entry);
      if (entry[63:60] != 4'b1100 || entry[55:0] != {24'd7000, connection(20 + round)})
        report_error($sformatf("connection 0 reads %016h after the register reset", entry));
      read_connection(5, entry);
      if (entry[63:60] != 4'b1100 || entry[55:0] != {24'd9000, connection(25 + round)})
        report_error($sformatf("connection 5 reads %016h after the register reset", entry));
    end
    expect_entry_invalid(3, "after the swallowed write");
    mailbox_read_resets();
    finish_test();
  endtask

  // MAILBOX READ UNDER A CORE RESET
  // Template 201 holds one word and template 202 another. A read of 202 meets a core reset of the minimum length
  // that starts offset_ns after the reg_clk edge that samples byte 0 of its MBX_CMD packet. It ends with error and
  // leaves the word of 201 in MBX_RDATA, or without error with the word of 202.
  localparam logic [31:0] TEMPLATE_OLD = 32'hA5C3_0201;
  localparam logic [31:0] TEMPLATE_NEW = 32'h3C5A_0202;
  int read_reset_errors = 0;
  int read_reset_entries = 0;

  task automatic mailbox_read_reset_case(real offset_ns);
    logic [63:0] entry;
    logic [31:0] status;
    logic [31:0] high;
    logic [31:0] low;
    logic [63:0] expected;
    mailbox_retry(1'b0, TARGET_TEMPLATES, 201, 64'h0, entry);
    if (entry != {32'h0, TEMPLATE_OLD})
      report_error($sformatf("template 201 reads %016h before a read under a core reset", entry));
    regs.write(REG_MBX_ADDR, 32'd202);
    fork
      regs.write(REG_MBX_CMD, 32'h10);
      begin
        do
          @(posedge reg_clk);
        while (!reg_in_valid);
        #(offset_ns);
        core_reset_pulse(CORE_RESET_MIN_NS);
      end
    join
    mailbox_done(status);
    regs.read(REG_MBX_RDATA_HI, high);
    regs.read(REG_MBX_RDATA_LO, low);
    expected = {32'h0, status[1] ? TEMPLATE_OLD : TEMPLATE_NEW};
    if (status[0] || {high, low} != expected)
      report_error($sformatf("read of template 202 with a core reset %0.1f ns after MBX_CMD byte 0: MBX_STATUS %0h, MBX_RDATA %08h_%08h, expected %016h",
                             offset_ns, status, high, low, expected));
    if (status[1])
      read_reset_errors++;
    else
      read_reset_entries++;
    wait_app_abort();
  endtask

  // Steps of 5 ns put the reset in each of three phases of the 7.5 ns core clock
  task automatic mailbox_read_resets();
    set_template(201, TEMPLATE_OLD);
    set_template(202, TEMPLATE_NEW);
    for (real offset = 420.0; offset <= 660.0; offset += 5.0)
      mailbox_read_reset_case(offset);
    $display("reads under a core reset: %0d ended with error, %0d with the entry", read_reset_errors,
             read_reset_entries);
    if (read_reset_errors == 0 || read_reset_entries == 0)
      report_error($sformatf("reads under a core reset: %0d ended with error and %0d with the entry, both are due",
                             read_reset_errors, read_reset_entries));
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
    for (int i = 0; i < CONN_COUNT; i++) begin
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
    for (int i = 0; i < CONN_COUNT; i++)
      set_producer(i, 40 + i % 3, 1'b1);

    // application writes all the while, so that they meet producer reads of the same bank SRAM
    start = core_cycle;
    fork
      wait_core(120 * 134);
      while (core_cycle < start + 120 * 134) begin
        app.push_write($urandom_range(CONN_COUNT - 1), random_words($urandom_range(9, 1)));
        wait_core($urandom_range(200, 60));
      end
    join
    write_config(32'h0, 400, 1960);
    drain(4000);
    for (int i = 0; i < CONN_COUNT; i++) begin
      expected_frames = (i % 5 == 2) ? 0 : 2;
      if (model.producer_frames[i] < expected_frames || (i % 5 == 2 && model.producer_frames[i] != 0))
        report_error($sformatf("producer connection %0d sent %0d frames", i, model.producer_frames[i]));
    end

    // flooded connection under full transit load with writes during its frames (R2)
    for (int i = 0; i < CONN_COUNT; i++)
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
          wait_core($urandom_range(130, 50));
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

    // Reads back to back with writes between them. The producer is stopped first, because its bank reads
    // would hold the writes and move the reads behind them.
    write_config(32'h2, 400, 1960);
    wait_core(400);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++) begin
        app.push_read(1 + i % 2);
        if (i % 2 == round)
          app.push_write(i % 3, random_words(1 + round * 2));
      end
      app_read(CONN_COUNT);
    end
    if (app_checked_reads < 8)
      report_error($sformatf("only %0d reads were timed behind an earlier response", app_checked_reads));
    drain(10000);
    app_read(1);
    app_read(2);
    read_status(4, value);
    $display("output bank drops %0d", value);
    finish_test();
  endtask


  // OUTPUT BANKS
  int bank_sequence[CONN_COUNT];

  task automatic send_next(int port, int index, int payload_words);
    bank_sequence[index]++;
    send_cip(port, index, 32'(bank_sequence[index]), payload_words, 1'b0);
  endtask

  // Three reads whose starts lie an odd and an even number of cycles apart, so that a front bit that flips by
  // itself is seen
  task automatic read_both_parities(int index);
    app_read(index);
    app_read(index);
    wait_core(1);
    app_read(index);
  endtask

  task automatic test_banks();
    logic [31:0] drops_start;
    logic [31:0] drops_end;
    int long_index;
    int short_index;
    longint limit;

    bring_up(32'h2, 400, 1960);
    ring0_source.insist_ready = 1'b1;
    ring1_source.insist_ready = 1'b1;
    for (int i = 0; i < CONN_COUNT; i++) begin
      bank_sequence[i] = 0;
      set_connection(i, connection(i), 100000, 1'b1);
    end

    // one good frame swaps the front of every connection, from either ring port
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < CONN_COUNT; i++) begin
        send_next(port, i, 2 + (i + port) % 7);
        wait_streams(300);
        read_both_parities(i);
      end

    // The padded last word of an odd payload queues behind the other port's write to the same bank, in the
    // second entry of its write queue. Both connections first get a frame, so that their back bank is bank 0.
    for (int long_port = 0; long_port < 2; long_port++)
      for (int round = 0; round < 8; round++) begin
        long_index = long_port == PORT_RING0 ? 4 : 5;
        short_index = long_port == PORT_RING0 ? 5 : 4;
        send_next(PORT_RING0, 4, 4);
        send_next(PORT_RING1, 5, 4);
        wait_streams(300);
        send_next(long_port, long_index, 2 * SLOT_WORDS);
        wait_core(round % 4);
        send_next(1 - long_port, short_index, round < 4 ? 5 : 7);
        wait_streams(300);
        app_read(4);
        app_read(5);
      end

    // A swap behind a held read of its connection waits, and the next frame of that connection is dropped and
    // counted. Below 100% the response gap check is off.
    read_status(4, drops_start);
    for (int port = 0; port < 2; port++) begin
      send_next(port, 6, 2 * SLOT_WORDS);
      wait_streams(300);
      app.out_ready_percent = 50;
      app.out_stall = 1'b1;
      app.push_read(6);
      wait_core(20);
      send_next(port, 6, 2);
      send_next(port, 6, 2 * SLOT_WORDS);
      wait_streams(300);
      app.out_stall = 1'b0;
      limit = core_cycle + 3000;
      while ((!app.idle() || reads_outstanding.size() != 0) && core_cycle < limit)
        @(posedge core_clk);
      if (core_cycle >= limit)
        report_error("app read 6 held behind a swap got no response");
      app.out_ready_percent = 100;
      app_read(6);
    end
    read_status(4, drops_end);
    if (drops_end - drops_start != 2)
      report_error($sformatf("output bank drops rose by %0d for two frames behind held swaps",
                             drops_end - drops_start));

    drain(2000);
    finish_test();
  endtask


  // TEST SELECTION
  // Each test starts from its own process, so that its body is not merged with the others
  bit test_chosen = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    model.core_reset();
    $display("test %s seed %0d core period %0.3f ns reg period %0.3f ns", test_name, seed, core_period, reg_period);
    if (!(test_name inside {"workload", "forward", "filter", "dlr", "resets", "mailbox", "stall", "producer", "app",
                              "banks"})) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_test();
    end
    test_chosen = 1'b1;
  end

  initial begin
    wait (test_chosen);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "forward")
      test_forward();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "filter")
      test_filter();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "dlr")
      test_dlr();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "resets")
      test_resets();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "mailbox")
      test_mailbox();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "stall")
      test_stall();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "producer")
      test_producer();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "app")
      test_app();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "banks")
      test_banks();
  end

endmodule
