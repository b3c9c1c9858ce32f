-- The APB crossing and the request traffic share only the resets, so they
-- are checked in separate runs, each with both resets free.
const
  FAULT : 0;              -- 1 core reset ignored while waiting, 2 presetn drops the request
  CROSSING : true;        -- APB master, slave and bridge core side
  TRAFFIC : false;        -- requests, copies, verdicts and fills
  DEPTH : 2;
  -- Clock counts are scaled down from 12.5 clk_fast cycles per pclk period and
  -- a 32-cycle ready delay. They keep the orders that matter: the request
  -- synchroniser and a take within one pclk period, a core reset longer than
  -- one period, and the ready delay longer than two periods and the request
  -- synchroniser.
  PCLK_MIN : 4;           -- clk_fast edges in one pclk period
  PCLK_MAX : 5;
  RESET_MIN : 6;          -- clk_fast edges of core reset
  READY_DELAY : 12;       -- ready_delay end count, above two pclk periods

type
  Port : 0..1;
  Id : 0..2;              -- launched accesses counted back from the newest, 2 for any older
  Tag : 0..3;             -- request number per port, modulo 4
  Count : 0..2;

  Kind : enum { REGISTER_READ, TABLE_WRITE, STAGE_WRITE };
  MasterState : enum { MASTER_IDLE, MASTER_SETUP, MASTER_ACCESS };
  TableState : enum { TABLE_IDLE, TABLE_RUNNING, TABLE_PERFORMED, TABLE_DONE };
  Next : 0..3;            -- kind of the next access, 0 for none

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
  reset_fast : boolean;
  reset_count : 0..RESET_MIN;
  presetn : boolean;
  preset_count : Count;   -- pclk edges with presetn low
  phase_count : 0..PCLK_MAX;

  -- APB master
  master_state : MasterState;
  master_kind : Kind;
  master_id : Id;
  master_launched : boolean;
  master_saw_core_reset : boolean;
  live : array[Id] of boolean;       -- may still run
  performed : array[Id] of Count;

  -- APB slave, pclk
  preset_stage : boolean;
  preset_released : boolean;
  slave_reset : boolean;
  waiting : boolean;
  pready : boolean;
  pslverr : boolean;
  prdata : Id;
  stage : boolean;
  request : boolean;
  operation_id : Id;
  operation_kind : Kind;
  operation_stage : boolean;         -- staging register at the launch
  acknowledge_stage : boolean;
  acknowledge_seen : boolean;
  ready_stage : boolean;
  ready_seen : boolean;

  -- bridge core side, clk_fast
  request_stage : boolean;
  request_seen : boolean;
  core_ready : boolean;
  ready_count : 0..READY_DELAY;
  busy : boolean;
  acknowledge : boolean;
  table_request : boolean;
  table_state : TableState;
  copy_id : Id;
  copy_kind : Kind;
  core_read_data : Id;

  -- crossing levels changed since the last edge of the other clock
  request_changed : boolean;
  crossing_changed : boolean;        -- operation or staging register
  acknowledge_changed : boolean;
  ready_changed : boolean;
  data_changed : boolean;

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

function is_table(kind : Kind) : boolean;
begin
  return kind = TABLE_WRITE;
end;

function is_read(kind : Kind) : boolean;
begin
  return kind = REGISTER_READ;
end;

function older(id : Id) : Id;
begin
  return id = 2 ? 2 : id + 1;
end;

-- Access numbers count back from the newest launch, so that states that
-- differ only by the count are one state. Two launches back an access has
-- ended whatever happened to it.
procedure new_access();
begin
  live[2] := false;
  performed[2] := 0;
  live[1] := live[0];
  performed[1] := performed[0];
  live[0] := true;
  performed[0] := 0;
  if !isundefined(prdata) then
    prdata := older(prdata);
  endif;
  operation_id := older(operation_id);
  copy_id := older(copy_id);
  core_read_data := older(core_read_data);
end;

-- APB MASTER

procedure complete(okay : boolean);
begin
  if master_kind = STAGE_WRITE then
  elsif !master_launched then
    assert !okay "access completes without a request";
  else
    if okay then
      assert performed[master_id] = 1 "access completes without its operation";
      if is_read(master_kind) then
        assert !isundefined(prdata) & prdata = master_id "read returns another access's data";
      endif;
    else
      assert performed[master_id] = 0 | master_saw_core_reset "error after the access took effect";
    endif;
    live[master_id] := false;
    performed[master_id] := 0;
  endif;
  master_state := MASTER_IDLE;
  undefine master_kind;
  undefine master_id;
  master_launched := false;
  master_saw_core_reset := false;
end;

procedure perform(id : Id);
begin
  assert live[id] "operation for an access that has ended";
  assert performed[id] = 0 "operation run twice";
  performed[id] := 1;
end;

-- CORE RESET

procedure reset_traffic();
begin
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
  reset_fast := false;
  reset_count := 0;
  presetn := true;
  preset_count := 0;
  phase_count := 0;

  master_state := MASTER_IDLE;
  undefine master_id;
  master_launched := false;
  master_saw_core_reset := false;
  for i : Id do
    live[i] := false;
    performed[i] := 0;
  endfor;

  preset_stage := true;
  preset_released := true;
  slave_reset := false;
  waiting := false;
  pready := false;
  pslverr := false;
  stage := false;
  request := false;
  operation_id := 0;
  operation_kind := REGISTER_READ;
  operation_stage := false;
  acknowledge_stage := false;
  acknowledge_seen := false;
  ready_stage := true;
  ready_seen := true;

  request_stage := false;
  request_seen := false;
  core_ready := true;
  ready_count := READY_DELAY;
  busy := false;
  acknowledge := false;
  table_request := false;
  table_state := TABLE_IDLE;
  copy_id := 0;
  copy_kind := REGISTER_READ;
  core_read_data := 0;

  request_changed := false;
  crossing_changed := false;
  acknowledge_changed := false;
  ready_changed := false;
  data_changed := false;

  for p : Port do
    next_tag[p] := 0;
  endfor;
  reset_traffic();
end;

-- PCLK EDGE

-- A level that changed at the last clk_fast edge may be taken by the first
-- synchroniser stage as either value.
ruleset acknowledge_late : boolean; ready_late : boolean; next : Next do
  rule "pclk edge"
    CROSSING & phase_count >= PCLK_MIN
      & (!acknowledge_late | acknowledge_changed) & (!ready_late | ready_changed)
      & (next = 0 | (presetn & (master_state = MASTER_IDLE | (master_state = MASTER_ACCESS & pready))))
  ==>
  var
    access : boolean;
    pending : boolean;
    launch : boolean;
    kind : Kind;
    old_request : boolean;
    old_stage : boolean;
  begin
    access := master_state = MASTER_ACCESS & !pready;
    pending := request | acknowledge_seen;
    launch := !slave_reset & !waiting & access & !pending & ready_seen & master_kind != STAGE_WRITE;
    if master_state != MASTER_IDLE then
      kind := master_kind;
    endif;
    old_request := request;
    old_stage := stage;

    -- master
    if master_state = MASTER_ACCESS & pready then
      complete(!pslverr);
    elsif master_state = MASTER_SETUP then
      master_state := MASTER_ACCESS;
    endif;
    if next != 0 then
      master_state := MASTER_SETUP;
      switch next
        case 1: master_kind := REGISTER_READ;
        case 2: master_kind := TABLE_WRITE;
        else master_kind := STAGE_WRITE;
      endswitch;
      master_saw_core_reset := reset_fast;
    endif;

    -- slave
    undefine prdata;
    if slave_reset then
      waiting := false;
      pready := false;
      pslverr := false;
      if !pending then
        stage := false;
      endif;
    else
      pready := false;
      pslverr := false;
      if waiting then
        if acknowledge_seen then
          waiting := false;
          pready := true;
          if is_read(operation_kind) then
            assert !data_changed "read data taken as it changes";
            prdata := core_read_data;
          endif;
        elsif !ready_seen & FAULT != 1 then
          waiting := false;
          pready := true;
          pslverr := true;
        endif;
      elsif access & !pending then
        if launch then
          waiting := true;
        elsif kind = STAGE_WRITE then
          pready := true;
          stage := !stage;
        else
          pready := true;
          pslverr := true;
        endif;
      endif;
    endif;

    if launch then
      new_access();
      master_id := 0;
      master_launched := true;
      request := true;
      operation_id := 0;
      operation_kind := kind;
      operation_stage := kind = TABLE_WRITE & old_stage;
    elsif acknowledge_seen | (!ready_seen & FAULT != 1) | (FAULT = 2 & slave_reset) then
      request := false;
    endif;

    slave_reset := !preset_released | (slave_reset & pending);

    -- synchronisers
    preset_released := preset_stage;
    preset_stage := presetn;
    acknowledge_seen := acknowledge_stage;
    acknowledge_stage := acknowledge_late ? !acknowledge : acknowledge;
    ready_seen := ready_stage;
    ready_stage := ready_late ? !core_ready : core_ready;

    if !presetn & preset_count < 2 then
      preset_count := preset_count + 1;
    endif;
    request_changed := request != old_request;
    crossing_changed := launch | stage != old_stage;
    acknowledge_changed := false;
    ready_changed := false;
    data_changed := false;
    phase_count := 0;
  end;
end;

-- CLK_FAST EDGE

ruleset request_late : boolean; table_step : boolean do
  rule "clk_fast edge"
    CROSSING & phase_count < PCLK_MAX & (!request_late | request_changed)
      & (!table_step | (!reset_fast & (table_state = TABLE_RUNNING | table_state = TABLE_PERFORMED)))
  ==>
  var
    take : boolean;
    old_acknowledge : boolean;
    old_ready : boolean;
    old_data : Id;
    old_table : TableState;
  begin
    take := core_ready & request_seen & !busy & !acknowledge;
    old_acknowledge := acknowledge;
    old_ready := core_ready;
    old_data := core_read_data;
    old_table := table_state;

    if reset_fast then
      core_ready := false;
      ready_count := 0;
      busy := false;
      -- the acknowledge is held through the reset until the request falls
      if !request_seen then
        acknowledge := false;
      endif;
      table_request := false;
      table_state := TABLE_IDLE;
      if reset_count < RESET_MIN then
        reset_count := reset_count + 1;
      endif;
    else
      -- core ready
      if !core_ready then
        if request_seen then
          ready_count := 0;
        elsif ready_count = READY_DELAY then
          core_ready := true;
        else
          ready_count := ready_count + 1;
        endif;
      endif;

      -- handshake
      if take then
        assert !crossing_changed "core copies the operation as it changes";
        if operation_kind = TABLE_WRITE then
          assert stage = operation_stage "table write takes other staging data";
        endif;
        busy := true;
        table_request := is_table(operation_kind);
        copy_id := operation_id;
        copy_kind := operation_kind;
        if table_request then
          table_state := TABLE_RUNNING;
        endif;
      elsif busy & !is_table(copy_kind) then
        perform(copy_id);
        core_read_data := copy_id;
        busy := false;
        acknowledge := true;
      elsif table_request & table_state = TABLE_DONE then
        core_read_data := copy_id;
        busy := false;
        table_request := false;
        table_state := TABLE_IDLE;
        acknowledge := true;
      elsif acknowledge & !request_seen then
        acknowledge := false;
      endif;

      -- table operation
      if table_step then
        if old_table = TABLE_RUNNING then
          perform(copy_id);
          table_state := TABLE_PERFORMED;
        else
          table_state := TABLE_DONE;
        endif;
      endif;
    endif;

    -- synchroniser
    request_seen := request_stage;
    request_stage := request_late ? !request : request;

    acknowledge_changed := acknowledge != old_acknowledge;
    ready_changed := core_ready != old_ready;
    data_changed := core_read_data != old_data;
    request_changed := false;
    crossing_changed := false;
    phase_count := phase_count + 1;
  end;
end;

-- RESETS

-- The master is reset by presetn at once, while the slave sees it through
-- its synchroniser. An access left behind by presetn may still run once.
rule "presetn asserted"
  CROSSING & presetn & !calm
==>
begin
  presetn := false;
  preset_count := 0;
  master_state := MASTER_IDLE;
  undefine master_kind;
  undefine master_id;
  master_launched := false;
  master_saw_core_reset := false;
end;

rule "presetn released"
  !presetn & preset_count = 2
==>
begin
  presetn := true;
  preset_count := 0;
end;

rule "rst_n asserted"
  !reset_fast & !calm
==>
begin
  reset_fast := true;
  reset_count := 0;
  reset_traffic();
  if master_state != MASTER_IDLE then
    master_saw_core_reset := true;
  endif;
end;

rule "rst_n released"
  reset_fast & (!CROSSING | reset_count = RESET_MIN)
==>
begin
  reset_fast := false;
  reset_count := 0;
end;

rule "no more resets"
  !calm & !reset_fast & presetn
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
    TRAFFIC & !reset_fast & !held_valid[p] & !copy_busy[p]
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
  TRAFFIC & !reset_fast & fill_pending < 2 & fills_accepted < 2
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
  table_request -> busy;

invariant "each access runs at most once"
  forall i : Id do performed[i] <= 1 endforall;

liveness "access completes"
  calm & master_state = MASTER_IDLE & !request & !waiting & !acknowledge & core_ready & ready_seen
    & lookup_count[0] = 0 & lookup_count[1] = 0 & verdict_count[0] = 0 & verdict_count[1] = 0;
