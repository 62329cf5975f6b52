-- Accumulation pipeline, cycle by cycle, at a reduced size.
--
-- LANES, DELAY, LOADER_GAP, FORWARD and OVERRIDE_CLEARS_EXP are set by a
-- header that the Makefile puts in front of this file, one per variant.
--
-- Sizes are cut down with the bank pattern kept: nine banks of two words a
-- cell (four in the design), so a snapshot has 18 entries and the frame is
-- 18/LANES cycles. Every bank is then read at the same spacing as in the
-- design (9, 4 and 5, or 3 cycles). A word holds no sum but the window's
-- history (snapshots added, exponent, window parity), which is what decides
-- whether the words agree with the count and exponent in the table.

const
  CELLS: 2;
  BANKS: 9;
  WORDS: 2;
  ENTRIES: BANKS * WORDS;
  FRAME: ENTRIES / LANES;

  -- count and exponent ranges, scaled from 24-bit n, 5-bit s and 256 << s
  COUNT_MAX: 7;
  EXP_MAX: 4;
  HALVE_BASE: 2;
  MIN_COUNT: 2;

type
  cell_t: 0..CELLS - 1;
  cycle_t: 0..FRAME - 1;
  count_t: 0..COUNT_MAX;
  exp_t: 0..EXP_MAX;
  parity_t: 0..1;
  mode_t: enum { ADD, HALVE, ALONE };

  window_word: record
    count: count_t;
    exp: exp_t;
    parity: parity_t;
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

  access_t: array [0..BANKS - 1] of 0..8;

var
  cycle: cycle_t;

  -- covariance banks and table, and the banks accessed in the last cycle
  bank: array [cell_t] of array [0..BANKS - 1] of array [0..WORDS - 1] of window_word;
  accessed: array [0..BANKS - 1] of boolean;
  table: array [cell_t] of table_word;

  -- snapshot stages: frame 0, frame 1, and the writes that spill into frame 2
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

function read_cycle(entry: 0..ENTRIES - 1): 0..ENTRIES;
begin
  return entry / LANES;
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

-- Bank reads and writes of one snapshot stage in this cycle
procedure bank_work(snapshot: snapshot_t; offset: 0..2 * FRAME; var accesses: access_t);
var entry_bank: 0..BANKS - 1;
var entry_word: 0..WORDS - 1;
var slot: 0..ENTRIES + 8;
begin
  if snapshot.valid then
    for entry: 0..ENTRIES - 1 do
      entry_bank := entry % BANKS;
      entry_word := entry / BANKS;
      slot := read_cycle(entry);
      if slot = cycle + offset then
        accesses[entry_bank] := accesses[entry_bank] + 1;
        if mode_of(snapshot.seen) != ALONE then
          assert bank[snapshot.cell][entry_bank][entry_word].parity = snapshot.parity
            "snapshot reads a word of another window";
          assert bank[snapshot.cell][entry_bank][entry_word].count = snapshot.seen.n
            & bank[snapshot.cell][entry_bank][entry_word].exp = snapshot.seen.s
            "word read disagrees with the count and exponent used";
        end;
      end;
      if slot + DELAY = cycle + offset then
        accesses[entry_bank] := accesses[entry_bank] + 1;
        if mode_of(snapshot.seen) != ALONE then
          assert bank[snapshot.cell][entry_bank][entry_word].count = snapshot.seen.n
            & bank[snapshot.cell][entry_bank][entry_word].exp = snapshot.seen.s
            & bank[snapshot.cell][entry_bank][entry_word].parity = snapshot.parity
            "word changed between read and write";
        end;
        bank[snapshot.cell][entry_bank][entry_word] := written(snapshot);
      end;
    end;
  end;
end;

-- Loader reads of one handover in this cycle
procedure loader_work(load: load_t; offset: 0..2 * FRAME; var accesses: access_t; var returned: 0..ENTRIES);
var entry_bank: 0..BANKS - 1;
var entry_word: 0..WORDS - 1;
begin
  if load.valid then
    for entry: 0..ENTRIES - 1 do
      entry_bank := entry % BANKS;
      entry_word := entry / BANKS;
      if read_cycle(entry) + LOADER_GAP = cycle + offset then
        accesses[entry_bank] := accesses[entry_bank] + 1;
        returned := returned + 1;
        assert bank[load.cell][entry_bank][entry_word].parity = load.parity
          "loader reads a word of the wrong window";
        assert bank[load.cell][entry_bank][entry_word].count = load.handed.n
          & bank[load.cell][entry_bank][entry_word].exp = load.handed.s
          "loaded word disagrees with the handed count and exponent";
      end;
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
  for b: 0..BANKS - 1 do
    accesses[b] := 0;
  end;
  returned := 0;
  bank_work(frame1, 0, accesses);
  bank_work(frame2, FRAME, accesses);
  loader_work(loading, 0, accesses, returned);
  loader_work(loading_tail, FRAME, accesses, returned);
  for b: 0..BANKS - 1 do
    assert accesses[b] <= 1 "bank accessed twice in one cycle";
    -- At one lane a 512x64 macro needs a free cycle after every access.
    if LANES = 1 then
      assert !(accessed[b] & accesses[b] > 0) "bank accessed in consecutive cycles";
    end;
    accessed[b] := accesses[b] > 0;
  end;
  assert returned <= LANES "return bus carries more than NUM_LANES words";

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
  for b: 0..BANKS - 1 do
    accessed[b] := false;
  end;
  for c: cell_t do
    for b: 0..BANKS - 1 do
      for w: 0..WORDS - 1 do
        bank[c][b][w].count := 0;
        bank[c][b][w].exp := 0;
        bank[c][b][w].parity := 0;
      end;
    end;
    table[c].n := 0;
    table[c].s := 0;
    reference[c].n := 0;
    reference[c].s := 0;
    window_parity[c] := 0;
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
