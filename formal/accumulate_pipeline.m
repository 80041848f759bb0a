-- Accumulate pipeline of one pair channel
--
-- Left out of this model:
--   One pair channel (banks A(k) and B(k)) stands for all four, because every
--   sample updates exactly one cell in each bank. Two words, three samples a
--   block, cell values 0 to 3 and deltas of -1, +1 or +2; I and Q are one value.
--   The gradient pipeline in front of the pair is a fixed schedule: the read of
--   sample n at edge U+2n (U+2N+4+2n in the replay) with its delta registered
--   at the same edge. Forward reads are checked against the logical table at
--   every edge instead of being issued. Capture, alignment, a rejected lag and
--   the clock switchover are left out, and a block follows the previous one
--   without a gap. At most one reset happens in a run, so that a reset cannot
--   hide a deadlock from the liveness check.

const
  WORDS: 2;
  SAMPLES: 3;
  VALUE_MAX: 3;
  SWAP_EDGE: 2 * SAMPLES + 2;
  REPLAY_EDGE: 2 * SAMPLES + 4;
  BUSY_LAST: 4 * SAMPLES + 5;
  END_EDGE: 4 * SAMPLES + 6;

type
  word_t: 0..WORDS-1;
  value_t: 0..VALUE_MAX;
  delta_t: -1..2;
  bank_t: enum { BankA, BankB };
  table_t: array [word_t] of value_t;
  sample_t: 0..SAMPLES-1;
  edge_t: -2..END_EDGE;
  phase_t: enum { Running, Reload };

var
  phase: phase_t;
  t: edge_t;
  table_b: boolean;
  commit: boolean;
  memory: array [bank_t] of table_t;
  logical: table_t;
  sequential: table_t;
  updated_bank: bank_t;
  sample_word: array [sample_t] of word_t;
  sample_delta: array [sample_t] of delta_t;
  loaded: array [word_t] of boolean;
  resets_left: 0..1;

  -- pair channel registers
  read_data: value_t;
  take_read: boolean;
  take_bypass: boolean;
  delta: delta_t;
  valid_1: boolean;
  address_1: word_t;
  sum: value_t;
  valid_2: boolean;
  address_2: word_t;
  write_data: value_t;
  write_pending: boolean;
  write_address: word_t;

function saturate(v: -1..VALUE_MAX+2): value_t;
begin
  if v < 0 then
    return 0;
  elsif v > VALUE_MAX then
    return VALUE_MAX;
  else
    return v;
  end;
end;

function active_bank(): bank_t;
begin
  if table_b then
    return BankB;
  else
    return BankA;
  end;
end;

function shadow_bank(): bank_t;
begin
  if table_b then
    return BankA;
  else
    return BankB;
  end;
end;

-- Sample read at an edge, or -1
function sample_at(e: edge_t): -1..SAMPLES-1;
begin
  if e >= 0 & e < 2 * SAMPLES & e % 2 = 0 then
    return e / 2;
  elsif e >= REPLAY_EDGE & e < REPLAY_EDGE + 2 * SAMPLES & (e - REPLAY_EDGE) % 2 = 0 then
    return (e - REPLAY_EDGE) / 2;
  else
    return -1;
  end;
end;

function table_busy(e: edge_t): boolean;
begin
  return e >= 0 & e <= BUSY_LAST;
end;

function all_loaded(): boolean;
begin
  for w: word_t do
    if !loaded[w] then
      return false;
    end;
  end;
  return true;
end;

-- Clear the pair registers
procedure clear_pair();
begin
  undefine read_data;
  take_read := false;
  take_bypass := false;
  undefine delta;
  valid_1 := false;
  undefine address_1;
  undefine sum;
  valid_2 := false;
  undefine address_2;
  undefine write_data;
  write_pending := false;
  undefine write_address;
end;

-- Begin a block
procedure begin_block(w0: word_t; w1: word_t; w2: word_t; d0: delta_t; d1: delta_t; d2: delta_t);
begin
  sample_word[0] := w0;
  sample_word[1] := w1;
  sample_word[2] := w2;
  sample_delta[0] := d0;
  sample_delta[1] := d1;
  sample_delta[2] := d2;
  undefine sequential;
  undefine updated_bank;
  commit := true;
  t := -2;
  phase := Running;
end;

startstate "after reset"
begin
  for w: word_t do
    memory[BankA][w] := 0;
    memory[BankB][w] := 0;
    logical[w] := 0;
    loaded[w] := true;
  end;
  table_b := false;
  resets_left := 1;
  clear_pair();
  begin_block(0, 0, 0, 1, 1, 1);
end;

-- One clock edge, with or without a configuration table write
ruleset write_word: word_t; write_value: value_t; writing: boolean do
  rule "clock edge"
    phase = Running & t < END_EDGE & (writing | (write_word = 0 & write_value = 0))
  ==>
  var
    e: edge_t;
    n: -1..SAMPLES-1;
    shadow: bank_t;
    operand: value_t;
    next_sum: value_t;
    next_bypass: boolean;
  begin
    e := t + 1;
    shadow := shadow_bank();
    n := sample_at(e);

    -- Check the forward read of this edge
    if e = SWAP_EDGE then
      assert memory[updated_bank] = sequential "shadow equals the sequential result at the swap";
    end;
    assert memory[active_bank()] = logical "forward reads see the logical table";
    if e = END_EDGE then
      assert memory[BankA] = memory[BankB] & memory[BankA] = sequential "both tables equal after the replay";
    end;

    -- Start the sequential reference
    if e = 0 then
      assert memory[BankA] = memory[BankB] "a block starts with equal tables";
      sequential := memory[shadow];
      updated_bank := shadow;
      for i: sample_t do
        sequential[sample_word[i]] := saturate(sequential[sample_word[i]] + sample_delta[i]);
      end;
    end;

    -- Compute the accumulate from the registers before the edge
    if valid_1 then
      if take_bypass then
        operand := write_data;
      else
        operand := read_data;
      end;
      next_sum := saturate(operand + delta);
    else
      undefine next_sum;
    end;
    next_bypass := n >= 0 & valid_2;
    if next_bypass then
      next_bypass := address_2 = sample_word[n];
    end;

    -- Apply the configuration write
    if writing & !table_busy(e) then
      if n >= 0 | write_pending then
        error "configuration write meets a shadow access";
      end;
      memory[BankA][write_word] := write_value;
      memory[BankB][write_word] := write_value;
      logical[write_word] := write_value;
    end;

    -- Access the shadow bank
    if n >= 0 & write_pending then
      error "shadow read and write at one edge";
    end;
    if n >= 0 then
      read_data := memory[shadow][sample_word[n]];
    else
      undefine read_data;
    end;
    if write_pending then
      memory[shadow][write_address] := write_data;
    end;

    -- Load the write stage
    write_pending := valid_2 & commit;
    if valid_2 then
      write_data := sum;
      write_address := address_2;
    elsif !write_pending then
      undefine write_data;
      undefine write_address;
    else
      undefine write_address;
    end;

    -- Load the sum stage
    valid_2 := valid_1;
    if valid_1 then
      address_2 := address_1;
      sum := next_sum;
    else
      undefine address_2;
      undefine sum;
    end;

    -- Load the read stage
    valid_1 := n >= 0;
    take_bypass := next_bypass;
    take_read := n >= 0 & !next_bypass;
    if n >= 0 then
      address_1 := sample_word[n];
      delta := sample_delta[n];
    else
      undefine address_1;
      undefine delta;
    end;

    -- Swap the tables
    if e = SWAP_EDGE - 1 then
      table_b := !table_b;
      logical := sequential;
    end;

    -- End the block
    if e = END_EDGE then
      undefine sequential;
      undefine updated_bank;
    end;

    t := e;
  end;
end;

ruleset w0: word_t; w1: word_t; w2: word_t; d0: delta_t; d1: delta_t; d2: delta_t do
  rule "next block"
    phase = Running & t = END_EDGE & d0 != 0 & d1 != 0 & d2 != 0
  ==>
  begin
    begin_block(w0, w1, w2, d0, d1, d2);
  end;
end;

-- A reset abandons the block and keeps the tables
rule "reset"
  phase = Running & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_pair();
  table_b := false;
  commit := false;
  logical := memory[BankA];
  undefine sequential;
  undefine updated_bank;
  undefine sample_word;
  undefine sample_delta;
  undefine t;
  for w: word_t do
    loaded[w] := false;
  end;
  phase := Reload;
end;

-- Host writes the table after a reset
ruleset w: word_t; v: value_t do
  rule "host writes a cell"
    phase = Reload
  ==>
  begin
    memory[BankA][w] := v;
    memory[BankB][w] := v;
    logical[w] := v;
    loaded[w] := true;
  end;
end;

-- The host enables adaptation only after writing every cell since the reset.
ruleset w0: word_t; w1: word_t; w2: word_t; d0: delta_t; d1: delta_t; d2: delta_t do
  rule "host enables adaptation and starts a block"
    phase = Reload & all_loaded() & d0 != 0 & d1 != 0 & d2 != 0
  ==>
  begin
    begin_block(w0, w1, w2, d0, d1, d2);
  end;
end;

invariant "forward table matches the logical table between edges"
  phase = Reload -> memory[active_bank()] = logical;

liveness "every block reaches its end"
  phase = Running & t = END_EDGE;
