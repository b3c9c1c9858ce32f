-- The APB crossing and the request traffic share only the resets, so they
-- are checked in separate runs, each with both resets free.
const
  FAULT : 0;              -- 1 request taken without a low after reset, 2 acknowledge number unchecked
  CROSSING : true;        -- APB master, slave and bridge core side
  TRAFFIC : false;        -- requests, copies, verdicts and fills
  DEPTH : 2;

type
  Port : 0..1;
  Id : 0..3;              -- APB access number, modulo 4
  Tag : 0..3;             -- request number per port, modulo 4
  Count : 0..2;

  SlaveState : enum { SLAVE_RESET, SLAVE_INIT, SLAVE_IDLE, SLAVE_WAIT, SLAVE_DROP };
  CoreState : enum { CORE_RESET, CORE_IDLE, CORE_BUSY, CORE_ACKED };

  Request : record
    tag : Tag;
    copy : boolean;
  end;

  Verdict : record
    origin : Port;
    tag : Tag;
    backup : boolean;
  end;

var
  calm : boolean;         -- no further resets from here on
  core_reset : boolean;
  apb_reset : boolean;

  -- APB master
  master_busy : boolean;
  master_raised : boolean;
  master_id : Id;         -- counts accesses that raised a request
  master_write : boolean;
  master_saw_core_reset : boolean;
  live : array[Id] of boolean;
  performed : array[Id] of Count;

  -- APB slave, pclk
  slave_state : SlaveState;
  slave_request : boolean;
  slave_ack : boolean;    -- synchronised core_ack
  slave_alive : boolean;  -- synchronised core_alive
  slave_id : Id;          -- crossing hold register, not reset by presetn
  slave_write : boolean;

  -- bridge core side, clk_fast
  core_state : CoreState;
  core_request : boolean; -- synchronised slave_request, not reset
  core_seen_low : boolean;
  core_dropped : boolean;
  core_cut : boolean;     -- presetn seen during the table operation
  core_ack : boolean;
  core_alive : boolean;
  core_id : Id;
  core_data : Id;         -- read data and access number, not reset by rst_n
  core_error : boolean;

  -- table access interface
  table_request : boolean;
  table_done : boolean;
  table_data : Id;

  -- request ports and queues
  next_tag : array[Port] of Tag;
  held : array[Port] of Request;
  held_valid : array[Port] of boolean;
  lookup : array[Port] of array[0..1] of Request;
  lookup_count : array[Port] of Count;
  backup : array[Port] of Request;
  backup_valid : array[Port] of boolean;
  copy_busy : array[Port] of boolean;      -- ready held low until the backup runs
  verdicts : array[Port] of array[0..1] of Verdict;
  verdict_count : array[Port] of Count;
  reserved : array[Port] of Count;
  expect_own : array[Port] of Tag;
  copy_count : array[Port] of Count;       -- copies whose backup verdict is due
  copy_tag : array[Port] of array[0..1] of Tag;

  -- fills
  fill_pending : Count;
  fills_accepted : Count;
  fills_applied : Count;

-- APB MASTER

procedure complete(okay : boolean);
begin
  if !master_raised then
    assert !okay "access completes without a request";
  elsif okay then
    assert performed[master_id] = 1 "access completes without its table operation";
    if !master_write then
      assert slave_state = SLAVE_WAIT & core_data = master_id "read returns another access's data";
    endif;
  else
    assert performed[master_id] = 0 | master_saw_core_reset "error after the access took effect";
  endif;
  if master_raised then
    live[master_id] := false;
  endif;
  master_busy := false;
  master_raised := false;
end;

-- CORE RESET

-- The slave may still see the acknowledge of a finished access after rst_n
-- and sample the read data then, so the read data hold register is not reset.

procedure reset_core();
begin
  core_state := CORE_RESET;
  core_ack := false;
  core_alive := false;
  core_seen_low := false;
  undefine core_dropped;
  undefine core_id;
  table_request := false;
  table_done := false;
  undefine table_data;

  for p : Port do
    held_valid[p] := false;
    undefine held[p];
    lookup_count[p] := 0;
    undefine lookup[p];
    backup_valid[p] := false;
    copy_busy[p] := false;
    undefine backup[p];
    verdict_count[p] := 0;
    undefine verdicts[p];
    reserved[p] := 0;
    expect_own[p] := next_tag[p];
    copy_count[p] := 0;
    undefine copy_tag[p];
  endfor;
  fill_pending := 0;
  fills_accepted := 0;
  fills_applied := 0;
end;

startstate "idle"
begin
  calm := false;
  core_reset := false;
  apb_reset := false;

  master_busy := false;
  master_raised := false;
  master_id := 0;
  undefine master_write;
  master_saw_core_reset := false;
  for i : Id do
    live[i] := false;
    performed[i] := 0;
  endfor;

  slave_state := SLAVE_IDLE;
  slave_request := false;
  slave_ack := false;
  slave_alive := true;
  undefine slave_id;
  undefine slave_write;

  core_request := false;
  core_cut := false;
  core_data := 0;
  core_error := false;
  for p : Port do
    next_tag[p] := 0;
  endfor;
  reset_core();
  core_state := CORE_IDLE;
  core_seen_low := true;
  core_alive := true;
end;

ruleset write : boolean do
  rule "apb access"
    CROSSING & !master_busy & !apb_reset
  ==>
  begin
    master_busy := true;
    master_raised := false;
    master_write := write;
    master_saw_core_reset := core_reset;
  end;
end;

-- APB SLAVE

-- Each level of slave_request lasts at least one pclk cycle and clk_fast
-- samples it many times in that cycle, so the core sees every level. The
-- guard slave_request = core_request stands for that.
rule "slave starts access"
  !apb_reset & master_busy & slave_state = SLAVE_IDLE & slave_request = core_request
==>
begin
  if !slave_alive then
    complete(false);
  else
    master_id := (master_id + 1) % 4;
    master_raised := true;
    live[master_id] := true;
    performed[master_id] := 0;
    slave_request := true;
    slave_id := master_id;
    slave_write := master_write;
    slave_state := SLAVE_WAIT;
  endif;
end;

-- After presetn the core may still finish the access that the reset cut,
-- and its acknowledge must not complete the next one. The access number is
-- held with the read data from table done until the next one.
rule "slave sees acknowledge"
  !apb_reset & slave_state = SLAVE_WAIT & slave_ack & slave_request = core_request
    & (FAULT = 2 | core_data = slave_id)
==>
begin
  complete(!core_error);
  slave_request := false;
  slave_state := SLAVE_DROP;
end;

rule "slave sees acknowledge low"
  !apb_reset & slave_state = SLAVE_DROP & !slave_ack
==>
begin
  slave_state := SLAVE_IDLE;
end;

rule "slave reset delay ends"
  !apb_reset & slave_state = SLAVE_INIT & !isundefined(slave_ack) & !isundefined(slave_alive)
==>
begin
  slave_state := SLAVE_DROP;
end;

rule "acknowledge synchroniser"
  !apb_reset & (isundefined(slave_ack) | slave_ack != core_ack)
==>
begin
  slave_ack := core_ack;
end;

rule "alive synchroniser"
  !apb_reset & (isundefined(slave_alive) | slave_alive != core_alive)
==>
begin
  slave_alive := core_alive;
end;

-- The core may still see the request high for a few clk_fast cycles after
-- presetn and copy the command then, so the crossing hold register keeps
-- its value through presetn. A table operation takes less than one pclk
-- cycle, so at most one presetn falls inside it.
rule "presetn asserted"
  !apb_reset & !calm & slave_request = core_request & !(core_state = CORE_BUSY & core_cut)
==>
begin
  apb_reset := true;
  core_cut := core_state = CORE_BUSY;
  slave_state := SLAVE_RESET;
  slave_request := false;
  undefine slave_ack;
  undefine slave_alive;
  if master_busy then
    master_busy := false;
    master_raised := false;
  endif;
end;

rule "presetn released"
  apb_reset
==>
begin
  apb_reset := false;
  slave_state := SLAVE_INIT;
end;

-- BRIDGE CORE SIDE

rule "request synchroniser"
  core_request != slave_request
==>
begin
  core_request := slave_request;
  if !core_request & core_state != CORE_RESET then
    core_seen_low := true;
    if core_state = CORE_BUSY then
      core_dropped := true;
    endif;
  endif;
end;

-- A request that was already high when the core left reset may have run
-- before the reset, so it is answered with an error and never run again.
-- The slave reads core_alive only when it starts an access, because a late
-- sample of it could fail an access that the core has already taken.
rule "core refuses request"
  core_state = CORE_IDLE & core_request & !core_seen_low
==>
begin
  core_data := slave_id;
  core_error := true;
  core_ack := true;
  core_state := CORE_ACKED;
end;

rule "core takes request"
  core_state = CORE_IDLE & core_request & core_seen_low
==>
begin
  core_state := CORE_BUSY;
  core_cut := false;
  core_id := slave_id;
  core_seen_low := false;
  core_dropped := false;
  table_request := true;
end;

rule "table operation"
  table_request & !table_done
==>
begin
  assert live[core_id] "table operation for an access no one waits for";
  assert performed[core_id] = 0 "table operation replayed";
  performed[core_id] := performed[core_id] + 1;
  table_data := core_id;
  table_done := true;
end;

-- A request that fell while the table operation ran was cut by presetn, so
-- no acknowledge is raised for it.
rule "table done"
  core_state = CORE_BUSY & table_done
==>
begin
  table_request := false;
  table_done := false;
  core_data := table_data;
  core_error := false;
  undefine table_data;
  if core_dropped then
    core_state := CORE_IDLE;
  else
    core_ack := true;
    core_state := CORE_ACKED;
  endif;
  undefine core_dropped;
end;

rule "core drops acknowledge"
  core_state = CORE_ACKED & core_seen_low
==>
begin
  core_ack := false;
  core_state := CORE_IDLE;
end;

rule "rst_n asserted"
  !core_reset & !calm
==>
begin
  core_reset := true;
  reset_core();
  if master_busy then
    master_saw_core_reset := true;
  endif;
end;

rule "rst_n released"
  core_reset
==>
begin
  core_reset := false;
  core_state := CORE_IDLE;
  core_alive := true;
  if FAULT = 1 then
    core_seen_low := true;
  endif;
end;

rule "no more resets"
  !calm & !core_reset & !apb_reset
==>
begin
  calm := true;
end;

-- REQUESTS AND VERDICTS

procedure send_verdict(target : Port; origin : Port; tag : Tag; is_backup : boolean);
begin
  assert verdict_count[target] < 2 "verdict finds its queue full";
  verdicts[target][verdict_count[target]].origin := origin;
  verdicts[target][verdict_count[target]].tag := tag;
  verdicts[target][verdict_count[target]].backup := is_backup;
  verdict_count[target] := verdict_count[target] + 1;
end;

ruleset p : Port; copy : boolean do
  rule "request registered"
    TRAFFIC & !core_reset & !held_valid[p] & !copy_busy[p]
      & reserved[p] < DEPTH & (!copy | reserved[1 - p] < DEPTH)
  ==>
  begin
    held[p].tag := next_tag[p];
    held[p].copy := copy;
    held_valid[p] := true;
    next_tag[p] := (next_tag[p] + 1) % 4;
    reserved[p] := reserved[p] + 1;
    if copy then
      reserved[1 - p] := reserved[1 - p] + 1;
      copy_busy[p] := true;
    endif;
  end;
end;

ruleset p : Port do
  rule "read slot"
    held_valid[p] & lookup_count[p] < 2
  ==>
  begin
    lookup[p][lookup_count[p]] := held[p];
    lookup_count[p] := lookup_count[p] + 1;
    held_valid[p] := false;
    undefine held[p];
  end;

  rule "verdict"
    lookup_count[p] > 0
  ==>
  var
    head : Request;
  begin
    head := lookup[p][0];
    lookup_count[p] := lookup_count[p] - 1;
    if lookup_count[p] > 0 then
      lookup[p][0] := lookup[p][1];
    else
      undefine lookup[p][0];
    endif;
    undefine lookup[p][1];
    send_verdict(p, p, head.tag, false);
    if head.copy then
      copy_tag[1 - p][copy_count[1 - p]] := head.tag;
      copy_count[1 - p] := copy_count[1 - p] + 1;
      assert !backup_valid[p] "second backup operation before the first ran";
      backup[p] := head;
      backup_valid[p] := true;
    endif;
  end;

  rule "backup verdict"
    backup_valid[p]
  ==>
  begin
    send_verdict(1 - p, p, backup[p].tag, true);
    backup_valid[p] := false;
    copy_busy[p] := false;
    undefine backup[p];
  end;

  -- A queue takes the verdicts of its own port in request order, and a
  -- backup verdict only after the primary verdict of its copy.
  rule "queue takes verdict"
    verdict_count[p] > 0
  ==>
  var
    head : Verdict;
  begin
    head := verdicts[p][0];
    verdict_count[p] := verdict_count[p] - 1;
    if verdict_count[p] > 0 then
      verdicts[p][0] := verdicts[p][1];
    else
      undefine verdicts[p][0];
    endif;
    undefine verdicts[p][1];
    if head.backup then
      assert head.origin != p & copy_count[p] > 0 & head.tag = copy_tag[p][0] "backup verdict without its copy";
      copy_count[p] := copy_count[p] - 1;
      if copy_count[p] > 0 then
        copy_tag[p][0] := copy_tag[p][1];
      else
        undefine copy_tag[p][0];
      endif;
      undefine copy_tag[p][1];
    else
      assert head.origin = p & head.tag = expect_own[p] "verdict out of request order";
      expect_own[p] := (head.tag + 1) % 4;
    endif;
    reserved[p] := reserved[p] - 1;
  end;
end;

-- FILLS

rule "fill accepted"
  TRAFFIC & !core_reset & fill_pending < 2 & fills_accepted < 2
==>
begin
  fill_pending := fill_pending + 1;
  fills_accepted := fills_accepted + 1;
end;

rule "position updated"
  fill_pending > 0
==>
begin
  fill_pending := fill_pending - 1;
  fills_applied := fills_applied + 1;
  assert fills_applied <= fills_accepted "position updated without a fill";
end;

rule "fill counts wrap"
  fill_pending = 0 & fills_accepted = 2
==>
begin
  fills_accepted := 0;
  fills_applied := 0;
end;

-- PROPERTIES

invariant "one access in the core at a time"
  core_state = CORE_BUSY -> table_request;

invariant "each access runs at most once"
  forall i : Id do performed[i] <= 1 endforall;

liveness "access completes"
  calm & !master_busy & slave_state = SLAVE_IDLE & core_state = CORE_IDLE
    & lookup_count[0] = 0 & lookup_count[1] = 0 & verdict_count[0] = 0 & verdict_count[1] = 0;
