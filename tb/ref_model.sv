module ref_model
  import ovar_dlr_tb_pkg::*;
();

  typedef struct {
    frame_t words;
    int source;
    bit optional;
    longint cycle;
  } expected_t;

  // CONFIGURATION
  logic [47:0] own_mac = 48'h0;
  bit supervisor_enable = 1'b0;
  bit filter_enable = 1'b0;
  bit producer_enable = 1'b0;
  bit [1:0] blocked = 2'b00;
  bit check_producer = 1'b1;
  int latency_limit = 0;                       // cycles from ingress to egress first word when egress is idle
  longint uncertain_until = -1;                // forwarding of ring traffic is ambiguous up to here
  int learn_slack = 64;                        // cycles in which a new learn may not be seen yet
  int swap_slack = 64;                         // cycles from a frame's last word to a settled bank swap
  int slot_words = SLOT_WORDS;
  bit [2:0] egress_optional = 3'b000;          // every copy for these egresses may be discarded
  longint short_end_cycle[3] = '{-1000, -1000, -1000};
  longint bank_drops = 0;                      // output bank drops certain from the frames alone

  // FORWARDING TABLE
  int learned_port[logic [47:0]];
  longint learned_cycle[logic [47:0]];
  bit stale[logic [47:0]];                     // learned before a reset or flush; lookups may still hit
  int learned_previous[logic [47:0]];          // port before the last move, -1 for none
  longint learn_unsure_until = -1;             // learning may be dropped while a flush walk runs
  longint evicted_cycle[logic [47:0]];         // when the address lost its row to another

  // FORWARDING WAYS
  // A world is one content that the learns so far may have left in a group of rows, keyed by way * 256 + row.
  // Two ports whose sources complete at most two cycles apart may learn in either slot order, and a learn in a
  // flush walk, a ring transition or after a short frame may be dropped, so such learns fork the worlds. Rows
  // join one group once a learn reads them together.
  typedef logic [63:0] rows_t[int];            // [63] valid, [49:48] port, [47:0] MAC

  typedef struct {
    logic [47:0] mac;
    int port;
    longint cycle;                             // word 2 accepted
    bit maybe;                                 // the learn may be dropped
    bit walk;                                  // in a flush walk, which may also send it to way 1
  } learn_t;

  class row_group;
    int rows[$];
    rows_t settled[$];                         // after the learns whose order is known
    rows_t current[$];                         // after the open learns too
  endclass

  localparam int ORDER_SLACK = 2;              // source cycles within which the slot order is open
  localparam int WORLD_LIMIT = 64;
  row_group groups[int];
  int group_of[int];                           // by row
  int group_count = 0;
  learn_t open_learns[$];                      // oldest first
  bit ways_lost = 1'b0;                        // too many worlds: every learn is unsure until the next flush

  // EXPECTED FRAMES, keyed by egress * 8 + source
  expected_t expected[int][$];
  int errors = 0;
  longint delivered[3] = '{0, 0, 0};
  longint delivered_optional_skipped = 0;
  longint expected_count = 0;
  bit abort_allowed[3] = '{1'b0, 1'b0, 1'b0};
  bit abort_required[3] = '{1'b0, 1'b0, 1'b0};
  longint aborts_seen[3] = '{0, 0, 0};
  longint beacons_seen[3] = '{0, 0, 0};
  longint producer_seen[3] = '{0, 0, 0};
  longint other_drops = 0;
  int host_order[$];                           // source of each frame sent by the host egress

  // CONNECTIONS
  bit connection_valid[64];
  logic [31:0] connection_id[64];
  int connection_timeout[64];
  bit connection_fresh[64];
  logic [31:0] connection_sequence[64];
  longint frame_id_cycle[64];                  // last admitted frame of each entry, for overlap
  longint frame_end_cycle[64];
  int frame_port[64];
  int frame_version[64];
  int reads_active[64];
  longint read_end_cycle[64];
  longint commit_cycle[64];                    // last good accepted frame
  longint table_start_cycle[64];               // window of the last connection table write
  longint table_end_cycle[64];
  longint filter_refused = 0;

  // OUTPUT BANK VERSIONS, keyed by index * 65536 + number
  qframe_t versions[int];
  bit version_required[int];
  longint version_cycle[int];
  int version_count[64];
  int version_returned[64];
  int version_floor[64];                       // first number of the current connection
  longint class1_accepted = 0;
  longint class1_dropped = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      connection_valid[i] = 1'b0;
      connection_id[i] = 32'h0;
      connection_timeout[i] = 0;
      connection_fresh[i] = 1'b0;
      connection_sequence[i] = 32'h0;
      frame_id_cycle[i] = -1000;
      frame_end_cycle[i] = -1000;
      frame_port[i] = -1;
      frame_version[i] = -1;
      reads_active[i] = 0;
      read_end_cycle[i] = -1000000;
      commit_cycle[i] = -1;
      table_start_cycle[i] = -1;
      table_end_cycle[i] = -1;
      version_count[i] = 0;
      version_returned[i] = -1;
      version_floor[i] = 0;
      producer_enabled[i] = 1'b0;
      producer_stop_cycle[i] = -1000000;
      producer_rpi[i] = 0;
      input_count[i] = 0;
      input_used[i] = -1;
      producer_frames[i] = 0;
      producer_copy_ports[i] = 2'b00;
      producer_start_cycle[i] = 0;
      producer_encap[i] = 32'h0;
      producer_cip[i] = 16'h0;
      producer_cip_known[i] = 1'b0;
      producer_frame_cycle[i] = 0;
      producer_longest_gap[i] = 0;
    end
    for (int i = 0; i < 256; i++)
      template_word[i] = 32'h0;
    clear_ways();
  end

  function automatic void fail(string text);
    errors++;
    report_error(text);
  endfunction

  // FORWARDING
  typedef struct {
    bit drop;                                  // blocked ingress or a discarded frame
    bit optional;
    bit [2:0] sure;
    bit [2:0] maybe;
    longint cycle;
  } decision_t;

  decision_t decisions[int][$];                // by ingress port, in frame order

  function automatic void expect_frame(int egress, int source, frame_t frame, bit optional, longint cycle);
    expected_t entry;
    entry.words = frame;
    entry.source = source;
    entry.optional = optional || egress_optional[egress];
    entry.cycle = cycle;
    expected[egress * 8 + source].push_back(entry);
    if (!entry.optional)
      expected_count++;
  endfunction

  function automatic void learn(int port, logic [47:0] mac, longint cycle);
    if (is_multicast(mac))
      return;
    if (!learned_port.exists(mac) || learned_port[mac] != port || stale.exists(mac)) begin
      learned_previous[mac] = (learned_port.exists(mac) && !stale.exists(mac)) ? learned_port[mac] : -1;
      learned_cycle[mac] = cycle;
    end
    learned_port[mac] = port;
    if (cycle <= learn_unsure_until)
      stale[mac] = 1'b1;
    else if (stale.exists(mac))
      stale.delete(mac);
  endfunction

  // Hashes h0 and h1 of the memory map
  function automatic logic [7:0] rotate(logic [7:0] value, int count);
    return 8'((value << count) | (value >> (8 - count)));
  endfunction

  function automatic int row_way0(logic [47:0] mac);
    return int'(mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0]);
  endfunction

  function automatic int row_way1(logic [47:0] mac);
    return 256 + int'(rotate(mac[7:0], 7) ^ rotate(mac[15:8], 6) ^ rotate(mac[23:16], 5) ^ rotate(mac[31:24], 4)
                      ^ rotate(mac[39:32], 3) ^ rotate(mac[47:40], 2));
  endfunction

  function automatic bit row_live(rows_t world, int row);
    return world.exists(row) && world[row][63];
  endfunction

  // The way that holds the MAC, else an invalid row (way 0 first), else way 0
  function automatic rows_t placed(rows_t world, learn_t entry);
    int row0 = row_way0(entry.mac);
    int row1 = row_way1(entry.mac);
    int row = row0;
    if (!(row_live(world, row0) && world[row0][47:0] == entry.mac)) begin
      if (row_live(world, row1) && world[row1][47:0] == entry.mac)
        row = row1;
      else if (row_live(world, row0) && !row_live(world, row1))
        row = row1;
    end
    world[row] = {1'b1, 13'h0, 2'(entry.port), entry.mac};
    return world;
  endfunction

  function automatic int world_port(rows_t world, logic [47:0] mac);
    int row0 = row_way0(mac);
    int row1 = row_way1(mac);
    if (row_live(world, row0) && world[row0][47:0] == mac)
      return int'(world[row0][49:48]);
    if (row_live(world, row1) && world[row1][47:0] == mac)
      return int'(world[row1][49:48]);
    return -1;
  endfunction

  function automatic bit same_world(rows_t first, rows_t second);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[row])
      if (!second.exists(row) || second[row] != first[row])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void add_world(ref rows_t set[$], input rows_t world);
    foreach (set[i])
      if (same_world(set[i], world))
        return;
    set.push_back(world);
  endfunction

  function automatic bit must_precede(learn_t first, learn_t second);
    if (first.port == second.port)
      return first.cycle < second.cycle;
    return first.cycle + ORDER_SLACK < second.cycle;
  endfunction

  function automatic bit share_row(learn_t first, learn_t second);
    return row_way0(first.mac) == row_way0(second.mac) || row_way1(first.mac) == row_way1(second.mac);
  endfunction

  // Every slot order of the remaining learns. A learn that shares no row with the others commutes with them, so
  // it is only tried first.
  function automatic void explore(rows_t world, learn_t remaining[$], ref rows_t result[$]);
    learn_t rest[$];
    if (remaining.size() == 0) begin
      add_world(result, world);
      return;
    end
    foreach (remaining[i]) begin
      bit ready = 1'b1;
      bit alone = 1'b1;
      foreach (remaining[j])
        if (j != i) begin
          if (must_precede(remaining[j], remaining[i]))
            ready = 1'b0;
          if (share_row(remaining[j], remaining[i]))
            alone = 1'b0;
        end
      if (ready) begin
        rest = remaining;
        rest.delete(i);
        explore(placed(world, remaining[i]), rest, result);
        if (remaining[i].maybe)
          explore(world, rest, result);
        if (remaining[i].walk) begin
          rows_t moved = world;
          moved[row_way1(remaining[i].mac)] = {1'b1, 13'h0, 2'(remaining[i].port), remaining[i].mac};
          explore(moved, rest, result);
        end
        if (alone || result.size() > WORLD_LIMIT)
          return;
      end
    end
  endfunction

  function automatic bit group_known(int row);
    return group_of.exists(row) && groups.exists(group_of[row]);
  endfunction

  // The group of both rows of an address, made or merged as needed
  function automatic int join_rows(logic [47:0] mac);
    int rows[2];
    int found[$];
    rows_t empty;
    row_group merged = new();
    rows[0] = row_way0(mac);
    rows[1] = row_way1(mac);
    foreach (rows[r])
      if (group_known(rows[r]) && !(group_of[rows[r]] inside {found}))
        found.push_back(group_of[rows[r]]);
    if (found.size() == 1 && group_known(rows[0]) && group_known(rows[1]))
      return found[0];

    merged.settled.push_back(empty);
    foreach (found[g]) begin
      row_group part = groups[found[g]];
      rows_t product[$];
      foreach (merged.settled[i])
        foreach (part.settled[j]) begin
          rows_t world = merged.settled[i];
          rows_t addition = part.settled[j];
          foreach (addition[row])
            world[row] = addition[row];
          product.push_back(world);
        end
      merged.settled = product;
      foreach (part.rows[i])
        merged.rows.push_back(part.rows[i]);
      groups.delete(found[g]);
    end
    foreach (rows[r])
      if (!(rows[r] inside {merged.rows}))
        merged.rows.push_back(rows[r]);
    merged.current = merged.settled;
    groups[group_count] = merged;
    foreach (merged.rows[i])
      group_of[merged.rows[i]] = group_count;
    group_count++;
    return group_count - 1;
  endfunction

  // Port of the address in every world of its group, -1 where it has no row, -2 where the worlds differ
  function automatic int address_port(logic [47:0] mac);
    int row = row_way0(mac);
    int port;
    row_group group;
    if (!group_known(row))
      return -1;
    group = groups[group_of[row]];
    port = world_port(group.current[0], mac);
    foreach (group.current[w])
      if (world_port(group.current[w], mac) != port)
        return -2;
    return port;
  endfunction

  // Lookups follow the worlds: an address in some worlds only may hit or miss, one in none has lost its row
  function automatic void settle_address(logic [47:0] mac, longint cycle);
    int port = address_port(mac);
    if (ways_lost || port == -2)
      stale[mac] = 1'b1;
    else if (port == -1 && learned_port.exists(mac)) begin
      learned_previous[mac] = learned_port[mac];
      evicted_cycle[mac] = cycle;
      learned_port.delete(mac);
    end
  endfunction

  function automatic void note_group(ref logic [47:0] addresses[$], input row_group group);
    foreach (group.current[w])
      foreach (group.rows[r])
        if (row_live(group.current[w], group.rows[r]))
          addresses.push_back(group.current[w][group.rows[r]][47:0]);
  endfunction

  // Learns close while no later source can come before them, and the rest are tried in every slot order
  function automatic void update_ways(longint newest);
    learn_t closing[$];
    int touched[$];
    logic [47:0] addresses[$];
    int count = open_learns.size();
    while (count > 0 && !(open_learns[count - 1].cycle + ORDER_SLACK < newest
                          && (count == open_learns.size()
                              || open_learns[count].cycle > open_learns[count - 1].cycle + ORDER_SLACK)))
      count--;
    for (int i = 0; i < count; i++)
      closing.push_back(open_learns.pop_front());
    foreach (closing[i])
      if (!(group_of[row_way0(closing[i].mac)] inside {touched}))
        touched.push_back(group_of[row_way0(closing[i].mac)]);
    foreach (open_learns[i])
      if (!(group_of[row_way0(open_learns[i].mac)] inside {touched}))
        touched.push_back(group_of[row_way0(open_learns[i].mac)]);

    foreach (touched[t]) begin
      row_group group = groups[touched[t]];
      learn_t closed_here[$];
      learn_t open_here[$];
      rows_t next[$];
      note_group(addresses, group);
      foreach (closing[i])
        if (group_of[row_way0(closing[i].mac)] == touched[t])
          closed_here.push_back(closing[i]);
      foreach (open_learns[i])
        if (group_of[row_way0(open_learns[i].mac)] == touched[t])
          open_here.push_back(open_learns[i]);
      if (closed_here.size() != 0) begin
        foreach (group.settled[w])
          explore(group.settled[w], closed_here, next);
        group.settled = next;
        next = {};
      end
      foreach (group.settled[w])
        explore(group.settled[w], open_here, next);
      group.current = next;
      if (group.current.size() > WORLD_LIMIT || group.settled.size() > WORLD_LIMIT)
        ways_lost = 1'b1;
      note_group(addresses, group);
    end
    foreach (closing[i])
      addresses.push_back(closing[i].mac);
    foreach (open_learns[i])
      addresses.push_back(open_learns[i].mac);

    if (ways_lost) begin
      $display("note: forwarding model lost the table order at cycle %0d, learns are unsure until a flush", newest);
      clear_ways();
      ways_lost = 1'b1;
      foreach (learned_port[mac])
        stale[mac] = 1'b1;
    end
    foreach (addresses[i])
      settle_address(addresses[i], newest);
  endfunction

  function automatic void clear_ways();
    groups.delete();
    group_of.delete();
    open_learns = {};
    ways_lost = 1'b0;
  endfunction

  // Source address complete at word 2: the learn joins the ways in slot order
  function automatic void source(int port, frame_t words, longint first_cycle, longint cycle, int after_reset);
    logic [47:0] mac = frame_source(words);
    bit uncertain = first_cycle <= uncertain_until;
    learn_t entry;
    if (ways_lost || after_reset == 2 || is_multicast(mac) || (port != PORT_HOST && blocked[port] && !uncertain))
      return;
    entry.mac = mac;
    entry.port = port;
    entry.cycle = cycle;
    entry.walk = first_cycle <= learn_unsure_until;
    entry.maybe = uncertain || after_reset == 1 || word_last(words[2]) || entry.walk
               || first_cycle <= short_end_cycle[port] + 16;
    void'(join_rows(mac));
    open_learns.push_back(entry);
    update_ways(cycle);
  endfunction

  // True when no world has a live entry in either row of the address
  function automatic bit rows_empty(logic [47:0] mac);
    int rows[2];
    rows[0] = row_way0(mac);
    rows[1] = row_way1(mac);
    if (ways_lost)
      return 1'b0;
    foreach (rows[r])
      if (group_known(rows[r]))
        foreach (groups[group_of[rows[r]]].current[w])
          if (row_live(groups[group_of[rows[r]]].current[w], rows[r]))
            return 1'b0;
    return 1'b1;
  endfunction

  // Forwarding decision at word 4: learning, blocking and the destination mask
  function automatic void header(int port, frame_t words, longint cycle, int after_reset);
    decision_t decision;
    logic [47:0] destination = frame_destination(words);
    logic [47:0] source = frame_source(words);
    bit uncertain = cycle <= uncertain_until;
    bit after_short = cycle <= short_end_cycle[port] + 16;
    bit dlr = frame_ethertype(words) == ETHERTYPE_DLR;
    bit [2:0] flood;
    bit [2:0] unicast;
    bit [2:0] previous;
    bit known;

    decision.cycle = cycle;
    decision.drop = (after_reset == 2);
    decision.optional = (after_reset == 1) || uncertain || after_short;
    decision.sure = 3'b000;
    decision.maybe = 3'b000;
    if (decision.drop) begin
      decisions[port].push_back(decision);
      return;
    end

    if (port != PORT_HOST && blocked[port]) begin
      if (!dlr && !uncertain)
        decision.drop = 1'b1;
      if (uncertain)
        stale[source] = 1'b1;
    end else if (words.size() < 5 || uncertain || after_short) begin
      stale[source] = 1'b1;
      if (learned_port.exists(source))
        learned_port.delete(source);
    end else begin
      learn(port, source, cycle);
      settle_address(source, cycle);
    end

    for (int e = 0; e < 3; e++)
      flood[e] = (e != port) && (e == PORT_HOST || !blocked[e]);
    known = !is_multicast(destination) && learned_port.exists(destination);
    unicast = 3'b000;
    if (known && learned_port[destination] != port && (learned_port[destination] == PORT_HOST
                                                        || !blocked[learned_port[destination]]))
      unicast[learned_port[destination]] = 1'b1;

    // A recent move or a lost row may not be seen yet, so the old entry's answer is allowed too
    if (is_multicast(destination) || (!known && !stale.exists(destination))) begin
      decision.sure = flood;
      if (!is_multicast(destination) && evicted_cycle.exists(destination) && learned_previous[destination] >= 0
          && evicted_cycle[destination] + learn_slack >= cycle) begin
        decision.sure = flood & (3'b001 << learned_previous[destination]);
        decision.maybe = flood & ~decision.sure;
      end
    end else if (stale.exists(destination)) begin
      decision.maybe = flood | unicast;
    end else if (learned_cycle[destination] + learn_slack >= cycle) begin
      previous = flood;
      if (learned_previous.exists(destination) && learned_previous[destination] >= 0)
        previous = 3'b000 | (flood & (3'b001 << learned_previous[destination]));
      decision.sure = previous & unicast;
      decision.maybe = (previous | unicast) & ~decision.sure;
    end else begin
      decision.sure = unicast;
    end
    if (uncertain) begin
      for (int e = 0; e < 3; e++)
        if (e != port)
          decision.maybe[e] = 1'b1;
      decision.sure = 3'b000;
    end
    decisions[port].push_back(decision);
  endfunction

  // INGRESS
  // after_reset: 0 normal, 1 completed during a reset, 2 first frame after a reset (discarded)
  function automatic void ingress(int port, frame_t frame, longint first_cycle, longint id_cycle,
                                  longint last_cycle, int after_reset);
    decision_t decision;
    bit optional;
    if (decisions[port].size() == 0) begin
      fail($sformatf("%s ingress: frame without a decision at cycle %0d", source_name(port), last_cycle));
      return;
    end
    decision = decisions[port].pop_front();
    optional = decision.optional || after_reset == 1;
    if (after_reset == 2 || decision.drop) begin
      other_drops++;
      return;
    end

    // A frame under 15 words may be dropped or forwarded, and the next one may lose its lookup
    if (frame.size() < MIN_FRAME_WORDS) begin
      short_end_cycle[port] = last_cycle;
      optional = 1'b1;
    end

    if (port != PORT_HOST) begin
      if (frame_ethertype(frame) == ETHERTYPE_DLR) begin
        if (frame_source(frame) == own_mac && frame_field(frame, 4)[31:24] == 8'h01)
          return;
        expect_frame(port == PORT_RING0 ? PORT_RING1 : PORT_RING0, port, frame, optional, first_cycle);
        return;
      end
      if (is_class1(frame, own_mac)) begin
        if (frame.size() >= MIN_FRAME_WORDS)
          class1(port, frame, id_cycle, last_cycle, optional);
        return;
      end
      if (frame_destination(frame) == own_mac) begin
        expect_frame(PORT_HOST, port, frame, optional, first_cycle);
        return;
      end
    end

    for (int e = 0; e < 3; e++)
      if (decision.sure[e] || decision.maybe[e])
        expect_frame(e, port, frame, optional || decision.maybe[e], first_cycle);
  endfunction

  // CONNECTION FILTER
  function automatic bit sequence_advances(logic [31:0] sequence_number, logic [31:0] previous);
    logic [31:0] difference = sequence_number - previous;
    return difference != 0 && !difference[31];
  endfunction

  function automatic int find_connection(logic [31:0] id);
    for (int i = 0; i < 64; i++)
      if (connection_valid[i] && connection_id[i] == id)
        return i;
    return -1;
  endfunction

  function automatic void class1(int port, frame_t frame, longint id_cycle, longint last_cycle, bit optional);
    logic [31:0] id = frame_field(frame, 12);
    logic [31:0] sequence_number = byte_swap(frame_field(frame, 13));
    int index = find_connection(id);
    bit overlap;
    bit possible;
    int key;

    for (int i = 0; i < 64; i++)
      if (table_end_cycle[i] >= 0 && id_cycle <= table_end_cycle[i] && last_cycle >= table_start_cycle[i]
          && id_cycle >= table_start_cycle[i] - 400) begin
        // admitted around a table write of an entry: cancelled, or decided on either entry
        if (id_cycle < table_start_cycle[i] && last_cycle > table_end_cycle[i] && connection_id[i] == id) begin
          class1_dropped++;
          return;
        end
        if (connection_id[i] == id || index == i)
          optional = 1'b1;
      end

    if (!filter_enable || index < 0) begin
      class1_dropped++;
      filter_refused++;
      return;
    end

    overlap = frame_port[index] >= 0 && frame_port[index] != port
           && frame_id_cycle[index] <= last_cycle && frame_end_cycle[index] >= id_cycle;
    if (overlap && frame_version[index] >= 0)
      version_required[index * 65536 + frame_version[index]] = 1'b0;

    if (overlap && frame_end_cycle[index] >= id_cycle && frame_id_cycle[index] <= id_cycle)
      filter_refused++;
    if (!overlap && !connection_fresh[index] && !sequence_advances(sequence_number, connection_sequence[index])) begin
      class1_dropped++;
      filter_refused++;
      return;
    end

    frame_port[index] = port;
    frame_id_cycle[index] = id_cycle;
    frame_end_cycle[index] = last_cycle;
    frame_version[index] = -1;
    if (frame_bad(frame)) begin
      class1_dropped++;
      return;
    end

    connection_fresh[index] = 1'b0;
    connection_sequence[index] = sequence_number;
    commit_cycle[index] = last_cycle;
    if (frame.size() - 15 - (frame_tagged(frame) ? 1 : 0) > 2 * slot_words) begin
      class1_dropped++;
      bank_drops++;
      return;
    end
    possible = optional || overlap || reads_active[index] > 0 || read_end_cycle[index] + swap_slack >= id_cycle - 20;
    key = index * 65536 + version_count[index];
    versions[key] = class1_bank_words(frame);
    version_required[key] = !possible;
    version_cycle[key] = last_cycle;
    frame_version[index] = version_count[index];
    version_count[index]++;
    class1_accepted++;
  endfunction

  function automatic void table_connection(int index, logic [63:0] entry, longint start_cycle, longint end_cycle);
    table_start_cycle[index] = start_cycle;
    table_end_cycle[index] = end_cycle;
    connection_valid[index] = entry[63];
    connection_id[index] = entry[31:0];
    connection_timeout[index] = int'(entry[55:32]);
    connection_fresh[index] = 1'b1;
    frame_port[index] = -1;
    frame_version[index] = -1;
    for (int v = 0; v < version_count[index]; v++)
      version_required[index * 65536 + v] = 1'b0;
    version_floor[index] = version_count[index];
    version_returned[index] = -1;
  endfunction

  // APPLICATION READS
  function automatic void read_started(int index);
    reads_active[index]++;
  endfunction

  function automatic void read_check(int index, qframe_t response, longint issue_cycle, longint end_cycle);
    int floor = -1;
    int length;
    int match = -1;
    logic [63:0] header;
    reads_active[index]--;
    read_end_cycle[index] = end_cycle;

    if (response.size() < 2) begin
      fail($sformatf("app read %0d: response of %0d words at cycle %0d", index, response.size(), end_cycle));
      return;
    end
    header = response[0];
    length = int'(header[15:0]);
    if (header[63:60] != 4'h2 || header[53:48] != 6'(index))
      fail($sformatf("app read %0d: header %016h at cycle %0d", index, header, end_cycle));
    if (response[response.size() - 1] != APP_TRAILER)
      fail($sformatf("app read %0d: trailer %016h at cycle %0d", index, response[response.size() - 1], end_cycle));
    if (response.size() != length + 2)
      fail($sformatf("app read %0d: %0d data words for length %0d at cycle %0d", index, response.size() - 2, length,
                     end_cycle));

    for (int v = version_floor[index]; v < version_count[index]; v++) begin
      int key = index * 65536 + v;
      if (version_required[key] && version_cycle[key] + swap_slack < issue_cycle)
        floor = v;
    end

    if (header[59:56] == 4'h1) begin
      if (floor >= 0)
        fail($sformatf("app read %0d: no data, but frame %0d was accepted at cycle %0d", index, floor,
                       version_cycle[index * 65536 + floor]));
      return;
    end
    if (header[59:56] != 4'h0) begin
      fail($sformatf("app read %0d: status %0h at cycle %0d", index, header[59:56], end_cycle));
      return;
    end

    for (int v = version_count[index] - 1; v >= version_floor[index] && v >= floor && match < 0; v--) begin
      int key = index * 65536 + v;
      qframe_t words = versions[key];
      bit same = (words.size() == response.size() - 2);
      for (int w = 0; same && w < words.size(); w++)
        if (words[w] != response[w + 1])
          same = 1'b0;
      if (same)
        match = v;
    end

    if (match < 0)
      fail($sformatf("app read %0d: data matches no accepted frame from number %0d on (%0d accepted) at cycle %0d",
                     index, floor, version_count[index], end_cycle));
    else if (match < version_returned[index])
      fail($sformatf("app read %0d: returned frame %0d after frame %0d at cycle %0d", index, match,
                     version_returned[index], end_cycle));
    else
      version_returned[index] = match;
  endfunction

  // PRODUCER
  logic [31:0] template_word[256];
  bit producer_enabled[64];
  longint producer_stop_cycle[64];             // frames begun before the row was disabled may still arrive
  int producer_rpi[64];
  longint producer_start_cycle[64];
  logic [31:0] producer_encap[64];              // encapsulation sequence_number of the next new frame
  logic [15:0] producer_cip[64];
  bit producer_cip_known[64];
  int producer_frames[64];
  longint producer_frame_cycle[64];
  longint producer_longest_gap[64];
  longint producer_cycles[int];                // first word of each new frame, by index * 65536 + number
  frame_t producer_previous[int];               // last frame of each connection, keyed by index
  bit [1:0] producer_copy_ports[64];
  qframe_t inputs[int];                         // application writes, keyed by index * 65536 + number
  longint input_cycle[int];
  int input_count[64];
  int input_used[64];
  real cycles_per_us = 133.333;

  function automatic void template_write(int address, logic [31:0] value);
    template_word[address] = value;
  endfunction

  function automatic void producer_write(int index, logic [63:0] entry, longint cycle);
    if (producer_enabled[index] && entry[23:0] == 0)
      producer_stop_cycle[index] = cycle;
    producer_enabled[index] = entry[23:0] != 0;
    producer_rpi[index] = int'(entry[23:0]);
    producer_start_cycle[index] = cycle;
    producer_encap[index] = template_word[16 + 5 * index + 4];
    producer_cip_known[index] = 1'b0;
    producer_frames[index] = 0;
    producer_frame_cycle[index] = cycle;
    producer_longest_gap[index] = 0;
    producer_copy_ports[index] = 2'b00;
    if (producer_previous.exists(index))
      producer_previous.delete(index);
  endfunction

  function automatic void input_write(int index, qframe_t words, longint cycle);
    int key = index * 65536 + input_count[index];
    if (words.size() == 0 || words.size() > slot_words || index >= CONN_COUNT)
      return;
    inputs[key] = words;
    input_cycle[key] = cycle;
    input_count[index]++;
  endfunction

  function automatic logic [15:0] ones_sum(logic [15:0] value[$]);
    logic [31:0] sum = 0;
    foreach (value[i])
      sum += value[i];
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic int producer_data_bytes(int index);
    return int'(template_word[16 + 5 * index + 1][26:16]);
  endfunction

  // Frame that the templates and one input write give. The CIP count and data item length come from the frame
  // seen, since their byte order is checked apart.
  function automatic frame_t producer_expected(int index, qframe_t bank, frame_t seen, logic [31:0] encap);
    int slot = 16 + 5 * index;
    logic [47:0] destination = {template_word[slot], template_word[slot + 1][15:0]};
    logic [47:0] source = {template_word[0][15:0], template_word[1]};
    int data_bytes = producer_data_bytes(index);
    int ip_bytes = 48 + data_bytes;
    int udp_bytes = 28 + data_bytes;
    logic [31:0] data[$];
    logic [7:0] bytes[$];
    logic [15:0] header[$];
    int total;
    put_header(data, destination, source);
    data.push_back(template_word[2]);
    data.push_back(template_word[3]);
    data.push_back({ip_bytes[15:0], template_word[4][15:0]});
    data.push_back(template_word[5]);
    data.push_back({16'h0, template_word[6][31:16]});
    data.push_back({template_word[6][15:0], template_word[slot + 2][31:16]});
    data.push_back({template_word[slot + 2][15:0], template_word[7][31:16]});
    data.push_back({template_word[7][15:0], udp_bytes[15:0]});
    data.push_back({16'h0, template_word[8][15:0]});
    data.push_back(template_word[9]);
    data.push_back(template_word[slot + 3]);
    data.push_back(byte_swap(encap));
    data.push_back({template_word[10][31:16], seen.size() > 15 ? word_data(seen[15])[15:0] : 16'h0});
    header = {data[4][15:0], data[5][31:16], data[5][15:0], data[6][31:16], data[6][15:0], 16'h0,
              data[7][15:0], data[8][31:16], data[8][15:0], data[9][31:16]};
    data[7][31:16] = ones_sum(header);
    bytes.push_back(seen.size() > 16 ? word_data(seen[16])[31:24] : 8'h0);
    bytes.push_back(seen.size() > 16 ? word_data(seen[16])[23:16] : 8'h0);
    for (int j = 0; j < data_bytes; j++)
      bytes.push_back(j / 8 < bank.size() ? bank[j / 8][63 - 8 * (j % 8) -: 8] : 8'h00);
    for (int i = 0; i < bytes.size(); i += 4) begin
      logic [31:0] value = 32'h0;
      for (int b = 0; b < 4; b++)
        if (i + b < bytes.size())
          value[31 - 8 * b -: 8] = bytes[i + b];
      data.push_back(value);
    end
    total = 64 + bytes.size();
    return frame_from_data(data, (total % 4 == 0) ? 4 : total % 4, 1'b0);
  endfunction

  function automatic void producer_frame(int port, frame_t frame, longint cycle);
    logic [31:0] id = frame_field(frame, 12);
    logic [31:0] encap = byte_swap(frame_field(frame, 13));
    logic [15:0] item_length;
    int index = -1;
    int match = -1;
    int floor = -1;
    frame_t expected;
    logic [15:0] cip;
    int due_rows;

    for (int i = 0; i < 64 && index < 0; i++)
      if ((producer_enabled[i] || cycle < producer_stop_cycle[i] + 4000) && template_word[16 + 5 * i + 3] == id)
        index = i;
    if (index < 0) begin
      fail($sformatf("%s egress: producer frame for unknown connection %08h at cycle %0d", source_name(port), id, cycle));
      return;
    end
    cip = frame.size() > 16 ? half_swap(word_data(frame[16])[31:16]) : 16'h0;
    item_length = frame.size() > 15 ? word_data(frame[15])[15:0] : 16'h0;
    if (!frame_tagged(frame))
      fail($sformatf("%s egress: producer frame without the VLAN tag at cycle %0d", source_name(port), cycle));
    if (item_length != half_swap(16'(2 + producer_data_bytes(index))) && item_length != 16'(2 + producer_data_bytes(index)))
      fail($sformatf("%s egress: producer frame %0d data item length %04h for %0d data bytes at cycle %0d",
                     source_name(port), index, item_length, producer_data_bytes(index), cycle));

    // second copy of a flooded frame
    if (producer_previous.exists(index) && producer_copy_ports[index] != 2'b11 && !producer_copy_ports[index][port]
        && byte_swap(frame_field(producer_previous[index], 13)) == encap) begin
      if (first_mismatch(producer_previous[index], frame) >= 0)
        fail($sformatf("%s egress: copy of producer frame %0d differs at word %0d at cycle %0d", source_name(port),
                       index, first_mismatch(producer_previous[index], frame), cycle));
      producer_copy_ports[index][port] = 1'b1;
      return;
    end

    if (encap != producer_encap[index])
      fail($sformatf("%s egress: producer frame %0d encapsulation sequence_number %08h, expected %08h at cycle %0d",
                     source_name(port), index, encap, producer_encap[index], cycle));
    if (producer_cip_known[index] && cip != producer_cip[index] + 16'd1
        && half_swap(cip) != half_swap(producer_cip[index]) + 16'd1)
      fail($sformatf("%s egress: producer frame %0d CIP count %04h after %04h at cycle %0d", source_name(port), index,
                     cip, producer_cip[index], cycle));

    // The bank is pinned at most 1,000 cycles per due connection before a copy's first word
    due_rows = 0;
    for (int i = 0; i < 64; i++)
      due_rows += producer_enabled[i];
    for (int v = 0; v < input_count[index]; v++)
      if (input_cycle[index * 65536 + v] + swap_slack < cycle - 1000 * due_rows)
        floor = v;
    for (int v = input_count[index] - 1; v >= 0 && v >= floor && match < 0; v--) begin
      qframe_t bank = inputs[index * 65536 + v];
      expected = producer_expected(index, bank, frame, encap);
      if (first_mismatch(expected, frame) < 0)
        match = v;
    end
    // Before its first stored write a connection sends zero data
    if (match < 0 && floor < 0) begin
      qframe_t empty;
      expected = producer_expected(index, empty, frame, encap);
      if (first_mismatch(expected, frame) < 0)
        match = input_used[index] < 0 ? -1 : -2;
      else
        match = -3;
    end else if (match < 0)
      match = -3;
    if (match == -3) begin
      qframe_t bank;
      if (input_count[index] != 0)
        bank = inputs[index * 65536 + input_count[index] - 1];
      expected = producer_expected(index, bank, frame, encap);
      fail($sformatf("%s egress: producer frame %0d matches no input write from number %0d at cycle %0d, newest differs at word %0d: %08h for %08h",
                     source_name(port), index, floor, cycle, first_mismatch(expected, frame),
                     first_mismatch(expected, frame) < frame.size() ? word_data(frame[first_mismatch(expected, frame)]) : 0,
                     first_mismatch(expected, frame) < expected.size() ? word_data(expected[first_mismatch(expected, frame)]) : 0));
    end else if (match == -2)
      fail($sformatf("%s egress: producer frame %0d sent zero data after a stored write at cycle %0d",
                     source_name(port), index, cycle));
    else if (match < input_used[index])
      fail($sformatf("%s egress: producer frame %0d sent input write %0d after %0d at cycle %0d", source_name(port),
                     index, match, input_used[index], cycle));
    else if (match >= 0)
      input_used[index] = match;

    producer_cycles[index * 65536 + producer_frames[index]] = cycle;
    if (producer_frames[index] != 0 && cycle - producer_frame_cycle[index] > producer_longest_gap[index])
      producer_longest_gap[index] = cycle - producer_frame_cycle[index];
    producer_frame_cycle[index] = cycle;
    producer_frames[index]++;
    producer_encap[index] = encap + 1;
    producer_cip[index] = cip;
    producer_cip_known[index] = 1'b1;
    producer_previous[index] = frame;
    producer_copy_ports[index] = 2'b00;
    producer_copy_ports[index][port] = 1'b1;
  endfunction

  // BEACONS
  longint beacon_cycle[2] = '{-1, -1};
  longint beacon_shortest[2] = '{1000000000, 1000000000};
  longint beacon_longest[2] = '{0, 0};
  frame_t beacon_last[2];

  // Beacon content, checked when beacon_interval is set
  int beacon_interval = 0;
  int beacon_timeout = 0;
  int beacon_state = 0;                        // ring state byte expected, 0 while it may change
  logic [31:0] beacon_sequence[2] = '{32'h0, 32'h0};
  bit beacon_sequence_known[2] = '{1'b0, 1'b0};

  // SUPERVISOR PRECEDENCE
  // Each beacon builder takes the core's value when it builds word 6. After a write, the one sequence ID under
  // way may therefore carry the old value on one port and the new one on the other, and later IDs carry the new
  // value on both.
  logic [7:0] precedence = 8'h00;
  logic [7:0] precedence_before = 8'h00;
  longint precedence_start = -1;               // cycles in which a write may reach the core
  longint precedence_end = -1;
  longint precedence_loose = -1;               // the sequence ID that may carry either value
  bit precedence_either = 1'b0;                // every sequence ID may carry either value
  logic [7:0] beacon_precedence[2] = '{8'h00, 8'h00};

  // A beacon sent on one port only is under way on the other
  function automatic void precedence_write_start(logic [7:0] value, longint cycle);
    precedence_before = precedence;
    precedence = value;
    precedence_start = cycle;
    precedence_end = 64'h7FFF_FFFF_FFFF_FFFF;
    precedence_loose = -1;
    if (beacon_sequence_known[0] && beacon_sequence_known[1] && beacon_sequence[0] != beacon_sequence[1])
      precedence_loose = beacon_sequence[0] > beacon_sequence[1] ? beacon_sequence[0] : beacon_sequence[1];
  endfunction

  function automatic void precedence_write_end(longint cycle);
    precedence_end = cycle;
  endfunction

  function automatic void beacon_layout(int port, frame_t frame, longint cycle);
    logic [31:0] sequence_id;
    logic [7:0] state;
    logic [7:0] precedence_seen;
    logic [31:0] layout[15];
    if (frame.size() != 15 || word_keep(frame[14]) != 4'b1111 || word_error(frame[14])) begin
      fail($sformatf("%s egress: beacon of %0d words at cycle %0d", source_name(port), frame.size(), cycle));
      return;
    end
    sequence_id = {word_data(frame[5])[15:0], word_data(frame[6])[31:16]};
    state = word_data(frame[6])[15:8];
    precedence_seen = word_data(frame[6])[7:0];
    layout = '{32'h0121_6C00, {16'h0001, own_mac[47:32]}, own_mac[31:0], 32'h80E1_0201,
               {8'h01, 8'(port + 1), 16'h0000}, {16'h0000, sequence_id[31:16]},
               {sequence_id[15:0], state, precedence_seen}, 32'(beacon_interval), 32'(beacon_timeout),
               32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int w = 0; w < 15; w++)
      if (word_data(frame[w]) != layout[w]) begin
        fail($sformatf("%s egress: beacon word %0d is %08h, expected %08h at cycle %0d", source_name(port), w,
                       word_data(frame[w]), layout[w], cycle));
        break;
      end
    if (!(state inside {8'h01, 8'h02}) || (beacon_state != 0 && state != 8'(beacon_state)))
      fail($sformatf("%s egress: beacon ring state %02h, expected %02h at cycle %0d", source_name(port), state,
                     beacon_state, cycle));
    if (beacon_sequence_known[port] && sequence_id != beacon_sequence[port] + 1)
      fail($sformatf("%s egress: beacon sequence %0d after %0d at cycle %0d", source_name(port), sequence_id,
                     beacon_sequence[port], cycle));
    if (beacon_sequence_known[1 - port] && sequence_id != beacon_sequence[1 - port]
        && sequence_id != beacon_sequence[1 - port] + 1)
      fail($sformatf("%s egress: beacon sequence %0d while the other port sent %0d at cycle %0d", source_name(port),
                     sequence_id, beacon_sequence[1 - port], cycle));

    // The first beacon that may have met a write names the loose sequence ID, if no port had named it yet
    if (precedence_start >= 0 && cycle <= precedence_end && precedence_loose < 0)
      precedence_loose = sequence_id;
    if (precedence_seen != precedence
        && !(precedence_seen == precedence_before && (precedence_loose == sequence_id || precedence_either)))
      fail($sformatf("%s egress: beacon %0d carries precedence %02h, expected %02h at cycle %0d", source_name(port),
                     sequence_id, precedence_seen, precedence, cycle));
    beacon_precedence[port] = precedence_seen;
    beacon_sequence[port] = sequence_id;
    beacon_sequence_known[port] = 1'b1;
  endfunction

  function automatic void beacon_frame(int port, frame_t frame, longint cycle);
    if (beacon_interval != 0)
      beacon_layout(port, frame, cycle);
    if (frame.size() < MIN_FRAME_WORDS)
      fail($sformatf("%s egress: beacon of %0d words at cycle %0d", source_name(port), frame.size(), cycle));
    if (!is_multicast(frame_destination(frame)))
      fail($sformatf("%s egress: beacon to %012h at cycle %0d", source_name(port), frame_destination(frame), cycle));
    if (beacon_cycle[port] >= 0) begin
      longint gap = cycle - beacon_cycle[port];
      if (gap < beacon_shortest[port])
        beacon_shortest[port] = gap;
      if (gap > beacon_longest[port])
        beacon_longest[port] = gap;
    end
    beacon_cycle[port] = cycle;
    beacon_last[port] = frame;
  endfunction

  // EGRESS SCOREBOARD
  // First expected frame of one source that matches; required frames that it overtakes are reported as lost
  function automatic int match_source(int egress, int source, frame_t frame);
    int key = egress * 8 + source;
    if (!expected.exists(key))
      return -1;
    foreach (expected[key][i])
      if (first_mismatch(expected[key][i].words, frame) < 0)
        return i;
    return -1;
  endfunction

  function automatic void egress(int port, frame_t frame, longint cycle);
    int key;
    int best_source = -1;
    int best_index = -1;

    if (frame.size() != 0 && is_abort_word(frame[frame.size() - 1])) begin
      aborts_seen[port]++;
      if (!abort_allowed[port])
        fail($sformatf("%s egress: unexpected abort after %0d words at cycle %0d", source_name(port),
                       frame.size() - 1, cycle));
      abort_allowed[port] = 1'b0;
      abort_required[port] = 1'b0;
      return;
    end
    if (abort_required[port]) begin
      fail($sformatf("%s egress: first frame after reset is not the abort word at cycle %0d", source_name(port), cycle));
      abort_required[port] = 1'b0;
    end
    abort_allowed[port] = 1'b0;

    if (frame_ethertype(frame) == ETHERTYPE_DLR && frame_source(frame) == own_mac && port != PORT_HOST) begin
      beacons_seen[port]++;
      beacon_frame(port, frame, cycle);
      return;
    end
    if (frame_source(frame) == own_mac && port != PORT_HOST && frame_ethertype(frame) == ETHERTYPE_IP
        && frame_field(frame, 9)[31:16] == CLASS1_UDP_PORT) begin
      producer_seen[port]++;
      if (check_producer)
        producer_frame(port, frame, cycle);
      return;
    end

    for (int s = 0; s < 3; s++) begin
      int index = match_source(port, s, frame);
      if (index >= 0 && (best_source < 0 || expected[port * 8 + s][index].cycle < expected[port * 8 + best_source][best_index].cycle)) begin
        best_source = s;
        best_index = index;
      end
    end

    if (best_source < 0) begin
      string heads = "";
      for (int s = 0; s < 3; s++) begin
        key = port * 8 + s;
        if (expected.exists(key) && expected[key].size() != 0)
          heads = {heads, $sformatf("\n  %s head: %s, first difference at word %0d", source_name(s),
                                    frame_text(expected[key][0].words), first_mismatch(expected[key][0].words, frame))};
      end
      fail($sformatf("%s egress: frame matches no expected frame at cycle %0d: %s%s", source_name(port), cycle,
                     frame_text(frame), heads));
      return;
    end

    key = port * 8 + best_source;
    if (latency_limit != 0 && cycle - expected[key][best_index].cycle > latency_limit)
      fail($sformatf("%s egress: first word %0d cycles after the ingress first word at cycle %0d", source_name(port),
                     cycle - expected[key][best_index].cycle, cycle));
    if (port == PORT_HOST)
      host_order.push_back(best_source);
    for (int i = 0; i < best_index; i++) begin
      expected_t lost = expected[key].pop_front();
      if (lost.optional)
        delivered_optional_skipped++;
      else begin
        expected_count--;
        fail($sformatf("%s egress: frame from %s that entered at cycle %0d is lost or out of order (%s), a later one left at cycle %0d",
                       source_name(port), source_name(best_source), lost.cycle, frame_text(lost.words), cycle));
      end
    end
    if (!expected[key][0].optional)
      expected_count--;
    void'(expected[key].pop_front());
    delivered[port]++;
  endfunction

  // Frames still owed. A report also forgets them, so that each is reported once.
  function automatic int outstanding(bit report);
    int count = 0;
    foreach (expected[key]) begin
      foreach (expected[key][i])
        if (!expected[key][i].optional) begin
          count++;
          if (report && count <= 5)
            fail($sformatf("%s egress: missing frame from %s, entered at cycle %0d: %s", source_name(key / 8),
                           source_name(key % 8), expected[key][i].cycle, frame_text(expected[key][i].words)));
        end
      if (report)
        expected[key] = {};
    end
    if (report)
      expected_count = 0;
    return count;
  endfunction

  function automatic void forget_optional();
    foreach (expected[key]) begin
      expected_t kept[$];
      foreach (expected[key][i])
        if (!expected[key][i].optional)
          kept.push_back(expected[key][i]);
      expected[key] = kept;
    end
  endfunction

  // RESET AND FLUSH
  function automatic void flush_table();
    foreach (learned_port[mac])
      stale[mac] = 1'b1;
    learned_port.delete();
    learned_cycle.delete();
    evicted_cycle.delete();
    clear_ways();
  endfunction

  function automatic void core_reset();
    foreach (expected[key])
      foreach (expected[key][i])
        if (!expected[key][i].optional) begin
          expected[key][i].optional = 1'b1;
          expected_count--;
        end
    flush_table();
    for (int p = 0; p < 3; p++) begin
      abort_allowed[p] = 1'b1;
      abort_required[p] = 1'b1;
    end
    blocked = 2'b00;
    precedence_start = -1;
    precedence_loose = -1;
    for (int i = 0; i < 64; i++) begin
      connection_valid[i] = 1'b0;
      frame_port[i] = -1;
      frame_version[i] = -1;
      version_count[i] = 0;
      version_returned[i] = -1;
      reads_active[i] = 0;
      producer_enabled[i] = 1'b0;
    end
    versions.delete();
    version_required.delete();
    version_cycle.delete();
  endfunction

endmodule
