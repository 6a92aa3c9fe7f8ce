module stream_source
  import ovar_dlr_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] data,
  output logic [3:0]  keep,
  output logic        last,
  output logic        error,
  output logic        valid,
  input  logic        ready
);

  frame_t pending[$];
  sent_t completed[$];
  header_t headers[$];
  header_t sources[$];                         // the first three words, as the source address completes
  int gap_percent = 0;
  bit insist_ready = 0;                        // ready must stay high while a word is offered
  longint cycle = 0;
  longint accepted_words = 0;
  longint offered_cycles = 0;
  int reset_slack = 4;

  frame_t current;
  frame_t partial;
  longint current_first = 0;
  longint current_id = 0;
  int reset_state = 0;
  int reset_low_cycles = 0;
  int word_index = 0;

  initial begin
    data = '0;
    keep = '0;
    last = 1'b0;
    error = 1'b0;
    valid = 1'b0;
  end

  function automatic void push_frame(frame_t frame);
    pending.push_back(frame);
  endfunction

  function automatic int queued_words();
    int count = 0;
    foreach (pending[i])
      count += pending[i].size();
    return count;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !valid && current.size() == 0;
  endfunction

  // HANDSHAKE AND BOOKKEEPING
  always @(posedge clk) begin
    word_t word;
    cycle <= cycle + 1;

    if (!rst_n) begin
      reset_state = 1;
      reset_low_cycles++;
    end else begin
      if (reset_state == 1)
        reset_state = 2;
      reset_low_cycles = 0;
    end

    if (!rst_n && reset_low_cycles > reset_slack && ready)
      report_error($sformatf("%s rx_ready high in reset at cycle %0d", source_name(PORT), cycle));
    if (rst_n && insist_ready && valid && !ready)
      report_error($sformatf("%s rx_ready low while a word is offered at cycle %0d", source_name(PORT), cycle));
    if (valid)
      offered_cycles++;

    if (valid && ready) begin
      word = make_word(data, keep, last, error);
      if (current.size() == 0)
        current_first = cycle;
      if (current.size() == 12)
        current_id = cycle;
      current.push_back(word);
      accepted_words++;
      if (current.size() == 3) begin
        header_t header;
        header.words = current;
        header.first_cycle = current_first;
        header.source_cycle = cycle;
        header.after_reset = (reset_state == 1) ? 1 : (reset_state == 2) ? 2 : 0;
        sources.push_back(header);
      end
      if (current.size() == 5 || (last && current.size() < 5)) begin
        header_t header;
        header.words = current;
        header.first_cycle = current_first;
        header.after_reset = (reset_state == 1) ? 1 : (reset_state == 2) ? 2 : 0;
        headers.push_back(header);
      end
      if (last) begin
        sent_t record;
        record.words = current;
        record.first_cycle = current_first;
        record.id_cycle = current_id;
        record.last_cycle = cycle;
        record.after_reset = (reset_state == 1) ? 1 : (reset_state == 2) ? 2 : 0;
        if (reset_state == 2)
          reset_state = 0;
        completed.push_back(record);
        current = {};
      end
    end

    // next word; valid is never withdrawn before its transfer
    if (!valid || ready) begin
      if (partial.size() == 0 && pending.size() != 0 && ($urandom_range(99) >= gap_percent)) begin
        partial = pending.pop_front();
        word_index = 0;
      end
      if (partial.size() != 0 && (word_index == 0 || $urandom_range(99) >= gap_percent)) begin
        word = partial.pop_front();
        data <= word_data(word);
        keep <= word_keep(word);
        last <= word_last(word);
        error <= word_error(word);
        valid <= 1'b1;
        word_index++;
      end else begin
        valid <= 1'b0;
        data <= '0;
        keep <= '0;
        last <= 1'b0;
        error <= 1'b0;
      end
    end
  end

endmodule
