-- Each table and the frame order are checked in separate runs. Queue room
-- only removes request patterns and no queue write depends on table data, so
-- a table run with free readies covers every pattern that the frame run
-- admits. A table run leaves the other tables out and lets the verdict fall
-- either way where they would decide it.
const
  FAULT : 0;              -- 1 oldest write-back not forwarded, 2 early backup part, 3 short fill window
  TABLE : 1;              -- 0 none, 1 sequence, 2 token, 3 position
  FRAMES : false;         -- queues, encoders and queue room
  DATA : TABLE != 0;
  FILL_LATE : true;       -- fill write in the phase 0 a host cycle after the next
  DEPTH : 3;
  WORDS : 2;              -- sequence words are counted modulo this

type
  Port : 0..1;
  Session : 0..1;
  Word : 0..WORDS - 1;
  Tokens : 0..2;          -- burst 2, rate 1
  Tick : 0..1;
  Phase : 0..3;
  Mask : 0..3;
  Slot : 0..5;
  FillSlot : 0..2;
  Entry : 0..DEPTH - 1;
  Room : 0..DEPTH;
  Age : 0..2;
  Choice : 0..4;
  Position : 0..1;

  SequenceRow : record
    tcp : Word;
    message : Word;
  end;

  TokenRow : record
    count : Tokens;
    stamp : Tick;
  end;

  Kind : enum { ORDER, BACKUP, APB_SEQUENCE, APB_TOKEN };

  Operation : record
    valid : boolean;
    kind : Kind;
    session : Session;
    primary : Session;
    copy : boolean;
    others : boolean;     -- checks that this run leaves out
    write : boolean;
    mask : Mask;
    sequence : SequenceRow;
    token : TokenRow;
    tick : Tick;          -- tick count at the read edge
    position : Position;
    expect_sequence : SequenceRow;
    expect_token : TokenRow;
    expect_position : Position;
    expect_pass : boolean;
  end;

  FillKind : enum { FILL, POSITION_READ, POSITION_WRITE };

  FillOperation : record
    valid : boolean;
    kind : FillKind;
    row : Session;
    value : Position;
  end;

  Request : record
    valid : boolean;
    session : Session;
    copy : boolean;
    age : Age;            -- host edges since registration
  end;

  FillRequest : record
    valid : boolean;
    row : Session;
  end;

  Frame : record
    valid : boolean;
    origin : Port;
    primary : Session;
    backup : boolean;
    result : boolean;
  end;

  ApbState : enum { IDLE, WAITING, STOLEN, SLOT, IN_FLIGHT };
  ApbTable : enum { SEQUENCE, TOKEN, POSITION };

  ApbOperation : record
    state : ApbState;
    table : ApbTable;
    row : Session;
    write : boolean;
    mask : Mask;
    slot : Port;
  end;

var
  phase : Phase;
  in_reset : boolean;
  tick : Tick;

  sequence : array[Session] of SequenceRow;
  tokens : array[Session] of TokenRow;
  position : array[Session] of Position;

  serial_sequence : array[Session] of SequenceRow;
  serial_tokens : array[Session] of TokenRow;
  serial_position : array[Session] of Position;

  ready : array[Port] of boolean;
  fill_ready : boolean;
  held : array[Port] of Request;
  fill_held : FillRequest;
  fill_pin : FillRequest;       -- fill input sampled at the next host edge
  tick_pin : boolean;           -- tick count advances at the next host edge
  ops : array[Slot] of Operation;        -- index is read slots since the read
  fills : array[FillSlot] of FillOperation;
  copy_pass : array[Port] of boolean;
  copy_expect : array[Port] of boolean;

  frames : array[Port] of Room;          -- every frame of each queue, in flight or queued
  backups : array[Port] of Room;         -- the other port's backup frames among them
  queue : array[Port] of array[Entry] of Frame;
  encoder : array[Port] of Frame;
  apb : ApbOperation;

-- ROW ARITHMETIC

function refill(row : TokenRow; now : Tick) : TokenRow;
var
  result : TokenRow;
  total : 0..3;
begin
  total := row.count + ((now - row.stamp + 2) % 2);
  if total > 2 then
    total := 2;
  endif;
  result.count := total;
  result.stamp := now;
  return result;
end;

function advance(row : SequenceRow) : SequenceRow;
var
  result : SequenceRow;
begin
  result.tcp := (row.tcp + 1) % WORDS;
  result.message := (row.message + 1) % WORDS;
  return result;
end;

-- APB writes zeros in the words selected by the mask
function merge(row : SequenceRow; mask : Mask) : SequenceRow;
var
  result : SequenceRow;
begin
  result := row;
  if mask % 2 = 1 then
    result.tcp := 0;
  endif;
  if mask >= 2 then
    result.message := 0;
  endif;
  return result;
end;

function written_token() : TokenRow;
var
  result : TokenRow;
begin
  result.count := 1;
  result.stamp := 0;
  return result;
end;

function uses_sequence(kind : Kind) : boolean;
begin
  return TABLE = 1 & (kind = ORDER | kind = BACKUP | kind = APB_SEQUENCE);
end;

function uses_tokens(kind : Kind) : boolean;
begin
  return TABLE = 2 & (kind = ORDER | kind = APB_TOKEN);
end;

function source(kind : Kind) : boolean;
begin
  return uses_sequence(kind) | uses_tokens(kind);
end;

-- A position of 1 stands for one that the order would take beyond its limit.
function order_passes(others : boolean; token : TokenRow; held_position : Position) : boolean;
begin
  return others & (TABLE != 2 | token.count >= 1) & (TABLE != 3 | held_position = 0);
end;

-- QUEUES

procedure clear_frame(var frame : Frame);
begin
  undefine frame;
  frame.valid := false;
end;

procedure write_request_part(target : Port; origin : Port; primary : Session; backup : boolean);
var
  placed : boolean;
begin
  placed := false;
  for i : Entry do
    if !placed & !queue[target][i].valid then
      queue[target][i].valid := true;
      queue[target][i].origin := origin;
      queue[target][i].primary := primary;
      queue[target][i].backup := backup;
      queue[target][i].result := false;
      placed := true;
    endif;
  endfor;
  assert placed "request part finds its queue full";
end;

-- Result parts arrive in read-slot order, so each must belong to the oldest
-- frame of its queue that still lacks one.
procedure write_result_part(target : Port; origin : Port; primary : Session; backup : boolean);
var
  done : boolean;
begin
  done := false;
  if encoder[target].valid & !encoder[target].result then
    assert encoder[target].origin = origin & encoder[target].primary = primary
           & encoder[target].backup = backup "result part joins another frame";
    encoder[target].result := true;
    done := true;
  endif;
  for i : Entry do
    if !done & queue[target][i].valid & !queue[target][i].result then
      assert queue[target][i].origin = origin & queue[target][i].primary = primary
             & queue[target][i].backup = backup "result part joins another frame";
      queue[target][i].result := true;
      done := true;
    endif;
  endfor;
  assert done "result part before its request part";
end;

procedure take_frames();
begin
  for q : Port do
    if !encoder[q].valid & queue[q][0].valid then
      encoder[q] := queue[q][0];
      for i : 0..DEPTH - 2 do
        queue[q][i] := queue[q][i + 1];
      endfor;
      clear_frame(queue[q][DEPTH - 1]);
      frames[q] := frames[q] - 1;
      if encoder[q].backup then
        backups[q] := backups[q] - 1;
      endif;
    endif;
  endfor;
end;

-- LOOKUP PIPELINE

procedure clear_operation(var op : Operation);
begin
  undefine op;
  op.valid := false;
end;

function token_in_flight(session : Session; first : Slot) : boolean;
var
  found : boolean;
begin
  found := false;
  for i := first to first + 2 do
    if ops[i].valid then
      if uses_tokens(ops[i].kind) & ops[i].session = session then
        found := true;
      endif;
    endif;
  endfor;
  return found;
end;

-- Serial reference: each operation takes effect whole, in read-slot order.
-- Sequence and token operations are applied when they settle, which keeps
-- that order and stores no expected rows. Older operations then sit in
-- slots 3 to 5 instead of 1 to 3.
procedure apply_serial(var op : Operation; port : Port; first : Slot);
var
  from_memory : boolean;
  token : TokenRow;
  held_position : Position;
  pass : boolean;
begin
  from_memory := !token_in_flight(op.session, first);
  clear token;
  clear held_position;

  if uses_sequence(op.kind) then
    op.expect_sequence := serial_sequence[op.session];
  endif;
  if uses_tokens(op.kind) then
    if from_memory then
      token := refill(serial_tokens[op.session], op.tick);
    else
      token := serial_tokens[op.session];
    endif;
    op.expect_token := token;
  endif;

  switch op.kind
  case ORDER:
    if TABLE = 3 then
      held_position := serial_position[op.session];
      op.expect_position := held_position;
    endif;
    pass := order_passes(op.others, token, held_position);
    op.expect_pass := pass;
    if pass & TABLE = 1 then
      serial_sequence[op.session] := advance(serial_sequence[op.session]);
    endif;
    if TABLE = 2 then
      if pass then
        token.count := token.count - 1;
      endif;
      serial_tokens[op.session] := token;
    endif;
    if op.copy then
      copy_expect[port] := pass;
    endif;
  case BACKUP:
    if copy_expect[port] & TABLE = 1 then
      serial_sequence[op.session] := advance(serial_sequence[op.session]);
    endif;
    undefine copy_expect[port];
  case APB_SEQUENCE:
    if op.write then
      serial_sequence[op.session] := merge(serial_sequence[op.session], op.mask);
    endif;
  case APB_TOKEN:
    if op.write then
      serial_tokens[op.session] := written_token();
    else
      serial_tokens[op.session] := token;
    endif;
  endswitch;
end;

procedure read_slot(port : Port);
var
  op : Operation;
begin
  for i := 5 to 1 by -1 do
    ops[i] := ops[i - 1];
  endfor;

  clear_operation(op);
  if held[port].valid & held[port].age = 0 then
    op.valid := true;
    op.kind := ORDER;
    op.session := held[port].session;
    op.primary := held[port].session;
    op.copy := held[port].copy;
    if TABLE = 3 then
      op.others := true;
    endif;
  elsif held[port].valid & held[port].copy & held[port].age = 1 then
    op.valid := true;
    op.kind := BACKUP;
    op.session := 1 - held[port].session;    -- backup session from the header row
    op.primary := held[port].session;
  elsif apb.state = SLOT & apb.table != POSITION & apb.slot = port then
    op.valid := true;
    if apb.table = SEQUENCE then
      op.kind := APB_SEQUENCE;
    else
      op.kind := APB_TOKEN;
    endif;
    op.session := apb.row;
    op.write := apb.write;
    op.mask := apb.mask;
    apb.state := IN_FLIGHT;
  endif;

  -- SRAM read, refill outside the loop
  if op.valid & DATA then
    if uses_sequence(op.kind) then
      op.sequence := sequence[op.session];
    endif;
    if uses_tokens(op.kind) then
      op.tick := tick;
      op.token := refill(tokens[op.session], tick);
    endif;
    if op.kind = ORDER & TABLE = 3 then
      op.position := position[op.session];
    endif;
  endif;

  ops[0] := op;
  if op.valid & TABLE = 3 then
    apply_serial(ops[0], port, 1);
  endif;
end;

-- Position sources by edges: a fill slot entry i counts when it read before
-- the lookup and writes after it.
function fill_forwards(i : FillSlot) : boolean;
var
  back : 1..3;            -- fast cycles from the last fill read edge to now
  latency : 2..6;
  limit : -1..6;
begin
  if phase = 3 then
    back := 1;
  else
    back := 3;
  endif;
  if FILL_LATE then
    latency := 6;
  else
    latency := 2;
  endif;
  if FAULT = 3 then
    limit := latency - 3;
  else
    limit := latency;
  endif;
  return back + 4 * i > 4 & limit + 4 > back + 4 * i;
end;

-- Forwarding and modify at R+4, when the operation sits in slot 2.
procedure settle(port : Port; others : boolean);
var
  token : TokenRow;
  held_position : Position;
  pass : boolean;
  oldest : Slot;
begin
  if FAULT = 1 then
    oldest := 4;
  else
    oldest := 5;
  endif;

  alias op : ops[2] do
  if op.valid & op.kind = ORDER & TABLE != 3 then
    op.others := others;
  endif;
  if op.valid & DATA then
    if TABLE != 3 then
      apply_serial(op, port, 3);
    endif;

    if uses_sequence(op.kind) then
      for i := 5 to 3 by -1 do
        if i <= oldest & ops[i].valid then
          if uses_sequence(ops[i].kind) & ops[i].session = op.session then
            op.sequence := ops[i].sequence;
          endif;
        endif;
      endfor;
      assert op.sequence = op.expect_sequence "sequence row differs from serial order";
      undefine op.expect_sequence;
    endif;

    if uses_tokens(op.kind) then
      for i := 5 to 3 by -1 do
        if i <= oldest & ops[i].valid then
          if uses_tokens(ops[i].kind) & ops[i].session = op.session then
            op.token := ops[i].token;
          endif;
        endif;
      endfor;
      assert op.token = op.expect_token "token row differs from serial order";
      undefine op.expect_token;
      undefine op.tick;
    endif;

    switch op.kind
    case ORDER:
      clear token;
      clear held_position;
      if TABLE = 2 then
        token := op.token;
      endif;
      if TABLE = 3 then
        held_position := op.position;
        for i := 2 to 1 by -1 do
          if fills[i].valid & fill_forwards(i) then
            if fills[i].row = op.session & fills[i].kind != POSITION_READ then
              held_position := fills[i].value;
            endif;
          endif;
        endfor;
        assert held_position = op.expect_position "position differs from serial order";
        undefine op.position;
        undefine op.expect_position;
      endif;

      pass := order_passes(op.others, token, held_position);
      assert pass = op.expect_pass "verdict differs from serial order";
      undefine op.expect_pass;
      undefine op.others;
      if pass & TABLE = 1 then
        op.sequence := advance(op.sequence);
      endif;
      if pass & TABLE = 2 then
        op.token.count := op.token.count - 1;
      endif;
      if op.copy then
        copy_pass[port] := pass;
      endif;
    case BACKUP:
      if copy_pass[port] & TABLE = 1 then
        op.sequence := advance(op.sequence);
      endif;
      undefine copy_pass[port];
    case APB_SEQUENCE:
      if op.write then
        op.sequence := merge(op.sequence, op.mask);
      endif;
    case APB_TOKEN:
      if op.write then
        op.token := written_token();
      endif;
    endswitch;
  endif;
  endalias;
end;

-- Write-back at R+7 from slot 3, result part at R+5 from slot 2.
procedure write_slot(port : Port);
begin
  alias op : ops[3] do
  if op.valid then
    if DATA & uses_sequence(op.kind) then
      sequence[op.session] := op.sequence;
    endif;
    if DATA & uses_tokens(op.kind) then
      tokens[op.session] := op.token;
    endif;
    if op.kind = APB_SEQUENCE | op.kind = APB_TOKEN then
      assert apb.state = IN_FLIGHT "table done without a command";
      undefine apb;
      apb.state := IDLE;
    endif;
    if !source(op.kind) then
      clear_operation(op);
    endif;
  endif;
  endalias;

  alias op : ops[2] do
  if op.valid & FRAMES then
    if op.kind = ORDER then
      write_result_part(port, port, op.primary, false);
    elsif op.kind = BACKUP then
      write_result_part(1 - port, port, op.primary, true);
    endif;
  endif;
  if op.valid & !source(op.kind) & op.kind != APB_SEQUENCE & op.kind != APB_TOKEN then
    clear_operation(op);
  endif;
  endalias;
end;

-- Drop what no later stage reads, to keep the state space small.
procedure prune();
begin
  clear_operation(ops[5]);
  alias op : ops[2] do
  if op.valid then
    undefine op.copy;
    undefine op.write;
    undefine op.mask;
    if !FRAMES then
      undefine op.primary;
      if !source(op.kind) & op.kind != APB_SEQUENCE & op.kind != APB_TOKEN then
        clear_operation(op);
      endif;
    endif;
  endif;
  endalias;
  if phase = 3 then
    undefine fills[2];
    fills[2].valid := false;
  endif;
end;

-- FILL PATH

procedure fill_read();
var
  entry : FillOperation;
  value : Position;
begin
  for i := 2 to 1 by -1 do
    fills[i] := fills[i - 1];
  endfor;

  undefine entry;
  entry.valid := false;
  if fill_held.valid then
    entry.valid := true;
    entry.kind := FILL;
    entry.row := fill_held.row;
  elsif apb.state = SLOT & apb.table = POSITION then
    entry.valid := true;
    if apb.write then
      entry.kind := POSITION_WRITE;
    else
      entry.kind := POSITION_READ;
    endif;
    entry.row := apb.row;
    apb.state := IN_FLIGHT;
  endif;
  undefine fill_held;
  fill_held.valid := false;

  if entry.valid then
    value := position[entry.row];
    if FILL_LATE & fills[1].valid then
      if fills[1].row = entry.row & fills[1].kind != POSITION_READ then
        value := fills[1].value;
      endif;
    endif;
    assert value = serial_position[entry.row] "fill input differs from serial order";

    switch entry.kind
    case FILL:
      value := 1 - value;
    case POSITION_WRITE:
      value := 0;
    case POSITION_READ:
    endswitch;
    entry.value := value;
    serial_position[entry.row] := value;
  endif;
  fills[0] := entry;
end;

procedure fill_write();
var
  i : FillSlot;
begin
  if FILL_LATE then
    i := 1;
  else
    i := 0;
  endif;
  if fills[i].valid then
    if fills[i].kind != POSITION_READ then
      position[fills[i].row] := fills[i].value;
    endif;
    if fills[i].kind != FILL then
      assert apb.state = IN_FLIGHT & apb.table = POSITION "position done without a command";
      undefine apb;
      apb.state := IDLE;
    endif;
  endif;
end;

-- HOST EDGE

procedure age_requests();
begin
  for p : Port do
    if held[p].valid then
      if held[p].copy & held[p].age < 2 then
        held[p].age := held[p].age + 1;
      else
        undefine held[p];
        held[p].valid := false;
      endif;
    endif;
  endfor;
end;

-- The backup request part must land between the own frames of the target
-- port that read before and after it: H+4 for a port 0 copy, H+8 for port 1.
procedure backup_request_parts();
var
  port1_age : Age;
begin
  if FAULT = 2 then
    port1_age := 1;
  else
    port1_age := 2;
  endif;
  if held[0].valid & held[0].copy & held[0].age = 1 then
    write_request_part(1, 0, held[0].session, true);
  endif;
  if held[1].valid & held[1].copy & held[1].age = port1_age then
    write_request_part(0, 1, held[1].session, true);
  endif;
end;

procedure register_request(port : Port; choice : Choice);
begin
  if ready[port] & choice != 0 then
    held[port].valid := true;
    held[port].session := (choice - 1) % 2;
    held[port].copy := ((choice - 1) / 2) % 2 = 1;
    held[port].age := 0;
    if FRAMES then
      assert frames[port] - backups[port] < DEPTH - 1 "own frames fill the last entry of their queue";
      assert frames[port] < DEPTH "own frame beyond the queue depth";
      frames[port] := frames[port] + 1;
      if held[port].copy then
        assert frames[1 - port] < DEPTH "backup frame beyond the other queue's depth";
        frames[1 - port] := frames[1 - port] + 1;
        backups[1 - port] := backups[1 - port] + 1;
      endif;
    endif;
  endif;
end;

procedure host_edge(choice0 : Choice; choice1 : Choice);
var
  registered : array[Port] of boolean;
  copied : array[Port] of boolean;
  backup_slot : array[Port] of boolean;
  eligible : array[Port] of boolean;
  steal : array[Port] of boolean;
begin
  write_slot(1);
  if TABLE = 3 then
    fill_write();
  endif;
  if FRAMES then
    take_frames();
  endif;

  age_requests();
  if FRAMES then
    backup_request_parts();
  endif;
  for p : Port do
    if held[p].valid & held[p].age = 2 then
      undefine held[p];
      held[p].valid := false;
    endif;
  endfor;

  for p : Port do
    backup_slot[p] := held[p].valid & held[p].copy & held[p].age = 1;
  endfor;
  register_request(0, choice0);
  register_request(1, choice1);
  for p : Port do
    registered[p] := ready[p] & ((p = 0 & choice0 != 0) | (p = 1 & choice1 != 0));
    copied[p] := false;
    if registered[p] then
      copied[p] := held[p].copy;
    endif;
    steal[p] := false;
  endfor;

  if fill_pin.valid then
    fill_held := fill_pin;
    undefine fill_pin;
    fill_pin.valid := false;
  endif;

  -- APB slots
  if apb.state = WAITING & apb.table != POSITION then
    if !registered[0] & !backup_slot[0] then
      apb.state := SLOT;
      apb.slot := 0;
    elsif !registered[1] & !backup_slot[1] then
      apb.state := SLOT;
      apb.slot := 1;
    elsif !copied[1] then
      steal[1] := true;
    elsif !copied[0] then
      steal[0] := true;
    endif;
  endif;
  fill_ready := true;
  if apb.state = STOLEN then
    apb.state := SLOT;
  elsif apb.state = WAITING & apb.table = POSITION then
    apb.state := STOLEN;
    fill_ready := false;
  endif;

  if tick_pin then
    tick := 1 - tick;
    tick_pin := false;
  endif;

  -- readies, from the frames of both queues
  for p : Port do
    eligible[p] := !copied[p] & !steal[p];
    if FRAMES then
      ready[p] := eligible[p] & frames[p] < DEPTH - 1 & frames[1 - p] < DEPTH;
    else
      ready[p] := eligible[p];
    endif;
  endfor;
end;

procedure clear_core();
begin
  for i : Slot do
    clear_operation(ops[i]);
  endfor;
  for i : FillSlot do
    undefine fills[i];
    fills[i].valid := false;
  endfor;
  for p : Port do
    undefine held[p];
    held[p].valid := false;
    ready[p] := false;
    frames[p] := 0;
    backups[p] := 0;
    clear_frame(encoder[p]);
    for i : Entry do
      clear_frame(queue[p][i]);
    endfor;
  endfor;
  undefine fill_held;
  fill_held.valid := false;
  undefine fill_pin;
  fill_pin.valid := false;
  tick_pin := false;
  fill_ready := false;
  undefine copy_pass;
  undefine copy_expect;
  undefine apb;
  apb.state := IDLE;
end;

-- START

startstate "tables loaded"
begin
  phase := 0;
  in_reset := false;
  tick := 0;
  undefine sequence;
  undefine tokens;
  undefine position;
  for s : Session do
    if TABLE = 1 then
      sequence[s].tcp := 0;
      sequence[s].message := 0;
    endif;
    if TABLE = 2 then
      tokens[s].count := 1;
      tokens[s].stamp := 0;
    endif;
    if TABLE = 3 then
      position[s] := 0;
    endif;
  endfor;
  serial_sequence := sequence;
  serial_tokens := tokens;
  serial_position := position;
  clear_core();
  ready[0] := true;
  ready[1] := true;
  fill_ready := true;
end;

-- CLOCK

ruleset choice0 : Choice; choice1 : Choice do
  rule "host edge"
    phase = 0 & !in_reset
      & (choice0 = 0 | ready[0]) & (choice1 = 0 | ready[1])
      & (TABLE < 2 | (choice0 = 0 | ((choice0 - 1) / 2) % 2 = 0) & (choice1 = 0 | ((choice1 - 1) / 2) % 2 = 0))
  ==>
  begin
    host_edge(choice0, choice1);
    phase := 1;
  end;
end;

-- The verdict of checks that a run leaves out is chosen when the order
-- settles, so that it is not carried through the pipeline.
function free_verdict(others : boolean) : boolean;
begin
  return others | (TABLE = 1 | TABLE = 2) & ops[1].valid & ops[1].kind = ORDER;
end;

ruleset others : boolean do
  rule "port 0 read slot"
    phase = 1 & !in_reset & free_verdict(others)
  ==>
  begin
    read_slot(0);
    settle(0, others);
    prune();
    phase := 2;
  end;
end;

rule "line edge"
  phase = 2 & !in_reset
==>
begin
  write_slot(0);
  if FRAMES then
    take_frames();
    for p : Port do
      if held[p].valid & held[p].age = 0 then
        write_request_part(p, p, held[p].session, false);
      endif;
    endfor;
  endif;
  if TABLE = 3 then
    fill_read();
  endif;
  phase := 3;
end;

ruleset others : boolean do
  rule "port 1 read slot"
    phase = 3 & !in_reset & free_verdict(others)
  ==>
  begin
    read_slot(1);
    settle(1, others);
    prune();
    phase := 0;
  end;
end;

-- ENVIRONMENT

ruleset row : Session do
  rule "fill valid"
    phase = 0 & !in_reset & TABLE = 3 & fill_ready & !fill_pin.valid
  ==>
  begin
    fill_pin.valid := true;
    fill_pin.row := row;
  end;
end;

rule "tick"
  phase = 0 & !in_reset & TABLE = 2 & !tick_pin
==>
begin
  tick_pin := true;
end;

-- Sequence writes use the single-word masks only, since a whole-row write
-- is their union. Rows other than 0 add nothing that orders of both
-- sessions do not already exercise.
ruleset table : ApbTable; row : Session; write : boolean; mask : 1..3 do
  rule "apb table command"
    phase = 0 & !in_reset & apb.state = IDLE & row = 0
      & (table = SEQUENCE & write & mask < 3 | !(table = SEQUENCE & write) & mask = 3)
      & (TABLE = 1 & table = SEQUENCE | TABLE = 2 & table = TOKEN | TABLE = 3 & table = POSITION
         | TABLE = 0 & table = SEQUENCE & !write)
  ==>
  begin
    apb.state := WAITING;
    apb.table := table;
    apb.row := row;
    apb.write := write;
    apb.mask := mask;
  end;
end;

ruleset q : Port do
  rule "frame ends"
    (phase = 0 | phase = 2) & !in_reset & encoder[q].valid & encoder[q].result
  ==>
  begin
    clear_frame(encoder[q]);
  end;
end;

-- Writes that the quiet stage has not yet blocked have landed, so the
-- tables hold a serial prefix and software reloads from there.
rule "core reset"
  !in_reset
==>
begin
  clear_core();
  serial_sequence := sequence;
  serial_tokens := tokens;
  serial_position := position;
  tick := 0;
  in_reset := true;
end;

ruleset release : boolean do
  rule "edge in reset"
    in_reset & (phase = 0 | !release)
  ==>
  begin
    if phase = 0 & release then
      in_reset := false;
    endif;
    phase := (phase + 1) % 4;
  end;
end;

-- PROPERTIES

invariant "reference matches when idle"
  DATA & (forall i : Slot do !ops[i].valid endforall
    & forall i : FillSlot do !fills[i].valid endforall)
  -> (sequence = serial_sequence & tokens = serial_tokens & position = serial_position);

-- Only the frame run holds the readies back, and proving this property over
-- a table run takes longer than the run itself.
liveness "both ports ready and the bridge idle"
  !FRAMES | !in_reset & ready[0] & ready[1] & fill_ready & apb.state = IDLE;
