-- Accumulation protocol as messages between the link, the sequencer, the
-- banks, the loader and the engine, one frame at a time.
--
-- FORWARD, OVERRIDE, TABLE_WRITE_FIRST and COUNT_HALVES are set by a header
-- that the Makefile puts in front of this file, one per variant.
--
-- A cell has two words. Word 0 is written within the snapshot's frame 1 and
-- word 1 in the first cycles of the frame after, as the last entries are in
-- the design. Values, counts and exponents are scaled down together: products
-- are 3-bit signed (24 in the design), accumulators 4-bit signed (32), the
-- count 3 bits (24) and the halving threshold 2 << s (256 << s).

const
  CELLS: 2;
  WORDS: 2;
  PRODUCT_MAX: 3;
  ACC_MIN: -8;
  ACC_MAX: 7;
  COUNT_MAX: 7;
  EXP_MAX: 4;
  HALVE_BASE: 2;
  MIN_COUNT: 2;
  WEIGHT_MAX: 4 * COUNT_MAX;

type
  cell_t: 0..CELLS - 1;
  word_t: 0..WORDS - 1;
  product_t: -PRODUCT_MAX..PRODUCT_MAX;
  acc_t: ACC_MIN..ACC_MAX;
  count_t: 0..COUNT_MAX;
  exp_t: 0..EXP_MAX;
  parity_t: 0..1;
  order_t: 0..3;
  weight_t: 0..WEIGHT_MAX;

  table_word: record
    n: count_t;
    s: exp_t;
  end;

  bank_word: record
    acc: acc_t;
    parity: parity_t;
    writer: order_t;
    unloaded: boolean;
  end;

  snapshot_t: record
    valid: boolean;
    cell: cell_t;
    product: product_t;
    seen: table_word;
    expected: table_word;
    parity: parity_t;
    order: order_t;
  end;

  -- weight: twice the window's weight in snapshots at its current exponent,
  -- which the count must follow for acc * 2^s / n to be the window's mean
  window_t: record
    counts: table_word;
    acc: acc_t;
    weight: weight_t;
  end;

  words_t: array [word_t] of acc_t;

  engine_state: enum { IDLE, WAITING, RECEIVING };

var
  -- link and snapshot stages
  input: snapshot_t;
  frame0: snapshot_t;
  frame1: snapshot_t;
  frame2: snapshot_t;

  -- sequencer and banks
  table: array [cell_t] of table_word;
  bank: array [cell_t] of array [word_t] of bank_word;
  request_sent: boolean;
  request_cell: cell_t;
  loader_valid: boolean;
  loader_cell: cell_t;
  loader_parity: parity_t;
  loader_words: words_t;

  -- engine
  engine: engine_state;
  engine_cell: cell_t;
  engine_window: window_t;

  -- reference windows, updated in start order
  reference: array [cell_t] of window_t;
  window_parity: array [cell_t] of parity_t;
  next_order: array [cell_t] of order_t;

function shift_right(value: -64..64; amount: 0..EXP_MAX + 1): -64..64;
var result: -64..64;
begin
  result := value;
  for step: 1..EXP_MAX + 1 do
    if step <= amount then
      if result >= 0 then
        result := result / 2;
      else
        result := -((1 - result) / 2);
      end;
    end;
  end;
  return result;
end;

-- value / 2^amount rounded to nearest, ties up
function rounded(value: -64..64; amount: 0..EXP_MAX + 1): -64..64;
begin
  if amount = 0 then
    return value;
  end;
  return shift_right(shift_right(value, amount - 1) + 1, 1);
end;

function saturated(counts: table_word): boolean;
begin
  return counts.n = COUNT_MAX;
end;

function grows(counts: table_word): boolean;
var threshold: 0..HALVE_BASE * 64;
begin
  threshold := HALVE_BASE;
  for step: 1..EXP_MAX do
    if step <= counts.s then
      threshold := threshold * 2;
    end;
  end;
  return counts.n >= threshold;
end;

-- COUNT_HALVES false is the old rule: the count stays at the top, every
-- snapshot halves with s + 1, and at the top exponent s stays.
function updated(counts: table_word): table_word;
var result: table_word;
begin
  if counts.n = 0 then
    result.n := 1;
    result.s := 0;
    return result;
  end;
  result.s := counts.s;
  result.n := counts.n;
  if counts.n < COUNT_MAX then
    result.n := counts.n + 1;
  end;
  if saturated(counts) then
    if COUNT_HALVES then
      result.n := COUNT_MAX / 2 + 1;
    elsif counts.s < EXP_MAX then
      result.s := counts.s + 1;
    end;
  elsif grows(counts) then
    result.s := counts.s + 1;
  end;
  return result;
end;

-- New accumulator value. The range of acc_t is the overflow check.
function accumulated(acc: acc_t; product: product_t; counts: table_word): acc_t;
begin
  if counts.n = 0 then
    return product;
  elsif saturated(counts) & COUNT_HALVES then
    return rounded(acc, 1) + rounded(product, counts.s);
  elsif saturated(counts) | grows(counts) then
    return rounded(acc, 1) + rounded(product, counts.s + 1);
  end;
  return acc + rounded(product, counts.s);
end;

function weighed(weight: weight_t; counts: table_word): weight_t;
begin
  if counts.n = 0 then
    return 2;
  elsif saturated(counts) & COUNT_HALVES then
    return weight / 2 + 2;
  elsif saturated(counts) & counts.s = EXP_MAX then
    return weight / 2 + 1;
  end;
  return weight + 2;
end;

procedure clear_snapshot(var snapshot: snapshot_t);
begin
  undefine snapshot;
  snapshot.valid := false;
end;

-- Messages into the engine
procedure engine_handover(cell: cell_t; counts: table_word);
begin
  assert engine = WAITING & engine_cell = cell "handover that the engine does not expect";
  assert counts = engine_window.counts "handed count or exponent differs from the window";
  engine := RECEIVING;
end;

procedure engine_refusal(cell: cell_t);
begin
  assert engine = WAITING & engine_cell = cell "refusal that the engine does not expect";
  assert engine_window.counts.n < MIN_COUNT "refused a window that holds enough snapshots";
  engine := IDLE;
  undefine engine_cell;
  undefine engine_window;
end;

procedure engine_words(cell: cell_t; words: words_t);
begin
  assert engine = RECEIVING & engine_cell = cell "words that the engine does not expect";
  for w: word_t do
    assert words[w] = engine_window.acc "loaded word differs from the window's sum";
  end;
  engine := IDLE;
  undefine engine_cell;
  undefine engine_window;
end;

-- Bank read-modify-write of one word. Only the old window may write a word
-- that the loader has not read yet.
procedure bank_update(snapshot: snapshot_t; w: word_t);
begin
  if snapshot.seen.n != 0 then
    assert bank[snapshot.cell][w].parity = snapshot.parity "snapshot adds to another window";
    assert bank[snapshot.cell][w].writer = (snapshot.order + 3) % 4 "words written out of start order";
  end;
  if bank[snapshot.cell][w].unloaded then
    assert snapshot.parity = loader_parity "new window writes before the loader has read the old";
  end;
  bank[snapshot.cell][w].acc := accumulated(bank[snapshot.cell][w].acc, snapshot.product, snapshot.seen);
  bank[snapshot.cell][w].parity := snapshot.parity;
  bank[snapshot.cell][w].writer := snapshot.order;
end;

procedure loader_read(w: word_t);
begin
  assert bank[loader_cell][w].unloaded "loader reads a word twice";
  assert bank[loader_cell][w].parity = loader_parity "loader reads a word of the new window";
  loader_words[w] := bank[loader_cell][w].acc;
  bank[loader_cell][w].unloaded := false;
end;

procedure table_read_for_snapshot();
begin
  frame0.seen := table[frame0.cell];
  if FORWARD & frame1.valid then
    if frame1.cell = frame0.cell then
      frame0.seen := updated(frame1.seen);
    end;
  end;
end;

procedure table_write_for_snapshot();
begin
  table[frame1.cell] := updated(frame1.seen);
end;

procedure handover_read();
begin
  if table[request_cell].n < MIN_COUNT then
    engine_refusal(request_cell);
    request_sent := false;
  else
    engine_handover(request_cell, table[request_cell]);
    loader_valid := true;
    loader_cell := request_cell;
    loader_parity := 1 - window_parity[request_cell];
    for w: word_t do
      bank[request_cell][w].unloaded := true;
    end;
    if OVERRIDE & frame0.valid then
      if frame0.cell = request_cell then
        frame0.seen.n := 0;
        frame0.seen.s := 0;
      end;
    end;
  end;
end;

-- One frame. The link and the engine put their messages in before the
-- boundary; everything after it runs in the order of the frame's slots.
procedure run_frame();
var loader_active: boolean;
begin
  -- boundary: stages advance, the input register empties
  if frame0.valid then
    assert frame0.seen = frame0.expected "snapshot used a stale count or exponent";
  end;
  frame2 := frame1;
  frame1 := frame0;
  frame0 := input;
  clear_snapshot(input);
  loader_active := loader_valid;

  -- reference: handover first, then the new snapshot joins the new window
  if request_sent then
    if reference[request_cell].counts.n >= MIN_COUNT then
      engine_window := reference[request_cell];
      window_parity[request_cell] := 1 - window_parity[request_cell];
      reference[request_cell].counts.n := 0;
      reference[request_cell].counts.s := 0;
      reference[request_cell].acc := 0;
      reference[request_cell].weight := 0;
    else
      engine_window := reference[request_cell];
    end;
  end;
  if frame0.valid then
    frame0.parity := window_parity[frame0.cell];
    frame0.order := next_order[frame0.cell];
    next_order[frame0.cell] := (next_order[frame0.cell] + 1) % 4;
    frame0.expected := reference[frame0.cell].counts;
    reference[frame0.cell].acc := accumulated(reference[frame0.cell].acc, frame0.product, reference[frame0.cell].counts);
    reference[frame0.cell].weight := weighed(reference[frame0.cell].weight, reference[frame0.cell].counts);
    reference[frame0.cell].counts := updated(reference[frame0.cell].counts);
    assert reference[frame0.cell].weight + 2 >= 2 * reference[frame0.cell].counts.n
      "window erased: its weight fell below its count";
    assert reference[frame0.cell].weight <= 2 * reference[frame0.cell].counts.n + 4
      "window weight far above its count";
  end;

  -- table slots 0 to 3
  if frame0.valid then
    table_read_for_snapshot();
  end;
  if TABLE_WRITE_FIRST then
    if frame1.valid then
      table_write_for_snapshot();
    end;
    if request_sent then
      handover_read();
    end;
  else
    if request_sent then
      handover_read();
    end;
    if frame1.valid then
      table_write_for_snapshot();
    end;
  end;
  if request_sent then
    table[request_cell].n := 0;
    table[request_cell].s := 0;
    request_sent := false;
    undefine request_cell;
  end;

  -- banks: spilled word 1, then word 0 and word 1 of frame 1, loader between
  if frame2.valid then
    bank_update(frame2, 1);
  end;
  if loader_active then
    loader_read(0);
  end;
  if frame1.valid then
    bank_update(frame1, 0);
  end;
  if loader_active then
    loader_read(1);
    engine_words(loader_cell, loader_words);
    loader_valid := false;
    undefine loader_cell;
    undefine loader_parity;
    undefine loader_words;
  end;
end;

startstate
begin
  clear_snapshot(input);
  clear_snapshot(frame0);
  clear_snapshot(frame1);
  clear_snapshot(frame2);
  for c: cell_t do
    table[c].n := 0;
    table[c].s := 0;
    for w: word_t do
      bank[c][w].acc := 0;
      bank[c][w].parity := 0;
      bank[c][w].writer := 3;
      bank[c][w].unloaded := false;
    end;
    reference[c].counts.n := 0;
    reference[c].counts.s := 0;
    reference[c].acc := 0;
    reference[c].weight := 0;
    window_parity[c] := 0;
    next_order[c] := 0;
  end;
  request_sent := false;
  undefine request_cell;
  loader_valid := false;
  undefine loader_cell;
  undefine loader_parity;
  undefine loader_words;
  engine := IDLE;
  undefine engine_cell;
  undefine engine_window;
end;

-- Link: one snapshot a frame, taken whenever the input register is free
ruleset cell: cell_t; product: product_t do
  rule "snapshot offered"
    !input.valid
  ==>
  begin
    input.valid := true;
    input.cell := cell;
    input.product := product;
  end;
end;

-- Engine: one load request at a time
ruleset cell: cell_t do
  rule "load request"
    engine = IDLE
  ==>
  begin
    engine := WAITING;
    engine_cell := cell;
    request_sent := true;
    request_cell := cell;
  end;
end;

rule "frame boundary"
  true
==>
begin
  run_frame();
end;

-- A request is answered at the next boundary and its words follow in the
-- frame after. The sequencer has no way to hold the link.
invariant "request answered at the next boundary"
  engine = WAITING -> request_sent;

invariant "handed window followed by its words"
  engine = RECEIVING -> loader_valid;

liveness "engine returns to idle"
  engine = IDLE;

liveness "input register free"
  !input.valid;
