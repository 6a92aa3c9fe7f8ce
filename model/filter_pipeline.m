const
  FAULT_NO_BYPASS : false;        -- sequence check uses the SRAM row only
  FAULT_CAM_WRITE_NO_WAIT : false; -- CAM write cancels without waiting for the pipeline
  FAULT_ORDER_COMMITS : false;     -- waiting commits of one connection both written

  WITH_SCANNER : true;
  WITH_MAILBOX : true;
  WITH_PORT1 : true;
  COMMIT_WAIT : 2;    -- cycles a ready commit may wait for the SRAM port

  SEQ_COUNT : 4;
  ADMIT_GAP : 4;
  DEPTH : 5;          -- admission to decision
  WAIT_LIMIT : 4;     -- cycles a request may wait for admission

type
  Port : 0..1;
  Conn : 0..1;
  Seq : 0..SEQ_COUNT-1;
  Gen : 0..1;
  Stage : 1..DEPTH;

  PortEvent : enum { Quiet, Request, EndGood, EndBad };
  OtherEvent : enum { Nothing, Overdue, CamWrite };
  MailboxState : enum { MailIdle, MailDrain, MailRow };
  ScanState : enum { ScanIdle, ScanCompare };

  Frame : record
    valid : boolean;
    port : Port;
    conn : Conn;
    gen : Gen;        -- which connection ID the frame carries
    seq : Seq;
    hit : boolean;
    row_seq : Seq;    -- SRAM capture, stage 3 on
  end;

  RingSide : record
    busy : boolean;       -- frame between request and both decision and end
    waiting : boolean;    -- request not yet admitted
    wait : 0..WAIT_LIMIT;
    decided : boolean;
    ended : boolean;
    good : boolean;
    frame : Frame;
  end;

  Pending : record
    valid : boolean;
    conn : Conn;
    seq : Seq;
    ended : boolean;      -- good end seen, commit waits for the SRAM port
    wait : 0..COMMIT_WAIT;
  end;

  Entry : record
    valid : boolean;
    gen : Gen;
    fresh : boolean;
    expired : boolean;
  end;

var
  ring : array [Port] of RingSide;
  admit_hold : 0..ADMIT_GAP-1;
  stage : array [Stage] of Frame;
  pending : array [Port] of Pending;
  entry : array [Conn] of Entry;
  row : array [Conn] of Seq;           -- watchdog SRAM sequence field

  mailbox : MailboxState;
  mail_conn : Conn;

  scan : ScanState;
  scan_conn : Conn;
  scan_passed : boolean;
  scan_pointer : Conn;

  -- reference
  last_good : array [Conn] of Seq;
  has_good : array [Conn] of boolean;
  overdue : array [Conn] of boolean;

function Newer(a : Seq; b : Seq) : boolean;
var d : 0..SEQ_COUNT-1;
begin
  d := (a + SEQ_COUNT - b) % SEQ_COUNT;
  return d > 0 & d < SEQ_COUNT / 2;
end;

function InFlight(c : Conn) : boolean;
begin
  return exists p : Port do pending[p].valid & !pending[p].ended & pending[p].conn = c endexists;
end;

-- A commit that becomes ready drops an older waiting commit of the same
-- connection, which it supersedes, so the row never goes back.
procedure Supersede(p : Port);
begin
  for q : Port do
    if q != p & pending[q].valid & pending[q].ended & pending[q].conn = pending[p].conn then
      undefine pending[q];
      pending[q].valid := false;
    endif;
  endfor;
end;

function InPipeline(c : Conn) : boolean;
begin
  return exists s : Stage do stage[s].valid & stage[s].hit & stage[s].conn = c endexists;
end;

-- Sequence values of one connection matter only relative to each other, so
-- they are rotated to put the newest good commit at 0 after every cycle.
procedure Rotate(var v : Seq; d : Seq);
begin
  if !isundefined(v) then v := (v + SEQ_COUNT - d) % SEQ_COUNT; endif;
end;

procedure Normalize(c : Conn);
var d : Seq;
begin
  if has_good[c] then
    d := last_good[c];
    Rotate(last_good[c], d);
    Rotate(row[c], d);
    for p : Port do
      if pending[p].valid & pending[p].conn = c then Rotate(pending[p].seq, d); endif;
      if ring[p].busy & ring[p].frame.valid & ring[p].frame.conn = c then
        Rotate(ring[p].frame.seq, d);
      endif;
    endfor;
    for s : Stage do
      if stage[s].valid & stage[s].conn = c then
        Rotate(stage[s].seq, d);
        Rotate(stage[s].row_seq, d);
      endif;
    endfor;
  endif;
end;

procedure ClearFrame(var f : Frame);
begin
  undefine f;
  f.valid := false;
end;

-- ONE CLOCK CYCLE
-- Every rule below is one core_clk cycle, with the inputs of both ring ports
-- and one other event chosen freely.

procedure Cycle(e0 : PortEvent; e1 : PortEvent; other : OtherEvent; c_in : Conn;
                seq_in : Seq; stale : boolean; other_conn : boolean; offset : Seq);
var f : Frame;
    accept : boolean;
    last : Seq;
    known : boolean;
    port_used : boolean;
    wrote : array [Conn] of boolean;
    event : PortEvent;
    first : Port;
    c : Conn;
begin
  port_used := false;
  for c : Conn do wrote[c] := false; endfor;

  -- DECISION (stage 5 output, the ring port sees it this cycle)
  f := stage[DEPTH];
  if f.valid then
    accept := false;
    if f.hit then
      -- sequence source: waiting commit, else the capture (written through)
      known := !entry[f.conn].fresh;
      if known then last := f.row_seq; endif;
      if !FAULT_NO_BYPASS then
        for p : Port do
          if pending[p].valid & pending[p].ended & pending[p].conn = f.conn then
            last := pending[p].seq;
            known := true;
          endif;
        endfor;
      endif;
      if InFlight(f.conn) then
        accept := false;
      elsif !known then
        accept := true;
      else
        accept := Newer(f.seq, last);
      endif;
    endif;

    -- reference rule
    if !f.hit | f.gen != entry[f.conn].gen | InFlight(f.conn) then
      assert !accept "frame taken that the rule refuses";
    elsif !has_good[f.conn] then
      assert accept "first frame of a connection refused";
    else
      assert accept = Newer(f.seq, last_good[f.conn]) "decision differs from the commit rule";
    endif;

    ring[f.port].decided := true;
    ring[f.port].waiting := false;
    if accept then
      assert !pending[f.port].valid "pending record overwritten";
      if ring[f.port].ended then
        -- last word came before the decision
        if ring[f.port].good then
          pending[f.port].valid := true;
          pending[f.port].conn := f.conn;
          pending[f.port].seq := f.seq;
          pending[f.port].ended := true;
          pending[f.port].wait := 0;
          last_good[f.conn] := f.seq;
          has_good[f.conn] := true;
          if !FAULT_ORDER_COMMITS then Supersede(f.port); endif;
        endif;
      else
        pending[f.port].valid := true;
        pending[f.port].conn := f.conn;
        pending[f.port].seq := f.seq;
        pending[f.port].ended := false;
      endif;
    endif;
  endif;

  -- PIPELINE SHIFT
  for s := DEPTH to 2 by -1 do
    stage[s] := stage[s-1];
  endfor;
  ClearFrame(stage[1]);

  -- CAM COMPARE (stage 2 takes the hit of the frame admitted last cycle)
  if stage[2].valid then
    stage[2].hit := entry[stage[2].conn].valid & entry[stage[2].conn].gen = stage[2].gen;
  endif;

  -- WATCHDOG SRAM PORT: frame read, then commit writes, then mailbox row, then scanner
  if stage[3].valid & stage[3].hit then
    port_used := true;
    if isundefined(row[stage[3].conn]) then
      undefine stage[3].row_seq;
    else
      stage[3].row_seq := row[stage[3].conn];
    endif;
  endif;
  for p : Port do
    if !port_used & pending[p].valid & pending[p].ended then
      port_used := true;
      row[pending[p].conn] := pending[p].seq;
      wrote[pending[p].conn] := true;
      overdue[pending[p].conn] := false;
      entry[pending[p].conn].fresh := false;
      entry[pending[p].conn].expired := false;
      undefine pending[p];
      pending[p].valid := false;
    endif;
  endfor;
  if !port_used & mailbox = MailRow then
    port_used := true;
    undefine row[mail_conn];
    wrote[mail_conn] := true;
    overdue[mail_conn] := false;
    entry[mail_conn].valid := true;
    entry[mail_conn].gen := 1 - entry[mail_conn].gen;
    entry[mail_conn].fresh := true;
    entry[mail_conn].expired := false;
    has_good[mail_conn] := false;
    undefine last_good[mail_conn];
    mailbox := MailIdle;
    undefine mail_conn;
  endif;

  for p : Port do
    if pending[p].valid & pending[p].ended then
      assert pending[p].wait < COMMIT_WAIT "commit waits too long for the SRAM port";
      pending[p].wait := pending[p].wait + 1;
    endif;
  endfor;

  -- write-through into captured rows
  for s : Stage do
    if s >= 4 & stage[s].valid & stage[s].hit then
      if wrote[stage[s].conn] & !FAULT_NO_BYPASS then
        if isundefined(row[stage[s].conn]) then
          undefine stage[s].row_seq;
        else
          stage[s].row_seq := row[stage[s].conn];
        endif;
      endif;
    endif;
  endfor;

  -- SCANNER
  if scan = ScanCompare then
    if scan_passed & entry[scan_conn].valid & !wrote[scan_conn]
       & !(exists p : Port do pending[p].valid & pending[p].conn = scan_conn endexists) then
      assert overdue[scan_conn] "watchdog expired a refreshed connection";
      entry[scan_conn].expired := true;
    endif;
    scan := ScanIdle;
    undefine scan_conn;
    undefine scan_passed;
  endif;
  if !port_used & WITH_SCANNER then
    scan := ScanCompare;
    scan_conn := scan_pointer;
    scan_passed := overdue[scan_pointer];
    scan_pointer := 1 - scan_pointer;
  endif;

  -- MAILBOX CAM WRITE
  if mailbox = MailDrain then
    if !InPipeline(mail_conn) | FAULT_CAM_WRITE_NO_WAIT then
      -- cancel pending records, their commit is never written
      for p : Port do
        if pending[p].valid & pending[p].conn = mail_conn then
          undefine pending[p];
          pending[p].valid := false;
        endif;
      endfor;
      mailbox := MailRow;
    endif;
  endif;

  -- RING PORT EVENTS
  for p : Port do
    if p = 0 then event := e0; else event := e1; endif;
    switch event
    case Request:
      assert !ring[p].busy "request while busy";
      ring[p].busy := true;
      ring[p].waiting := true;
      ring[p].wait := 0;
      ring[p].decided := false;
      ring[p].ended := false;
      undefine ring[p].good;
      ring[p].frame.valid := true;
      ring[p].frame.port := p;
      c := c_in;
      if p = 1 & other_conn then c := 1 - c_in; endif;
      ring[p].frame.conn := c;
      if stale then
        ring[p].frame.gen := 1 - entry[c].gen;
      else
        ring[p].frame.gen := entry[c].gen;
      endif;
      ring[p].frame.seq := (seq_in + p * offset) % SEQ_COUNT;
      undefine ring[p].frame.hit;
      undefine ring[p].frame.row_seq;
    case EndGood, EndBad:
      ring[p].ended := true;
      ring[p].good := event = EndGood;
      if pending[p].valid & !pending[p].ended then
        if event = EndGood then
          pending[p].ended := true;
          pending[p].wait := 0;
          last_good[pending[p].conn] := pending[p].seq;
          has_good[pending[p].conn] := true;
          if !FAULT_ORDER_COMMITS then Supersede(p); endif;
        else
          undefine pending[p];
          pending[p].valid := false;
        endif;
      endif;
    else
    endswitch;
  endfor;

  -- ADMISSION: oldest waiting request, ring port 0 on a tie
  if admit_hold > 0 then
    admit_hold := admit_hold - 1;
  else
    first := 0;
    if ring[1].waiting & ring[1].frame.valid
       & (!(ring[0].waiting & ring[0].frame.valid) | ring[1].wait > ring[0].wait) then
      first := 1;
    endif;
    if ring[first].waiting & ring[first].frame.valid then
      stage[1] := ring[first].frame;
      ClearFrame(ring[first].frame);
      admit_hold := ADMIT_GAP - 1;
    endif;
  endif;
  for p : Port do
    if ring[p].waiting & ring[p].frame.valid then
      assert ring[p].wait < WAIT_LIMIT "request waits too long for admission";
      ring[p].wait := ring[p].wait + 1;
    endif;
  endfor;

  -- frame done at both decision and end
  for p : Port do
    if ring[p].busy & ring[p].decided & ring[p].ended then
      undefine ring[p];
      ring[p].busy := false;
      ring[p].waiting := false;
      ring[p].frame.valid := false;
    endif;
  endfor;

  -- OTHER EVENTS
  switch other
  case Overdue:
    overdue[c_in] := true;
  case CamWrite:
    mailbox := MailDrain;
    mail_conn := c_in;
    entry[c_in].valid := false;
  else
  endswitch;
end;

-- Ring port 1 requests seq_in + offset, on c_in or the other connection.
-- Unused inputs are held at one value.
ruleset e0 : PortEvent; e1 : PortEvent; other : OtherEvent; c_in : Conn; seq_in : Seq;
        stale : boolean; other_conn : boolean; offset : 0..1 do
  rule "cycle"
    (e0 = Request -> !ring[0].busy)
    & (e1 = Request -> !ring[1].busy)
    & ((e0 = EndGood | e0 = EndBad) -> (ring[0].busy & !ring[0].ended))
    & ((e1 = EndGood | e1 = EndBad) -> (ring[1].busy & !ring[1].ended))
    & (e1 != Request -> (!other_conn & offset = 0))
    & (e1 = Quiet | WITH_PORT1)
    & (other = CamWrite -> (mailbox = MailIdle & WITH_MAILBOX))
    & (other = Overdue -> WITH_SCANNER)
    & (stale -> WITH_MAILBOX)
    & (other = Overdue -> !overdue[c_in] & entry[c_in].valid & !entry[c_in].expired)
    & ((e0 = Request | e1 = Request | other != Nothing) | (seq_in = 0 & c_in = 0))
    & (!(e0 = Request | e1 = Request) -> !stale)
    & (other != CamWrite | !(e0 = Request | e1 = Request))
  ==>
  begin
    Cycle(e0, e1, other, c_in, seq_in, stale, other_conn, offset);
    for c : Conn do Normalize(c); endfor;
  end;
endruleset;

startstate
begin
  undefine ring;
  undefine stage;
  undefine pending;
  undefine row;
  undefine mail_conn;
  undefine scan_conn;
  undefine scan_passed;
  undefine last_good;
  for p : Port do
    ring[p].busy := false;
    ring[p].waiting := false;
    ring[p].frame.valid := false;
    pending[p].valid := false;
  endfor;
  for s : Stage do
    stage[s].valid := false;
  endfor;
  for c : Conn do
    entry[c].valid := true;
    entry[c].gen := 0;
    entry[c].fresh := true;
    entry[c].expired := false;
    has_good[c] := false;
    overdue[c] := false;
  endfor;
  admit_hold := 0;
  mailbox := MailIdle;
  scan := ScanIdle;
  scan_pointer := 0;
end;

invariant "row holds the newest good commit"
  forall c : Conn do
    (entry[c].valid & !entry[c].fresh & !(exists p : Port do pending[p].valid & pending[p].ended
                                           & pending[p].conn = c endexists))
    -> (has_good[c] & row[c] = last_good[c])
  endforall;

invariant "one frame in flight per connection"
  !(pending[0].valid & pending[1].valid & !pending[0].ended & !pending[1].ended
    & pending[0].conn = pending[1].conn);

