-- Bitmap set pipeline and walker model

const
  BANKS: 2;
  ROWS: 2;
  BITS: 2;
  WORDS: BANKS * ROWS;
  INPUTS: BANKS * ROWS * BITS;

  -- Banks from WIDE_BANKS on take records for bit 0 only, because the
  -- full size runs past five minutes.
  WIDE_BANKS: 1;

  -- Set to let the walker read a row that has a record in W3 to W5,
  -- the DR-2 design. The variant offers records only for bits not yet
  -- set, so that its trace shows a new line being lost.
  DR2_VARIANT: false;

  -- The walker's hold starts after WAIT_LIMIT cycles of waiting for one
  -- read, 16 in the RTL. The model uses 2 because every cycle of the
  -- count adds states. Once the hold is on, W3 to W5 drain and the read
  -- is made within 5 cycles, whatever the limit.
  WAIT_LIMIT: 2;
  WAIT_BOUND: WAIT_LIMIT + 5;

  -- Set to stall the record in W3 too while the hold is on. The wait
  -- bound is then left out, so that the stuck state is reported by the
  -- deadlock check.
  W3_STALL_VARIANT: false;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  bit_t: 0..BITS-1;
  word_index_t: 0..WORDS-1;
  pointer_t: 0..WORDS;
  input_t: 0..INPUTS;
  wait_t: 0..3;
  read_wait_t: 0..WAIT_BOUND+1;
  data_t: array [bit_t] of boolean;
  decision_t: enum { NONE, JOIN, FORWARD, READ, ZERO, STALL };

  record_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    bit: bit_t;
  end;

  open_word_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    data: data_t;
  end;

  walker_word_t: record
    valid: boolean;
    word: word_index_t;
    data: data_t;
  end;

var
  -- bank contents and summary vector
  sram: array [bank_t] of array [row_t] of data_t;
  summary: array [bank_t] of array [row_t] of boolean;

  -- set pipeline
  w3: record_t;
  w4: open_word_t;
  w5: open_word_t;

  -- walker
  walking: boolean;
  pointer: pointer_t;
  zero_pending: boolean;
  zero_bank: bank_t;
  zero_row: row_t;
  current: walker_word_t;
  read_wait: read_wait_t;

  -- ghost: bit owed to the bitmap, bit owed to the walker's output,
  -- word dirty at the walk start, cycles the zero write has waited
  in_bitmap: array [bank_t] of array [row_t] of data_t;
  in_walker: array [bank_t] of array [row_t] of data_t;
  covered: array [word_index_t] of boolean;
  zero_wait: wait_t;

function bank_of(w: word_index_t): bank_t;
begin
  return w % BANKS;
end;

function row_of(w: word_index_t): row_t;
begin
  return w / BANKS;
end;

function any_bit(d: data_t): boolean;
begin
  return exists i: bit_t do d[i] end;
end;

function row_in_flight(b: bank_t; r: row_t): boolean;
begin
  return (w3.valid & w3.bank = b & w3.row = r)
       | (w4.valid & w4.bank = b & w4.row = r)
       | (w5.valid & w5.bank = b & w5.row = r);
end;

function bit_in_flight(b: bank_t; r: row_t; i: bit_t): boolean;
begin
  return (w3.valid & w3.bank = b & w3.row = r & w3.bit = i)
       | (w4.valid & w4.bank = b & w4.row = r & w4.data[i])
       | (w5.valid & w5.bank = b & w5.row = r & w5.data[i]);
end;

-- W3 decision from the state at the start of the cycle
function w3_decision(): decision_t;
var b: bank_t; r: row_t;
begin
  if !w3.valid then
    return NONE;
  end;
  b := w3.bank;
  r := w3.row;
  if w4.valid & w4.bank = b & w4.row = r then
    return JOIN;
  end;
  if (w4.valid & w4.bank = b) | (w5.valid & w5.bank = b & w5.row != r) then
    return STALL;
  end;
  if w5.valid & w5.bank = b then
    return FORWARD;
  end;
  if zero_pending & zero_bank = b & zero_row = r then
    return STALL;
  end;
  if zero_pending & zero_bank = b & summary[b][r] then
    return STALL;
  end;
  if summary[b][r] then
    return READ;
  end;
  return ZERO;
end;

procedure clear_open_word(var o: open_word_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_walker_word(var o: walker_word_t);
begin
  undefine o;
  o.valid := false;
end;

-- Leave the bank contents undefined at power-up, so that a read of a
-- row whose summary bit is clear fails at once
startstate "reset"
begin
  undefine sram;
  for b: bank_t do
    for r: row_t do
      for i: bit_t do
        in_bitmap[b][r][i] := false;
        in_walker[b][r][i] := false;
      end;
      summary[b][r] := false;
    end;
  end;
  undefine w3;
  w3.valid := false;
  clear_open_word(w4);
  clear_open_word(w5);
  walking := false;
  pointer := 0;
  zero_pending := false;
  undefine zero_bank;
  undefine zero_row;
  clear_walker_word(current);
  read_wait := 0;
  zero_wait := 0;
  for w: word_index_t do
    covered[w] := false;
  end;
end;

-- Each firing is one clk edge. The inputs are a record offered to W3
-- (INPUTS for none) and the issue path's ready.
ruleset offer: input_t; ready: boolean do
rule "clock"
  (!ready | current.valid)
  & (offer = INPUTS | offer < WIDE_BANKS * ROWS * BITS | offer % BITS = 0)
  & (offer = INPUTS | !DR2_VARIANT
     | !in_bitmap[offer / (BITS * ROWS)][(offer / BITS) % ROWS][offer % BITS])
==>
var
  decision: decision_t;
  waits: boolean;
  urgent: boolean;
  hold: boolean;
  claimed: array [bank_t] of boolean;
  b: bank_t;
  r: row_t;
  port_used: array [bank_t] of boolean;
  w5_writes: boolean;
  zero_writes: boolean;
  walker_reads: boolean;
  skips: boolean;
  target_bank: bank_t;
  target_row: row_t;
  read_data: data_t;
  next_w4: open_word_t;
  next_w5: open_word_t;
  lowest: bit_t;
  found: boolean;
  w3_free: boolean;
begin
  -- walker read request and its hold
  waits := false;
  if walking & pointer < WORDS then
    target_bank := bank_of(pointer);
    target_row := row_of(pointer);
    waits := summary[target_bank][target_row] & !current.valid;
  end;
  urgent := waits & read_wait >= WAIT_LIMIT;

  -- W3 decision and the hold of W0 to W2
  decision := w3_decision();
  if W3_STALL_VARIANT & urgent & decision != NONE then
    decision := STALL;
  end;
  hold := urgent
        | decision = STALL
        | (decision = ZERO & zero_pending & zero_bank = w3.bank);

  for k: bank_t do
    port_used[k] := false;
    claimed[k] := false;
  end;

  -- W3 claims its bank whether or not the row is dirty
  if decision = READ | decision = ZERO then
    claimed[w3.bank] := true;
  end;

  -- W5 write
  w5_writes := w5.valid;
  if w5_writes then
    port_used[w5.bank] := true;
  end;

  -- W3 read
  if decision = READ then
    assert !port_used[w3.bank] "W3 read meets a W5 write";
    port_used[w3.bank] := true;
  end;

  -- walker zero write, ahead of W3 reads
  zero_writes := zero_pending & !(w5.valid & w5.bank = zero_bank);
  if zero_writes then
    assert !port_used[zero_bank] "zero write meets a set";
    port_used[zero_bank] := true;
  end;

  -- walker read or skip
  walker_reads := false;
  skips := false;
  if walking & pointer < WORDS then
    if !summary[target_bank][target_row] then
      skips := true;
    elsif waits
          & !port_used[target_bank]
          & !claimed[target_bank]
          & !zero_pending
          & (DR2_VARIANT | !row_in_flight(target_bank, target_row)) then
      walker_reads := true;
      port_used[target_bank] := true;
    end;
  end;
  if waits & !walker_reads then
    if read_wait <= WAIT_BOUND then
      read_wait := read_wait + 1;
    end;
  else
    read_wait := 0;
  end;

  -- walker output, lowest bit first
  if ready then
    found := false;
    for i: bit_t do
      if !found & current.data[i] then
        found := true;
        lowest := i;
      end;
    end;
    b := bank_of(current.word);
    r := row_of(current.word);
    if !in_walker[b][r][lowest] then
      error "walker emits a bit that no record set, or emits it twice";
    end;
    in_walker[b][r][lowest] := false;
    current.data[lowest] := false;
    if !any_bit(current.data) then
      clear_walker_word(current);
    end;
  end;

  -- walker read data and summary clear
  if walker_reads then
    read_data := sram[target_bank][target_row];
    for i: bit_t do
      if read_data[i] then
        if !in_bitmap[target_bank][target_row][i] then
          error "walker reads a bit that no record set";
        end;
        in_bitmap[target_bank][target_row][i] := false;
        in_walker[target_bank][target_row][i] := true;
      end;
    end;
    summary[target_bank][target_row] := false;
    covered[pointer] := false;
    if any_bit(read_data) then
      current.valid := true;
      current.word := pointer;
      current.data := read_data;
    end;
    zero_pending := true;
    zero_bank := target_bank;
    zero_row := target_row;
    zero_wait := 0;
  end;
  if walker_reads | skips then
    pointer := pointer + 1;
  end;

  -- W4 merge and W3 advance
  clear_open_word(next_w4);
  clear_open_word(next_w5);
  if w4.valid then
    next_w5 := w4;
  end;
  w3_free := true;
  switch decision
  case NONE:
  case JOIN:
    next_w5.data[w3.bit] := true;
  case FORWARD:
    next_w4 := w5;
    next_w4.data[w3.bit] := true;
  case READ:
    next_w4.valid := true;
    next_w4.bank := w3.bank;
    next_w4.row := w3.row;
    next_w4.data := sram[w3.bank][w3.row];
    next_w4.data[w3.bit] := true;
  case ZERO:
    next_w4.valid := true;
    next_w4.bank := w3.bank;
    next_w4.row := w3.row;
    for i: bit_t do
      next_w4.data[i] := false;
    end;
    next_w4.data[w3.bit] := true;
  case STALL:
    w3_free := false;
  end;

  -- W5 write back
  if w5_writes then
    sram[w5.bank][w5.row] := w5.data;
    summary[w5.bank][w5.row] := true;
  end;

  -- zero write
  if zero_writes then
    for i: bit_t do
      sram[zero_bank][zero_row][i] := false;
    end;
    zero_pending := false;
    undefine zero_bank;
    undefine zero_row;
    zero_wait := 0;
  elsif zero_pending & !walker_reads then
    zero_wait := zero_wait + 1;
  end;

  w4 := next_w4;
  w5 := next_w5;

  -- accept a record into W3
  if w3_free then
    if offer = INPUTS | hold then
      undefine w3;
      w3.valid := false;
    else
      w3.valid := true;
      w3.bit := offer % BITS;
      w3.row := (offer / BITS) % ROWS;
      w3.bank := offer / (BITS * ROWS);
      in_bitmap[w3.bank][w3.row][w3.bit] := true;
    end;
  end;

  -- walk end
  if walking & pointer = WORDS & !zero_pending
     & !current.valid then
    for w: word_index_t do
      assert !covered[w] "walk ends without reading a word that was dirty at its start";
    end;
    walking := false;
    pointer := 0;
  end;
end;
end;

-- Start a walk once earlier records have left W5. Records from now on
-- may or may not be flushed by it.
rule "walk start"
  !walking & !w3.valid & !w4.valid & !w5.valid
==>
begin
  walking := true;
  pointer := 0;
  for w: word_index_t do
    covered[w] := summary[bank_of(w)][row_of(w)];
  end;
end;

ruleset b: bank_t; r: row_t; i: bit_t do
  invariant "accepted bit is in the bitmap or in flight"
    in_bitmap[b][r][i] -> ((summary[b][r] & sram[b][r][i]) | bit_in_flight(b, r, i));

  invariant "bitmap holds no bit that no record set"
    (summary[b][r] & sram[b][r][i] & !(zero_pending & zero_bank = b & zero_row = r))
      -> in_bitmap[b][r][i];

  invariant "pipeline holds no bit that no record set"
    ((w4.valid & w4.bank = b & w4.row = r & w4.data[i])
     | (w5.valid & w5.bank = b & w5.row = r & w5.data[i]))
      -> in_bitmap[b][r][i];

  invariant "walker holds exactly the bits it owes"
    in_walker[b][r][i] =
      (current.valid & bank_of(current.word) = b & row_of(current.word) = r & current.data[i]);
end;

ruleset b: bank_t; r: row_t do
  invariant "summary bit set exactly when the row holds a set bit"
    (!row_in_flight(b, r) & !(zero_pending & zero_bank = b & zero_row = r))
      -> (summary[b][r] = exists i: bit_t do in_bitmap[b][r][i] end);
end;

invariant "zero write waits at most one cycle"
  zero_wait <= 1;

invariant "walker read waits at most WAIT_BOUND cycles"
  W3_STALL_VARIANT | read_wait <= WAIT_BOUND;

liveness "walk ends"
  !walking;
