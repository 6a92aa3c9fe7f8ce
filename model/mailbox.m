const
  FAULT_NO_RESYNC : false;   -- core keeps its acknowledge toggle across a reg reset
  DEPTH : 2;                 -- values in flight through one synchronizer
  ID_COUNT : 3;

type
  Id : 0..ID_COUNT-1;
  Slot : 0..DEPTH-1;

  -- reg_clk to core_clk: reset state, request toggle, held command
  RegView : record
    alive : boolean;
    request : boolean;
    id : Id;
  end;

  -- core_clk to reg_clk: reset state, acknowledge toggle, echo of the reg
  -- side's reset state, and the result held with the acknowledge
  CoreView : record
    alive : boolean;
    acknowledge : boolean;
    echo : boolean;
    id : Id;
  end;

  RegLine : record
    count : 0..DEPTH;
    slot : array [Slot] of RegView;
  end;

  CoreLine : record
    count : 0..DEPTH;
    slot : array [Slot] of CoreView;
  end;

var
  -- reg_clk domain
  reg_alive : boolean;
  reg_request : boolean;
  reg_busy : boolean;
  reg_id : Id;
  reg_ready : boolean;        -- core has seen this reg side out of reset
  reg_echo_low : boolean;     -- echo seen low since the reg reset
  reg_core : CoreView;        -- synchronized core state

  -- core_clk domain
  core_alive : boolean;
  core_acknowledge : boolean;
  core_echo : boolean;
  core_id : Id;
  core_reg : RegView;         -- synchronized reg state

  to_core : RegLine;
  to_reg : CoreLine;

  -- reference
  next_id : Id;
  performed : array [Id] of boolean;
  started : array [Id] of boolean;

-- SYNCHRONIZERS
-- A value stays in the line until the other side has sampled it. A newer value
-- replaces the newest waiting one, as a level shorter than a sample period does.

procedure SendToCore();
var v : RegView;
begin
  v.alive := reg_alive;
  v.request := reg_request;
  if reg_busy then v.id := reg_id; else undefine v.id; endif;
  if to_core.count = DEPTH then
    to_core.slot[DEPTH-1] := v;
  else
    to_core.slot[to_core.count] := v;
    to_core.count := to_core.count + 1;
  endif;
end;

procedure SendToReg();
var v : CoreView;
begin
  v.alive := core_alive;
  v.acknowledge := core_acknowledge;
  v.echo := core_echo;
  if isundefined(core_id) then undefine v.id; else v.id := core_id; endif;
  if to_reg.count = DEPTH then
    to_reg.slot[DEPTH-1] := v;
  else
    to_reg.slot[to_reg.count] := v;
    to_reg.count := to_reg.count + 1;
  endif;
end;

procedure PopToCore();
begin
  for i : 0..DEPTH-2 do to_core.slot[i] := to_core.slot[i+1]; endfor;
  undefine to_core.slot[DEPTH-1];
  to_core.count := to_core.count - 1;
end;

procedure PopToReg();
begin
  for i : 0..DEPTH-2 do to_reg.slot[i] := to_reg.slot[i+1]; endfor;
  undefine to_reg.slot[DEPTH-1];
  to_reg.count := to_reg.count - 1;
end;

-- REG_CLK DOMAIN

rule "reg reset asserts"
  reg_alive
==>
begin
  reg_alive := false;
  reg_request := false;
  reg_busy := false;
  undefine reg_id;
  reg_ready := false;
  reg_echo_low := false;
  SendToCore();
end;

-- The reset lasts until the core domain has sampled it: the minimum length.
rule "reg reset releases"
  !reg_alive & to_core.count = 0
==>
begin
  reg_alive := true;
  reg_echo_low := !reg_core.echo;
  SendToCore();
end;

rule "software writes MBX_CMD"
  reg_alive & !reg_busy
==>
begin
  if reg_core.alive & reg_ready then
    started[next_id] := true;
    performed[next_id] := false;
    reg_id := next_id;
    next_id := (next_id + 1) % ID_COUNT;
    reg_busy := true;
    reg_request := !reg_request;
    SendToCore();
  endif;
  -- otherwise the write ends at once with the error and core-in-reset bits
end;

rule "reg domain samples the core"
  to_reg.count > 0
==>
var v : CoreView;
begin
  v := to_reg.slot[0];
  PopToReg();
  reg_core := v;
  if reg_alive then
    if !v.alive then
      reg_busy := false;             -- ends with the error bit
      undefine reg_id;
      reg_ready := false;
    elsif !v.echo then
      reg_echo_low := true;
    elsif reg_echo_low & !reg_ready then
      reg_ready := true;
    elsif reg_ready & reg_busy & v.acknowledge = reg_request then
      assert !isundefined(v.id) & v.id = reg_id "result belongs to another transfer";
      assert performed[reg_id] "done without a table access";
      reg_busy := false;
      undefine reg_id;
    endif;
  endif;
end;

-- CORE_CLK DOMAIN

rule "core reset asserts"
  core_alive
==>
begin
  core_alive := false;
  core_acknowledge := false;
  core_echo := false;
  undefine core_id;
  SendToReg();
end;

-- The core leaves reset only after the reg side has sampled its reset (the
-- minimum length) and its own synchronizer holds the current reg state, since
-- the acknowledge toggle is reloaded from it.
rule "core reset releases"
  !core_alive & to_reg.count = 0 & to_core.count = 0
==>
begin
  core_alive := true;
  core_acknowledge := core_reg.request;
  core_echo := core_reg.alive;
  SendToReg();
end;

rule "core domain samples the reg side"
  to_core.count > 0
==>
var v : RegView;
begin
  v := to_core.slot[0];
  PopToCore();
  core_reg := v;
  if core_alive then
    if !v.alive then
      if core_echo then
        core_echo := false;
        SendToReg();
      endif;
    elsif !core_echo then
      core_echo := true;
      if !FAULT_NO_RESYNC then
        core_acknowledge := v.request;
      endif;
      SendToReg();
    elsif v.request != core_acknowledge then
      -- table access
      assert !isundefined(v.id) "transfer created from reset values";
      assert started[v.id] "transfer that was never started";
      assert !performed[v.id] "transfer repeated";
      performed[v.id] := true;
      core_acknowledge := v.request;
      core_id := v.id;
      SendToReg();
    endif;
  endif;
end;

startstate
begin
  undefine reg_id;
  undefine core_id;
  undefine to_core;
  undefine to_reg;
  reg_alive := true;
  reg_request := false;
  reg_busy := false;
  reg_ready := true;
  reg_echo_low := true;
  reg_core.alive := true;
  reg_core.acknowledge := false;
  reg_core.echo := true;
  undefine reg_core.id;
  core_alive := true;
  core_acknowledge := false;
  core_echo := true;
  core_reg.alive := true;
  core_reg.request := false;
  undefine core_reg.id;
  to_core.count := 0;
  to_reg.count := 0;
  next_id := 0;
  for i : Id do
    performed[i] := false;
    started[i] := false;
  endfor;
end;

liveness "transfer ends" !reg_busy;
liveness "both domains ready" reg_alive & core_alive & reg_ready;
