const
  FAULT_SWAP_WHILE_PINNED : false;  -- swap at the write's last word even when pinned

  TAG_COUNT : 8;
  HALF : 4;
  WORD_COUNT : 2;

type
  Port : 0..1;
  Conn : scalarset(2);
  Tag : 0..TAG_COUNT-1;
  Bank : 0..1;
  Word : 0..WORD_COUNT-1;

  BackState : enum { BackFree, BackFill, BackFull };
  ProducerState : enum { ProducerIdle, ProducerRead, ProducerWait, ProducerSend };
  RequestKind : enum { Pin, Read, Unpin };

  WriteWord : record
    conn : Conn;
    tag : Tag;
    first : boolean;
    last : boolean;
  end;

  Request : record
    kind : RequestKind;
    conn : Conn;
    word : Word;
  end;

  Input : record
    front : Bank;
    has_data : boolean;
    back : BackState;
    data : array [Bank] of array [Word] of Tag;
  end;

  Egress : record
    full : boolean;    -- a producer word is offered
    tag : Tag;
    last : boolean;
    hung : boolean;    -- declared stalled, never accepts again
    words : 0..WORD_COUNT;
    frame_tag : Tag;
  end;

var
  -- application writer
  writer_busy : boolean;
  writer_conn : Conn;
  writer_word : Word;
  write_full : boolean;
  write : WriteWord;

  -- input buffer
  input : array [Conn] of Input;
  filling : boolean;
  fill_conn : Conn;
  fill_word : Word;
  pinned : boolean;
  pin_conn : Conn;
  pin_bank : Bank;

  -- producer
  request_full : boolean;
  request : Request;
  read_full : boolean;
  read_tag : Tag;
  word_tag : Tag;
  producer : ProducerState;
  producer_conn : Conn;
  copy_port : Port;
  copies_left : 0..1;
  copy_word : Word;
  pin_tag : Tag;             -- front data at the pin
  last_pinned : array [Conn] of Tag;
  has_pinned : array [Conn] of boolean;

  egress : array [Port] of Egress;

-- TAG ARITHMETIC
-- Tags are kept relative to the newest write, which is 0.

function Age(v : Tag) : Tag;
begin
  return (TAG_COUNT - v) % TAG_COUNT;
end;

function AtLeast(a : Tag; b : Tag) : boolean;
begin
  return (a + TAG_COUNT - b) % TAG_COUNT < HALF;
end;

function Fits(v : Tag) : boolean;
begin
  return isundefined(v) | Age(v) < HALF - 1;
end;

function LiveFits() : boolean;
begin
  for c : Conn do
    for b : Bank do
      for w : Word do
        if !Fits(input[c].data[b][w]) then return false; endif;
      endfor;
    endfor;
    if !Fits(last_pinned[c]) then return false; endif;
  endfor;
  for p : Port do
    if !Fits(egress[p].tag) | !Fits(egress[p].frame_tag) then return false; endif;
  endfor;
  return Fits(pin_tag) & Fits(read_tag) & Fits(word_tag) & Fits(write.tag);
end;

procedure Shift(var v : Tag);
begin
  if !isundefined(v) then v := (v + TAG_COUNT - 1) % TAG_COUNT; endif;
end;

procedure ShiftAll();
begin
  for c : Conn do
    for b : Bank do
      for w : Word do
        Shift(input[c].data[b][w]);
      endfor;
    endfor;
    Shift(last_pinned[c]);
  endfor;
  for p : Port do
    Shift(egress[p].tag);
    Shift(egress[p].frame_tag);
  endfor;
  Shift(pin_tag);
  Shift(read_tag);
  Shift(word_tag);
  Shift(write.tag);
end;

-- INPUT BUFFER

procedure SwapInput(c : Conn);
var back : Bank;
begin
  back := 1 - input[c].front;
  undefine input[c].data[input[c].front];
  input[c].front := back;
  input[c].has_data := true;
  input[c].back := BackFree;
end;

function WaitsForPin(c : Conn) : boolean;
begin
  return pinned & pin_conn = c & pin_bank = input[c].front & !FAULT_SWAP_WHILE_PINNED;
end;

-- APPLICATION WRITER

ruleset c : Conn do
  rule "application starts a write"
    !writer_busy & !write_full & LiveFits()
  ==>
  begin
    ShiftAll();
    writer_busy := true;
    writer_conn := c;
    writer_word := 0;
  end;
endruleset;

rule "application offers a write word"
  writer_busy & !write_full
==>
begin
  write_full := true;
  write.conn := writer_conn;
  write.tag := 0;
  write.first := writer_word = 0;
  write.last := writer_word = WORD_COUNT - 1;
  if writer_word = WORD_COUNT - 1 then
    writer_busy := false;
    undefine writer_conn;
    undefine writer_word;
  else
    writer_word := writer_word + 1;
  endif;
end;

-- The first word of a write waits (wr_ready low) while that connection's
-- back bank still waits for its swap.
rule "input buffer takes a write word"
  write_full & !(write.first & input[write.conn].back = BackFull)
==>
var c : Conn;
    back : Bank;
begin
  c := write.conn;
  back := 1 - input[c].front;
  if write.first then
    if filling then error "write word starts a second write"; endif;
    assert input[c].back = BackFree "write into a busy back bank";
    filling := true;
    fill_conn := c;
    fill_word := 0;
    input[c].back := BackFill;
  else
    if !filling | fill_conn != c then error "write word without a write"; endif;
  endif;

  assert !(pinned & pin_conn = c & pin_bank = back) "write into the pinned bank";
  input[c].data[back][fill_word] := write.tag;

  if write.last then
    filling := false;
    undefine fill_conn;
    undefine fill_word;
    if WaitsForPin(c) then
      input[c].back := BackFull;
    else
      SwapInput(c);
    endif;
  else
    fill_word := fill_word + 1;
  endif;

  write_full := false;
  undefine write;
end;

-- PRODUCER

ruleset c : Conn; copies : 0..1; port : Port do
  rule "producer pins a due connection"
    producer = ProducerIdle & !request_full & input[c].has_data
    & !egress[port].hung
  ==>
  begin
    request_full := true;
    request.kind := Pin;
    request.conn := c;
    undefine request.word;
    producer := ProducerRead;
    producer_conn := c;
    copy_port := port;
    copies_left := copies;
    copy_word := 0;
  end;
endruleset;

rule "input buffer takes a producer request"
  request_full & !read_full
==>
var c : Conn;
begin
  c := request.conn;
  switch request.kind
  case Pin:
    if pinned then error "pin while a bank is pinned"; endif;
    pinned := true;
    pin_conn := c;
    pin_bank := input[c].front;
    pin_tag := input[c].data[pin_bank][0];
    if has_pinned[c] then
      assert AtLeast(pin_tag, last_pinned[c]) "pin exposes an older write";
    endif;
    last_pinned[c] := pin_tag;
    has_pinned[c] := true;
  case Read:
    if !pinned | pin_conn != c then error "read without a pin"; endif;
    read_full := true;
    read_tag := input[c].data[pin_bank][request.word];
  case Unpin:
    if !pinned | pin_conn != c then error "unpin without a pin"; endif;
    pinned := false;
    undefine pin_conn;
    undefine pin_bank;
    undefine pin_tag;
    if input[c].back = BackFull then
      SwapInput(c);
    endif;
  endswitch;
  request_full := false;
  undefine request;
end;

rule "producer asks for a word"
  producer = ProducerRead & !request_full
==>
begin
  request_full := true;
  request.kind := Read;
  request.conn := producer_conn;
  request.word := copy_word;
  producer := ProducerWait;
end;

rule "producer takes read data"
  read_full
==>
begin
  if producer != ProducerWait then error "read data without a request"; endif;
  assert read_tag = pin_tag "read differs from the pinned data";
  word_tag := read_tag;
  read_full := false;
  undefine read_tag;
  producer := ProducerSend;
end;

procedure EndCopy();
begin
  if copies_left > 0 then
    copies_left := copies_left - 1;
    copy_port := 1 - copy_port;
    copy_word := 0;
    producer := ProducerRead;
  else
    producer := ProducerIdle;
    request_full := true;
    request.kind := Unpin;
    request.conn := producer_conn;
    undefine request.word;
    undefine producer_conn;
    undefine copy_port;
    undefine copies_left;
    undefine copy_word;
  endif;
end;

rule "producer offers the word to its egress"
  producer = ProducerSend & !egress[copy_port].full & !egress[copy_port].hung
  & !request_full
==>
begin
  egress[copy_port].full := true;
  egress[copy_port].tag := word_tag;
  egress[copy_port].last := copy_word = WORD_COUNT - 1;
  undefine word_tag;
  if copy_word = WORD_COUNT - 1 then
    EndCopy();
  else
    copy_word := copy_word + 1;
    producer := ProducerRead;
  endif;
end;

-- A stalled egress is skipped, and a copy in progress on it is abandoned.
rule "producer skips a stalled egress"
  producer != ProducerIdle & producer != ProducerWait & egress[copy_port].hung
  & !request_full
==>
begin
  undefine word_tag;
  EndCopy();
end;

-- EGRESS PORTS

ruleset p : Port do
  rule "egress accepts a producer word"
    egress[p].full & !egress[p].hung
  ==>
  begin
    if egress[p].words = 0 then
      egress[p].frame_tag := egress[p].tag;
    else
      assert egress[p].tag = egress[p].frame_tag "copy holds data of two writes";
    endif;
    if egress[p].last then
      assert egress[p].words = WORD_COUNT - 1 "short copy";
      egress[p].words := 0;
      undefine egress[p].frame_tag;
    else
      egress[p].words := egress[p].words + 1;
    endif;
    egress[p].full := false;
    undefine egress[p].tag;
    undefine egress[p].last;
  end;

  rule "egress stalls for good"
    egress[p].full & !egress[p].hung & !(exists q : Port do egress[q].hung endexists)
  ==>
  begin
    egress[p].hung := true;
    egress[p].full := false;
    egress[p].words := 0;
    undefine egress[p].tag;
    undefine egress[p].last;
    undefine egress[p].frame_tag;
  end;
endruleset;

-- START STATE

startstate
begin
  undefine writer_conn;
  undefine writer_word;
  undefine write;
  undefine input;
  undefine fill_conn;
  undefine fill_word;
  undefine pin_conn;
  undefine pin_bank;
  undefine request;
  undefine read_tag;
  undefine word_tag;
  undefine producer_conn;
  undefine copy_port;
  undefine copies_left;
  undefine copy_word;
  undefine pin_tag;
  undefine last_pinned;
  undefine egress;

  writer_busy := false;
  write_full := false;
  filling := false;
  pinned := false;
  request_full := false;
  read_full := false;
  producer := ProducerIdle;
  for c : Conn do
    input[c].front := 0;
    input[c].has_data := false;
    input[c].back := BackFree;
    has_pinned[c] := false;
  endfor;
  for p : Port do
    egress[p].full := false;
    egress[p].hung := false;
    egress[p].words := 0;
  endfor;
end;

-- PROPERTIES

invariant "pinned bank is never written"
  !(pinned & filling & fill_conn = pin_conn
    & pin_bank = 1 - input[pin_conn].front);

invariant "pinned bank holds one whole write"
  pinned -> forall w : Word do
    !isundefined(input[pin_conn].data[pin_bank][w])
    & input[pin_conn].data[pin_bank][w] = pin_tag
  endforall;

liveness "write completes" !writer_busy & !write_full;
liveness "producer returns to idle" producer = ProducerIdle & !request_full;
