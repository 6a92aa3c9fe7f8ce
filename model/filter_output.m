const
  FAULT_COMMIT_AT_DECISION : false;  -- write sequence and fresh bit at the decision
  FAULT_SWAP_DURING_READ : false;    -- swap at once, reader follows the front bit

  SEQ_COUNT : 8;
  HALF : 4;
  WORD_COUNT : 2;

type
  Port : scalarset(2);
  Conn : scalarset(2);
  Seq : 0..SEQ_COUNT-1;
  Bank : 0..1;
  Word : 0..WORD_COUNT-1;
  Lag : 0..0;

  RingState : enum { RingIdle, RingWait, RingStream };
  FilterKind : enum { Request, LastWord };
  ReplyKind : enum { Header, Data, Trailer };
  BackState : enum { BackFree, BackFill, BackFull };

  FilterMsg : record
    kind : FilterKind;
    conn : Conn;
    seq : Seq;
    good : boolean;
  end;

  ReplyMsg : record
    kind : ReplyKind;
    ready : boolean;   -- header status, false is "no data yet"
    tag : Seq;
  end;

  Pending : record
    valid : boolean;
    conn : Conn;
    seq : Seq;
  end;

  Ring : record
    state : RingState;
    conn : Conn;
    seq : Seq;
    good : boolean;
    word : Word;
    store : boolean;   -- output buffer keeps this frame
  end;

  Output : record
    front : Bank;
    has_data : boolean;
    back : BackState;
    filler : Port;
    reading : boolean;
    read_bank : Bank;
    data : array [Bank] of array [Word] of Seq;
  end;

var
  -- network source, relative to the newest sequence sent
  newest_good_ended : array [Conn] of Seq;  -- reference for the commit rule
  has_good_ended : array [Conn] of boolean;
  exposed : array [Conn] of Seq;            -- last swapped frame

  -- ring ports and channels
  ring : array [Port] of Ring;
  to_filter_full : array [Port] of boolean;
  to_filter : array [Port] of FilterMsg;
  resp_full : array [Port] of boolean;
  resp_accept : array [Port] of boolean;

  -- filter tables
  stored : array [Conn] of Seq;
  fresh : array [Conn] of boolean;
  pending : array [Port] of Pending;

  -- output buffer
  output : array [Conn] of Output;
  server_busy : boolean;
  server_conn : Conn;
  server_bank : Bank;
  server_word : 0..WORD_COUNT+1;   -- 0 header, 1..WORD_COUNT data, then trailer
  server_ready : boolean;

  -- application reader
  reply_full : boolean;
  reply : ReplyMsg;
  app_busy : boolean;
  app_conn : Conn;
  app_words : 0..WORD_COUNT;
  app_tag : Seq;

-- SEQUENCE ARITHMETIC
-- Every sequence value is kept relative to the newest one sent, which is 0.

function Newer(a : Seq; b : Seq) : boolean;
var d : 0..SEQ_COUNT-1;
begin
  d := (a + SEQ_COUNT - b) % SEQ_COUNT;
  return d > 0 & d < HALF;
end;

function Age(v : Seq) : Seq;
begin
  return (SEQ_COUNT - v) % SEQ_COUNT;
end;

function Older(v : Seq) : Seq;
begin
  return (v + SEQ_COUNT - 1) % SEQ_COUNT;
end;

-- A new sequence number is sent only while every live value stays inside the
-- compare window after the shift. This is the wrap-safety assumption.
function LiveFits() : boolean;
begin
  for c : Conn do
    if !fresh[c] & Age(stored[c]) >= HALF - 1 then return false; endif;
    if has_good_ended[c] & Age(newest_good_ended[c]) >= HALF - 1 then return false; endif;
    if output[c].has_data & Age(exposed[c]) >= HALF - 1 then return false; endif;
    for b : Bank do
      for w : Word do
        if !isundefined(output[c].data[b][w]) & Age(output[c].data[b][w]) >= HALF - 1 then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  for p : Port do
    if ring[p].state != RingIdle & Age(ring[p].seq) >= HALF - 1 then return false; endif;
    if pending[p].valid & Age(pending[p].seq) >= HALF - 1 then return false; endif;
  endfor;
  if app_busy & app_words > 0 & Age(app_tag) >= HALF - 1 then return false; endif;
  if reply_full & reply.kind = Data & Age(reply.tag) >= HALF - 1 then return false; endif;
  return true;
end;

procedure ShiftDefined(var v : Seq);
begin
  if !isundefined(v) then v := Older(v); endif;
end;

procedure ShiftAll();
begin
  for c : Conn do
    ShiftDefined(stored[c]);
    ShiftDefined(newest_good_ended[c]);
    ShiftDefined(exposed[c]);
    for b : Bank do
      for w : Word do
        ShiftDefined(output[c].data[b][w]);
      endfor;
    endfor;
  endfor;
  for p : Port do
    ShiftDefined(ring[p].seq);
    ShiftDefined(pending[p].seq);
    ShiftDefined(to_filter[p].seq);
  endfor;
  ShiftDefined(app_tag);
  ShiftDefined(reply.tag);
end;

-- CHANNELS

procedure PushFilter(p : Port; m : FilterMsg);
begin
  assert !to_filter_full[p] "filter message overwritten";
  to_filter_full[p] := true;
  to_filter[p] := m;
end;

procedure SendReply(kind : ReplyKind; ready : boolean; tag : Seq);
begin
  assert !reply_full "reply overwritten";
  reply_full := true;
  reply.kind := kind;
  reply.ready := ready;
  if kind = Data then reply.tag := tag; else undefine reply.tag; endif;
end;

-- OUTPUT BUFFER

procedure Swap(c : Conn);
var back : Bank;
begin
  back := 1 - output[c].front;
  if output[c].has_data then
    assert Newer(output[c].data[back][0], exposed[c]) "swap exposes an older frame";
  endif;
  exposed[c] := output[c].data[back][0];
  undefine output[c].data[output[c].front];
  output[c].front := back;
  output[c].has_data := true;
  output[c].back := BackFree;
  undefine output[c].filler;
end;

procedure PayloadWord(p : Port);
var c : Conn;
    back : Bank;
begin
  c := ring[p].conn;
  back := 1 - output[c].front;

  -- first word decides whether the bank takes the frame
  if ring[p].word = 0 then
    if output[c].back = BackFill then
      error "second writer on a back bank";
    endif;
    if output[c].back = BackFull | (output[c].reading & output[c].read_bank = back) then
      ring[p].store := false;
    else
      ring[p].store := true;
      output[c].back := BackFill;
      output[c].filler := p;
    endif;
  endif;

  if ring[p].store then
    assert output[c].back = BackFill & output[c].filler = p "write without owning the bank";
    assert !(output[c].reading & output[c].read_bank = back) "write to the bank being read";
    output[c].data[back][ring[p].word] := ring[p].seq;
  endif;
end;

procedure PayloadEnd(p : Port);
var c : Conn;
begin
  c := ring[p].conn;
  if ring[p].store then
    if ring[p].good then
      if output[c].reading & !FAULT_SWAP_DURING_READ then
        output[c].back := BackFull;
      else
        Swap(c);
      endif;
    else
      output[c].back := BackFree;
      undefine output[c].filler;
      undefine output[c].data[1 - output[c].front];
    endif;
  endif;
end;

-- RING PORTS

ruleset p : Port; c : Conn; lag : Lag; good : boolean do
  rule "frame arrives"
    ring[p].state = RingIdle & !to_filter_full[p]
  ==>
  var m : FilterMsg;
  begin
    ring[p].state := RingWait;
    ring[p].conn := c;
    ring[p].seq := (SEQ_COUNT - lag) % SEQ_COUNT;
    ring[p].good := good;
    m.kind := Request;
    m.conn := c;
    m.seq := ring[p].seq;
    undefine m.good;
    PushFilter(p, m);
  end;
endruleset;

rule "source sends a new sequence number"
  LiveFits()
==>
begin
  ShiftAll();
end;

ruleset p : Port do
  rule "ring port takes the decision"
    resp_full[p]
  ==>
  begin
    if ring[p].state != RingWait then
      error "decision in a state that expects none";
    endif;
    resp_full[p] := false;
    if resp_accept[p] then
      ring[p].state := RingStream;
      ring[p].word := 0;
    else
      ring[p].state := RingIdle;
      undefine ring[p].conn;
      undefine ring[p].seq;
      undefine ring[p].good;
    endif;
    undefine resp_accept[p];
  end;

  rule "payload word"
    ring[p].state = RingStream & (ring[p].word < WORD_COUNT - 1 | !to_filter_full[p])
  ==>
  var m : FilterMsg;
  begin
    PayloadWord(p);
    if ring[p].word < WORD_COUNT - 1 then
      ring[p].word := ring[p].word + 1;
    else
      -- last word: end pulse to the filter, end of the payload stream
      PayloadEnd(p);
      m.kind := LastWord;
      m.conn := ring[p].conn;
      m.seq := ring[p].seq;
      m.good := ring[p].good;
      PushFilter(p, m);
      if m.good then
        newest_good_ended[m.conn] := m.seq;
        has_good_ended[m.conn] := true;
      endif;
      undefine ring[p];
      ring[p].state := RingIdle;
    endif;
  end;
endruleset;

-- FILTER

ruleset p : Port do
  rule "filter takes a message"
    to_filter_full[p] & !resp_full[p]
  ==>
  var m : FilterMsg;
      busy : boolean;
      expected : boolean;
      accept : boolean;
  begin
    m := to_filter[p];
    to_filter_full[p] := false;
    undefine to_filter[p];
    switch m.kind
    case Request:
      if pending[p].valid then
        error "request while the port has a frame pending";
      endif;
      busy := exists q : Port do pending[q].valid & pending[q].conn = m.conn endexists;
      if busy then
        accept := false;
      elsif fresh[m.conn] then
        accept := true;
      else
        accept := Newer(m.seq, stored[m.conn]);
      endif;

      -- reference: a frame is taken when it is newer than every good end
      if busy then
        expected := false;
      elsif !has_good_ended[m.conn] then
        expected := true;
      else
        expected := Newer(m.seq, newest_good_ended[m.conn]);
      endif;
      assert accept = expected "decision differs from the commit rule";

      if accept then
        pending[p].valid := true;
        pending[p].conn := m.conn;
        pending[p].seq := m.seq;
        if FAULT_COMMIT_AT_DECISION then
          stored[m.conn] := m.seq;
          fresh[m.conn] := false;
        endif;
      endif;
      resp_full[p] := true;
      resp_accept[p] := accept;

    case LastWord:
      if !pending[p].valid | pending[p].conn != m.conn then
        error "end pulse without a pending record";
      endif;
      if m.good & !FAULT_COMMIT_AT_DECISION then
        stored[m.conn] := pending[p].seq;
        fresh[m.conn] := false;
      endif;
      undefine pending[p];
      pending[p].valid := false;
    endswitch;
  end;
endruleset;

-- APPLICATION READS

-- The application has one read outstanding, so its request starts the
-- output buffer's read engine in the same step.
ruleset c : Conn do
  rule "application starts a read"
    !app_busy
  ==>
  begin
    assert !server_busy "read engine busy without a read";
    app_busy := true;
    app_conn := c;
    app_words := 0;
    server_busy := true;
    server_conn := c;
    server_word := 0;
    server_ready := output[c].has_data;
    if server_ready then
      output[c].reading := true;
      output[c].read_bank := output[c].front;
      server_bank := output[c].front;
    endif;
  end;
endruleset;

rule "output buffer sends a reply word"
  server_busy & !reply_full
==>
var bank : Bank;
begin
  if server_word = 0 then
    SendReply(Header, server_ready, 0);
    if server_ready then server_word := 1; else server_word := WORD_COUNT + 1; endif;
  elsif server_word <= WORD_COUNT then
    if FAULT_SWAP_DURING_READ then
      bank := output[server_conn].front;
    else
      bank := server_bank;
    endif;
    SendReply(Data, true, output[server_conn].data[bank][server_word - 1]);
    server_word := server_word + 1;
  else
    SendReply(Trailer, true, 0);
    if server_ready then
      output[server_conn].reading := false;
      undefine output[server_conn].read_bank;
      if output[server_conn].back = BackFull then
        Swap(server_conn);
      endif;
    endif;
    server_busy := false;
    undefine server_conn;
    undefine server_bank;
    undefine server_word;
    undefine server_ready;
  endif;
end;

rule "application takes a reply word"
  reply_full
==>
begin
  if !app_busy then
    error "reply word without a read";
  endif;
  switch reply.kind
  case Header:
    if app_words != 0 then error "header inside a read"; endif;
  case Data:
    assert !isundefined(reply.tag) "read of an empty bank word";
    if app_words = 0 then
      app_tag := reply.tag;
    else
      assert reply.tag = app_tag "read returns words of two frames";
    endif;
    app_words := app_words + 1;
  case Trailer:
    if app_words != 0 then
      assert app_words = WORD_COUNT "read returns part of a frame";
    endif;
    app_busy := false;
    undefine app_conn;
    undefine app_words;
    undefine app_tag;
  endswitch;
  reply_full := false;
  undefine reply;
end;

-- START STATE

startstate
begin
  undefine newest_good_ended;
  undefine exposed;
  undefine ring;
  undefine to_filter;
  undefine resp_accept;
  undefine stored;
  undefine pending;
  undefine output;
  undefine server_conn;
  undefine server_bank;
  undefine server_word;
  undefine server_ready;
  undefine reply;
  undefine app_conn;
  undefine app_words;
  undefine app_tag;

  for c : Conn do
    has_good_ended[c] := false;
    fresh[c] := true;
    output[c].front := 0;
    output[c].has_data := false;
    output[c].back := BackFree;
    output[c].reading := false;
  endfor;
  for p : Port do
    ring[p].state := RingIdle;
    to_filter_full[p] := false;
    resp_full[p] := false;
    pending[p].valid := false;
  endfor;
  server_busy := false;
  reply_full := false;
  app_busy := false;
end;

-- PROPERTIES

invariant "stored sequence is the newest good end"
  forall c : Conn do
    (exists p : Port do pending[p].valid & pending[p].conn = c endexists)
    | (fresh[c] = !has_good_ended[c]
       & (fresh[c] | stored[c] = newest_good_ended[c]))
  endforall;

invariant "one frame in flight per connection"
  forall c : Conn do
    forall p : Port do
      forall q : Port do
        p = q | !(pending[p].valid & pending[q].valid & pending[p].conn = c & pending[q].conn = c)
      endforall
    endforall
  endforall;

invariant "bank being filled is not being read"
  forall c : Conn do
    !(output[c].back = BackFill & output[c].reading
      & output[c].read_bank = 1 - output[c].front)
  endforall;

invariant "front bank holds one whole frame"
  forall c : Conn do
    output[c].has_data ->
      forall w : Word do
        output[c].data[output[c].front][w] = output[c].data[output[c].front][0]
      endforall
  endforall;

liveness "ring ports return to idle" forall p : Port do ring[p].state = RingIdle endforall;
liveness "application read completes" !app_busy;
liveness "waiting swap happens" forall c : Conn do output[c].back != BackFull endforall;
