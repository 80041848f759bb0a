-- Gain table protocol
--
-- Left out of this model:
--   Cycle timing, the read-to-write latency and the bypass (accumulate_pipeline.m
--   covers them). Here an update read and its write are two messages that other
--   messages may come between, and a swap or replay step is one message.
--   One bank stands for all four, with two cells, cell values 0 to 2 and
--   gradients of -1 or +1, two samples a block and two packets in flight.
--   I and Q, the capture and alignment arithmetic, the clock switchover, the
--   response FIFO credits and every register but adapt_enable are left out.
--   A rejected lag or an abandoned block is one message from alignment.
--   At most one reset happens in a run, so that a reset cannot hide a deadlock
--   from the liveness check.

const
  CELLS: 2;
  SAMPLES: 2;
  VALUE_MAX: 2;
  QUEUE_DEPTH: 2;

type
  cell_t: 0..CELLS-1;
  value_t: 0..VALUE_MAX;
  delta_t: -1..1;
  table_t: array [cell_t] of value_t;
  table_id_t: enum { TableA, TableB };
  phase_t: enum { Idle, Capture, Align, Update, Replay };
  sample_t: 0..SAMPLES-1;
  position_t: 0..SAMPLES;
  opcode_t: enum { TableWrite, TableRead, Start, Enable, Disable };
  ticket_t: 0..QUEUE_DEPTH;
  packet_t: record
    opcode: opcode_t;
    cell: cell_t;
    value: value_t;
    ticket: ticket_t;
  end;
  count_t: 0..QUEUE_DEPTH;
  expect_t: enum { ExpectNone, ExpectRead, ExpectWrite, ExpectSwap, ExpectEnd };

var
  tables: array [table_id_t] of table_t;
  active: table_id_t;
  logical: table_t;
  sequential: table_t;
  adapt_enable: boolean;
  phase: phase_t;
  sample_cell: array [sample_t] of cell_t;
  sample_delta: array [sample_t] of delta_t;
  position: position_t;
  held: value_t;
  write_owed: boolean;
  queue: array [0..QUEUE_DEPTH-1] of packet_t;
  queued: count_t;
  issued: ticket_t;
  effected: ticket_t;
  resets_left: 0..1;
  loaded: array [cell_t] of boolean;
  expect: expect_t;

function next_ticket(t: ticket_t): ticket_t;
begin
  if t = QUEUE_DEPTH then
    return 0;
  else
    return t + 1;
  end;
end;

function saturate(v: -2..VALUE_MAX+1): value_t;
begin
  if v < 0 then
    return 0;
  elsif v > VALUE_MAX then
    return VALUE_MAX;
  else
    return v;
  end;
end;

function other(t: table_id_t): table_id_t;
begin
  if t = TableA then
    return TableB;
  else
    return TableA;
  end;
end;

function shadow(): table_id_t;
begin
  return other(active);
end;

function in_pass(): boolean;
begin
  return phase = Update | phase = Replay;
end;

function tables_equal(): boolean;
begin
  return tables[TableA] = tables[TableB];
end;

function all_loaded(): boolean;
begin
  for c: cell_t do
    if !loaded[c] then
      return false;
    end;
  end;
  return true;
end;

-- Clear block fields
procedure clear_block();
begin
  undefine sample_cell;
  undefine sample_delta;
  undefine sequential;
  undefine held;
  position := 0;
  write_owed := false;
end;

-- Pop the queue head
procedure pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queued := queued - 1;
end;

-- Push a host packet
procedure push(opcode: opcode_t; cell: cell_t; value: value_t);
begin
  queue[queued].opcode := opcode;
  queue[queued].cell := cell;
  queue[queued].value := value;
  queue[queued].ticket := issued;
  issued := next_ticket(issued);
  queued := queued + 1;
end;

startstate "after reset"
begin
  for c: cell_t do
    tables[TableA][c] := 0;
    tables[TableB][c] := 0;
    logical[c] := 0;
    loaded[c] := false;
  end;
  active := TableA;
  adapt_enable := false;
  phase := Idle;
  expect := ExpectNone;
  undefine queue;
  queued := 0;
  issued := 0;
  effected := 0;
  resets_left := 1;
  clear_block();
end;

-- Host packets
ruleset c: cell_t; v: value_t do
  rule "host sends TABLE_WRITE"
    queued < QUEUE_DEPTH
  ==>
  begin
    push(TableWrite, c, v);
  end;
end;

ruleset c: cell_t do
  rule "host sends TABLE_READ"
    queued < QUEUE_DEPTH
  ==>
  begin
    push(TableRead, c, 0);
  end;
end;

rule "host sends COMMAND.start"
  queued < QUEUE_DEPTH
==>
begin
  push(Start, 0, 0);
end;

-- The host enables adaptation only after writing every cell since the last reset.
rule "host sets adapt_enable"
  queued < QUEUE_DEPTH & all_loaded()
==>
begin
  push(Enable, 0, 0);
end;

rule "host clears adapt_enable"
  queued < QUEUE_DEPTH
==>
begin
  push(Disable, 0, 0);
end;

-- Execute the oldest packet
rule "packet takes effect"
  queued > 0
==>
var
  head: packet_t;
begin
  head := queue[0];
  pop();
  assert head.ticket = effected "packets take effect in the order they were sent";
  effected := next_ticket(effected);
  switch head.opcode
  case TableWrite:
    if !in_pass() then
      if expect != ExpectNone then
        error "table write reaches a shadow bank that a pass is using";
      end;
      tables[TableA][head.cell] := head.value;
      tables[TableB][head.cell] := head.value;
      logical[head.cell] := head.value;
      loaded[head.cell] := true;
    end;
  case TableRead:
    assert tables[active][head.cell] = logical[head.cell] "table read returns the logical table";
  case Start:
    if phase = Idle & adapt_enable then
      assert tables_equal() "a block starts with equal tables";
      phase := Capture;
    end;
  case Enable:
    adapt_enable := true;
  case Disable:
    adapt_enable := false;
  endswitch;
end;

-- Block phases
ruleset c0: cell_t; c1: cell_t; d0: delta_t; d1: delta_t do
  rule "capture ends"
    phase = Capture & d0 != 0 & d1 != 0
  ==>
  begin
    sample_cell[0] := c0;
    sample_cell[1] := c1;
    sample_delta[0] := d0;
    sample_delta[1] := d1;
    phase := Align;
  end;
end;

rule "alignment rejects the lag"
  phase = Align
==>
begin
  clear_block();
  phase := Idle;
end;

rule "alignment accepts the lag"
  phase = Align
==>
begin
  sequential := logical;
  for i: sample_t do
    sequential[sample_cell[i]] := saturate(sequential[sample_cell[i]] + sample_delta[i]);
  end;
  phase := Update;
  position := 0;
  expect := ExpectRead;
end;

-- Update engine messages to the shadow bank
rule "update or replay read"
  in_pass() & position < SAMPLES & !write_owed
==>
begin
  if expect != ExpectRead then
    error "shadow bank does not expect a read";
  end;
  held := tables[shadow()][sample_cell[position]];
  write_owed := true;
  expect := ExpectWrite;
end;

rule "update or replay write"
  in_pass() & write_owed
==>
begin
  if expect != ExpectWrite then
    error "shadow bank does not expect a write";
  end;
  tables[shadow()][sample_cell[position]] := saturate(held + sample_delta[position]);
  undefine held;
  write_owed := false;
  position := position + 1;
  if position < SAMPLES then
    expect := ExpectRead;
  elsif phase = Update then
    expect := ExpectSwap;
  else
    expect := ExpectEnd;
  end;
end;

rule "swap"
  phase = Update & position = SAMPLES
==>
begin
  if expect != ExpectSwap then
    error "swap while the shadow bank owes a write";
  end;
  assert tables[shadow()] = sequential "shadow equals the sequential result at the swap";
  active := shadow();
  logical := sequential;
  phase := Replay;
  position := 0;
  expect := ExpectRead;
end;

rule "replay ends"
  phase = Replay & position = SAMPLES
==>
begin
  if expect != ExpectEnd then
    error "block ends while the shadow bank owes a write";
  end;
  assert tables[shadow()] = sequential "both tables equal after the replay";
  clear_block();
  phase := Idle;
  expect := ExpectNone;
end;

-- A reset in any state drops the packets in flight and keeps the tables.
rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  active := TableA;
  logical := tables[TableA];
  adapt_enable := false;
  phase := Idle;
  expect := ExpectNone;
  undefine queue;
  queued := 0;
  issued := 0;
  effected := 0;
  for c: cell_t do
    loaded[c] := false;
  end;
  clear_block();
end;

invariant "forward reads see the logical table"
  tables[active] = logical;

invariant "tables equal while adaptation is enabled and no pass runs"
  (adapt_enable & !in_pass()) -> tables_equal();

liveness "the block returns to idle"
  phase = Idle;
