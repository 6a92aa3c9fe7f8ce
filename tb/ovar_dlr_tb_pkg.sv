package ovar_dlr_tb_pkg;

  // STREAM WORDS
  typedef logic [37:0] word_t;                 // {error, last, keep[3:0], data[31:0]}
  typedef word_t frame_t[$];
  typedef logic [63:0] qword_t;
  typedef qword_t qframe_t[$];

  typedef struct {
    frame_t words;
    longint first_cycle;
    longint id_cycle;                          // cycle of word 12, the class 1 ID word untagged
    longint last_cycle;
    int after_reset;                           // 0 normal, 1 completed inside a reset, 2 first after a reset
  } sent_t;

  typedef struct {
    frame_t words;                             // the first five words, or the whole of a shorter frame
    longint first_cycle;
    longint source_cycle;                      // word 2 accepted
    int after_reset;
  } header_t;

  typedef struct {
    frame_t words;
    longint first_cycle;
    longint last_cycle;
  } received_t;

  typedef struct {
    qframe_t words;
    longint first_cycle;
    longint last_cycle;
  } response_t;

  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_READ = 2;
  localparam int COMMAND_OTHER = 3;

  typedef struct {
    int kind;
    int index;
    qframe_t words;
    longint cycle;                             // last word accepted
  } command_t;

  localparam int PORT_RING0 = 0;
  localparam int PORT_RING1 = 1;
  localparam int PORT_HOST = 2;
  localparam int SOURCE_PRODUCER = 3;
  localparam int SOURCE_BEACON = 4;
  localparam int SOURCE_COUNT = 5;

  localparam int MIN_FRAME_WORDS = 15;
  localparam int MAX_FRAME_WORDS = 379;
  localparam int STALL_CYCLES = 8192;
  localparam int CONN_COUNT = 24;
  localparam int SLOT_WORDS = 10;              // floor(256 / CONN_COUNT)
  localparam real CORE_RESET_MIN_NS = 165.0;
  localparam real REG_RESET_MIN_NS = 150.0;

  // ADDRESSES AND CONSTANTS
  localparam logic [47:0] BROADCAST_MAC = 48'hFFFF_FFFF_FFFF;
  localparam logic [15:0] ETHERTYPE_IP = 16'h0800;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_DLR = 16'h80E1;
  localparam logic [15:0] CLASS1_UDP_PORT = 16'd2222;
  localparam logic [7:0] REG_NODE_ID = 8'h2A;
  localparam logic [63:0] APP_TRAILER = 64'h600D_0000_0000_0000;
  localparam logic [63:0] APP_ABORT = 64'hF000_0000_0000_0000;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MAC_HI = 8'h02;
  localparam logic [7:0] REG_MAC_LO = 8'h03;
  localparam logic [7:0] REG_BEACON_INTERVAL = 8'h04;
  localparam logic [7:0] REG_BEACON_TIMEOUT = 8'h05;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h06;
  localparam logic [7:0] REG_SUPERVISOR_PRECEDENCE = 8'h07;
  localparam logic [7:0] REG_MBX_CMD = 8'h10;
  localparam logic [7:0] REG_MBX_ADDR = 8'h11;
  localparam logic [7:0] REG_MBX_WDATA_HI = 8'h12;
  localparam logic [7:0] REG_MBX_WDATA_LO = 8'h13;
  localparam logic [7:0] REG_MBX_RDATA_HI = 8'h14;
  localparam logic [7:0] REG_MBX_RDATA_LO = 8'h15;
  localparam logic [7:0] REG_MBX_STATUS = 8'h16;
  localparam logic [31:0] ID_VALUE = 32'h0DA1_0001;

  localparam int TARGET_CONNECTIONS = 0;
  localparam int TARGET_TEMPLATES = 1;
  localparam int TARGET_PRODUCER = 2;
  localparam int TARGET_STATUS = 3;

  // ERRORS
  // Errors are counted rather than stopping at the first, so that a failing run shows its pattern
  int error_count = 0;
  int error_limit = 20;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR %s", text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // WORD FIELDS
  function automatic word_t make_word(logic [31:0] data, logic [3:0] keep, logic last, logic error);
    return {error, last, keep, data};
  endfunction

  function automatic logic [31:0] word_data(word_t word);
    return word[31:0];
  endfunction

  function automatic logic [3:0] word_keep(word_t word);
    return word[35:32];
  endfunction

  function automatic logic word_last(word_t word);
    return word[36];
  endfunction

  function automatic logic word_error(word_t word);
    return word[37];
  endfunction

  function automatic bit is_abort_word(word_t word);
    return word == make_word(32'h0, 4'h0, 1'b1, 1'b1);
  endfunction

  function automatic logic [3:0] keep_for_bytes(int bytes);
    case (bytes)
      1: return 4'b1000;
      2: return 4'b1100;
      3: return 4'b1110;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] byte_swap(logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [15:0] half_swap(logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  // FRAME BUILDING
  function automatic frame_t frame_from_data(logic [31:0] data[$], int last_bytes, logic error);
    frame_t frame;
    for (int i = 0; i < data.size(); i++) begin
      bit last = (i == data.size() - 1);
      logic [31:0] value = data[i];
      logic [3:0] keep = last ? keep_for_bytes(last_bytes) : 4'b1111;
      for (int b = 0; b < 4; b++)
        if (!keep[3 - b])
          value[31 - 8 * b -: 8] = 8'h00;
      frame.push_back(make_word(value, keep, last, last ? error : 1'b0));
    end
    return frame;
  endfunction

  function automatic void put_header(ref logic [31:0] data[$], input logic [47:0] destination, input logic [47:0] source);
    data.push_back(destination[47:16]);
    data.push_back({destination[15:0], source[47:32]});
    data.push_back(source[31:0]);
  endfunction

  // Plain frame with random payload after the EtherType word
  function automatic frame_t ether_frame(logic [47:0] destination, logic [47:0] source, logic [15:0] ethertype,
                                         int words, int last_bytes, logic error, logic [31:0] tag);
    logic [31:0] data[$];
    put_header(data, destination, source);
    data.push_back({ethertype, tag[15:0]});
    data.push_back(tag);
    while (data.size() < words)
      data.push_back($urandom());
    return frame_from_data(data, last_bytes, error);
  endfunction

  function automatic frame_t vlan_frame(logic [47:0] destination, logic [47:0] source, logic [15:0] vlan_tci,
                                        int words, int last_bytes, logic error, logic [31:0] tag);
    logic [31:0] data[$];
    put_header(data, destination, source);
    data.push_back({ETHERTYPE_VLAN, vlan_tci});
    data.push_back({16'h88B5, tag[15:0]});
    data.push_back(tag);
    while (data.size() < words)
      data.push_back($urandom());
    return frame_from_data(data, last_bytes, error);
  endfunction

  // Class 1 frame: payload holds words 15 onward (CIP sequence_number count first)
  function automatic frame_t class1_frame(logic [47:0] destination, logic [47:0] source, logic [31:0] connection_id,
                                          logic [31:0] sequence_number, logic [31:0] payload[$], logic error, bit with_tag);
    logic [31:0] data[$];
    int data_bytes = 4 * payload.size();
    int udp_bytes = 8 + 2 + 12 + 4 + data_bytes;
    int ip_bytes = 20 + udp_bytes;
    put_header(data, destination, source);
    if (with_tag)
      data.push_back({ETHERTYPE_VLAN, 16'h0005});
    data.push_back({ETHERTYPE_IP, 16'h4500});
    data.push_back({ip_bytes[15:0], 16'h0000});
    data.push_back({16'h4000, 8'd64, 8'd17});
    data.push_back({16'h0000, 16'hC0A8});
    data.push_back({16'h0102, 16'hC0A8});
    data.push_back({16'h0101, CLASS1_UDP_PORT});
    data.push_back({CLASS1_UDP_PORT, udp_bytes[15:0]});
    data.push_back({16'h0000, 16'h0200});
    data.push_back({16'h0280, 16'h0800});
    data.push_back(connection_id);
    data.push_back(byte_swap(sequence_number));
    data.push_back({16'hB100, half_swap(data_bytes[15:0])});
    foreach (payload[i])
      data.push_back(payload[i]);
    return frame_from_data(data, 4, error);
  endfunction

  function automatic frame_t abort_frame();
    frame_t frame;
    frame.push_back(make_word(32'h0, 4'h0, 1'b1, 1'b1));
    return frame;
  endfunction

  // FRAME FIELDS
  function automatic logic [47:0] frame_destination(frame_t frame);
    if (frame.size() < 2)
      return 48'h0;
    return {word_data(frame[0]), word_data(frame[1])[31:16]};
  endfunction

  function automatic logic [47:0] frame_source(frame_t frame);
    if (frame.size() < 3)
      return 48'h0;
    return {word_data(frame[1])[15:0], word_data(frame[2])};
  endfunction

  function automatic bit frame_tagged(frame_t frame);
    return frame.size() > 3 && word_data(frame[3])[31:16] == ETHERTYPE_VLAN;
  endfunction

  function automatic logic [15:0] frame_ethertype(frame_t frame);
    int at = frame_tagged(frame) ? 4 : 3;
    if (frame.size() <= at)
      return 16'h0;
    return word_data(frame[at])[31:16];
  endfunction

  function automatic logic [31:0] frame_field(frame_t frame, int untagged_index);
    int at = untagged_index + (frame_tagged(frame) ? 1 : 0);
    if (frame.size() <= at)
      return 32'h0;
    return word_data(frame[at]);
  endfunction

  function automatic bit frame_bad(frame_t frame);
    return frame.size() == 0 || word_error(frame[frame.size() - 1]);
  endfunction

  function automatic bit is_multicast(logic [47:0] mac);
    return mac[40];
  endfunction

  // Class 1 test from the frame class table
  function automatic bit is_class1(frame_t frame, logic [47:0] own_mac);
    logic [31:0] ip_word;
    if (frame_destination(frame) != own_mac || frame_ethertype(frame) != ETHERTYPE_IP)
      return 1'b0;
    ip_word = frame_field(frame, 3);
    if (ip_word[15:8] != 8'h45)
      return 1'b0;
    if (frame_field(frame, 5)[7:0] != 8'd17)
      return 1'b0;
    return frame_field(frame, 9)[31:16] == CLASS1_UDP_PORT;
  endfunction

  function automatic qframe_t class1_bank_words(frame_t frame);
    qframe_t words;
    int first = 15 + (frame_tagged(frame) ? 1 : 0);
    for (int i = first; i < frame.size(); i += 2) begin
      logic [31:0] high = word_data(frame[i]);
      logic [31:0] low = (i + 1 < frame.size()) ? word_data(frame[i + 1]) : 32'h0;
      words.push_back({high, low});
    end
    return words;
  endfunction

  // COMPARISON
  // Bytes that keep marks invalid carry no data and are not compared
  function automatic bit words_match(word_t expected, word_t actual);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[31 - 8 * b -: 8] = {8{word_keep(expected)[3 - b]}};
    if (word_keep(expected) != word_keep(actual) || word_last(expected) != word_last(actual))
      return 1'b0;
    if (word_error(expected) != word_error(actual))
      return 1'b0;
    return (word_data(expected) & mask) == (word_data(actual) & mask);
  endfunction

  function automatic int first_mismatch(frame_t expected, frame_t actual);
    int count = expected.size() < actual.size() ? expected.size() : actual.size();
    for (int i = 0; i < count; i++)
      if (!words_match(expected[i], actual[i]))
        return i;
    if (expected.size() != actual.size())
      return count;
    return -1;
  endfunction

  function automatic string frame_text(frame_t frame);
    if (frame.size() < 4)
      return $sformatf("%0d words", frame.size());
    return $sformatf("%0d words dst %012h src %012h type %04h tag %08h%s", frame.size(), frame_destination(frame),
                     frame_source(frame), frame_ethertype(frame), word_data(frame[4]),
                     frame_bad(frame) ? " error" : "");
  endfunction

  function automatic string source_name(int source);
    case (source)
      PORT_RING0: return "ring0";
      PORT_RING1: return "ring1";
      PORT_HOST: return "host";
      SOURCE_PRODUCER: return "producer";
      default: return "beacon";
    endcase
  endfunction

endpackage
