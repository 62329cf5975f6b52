-- Accumulation pipeline at one lane, cycle by cycle, with the banks' data registers.
--
-- BROKEN_MAP, LOADER_GAP, FORWARD and OVERRIDE_CLEARS_EXP are set by a header that
-- the Makefile puts in front of this file, one per variant.
--
-- The frame and the bank map are the design's: 36 entries, four 1024x64 banks of
-- eight entries and one 512x64 bank of four. A word holds no sum but its entry and
-- its window's history (snapshots added, exponent, window parity), and so do the
-- bank's read data, read register and write halves. A write that carries another
-- entry's sum, or a stale one, therefore shows at the macro pins.

const
  CELLS: 2;
  ENTRIES: 36;
  FRAME: 36;
  BANKS: 5;
  SMALL_BANK: 4;
  DELAY: 4;
  NO_ENTRY: ENTRIES;

  -- count and exponent ranges, scaled from 24-bit n, 5-bit s and 256 << s
  COUNT_MAX: 7;
  EXP_MAX: 4;
  HALVE_BASE: 2;
  MIN_COUNT: 2;

type
  cell_t: 0..CELLS - 1;
  entry_t: 0..ENTRIES - 1;
  bank_t: 0..BANKS - 1;
  cycle_t: 0..FRAME - 1;
  count_t: 0..COUNT_MAX;
  exp_t: 0..EXP_MAX;
  parity_t: 0..1;
  mode_t: enum { ADD, HALVE, ALONE };

  -- steps of a cycle, in the order that keeps each register's old value for its readers
  step_t: enum { WRITE, TAKE, HIGH, LOW, CAPTURE, READ };

  window_word: record
    count: count_t;
    exp: exp_t;
    parity: parity_t;
  end;

  -- sum in a bank register: its word and history, NO_ENTRY when empty or mixed
  sum_t: record
    cell: cell_t;
    entry: 0..NO_ENTRY;
    word: window_word;
  end;

  product_t: record
    cell: cell_t;
    entry: 0..NO_ENTRY;
  end;

  table_word: record
    n: count_t;
    s: exp_t;
  end;

  snapshot_t: record
    valid: boolean;
    cell: cell_t;
    seen: table_word;
    parity: parity_t;
    expected: table_word;
  end;

  load_t: record
    valid: boolean;
    cell: cell_t;
    handed: table_word;
    parity: parity_t;
  end;

  access_t: array [bank_t] of 0..8;

var
  cycle: cycle_t;

  -- covariance words by entry, table, and whether the 512x64 bank was accessed last cycle
  bank: array [cell_t] of array [entry_t] of window_word;
  small_accessed: boolean;
  table: array [cell_t] of table_word;

  -- bank registers: macro read data (held from read to read), read register,
  -- product's top bits, write halves
  macro_out: array [bank_t] of sum_t;
  read_held: array [bank_t] of sum_t;
  product_held: array [bank_t] of product_t;
  write_low: array [bank_t] of sum_t;
  write_high: array [bank_t] of sum_t;

  -- snapshot stages: frame 0, frame 1, and the entries that spill into frame 2
  frame0: snapshot_t;
  frame1: snapshot_t;
  frame2: snapshot_t;

  -- load request of this frame, handover of the last frame, and its spill
  request: load_t;
  refused: boolean;
  loading: load_t;
  loading_tail: load_t;

  -- reference window of each cell, updated when a snapshot starts
  reference: array [cell_t] of table_word;
  window_parity: array [cell_t] of parity_t;

-- Bank of each entry. The broken map trades entries 12 and 14, so bank 0 reads in
-- cycles 14 and 15, while every bank's slots stay distinct.
function bank_of(entry: entry_t): bank_t;
begin
  if BROKEN_MAP then
    if entry = 12 then
      return 2;
    elsif entry = 14 then
      return 0;
    end;
  end;
  switch entry
    case 3, 6, 12, 15, 21, 24, 30, 33:
      return 0;
    case 1, 4, 10, 13, 19, 22, 28, 31:
      return 1;
    case 2, 7, 14, 17, 20, 25, 32, 35:
      return 2;
    case 5, 8, 11, 16, 23, 26, 29, 34:
      return 3;
  end;
  return 4;
end;

function saturated(word: table_word): boolean;
begin
  return word.n = COUNT_MAX;
end;

function halves(word: table_word): boolean;
var threshold: 0..HALVE_BASE * 64;
begin
  threshold := HALVE_BASE;
  for step: 1..EXP_MAX do
    if step <= word.s then
      threshold := threshold * 2;
    end;
  end;
  return word.n >= threshold | saturated(word);
end;

function mode_of(word: table_word): mode_t;
begin
  if word.n = 0 then
    return ALONE;
  elsif halves(word) then
    return HALVE;
  end;
  return ADD;
end;

-- Table word after a snapshot. A saturated count halves with the sums and s
-- stays. OVERRIDE_CLEARS_EXP false keeps the exponent that the overridden
-- snapshot read, which is the literal reading of the handover text.
function updated(word: table_word): table_word;
var result: table_word;
begin
  result.s := word.s;
  if saturated(word) then
    result.n := COUNT_MAX / 2 + 1;
  else
    result.n := word.n + 1;
  end;
  if word.n = 0 then
    if OVERRIDE_CLEARS_EXP then
      result.s := 0;
    end;
  elsif halves(word) & !saturated(word) then
    result.s := word.s + 1;
  end;
  return result;
end;

-- Word after the snapshot's write. A lone write carries weight 2^0.
function written(snapshot: snapshot_t): window_word;
var result: window_word;
var after: table_word;
begin
  result.parity := snapshot.parity;
  if snapshot.seen.n = 0 then
    result.count := 1;
    result.exp := 0;
  else
    after := updated(snapshot.seen);
    result.count := after.n;
    result.exp := after.s;
  end;
  return result;
end;

function own_sum(snapshot: snapshot_t; entry: entry_t): sum_t;
var result: sum_t;
begin
  result.cell := snapshot.cell;
  result.entry := entry;
  result.word := written(snapshot);
  return result;
end;

-- Half of the write data, from the old sum in the read register. A lone write
-- ignores the old sum. Any other must find the word that its snapshot read.
function formed(snapshot: snapshot_t; entry: entry_t; old: sum_t): sum_t;
var result: sum_t;
begin
  result := own_sum(snapshot, entry);
  if mode_of(snapshot.seen) != ALONE then
    if old.entry != entry | old.cell != snapshot.cell | old.word.parity != snapshot.parity
       | old.word.count != snapshot.seen.n | old.word.exp != snapshot.seen.s then
      result.entry := NO_ENTRY;
    end;
  end;
  return result;
end;

procedure clear_snapshot(var snapshot: snapshot_t);
begin
  undefine snapshot;
  snapshot.valid := false;
end;

procedure clear_load(var load: load_t);
begin
  undefine load;
  load.valid := false;
end;

procedure clear_sum(var sum: sum_t);
begin
  sum.cell := 0;
  sum.entry := NO_ENTRY;
  sum.word.count := 0;
  sum.word.exp := 0;
  sum.word.parity := 0;
end;

-- Cycles from a read to the step. Entry e is read in cycle e, its read data is
-- captured at the end of e + 1, the low write half is formed in e + 2, the high
-- half in e + 3, and the sum is written in e + 4. The loader takes its word from
-- the read register two cycles after its read.
function step_age(step: step_t): 0..DELAY;
begin
  switch step
    case WRITE:
      return DELAY;
    case HIGH:
      return 3;
    case LOW, TAKE:
      return 2;
    case CAPTURE:
      return 1;
  end;
  return 0;
end;

-- One step of a snapshot stage's bank work in this cycle
procedure snapshot_step(snapshot: snapshot_t; offset: 0..FRAME; step: step_t; age: 0..DELAY; var accesses: access_t);
var entry: entry_t;
var b: bank_t;
begin
  if snapshot.valid & cycle + offset >= age & cycle + offset - age < ENTRIES then
    entry := cycle + offset - age;
    b := bank_of(entry);

    if step = WRITE then
      accesses[b] := accesses[b] + 1;
      if mode_of(snapshot.seen) != ALONE then
        assert bank[snapshot.cell][entry].count = snapshot.seen.n
          & bank[snapshot.cell][entry].exp = snapshot.seen.s
          & bank[snapshot.cell][entry].parity = snapshot.parity
          "word changed between read and write";
      end;
      assert write_low[b] = own_sum(snapshot, entry) & write_high[b] = own_sum(snapshot, entry)
        "write data is not the sum of its own entry";
      bank[snapshot.cell][entry] := written(snapshot);

    elsif step = HIGH then
      write_high[b] := formed(snapshot, entry, read_held[b]);
      if product_held[b].cell != snapshot.cell | product_held[b].entry != entry then
        write_high[b].entry := NO_ENTRY;
      end;

    elsif step = LOW then
      write_low[b] := formed(snapshot, entry, read_held[b]);
      product_held[b].cell := snapshot.cell;
      product_held[b].entry := entry;

    elsif step = CAPTURE then
      read_held[b] := macro_out[b];

    elsif step = READ then
      accesses[b] := accesses[b] + 1;
      if mode_of(snapshot.seen) != ALONE then
        assert bank[snapshot.cell][entry].parity = snapshot.parity
          "snapshot reads a word of another window";
        assert bank[snapshot.cell][entry].count = snapshot.seen.n
          & bank[snapshot.cell][entry].exp = snapshot.seen.s
          "word read disagrees with the count and exponent used";
      end;
      macro_out[b].cell := snapshot.cell;
      macro_out[b].entry := entry;
      macro_out[b].word := bank[snapshot.cell][entry];
    end;
  end;
end;

-- One step of a handover's loader reads in this cycle, entry e read in e + LOADER_GAP
procedure loader_step(load: load_t; offset: 0..FRAME; step: step_t; age: 0..DELAY; var accesses: access_t; var returned: 0..ENTRIES);
var entry: entry_t;
var b: bank_t;
begin
  if load.valid & cycle + offset >= age + LOADER_GAP & cycle + offset - age - LOADER_GAP < ENTRIES then
    entry := cycle + offset - age - LOADER_GAP;
    b := bank_of(entry);

    if step = TAKE then
      assert read_held[b].cell = load.cell & read_held[b].entry = entry
        "loader takes another entry's word from the read register";
      assert read_held[b].word.parity = load.parity
        "loader reads a word of the wrong window";
      assert read_held[b].word.count = load.handed.n & read_held[b].word.exp = load.handed.s
        "loaded word disagrees with the handed count and exponent";

    elsif step = CAPTURE then
      read_held[b] := macro_out[b];

    elsif step = READ then
      accesses[b] := accesses[b] + 1;
      returned := returned + 1;
      macro_out[b].cell := load.cell;
      macro_out[b].entry := entry;
      macro_out[b].word := bank[load.cell][entry];
    end;
  end;
end;

procedure run_cycle();
var accesses: access_t;
var returned: 0..ENTRIES;
begin
  -- table slot 0: frame 0 read, with the one forward
  if cycle = 0 & frame0.valid then
    frame0.seen := table[frame0.cell];
    if FORWARD & frame1.valid then
      if frame1.cell = frame0.cell then
        frame0.seen := updated(frame1.seen);
      end;
    end;
  end;

  -- table slot 1: frame 1 write
  if cycle = 1 & frame1.valid then
    table[frame1.cell] := updated(frame1.seen);
  end;

  -- table slot 2: handover read and override
  if cycle = 2 & request.valid then
    if table[request.cell].n < MIN_COUNT then
      assert refused "load refused with a count that the reference accepts";
      clear_load(request);
    else
      assert !refused "load accepted with a count that the reference refuses";
      assert table[request.cell] = request.handed
        "handed count or exponent misses a snapshot of the old window";
      if frame0.valid then
        if frame0.cell = request.cell then
          frame0.seen.n := 0;
          if OVERRIDE_CLEARS_EXP then
            frame0.seen.s := 0;
          end;
        end;
      end;
    end;
  end;

  -- table slot 3: new empty window
  if cycle = 3 & request.valid then
    table[request.cell].n := 0;
    table[request.cell].s := 0;
  end;

  -- banks
  for b: bank_t do
    accesses[b] := 0;
  end;
  returned := 0;
  for step: step_t do
    if step != TAKE then
      snapshot_step(frame1, 0, step, step_age(step), accesses);
      snapshot_step(frame2, FRAME, step, step_age(step), accesses);
    end;
    if step = TAKE | step = CAPTURE | step = READ then
      loader_step(loading, 0, step, step_age(step), accesses, returned);
      loader_step(loading_tail, FRAME, step, step_age(step), accesses, returned);
    end;
  end;
  for b: bank_t do
    assert accesses[b] <= 1 "bank accessed twice in one cycle";
  end;
  assert !(small_accessed & accesses[SMALL_BANK] > 0) "512x64 bank accessed in consecutive cycles";
  small_accessed := accesses[SMALL_BANK] > 0;
  assert returned <= 1 "return bus carries more than one word";

  if cycle = FRAME - 1 then
    cycle := 0;
  else
    cycle := cycle + 1;
  end;
end;

procedure start_frame(arrival: 0..CELLS; requested: 0..CELLS);
begin
  -- snapshot stages advance
  if frame0.valid then
    assert frame0.seen = frame0.expected "slot 0 read misses the latest count or exponent";
  end;
  frame2 := frame1;
  frame1 := frame0;
  clear_snapshot(frame0);

  -- handover stages advance
  loading_tail := loading;
  loading := request;
  clear_load(request);
  refused := false;

  -- load request decided against the reference window at the boundary
  if requested < CELLS then
    request.valid := true;
    request.cell := requested;
    if reference[requested].n < MIN_COUNT then
      refused := true;
    else
      request.handed := reference[requested];
      request.parity := window_parity[requested];
      window_parity[requested] := 1 - window_parity[requested];
      reference[requested].n := 0;
      reference[requested].s := 0;
    end;
  end;

  -- new snapshot starts frame 0
  if arrival < CELLS then
    frame0.valid := true;
    frame0.cell := arrival;
    frame0.parity := window_parity[arrival];
    frame0.expected := reference[arrival];
    if reference[arrival].n = 0 then
      reference[arrival].n := 1;
      reference[arrival].s := 0;
    else
      reference[arrival] := updated(reference[arrival]);
    end;
  end;
end;

startstate
begin
  cycle := 0;
  small_accessed := false;
  for c: cell_t do
    for e: entry_t do
      bank[c][e].count := 0;
      bank[c][e].exp := 0;
      bank[c][e].parity := 0;
    end;
    table[c].n := 0;
    table[c].s := 0;
    reference[c].n := 0;
    reference[c].s := 0;
    window_parity[c] := 0;
  end;
  for b: bank_t do
    clear_sum(macro_out[b]);
    clear_sum(read_held[b]);
    clear_sum(write_low[b]);
    clear_sum(write_high[b]);
    product_held[b].cell := 0;
    product_held[b].entry := NO_ENTRY;
  end;
  clear_snapshot(frame0);
  clear_snapshot(frame1);
  clear_snapshot(frame2);
  clear_load(request);
  clear_load(loading);
  clear_load(loading_tail);
  refused := false;
end;

-- Inputs are chosen at the frame boundary: a snapshot of either cell or none,
-- and a load request for either cell or none.
ruleset arrival: 0..CELLS; requested: 0..CELLS do
  rule "frame boundary"
    cycle = 0
  ==>
  begin
    start_frame(arrival, requested);
    run_cycle();
  end;
end;

rule "cycle"
  cycle != 0
==>
begin
  run_cycle();
end;
