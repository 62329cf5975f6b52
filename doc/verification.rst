Verification
============

The top-level testbench (``tb/aoa_tb.sv`` with its package ``tb/aoa_tb_pkg.sv``)
is written from the interface page and the plan, not from the RTL. It drives the
block only through its ports, checks everything it reads against a reference, and
ends each run with ``BENCH PASS`` or ``BENCH FAIL``. A failing check prints a
``BENCH FAIL`` line that names the run, the cell, entry or register and both
values, and calls ``$error``.

Two references are used. The bench carries its own copy of the calibration and
covariance arithmetic, written from the equations of the interface page (Calibration,
Covariance accumulation), so that every covariance word and table word can be checked
exactly for any snapshot stream it sends, including random traffic. Report words
depend on the Jacobi engine and the search, so they are checked against the block
model (``model/aoa_model.py``, which chains the unit models of calibration and
accumulation, the Jacobi engine and the search). ``tests/gen_cases.py`` runs the
model and writes the scenario files in ``tests/cases/``: manifolds, snapshot
streams, register settings, the model's windows and the model's report words. The
bench reads them with ``$readmemh`` and checks its own windows against the model's
as well, so the two references are compared on every stream that has a record.

Running the bench
-----------------

The bench runs from the project root, once per run below, with ``+period_ns=8.138``
last. The SRAMs use the kit's behavioural models with ``FUNCTIONAL`` defined, and the
clock gate cell uses the project's model in ``tb/models``. The file list is the RTL
(``rtl/aoa_pkg.sv`` first), then::

    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    tb/models/sg13g2_slgcp_1.v
    tb/aoa_tb_pkg.sv
    tb/aoa_tb.sv

The same list runs in Verilator (``--binary --timing``, top ``aoa_tb``) and in the
four-state simulator. Every run has a watchdog (6 ms of simulated time unless
``+watchdog_ns`` says otherwise). For studies of the clock phase, ``+reg_period_ns``
sets the register clock's period and ``+reg_start`` its first edge as a fraction of
that period (0.29 by default). The listed runs use neither.

Every run applies core_clk at 8.138 ns and reg_clk at 25 ns, and both resets low
from time zero. The bench's register host drives the port at the falling edge of
reg_clk and answers reg_ack in the cycle in which it changes, as a host
synchronous to reg_clk may, so the port samples a request at the same edge in RTL
and netlist runs. The following checks are active in every run:

* no snapshot is taken while the core is in reset or clearing, and no report word
  is offered while the core is in reset;
* a report word that is offered stays on the port, unchanged, until it is taken;
* reg_ack is low while the register port is in reset, and it does not rise while
  the core is in reset or clearing, except in the two reg_clk cycles after a core
  reset asserts (an access the core had already finished);
* the post-reset clear takes between 400 and 1,024 core cycles, measured from the
  release of core_rst_n to the first high snap_ready;
* ID reads 0x414F4101 and CONFIG gives a lane count of 1 to 3 with a frame of
  36/NUM_LANES cycles;
* every register write returns in reg_rdata the word that the interface page gives
  (Register port), taken from the bench's own copy of the registers. That is the
  old value of a read-write register as stored, ID, SNAP_COUNT while no snapshot
  is under way, and 0 for CAL_COEF k, COV_I, TABLE_DATA, MAN_DATA_HI and unmapped
  addresses. A write that a reset meets is not checked, and in the port and
  both-reset runs its register is left out until it is written again. Each run
  prints how many writes it checked and fails if there were none.

Runs
----

The review findings are those of the project's design review (first and second
review tables).

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - Snapshots back to back on eight cells while cells are decomposed, with SWEEPS
       10 and OFF_THRESHOLD 0. Every snapshot in the sustained phase is taken exactly
       one frame after the one before. The run prints ``FIGURE snapshot_cycles``,
       ``FIGURE lanes`` (from CONFIG) and ``FIGURE cell_cycles`` (from CELL_CYCLES)
       and fails above 32,000 cycles. Every report word and CELL_RESULT show 10
       sweeps, and SNAP_COUNT and REPORT_COUNT match the bench's counts in eight
       reads at different cycles. The sustained phase runs from the engine's start
       to the poll that first reads a non-zero CELL_CYCLES (at most 500 cycles and
       one register read after the first cell ends, while snapshots still flow). It
       is printed as ``FIGURE sustained_start_ns`` and ``FIGURE sustained_end_ns``,
       which sign-off's power check takes as its window, and the run fails on a
       window under 100 us.
     - First review 1, 7 and 11; power-recovery review 18; the plan (Throughput,
       Power)
   * - ``+test=resets +domain=core +seed=1``
     - Reset values of every register after power-up. A core reset alone at its
       minimum length in mid-traffic, then the reset values, the cleared windows and
       table, and the windows after the reset exactly. A core reset at each of 48
       core-cycle offsets of a register transfer: a write met by the reset is carried
       out once the core is ready and a read returns the value after the clear, while
       an access acknowledged in the two cycles after the reset was done before it (a
       read gives the value before the reset, a write is cleared by the reset). A
       snapshot and a register request raised in the first cycle after a core reset
       ends are served. CTRL.manifold_valid is cleared by the reset, and no cell
       starts (CELL_COUNT, STATUS, no report word) until the host sets it again,
       after which the cell's words match the model. A core reset in each of the
       three cycles after a snapshot is taken leaves SNAP_COUNT and the cell's
       table word at 0. With test_mode high and scan_en low, pulses on both resets
       clear nothing (STATUS, CTRL, a register, SNAP_COUNT and a window), also
       when test_mode falls one cycle after they end.
     - First review 10; second review 5; the interface page (Resets, Test mode)
   * - ``+test=resets +domain=port +seed=2``
     - A register port reset alone at its minimum length, at 20 offsets each of a
       write, a MAN_DATA_HI write, a register read and a COV_I read, under snapshot
       traffic. A write is carried out once or not at all (MAN_ADDR moves by 0 or 1,
       never 2), an acknowledged access is carried out, and the request raised in the
       first cycle after the reset is served with its own data, also behind an
       interrupted COV_I read. Every core register, the coefficients and the windows
       are untouched. Then COV_I reads of entry 0 and of entry 29 are cut by a port
       reset, each followed at once by a COV_SELECT write to another cell and a
       COV_I read that must return that cell's accumulator. The 32 cut reads of
       entry 29 start 0.78 ns earlier in the frame every time. Those of entry 0
       start between a half and a whole core cycle earlier every time, until they
       have met every core cycle of the frame (64 reads, 4.68 ns apart in the
       frame, at the nominal clocks).
     - First review 10; the interface page (Resets, Register port)
   * - ``+test=resets +domain=both +seed=3``
     - Both resets at their minimum length, in either order and with random skew, at
       40 offsets of a transfer, from a random state (snapshot traffic, the engine
       and the search running, the report stream stalled at random). The register
       holds either its reset value or the written one, manifold_valid is cleared,
       and a cell sent after a last pair of resets gives the model's words.
     - First review 10; second review 5
   * - ``+test=gaps``
     - Exact windows (every COV_I, COV_Q and TABLE_DATA word) for back-to-back
       snapshots of one cell, random gaps on four cells with pilot snapshots, and
       host coefficient writes at their extremes (including -2 - 2j, which clips a
       calibrated sample at 2047). CAL_COEF is read after each step and compared with
       the loop's equations. Every CAL_COEF index is then written and read in turn,
       three times over with values that differ by index and round. Three quiet cells
       are kept under MIN_COUNT, with a pilot between their snapshots and in every
       other frame. COV_I and TABLE_DATA are written with both selects on one of
       them, and their windows are read exactly again and again while four
       busy cells with pilot traffic are loaded at least 12 times. So covariance and
       table reads meet the loader's readout frames. Afterwards every busy window
       must be the last n snapshots of its cell. Last, each of the 211 unmapped
       addresses one bit away from a register is read and written, with both
       selects on a quiet window. It must read 0, and the registers, coefficients
       and quiet windows must be unchanged.
     - First review 5; the interface page (Calibration, Covariance accumulation,
       Windows and loads, Register port)
   * - ``+test=halving``
     - One cell past four halvings (2,100 snapshots) with the largest calibrated
       samples: exact sums, count and exponent.
     - First review 4
   * - ``+test=handover +seed=4``
     - Twelve loads of a cell while its snapshots arrive back to back or with gaps of
       up to one and a half frames. The new window must be exactly the last n
       snapshots, and the loaded window must give the model's words for the first k =
       total - n snapshots. The stream's amplitude rises, so every k gives another
       power, and a snapshot lost or counted twice shows. So every snapshot lands in
       exactly one window. After each load CELL_RESULT must give the cell with the
       model's source count and sweeps for that k. Then cell 90 gets a snapshot in
       every frame with MIN_COUNT at 64, so the engine is refused every other cell
       and comes back to cell 90 every 201 frames. A CTRL write that clears
       manifold_valid lands at five points 9 cycles apart, from 30 cycles before
       the frame in which the engine asks for cell 90. Where STATUS shows neither
       busy bit after reg_ack, CELL_COUNT must stay the same for 40 frames and the
       cell must send no word. Once the bit is set again, cell 90 must be loaded
       within 4 frames, so the walk has not passed it over. The sweep must see
       both outcomes.
     - First review 2; the interface page (Windows and loads)
   * - ``+test=search``
     - A source on a manifold vector at half the norm of its neighbours is reported
       at its own bearing. One source gives one word and noise alone none. The same
       source at four times the amplitude reports 14 to 18 times the power. Every
       word matches the model, and a clean single source is within one bearing of its
       true direction and within a factor of two of its power. Then the manifold of
       low and mixed norms: a source on antenna 0 alone must be reported at bearing
       300 (P 32, N 16), not 100 (P 16, N 10), and a source in phase on every
       antenna at 400 (P 9, N 8), not 200 (P 2, N 2). In each pair the two cross
       products have the same sum of leading-one positions, so the decision rests
       on the mantissas, and a projection of 1 to 3 or 16 to 31 must be normalized
       like any other. Last, a source on antenna 7, which no vector of that
       manifold uses, gives one source and no local maximum, so no word, and
       CELL_RESULT must name its cell.
     - Second review 1, 2 and 3; the plan (MUSIC search, Peak finder)
   * - ``+test=fullscale``
     - A line-of-sight source at the inputs' full scale, and the same after a
       calibration gain of 2 + 2j on every antenna: words against the model, bearing
       and power as above. Then the largest trace that a window can reach, from 256
       snapshots with a calibrated power near 2^22 on every antenna (a trace of
       8,571,011,600 and a block shift of 11), against the model. Each
       cell's load is seen through CELL_COUNT, and CELL_CYCLES must lie within one
       frame of the cycles seen at the ports from that load to the cell's last
       report word. Then ten weak windows of one to four snapshots, with traces of
       1, 2, 16, 31, 128, 148, 512, 884, 1,287 and 2,047, so block shifts of -21 to
       -11 (left shifts), against the model.
     - First review 3; the interface page (CELL_CYCLES); the plan (Jacobi engine,
       Scaling)
   * - ``+test=backpressure``
     - rpt_ready low for 30,000 cycles and then high in 20% of the cycles for 30,000
       more, while six cells with two or three sources are searched: every word
       arrives once, in order, equal to the model's. A manifold load while a cell is
       searched: that cell's words are checked for their form only, and the next
       cell's words match the model with the new manifold. Then the same window
       of one cell is searched six times, and each time its first peak's manifold
       words are written as 0 after the scan has passed them, 900 cycles later
       than the time before, from 8b + 300 cycles after the search starts (b is
       the bearing) to past its end. The peak's power and fit come from a second
       reading after the scan, so the first writes must be seen. The word must be
       exactly the model's form of a power of 0 (pman 0, pexp 0) with fit 65535
       or the model's own word, the outcome may change once, from the first to
       the second, and at least one search must see the new words (four of the
       six do). Then the sweep of the handover run with CTRL.enable cleared, at
       ten points 6 cycles apart from 51 cycles before the request frame. Last,
       the walk is stopped 36 times by clearing enable while the engine asks for a
       cell that has snapshots, and enable is set again by a write that the core
       starts in each cycle of a frame in turn. Every load is seen through
       CELL_COUNT. The cell must be loaded in the frame after the one in which
       the write starts, and a frame later for a write started in cycle 35, so
       along the frame the load moves on once. SRC_THRESHOLD is 4095, so no cell
       finds a source and each stop comes the same number of frames (74) after
       the last load.
     - The interface page (Report stream, MAN_DATA_HI, Windows and loads); the
       Jacobi chapter (Loading a window)
   * - ``+test=limits``
     - Stored values at and beyond the limits of MIN_COUNT (0, 2^23, above 2^23,
       2^24), SWEEPS, OFF_THRESHOLD, SRC_THRESHOLD, CAL_SHIFT, CAL_REFERENCE, CTRL
       (bits [31:3] read 0, bit 2 reads back) and COV_SELECT, reserved bits,
       TABLE_DATA above cell 127, unmapped addresses
       and writes to read-only registers. Cells with SWEEPS written as 0 and 15,
       OFF_THRESHOLD at its largest and SRC_THRESHOLD at 0 and 4095, against the
       model. With SWEEPS 10 and OFF_THRESHOLD 1,729, a window whose sweeps measure
       4,492,007, 107,497, 1,728 and 48 stops after three sweeps, and one whose
       third and fourth measures are 145,398 and 1,574 after four. The first window
       again, at OFF_THRESHOLD 1,728, its own third measure, runs four sweeps. MIN_COUNT
       one above a cell's count or at its largest loads nothing, and at the count it
       loads. With MIN_COUNT written as 0, a cell whose snapshots have stopped is
       loaded once while another cell goes on being loaded.
       COV_SELECT is written with cell 5 and entry 36 after the clear, and with
       entry 63 of cell 65 once the MIN_COUNT step has put 100 snapshots in its
       window. Each COV_I read that follows must be acknowledged within 200
       register cycles. ID must then read 0x414F4101, and entry 35 of cell 5 and
       entry 27 of cell 65 must read the bench's accumulators. Last, cell 90 gets
       four snapshots a round with SWEEPS 1 and MIN_COUNT 1 while COV_I of cell 91,
       at an entry from 36 to 63, is read back to back until the engine has loaded
       cell 90 and four times more, so the reads meet its readout frame. Every COV_I
       and the COV_Q after each load must read 0, over six loads.
     - First review 11; second review 4; the plan (Jacobi engine, Sweeps)
   * - ``+test=calhold``
     - CTRL reads 0 after power-up. Then 36 writes each change one bit of CTRL and
       are read back: cal_hold toggles under every value of enable and
       manifold_valid, and those two toggle with cal_hold at 0 and at 1, first with
       the reserved bits written as 0 and then as 1. Four steps of the model's
       case follow, each checked in its windows and all eight coefficients against
       the bench's reference and the model: the loop running with pilots between
       snapshots; held, where 20 pilots leave every coefficient as it was although
       each would move all eight, and two CAL_COEF writes load; cleared, where the
       next pilot updates all eight; and a core reset while held, after which CTRL
       reads 0 and the next pilot updates. Then a CTRL write that changes only
       cal_hold lands in each core cycle around a pilot's take, one cycle earlier
       at each step, from where the pilot was transferred more than a frame before
       reg_req rose to where it was transferred after reg_ack, once from 0 to 1 and
       once from 1 to 0. The early pilots must follow the old value, the late ones
       the new, every pilot must update all eight coefficients as the reference
       says or none, and the outcome must change exactly once along the sweep. At
       the nominal clocks the two sweeps take 60 and 59 steps, of which 28 follow
       the old value in each. Last, with cal_hold set, a CAL_COEF k write lands in
       each core cycle from four before a held pilot's take to six past its update
       slot of c_k (cycle 12 + k), for every k (212 writes). c_k must read the
       written value and no other coefficient may change. Then with cal_hold clear
       (CAL_SHIFT 5, CAL_REFERENCE random) a CAL_COEF k write lands in every second
       cycle from before a pilot's take to past its update slot, then in every
       cycle around the change of outcome. c_k must read the host value or the
       pilot's update of the host value, every other coefficient the pilot's
       update, and the outcome must change once, from the update to the host
       value, one cycle later for each k, because the pilot reads c_k in cycle
       1 + k.
     - The interface page (Calibration, CTRL); the calibration chapter
       (Calibration hold)

The search, fullscale, limits and gaps runs write the manifold with bank B's words
first, so that bank A's words come last and a write that also lands in the other
bank changes the report words. MAN_ADDR then wraps from 1023 to 0 on the way.

The form of every group of report words is checked wherever words arrive: ranks
0, 1, 2 in order, no more words than the source count, a source count of 1 to 3, a
sweep count of 1 to 10, a normalized power mantissa and ratios that do not rise
from one word to the next.

CELL_RESULT is read whenever the engine has gone idle after running, and its
reserved bits must be 0. After a step against the model it must name one of the
step's cells, with the source count and sweeps that the model gives for that cell
and that its words carry, and if that cell sent words, the last word of the stream
must be one of them. Where only the stream is known (the workload, the gaps run's
loads and the limits run's MIN_COUNT of 0), the last word must carry the cell,
source count and sweeps of CELL_RESULT whenever every load sent words or
CELL_RESULT gives a source count above 0. Every run that starts the engine reads
it this way, except the both-reset run in its random phase, where resets cut cells
short.

The calhold run places a register write against a pilot by the frame, which the
bench finds from snap_ready: it returns one cycle after the block takes a
snapshot, and takes happen in cycle 0 of a frame. The bench offers the pilot in
the middle of the frame before, waits for a reg_clk edge that falls at the wanted
phase of the frame, and raises reg_req there, so the port samples the request half
a core cycle away from a core edge. A core cycle of the sweeps is counted from the
edge at which snap_ready shows the take.

Accumulator unit test
---------------------

The block is built at one lane, and the accumulator rejects any other lane count, so
the bench and the unit test cover one lane. The unit test (``make -C
tests/unit/accumulator test``) builds aoa_accumulator, which holds the calibration,
in Verilator and compares every coefficient, window and loaded word with
``model/accumulate.py``. It drives the calibration's cal_hold input directly, in
three parts:

* eight held pilots among the snapshots of one cell;
* c_k written in each cycle from a held pilot's start to two cycles past its update
  slot, for every k (148 writes);
* cal_hold set and then cleared in each cycle from four before to four after a
  pilot's start, each with fresh coefficients that the pilot moves.

The model applies a change of the input that the calibration sees in a pilot's
start cycle or earlier to that pilot, which is the calibration chapter's rule for a
CTRL write in the cycle before. Twelve snapshots of cells 8 to 11 are offered to the
empty input register in the last cycle of a frame, where the table read at the next
frame start takes the cell from the port, and the cells are then loaded. Cells 40 to
43, which differ from them in bit 5 of the cell, hold empty windows, so a read of the
wrong word restarts the window.

The test also logs the pins of the five covariance macros and holds them to the
entry map. Each word starts with a non-zero pattern. The clear must write 0 to every
word in address order, in every cycle on banks 0 to 3 and in every second cycle on
bank 4, all five from the same cycle and before any other access. After it the
accesses must be exactly these, each at the bank and word that the map gives entry
e of cell c (word 8c + rank on banks 0 to 3, 4c + rank on bank 4):

==========================================  ==========  =========================================
Access                                      Kind        Cycle
==========================================  ==========  =========================================
snapshot, entry e                           read        37 + e from cycle 0 of its frame 0
snapshot, entry e                           write       41 + e from cycle 0 of its frame 0
loader, entry e                             read        3 + e from cycle 0 of the readout frame
register port covariance read, entry e      read        3 cycles before cov_read_done
==========================================  ==========  =========================================

Bank 4 must never be accessed in the cycle after another access. Before the
last register reads the test dumps every macro word. A cell with a non-empty window
must hold the model's sums, and a cell that no snapshot reached must hold 0.
``make -C tests/unit/accumulator test-fails`` must fail four times: on a corrupted
snapshot in the model replay, on a copy of the RTL in which entries 1 and 4 trade
their words in bank 1 (which no window or load shows), on one whose clear misses
the upper half of the 1024x64 banks, and on one that inverts bit 5 of the port's
cell on its way to the table read.

Scenario files
--------------

``tests/gen_cases.py`` writes every file in ``tests/cases/`` from fixed seeds, so the
files only change when the model or the generator does. The manifolds are a uniform
circular array of radius one wavelength at 512 bearings, quantized to 8 bits at an
amplitude of 127 (``manifold_uca.hex``), the same with bearing 100 at half amplitude
(``manifold_norm.hex``), and the same turned by 37 bearings (``manifold_uca_turned.hex``).
The fourth is written for the peak finder (``manifold_low.hex``). Every bearing holds
+1 on antenna 4 and -1 on antenna 5 (N = 2), which no source of its step projects
on, except four short integer vectors: bearing 100 (1, 2j, -1, -2j), 200 (0, 1 + j),
300 (1 + j, -1 - j, 2, -2, 1, -1 - j, j) and 400 (0, 1 + j, 1 - j, 1 + j, -1 - j),
the rest 0. A source on antenna 0 alone then gives P = 16 abs(a_0)^2, a source
in phase on every antenna gives P from the sum of the elements, and no vector
uses antenna 7.
Each scenario file is a sequence of steps. A step holds its register settings, its
coefficient writes, its snapshots (with the idle cycles before each), the model's
report words, one record per cell (cell, true bearing, word count, source power,
and the model's source count and sweeps for CELL_RESULT) and the model's windows
after its snapshots. The handover file holds, in place of report words, the
model's words, source count and sweeps for every split of its stream from 40 to
1,099 snapshots. The steps of the calhold file carry two more flags, one for
CTRL.cal_hold set during the step and one for cal_hold set and a core reset before
it, and after their windows the model's eight coefficients.

Mutants
-------

Sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in the
control logic (state machines, counters, enables, resets and one-bit outputs),
each a single bit of an operator, condition, constant or register inverted or
stuck, or a lost reset. A mutant is caught when some run fails or hangs. Its own
proof replaces a mutant that can change no output. What it cannot decide within
about a minute stays a survivor. The bars are 26 of 30 and 14 of 20. The numbers
in the first table are those of the check's own list, from its default seed.

With the runs above, the draw catches 28 of 30 and 18 of 20
(build/signoff/mutants_s1_12). Seven mutants survived the bench before the counter
reads were added. One of them changed a register that the host reads, and the
repeated counter reads now kill it. Another showed only in reg_rdata at a CAL_COEF
write's reg_ack. The interface page now defines that word for every write, and the
bench's check of it kills the mutant. A third, 107, had been taken for equivalent,
and the search run's low-norm step now kills it. The other four cannot change
anything at a port or register.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 40

   * - Mutant
     - Change
     - Why the bench missed it
     - Answer
   * - 112
     - aoa_reg_core: bit 17 of report_count's next value inverted, so that bit
       toggles in every core cycle from the reset on.
     - Each run read REPORT_COUNT once or twice. By chance every read fell in a
       cycle in which the bit was 0.
     - Killed. SNAP_COUNT and REPORT_COUNT are read eight times at different
       cycles while the block is quiet, and CELL_COUNT as well after a reset
       (after the workload, after the gaps run's loads, and in every reset value
       check). The counters may move only on their events, so every read must
       give the bench's count. The mutant now fails the workload, gaps, core reset
       and both-reset runs.
   * - 100
     - aoa_reg_core: is_coef ignores the write bit, so a CAL_COEF write also
       passes through the coefficient wait state.
     - The write still lands at the start edge. Its reg_ack comes one core cycle
       later, and reg_rdata on that reg_ack carries the coefficient (the value just
       written) instead of 0.
     - Killed. The interface page now gives reg_rdata at a write's reg_ack
       (Register port), and a CAL_COEF write must return 0. Every run compares
       the word of each write with the bench's own copy of the registers. The
       mutant fails the first coefficient write of the halving, gaps and
       fullscale runs, for example with ``write of 0x80008000 to 0x010 answered
       0x80008000, expected 0x00000000``. The cycle it adds to the access is
       still free.
   * - 13
     - aoa_cov_sched (from entry_col in aoa_pkg): in the unrolled loop, bit 17 of
       the row-6 step (remaining - 2) held at 1.
     - No port shows it.
     - Equivalent. Once the row-6 step is taken, the row-7 step is taken too
       (remaining - 1), and only bits [2:0] of row + remaining reach select_col.
       The column is the remainder plus 7, modulo 8, with or without the bit. The
       column function with the mutant gives the same result for all 64 entry
       codes, so the slot bus never changes.
   * - 27
     - aoa_music: cell_cycles counts in every cycle, not only while the search is
       busy.
     - No port shows it.
     - Equivalent. cell_cycles is loaded at every take and read only into
       finished_cycles at a finish. A finish happens only in SETTLE, SEND or FINISH,
       each reached from a take with busy high in every cycle between. The count
       differs only while the search is idle, and the next take overwrites it
       before any finish. CELL_CYCLES never changes.
   * - 91
     - aoa: the Jacobi engine's enable no longer masked by clear_busy.
     - No port shows it.
     - Equivalent. A core reset sets clear_busy and clears CTRL.manifold_valid. The
       register core starts no access before its ready flop rises, one cycle after
       clear_busy falls. So manifold_valid is 0 in every cycle in which clear_busy is
       1, and the mask changes nothing.
   * - 94
     - aoa_cov_sched: the table is also read in slot 0 for a pilot snapshot.
     - No port shows it.
     - Equivalent (an unused read). The word goes into frame0_word of a frame whose
       frame0_valid is low. So frame1_valid stays low, the next frame's forwarding
       compare is gated by frame1_valid, and the lanes and banks use the shift and
       mode bits taken from the word only while acc_valid is set. The words held in
       slots 4 and 7 come from the reads of slots 2 and 5 and are used only when
       those reads were made (a load or a host read). The check's rule for unused
       RAM reads did not set it aside here.
   * - 107
     - aoa_jacobi: in the unrolled leading-one loop of the block shift, the sign
       test of the bit-17 step alone held false, so bit 17 of the trace is
       skipped.
     - Every window compared with the model had a trace of 1,320,145 or more, so
       the leading one was at bit 20 or above.
     - Killed. We had read the change as a sign test on every step and argued it
       equivalent, because no trace is negative. It acts on one step only, and a
       trace of 131,072 to 262,143 gets the shift of its next lower one bit. The
       search run's source on antenna 0 of the low-norm manifold has a trace of
       160,000 and fails with a power of 65535 x 2^(132 - 142) where the model
       gives 40000 x 2^(134 - 142).

A second draw (``--seed 2``, on release 1.1's RTL, which is 1.0's) caught 26
of 30 and 18 of 20 with the bench of release 1.1. Of its six survivors, two are
equivalent and four showed gaps in the bench, each first shown by a probe run
outside the repository. The bench now has a test for each of the four, and the
draw catches 28 of 30 and 20 of 20 (build/signoff/mutants_s2_12). Each of the
four fails the new bench with the check's own mutated netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 40

   * - Mutant
     - Change
     - Why the bench missed it
     - Answer
   * - 2
     - aoa_calib: bit 6 of half_i forced to 1 at the input of the upper clip
       compare only.
     - No port shows it.
     - Equivalent. ``half_i > 2047`` depends only on the sign bit and bits 11 and
       up, so forcing bit 6 never changes the decision. All 2^24 sums were tried
       in a short script with no change.
   * - 22
     - aoa: the Jacobi engine's enable no longer masked by clear_busy.
     - No port shows it.
     - Equivalent, as mutant 91 of the first draw. A k-induction proof over the
       register core and free register traffic showed the mask never changes
       the enable.
   * - 30
     - aoa_music_peaks: bit 1 of the lead forced after the bit-5 step, so a
       projection of 1 to 3 or 16 to 31 enters the compare unnormalized.
     - Every manifold in the runs had norms with one leading-bit position, where
       no decision changes.
     - Killed by the search run's low-norm manifold. The mutant reports bearing
       100 for the source on antenna 0 and bearing 200 for the source in phase,
       where the model gives 300 and 400.
   * - 31
     - aoa_jacobi: bit 2 of the block shift cleared before the bit-11 step, so a
       trace of 2 to 31 or 512 to 2047 is shifted by 4 too few.
     - The smallest trace whose words were compared with the model was 1,320,145.
     - Killed by the fullscale run's weak windows. The windows with traces of 2,
       16, 31, 512, 884, 1,287 and 2,047 give other words than the model, and
       those of 1, 128 and 148 the same words, as the change predicts.
   * - 105
     - aoa_music: finished_sources never loaded, so CELL_RESULT's source count
       stays 0.
     - CELL_RESULT was compared only in its reset value and its sweeps field.
     - Killed. CELL_RESULT is now read after every engine run and compared with
       the model and the cell's words. The mutant fails eight runs, for example
       ``cell 8: CELL_RESULT gives 0 sources and 4 sweeps, the model 1 and 4``.
   * - 107
     - aoa_jacobi: control bit off_add stuck at 1, so the off-diagonal sum is
       never cleared.
     - OFF_THRESHOLD was 0 or all ones in every run, where the early stop cannot
       move.
     - Killed by the limits run's OFF_THRESHOLD of 1,729: cell 66 runs 10 sweeps
       where the model stops after 3.

A third draw (``--seed 3``) was run once, with the bench above, and caught 27 of
30 and 17 of 20 (build/signoff/mutants_s3). Three of its six survivors showed
gaps, and the bench now has a test for each. These tests came after the draw,
so they were shown with the check's mutated netlist of that draw in a probe
build outside the repository, where each of the three fails and the unmutated
netlist passes every run. The other three are equivalent.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 40

   * - Mutant
     - Change
     - Why the bench missed it
     - Answer
   * - 2
     - aoa_snap_in: accepted, which counts a snapshot in SNAP_COUNT one cycle
       after its transfer, lost its reset.
     - No port shows it.
     - Equivalent. accepted loads snap_valid and snap_ready at every edge, and
       snap_ready is 0 in reset. The reset synchronizer keeps the internal reset
       low for at least two edges, so accepted is 0 when the counter leaves its
       reset, as with the reset. An SBY proof (abc pdr) of the synchronizer, both
       versions of aoa_snap_in and SNAP_COUNT's counter, with a free clock, free
       inputs and any start state, shows the two counts equal in every cycle.
       The same miter fails at once when asked for accepted itself to be equal.
   * - 14
     - aoa_reg_core: bit 2 of the address ignored in the COV_I decode, so 0x035
       also reads the selected accumulator.
     - The runs read six unmapped addresses, none next to COV_I.
     - Killed. The gaps run reads and writes each of the 211 unmapped addresses
       one bit away from a register, with COV_SELECT and TABLE_SELECT on a window
       that holds sums, and then checks the registers, coefficients and windows.
       The mutant fails with ``unmapped address 0x035 next to 0x015 (0x035):
       expected 0x00000000, read 0x0011f202``.
   * - 21
     - aoa_reset_sync (core): test_mode no longer holds the synchronizer's flops,
       only its output.
     - test_mode was 0 in every run.
     - Killed. The core reset run now raises test_mode with scan_en low, pulses
       both resets and lowers test_mode one cycle after they end. The interface
       page holds both resets inactive in test mode, so nothing may be cleared.
       The mutant clears the core (``STATUS after resets in test mode (0x001):
       expected 0x00000006, read 0x00000002``).
   * - 93
     - aoa_music: a cell whose search finds no local maximum does not finish, so
       CELL_RESULT and CELL_CYCLES keep the cell before.
     - Every searched cell with sources had a local maximum.
     - Killed by the search run's last step: a source on antenna 7, which no
       vector of the low-norm manifold uses, gives one source and no maximum.
       The cell sends no word, and CELL_RESULT must name it.
   * - 94
     - aoa_music_power: the IDLE arm of the control case inverted for term, so
       term is cleared in every state but IDLE and WEIGHTED instead of in IDLE.
     - No port shows it.
     - Equivalent. term is 0 whenever the state is not WEIGHTED, because
       WEIGHTED clears it on its way out. An SBY proof (abc pdr) of the control
       process, as written and as mutated side by side, with start and the
       normalize flag free, shows state, step, term and done equal in every
       cycle. A deliberately wrong copy (term left at 1 after FINISH) fails it.
   * - 107
     - aoa_jacobi: named tag_valid[3] stuck at 1, but in the check's netlist the
       forced net is tag_valid[0] where it leaves its flop. The multiplier's
       partial, product and sum registers then load in every cycle, and
       tag_valid[1] to [3] stay at 1.
     - No port shows it.
     - Equivalent, proved (below). The operand registers still load only on an
       issue, so the extra loads of the partial and product registers recompute
       the same values. tag_kind is 0 in every stage that holds no issue, so
       write_kind is unchanged. The sum register does take other values between
       issues, but it is read only where write_kind names a slot or, for the
       CORDIC load at rotation step 17, in the cycle in which the gain's sum is at
       the write stage, when both versions hold the same sum. The check's proof
       did not decide it within its minute.

A fourth draw (``--seed 4``) was run once with the bench above and caught 28 of
30 and 18 of 20 (build/signoff/mutants_s4). Three of its four survivors showed
gaps, and the bench now has a test for each. As for the third draw, these tests
came after the draw, so they were shown with the check's mutated netlist of that
draw in a probe build outside the repository, where each of the three fails and
the unmutated netlist passes every run. The fourth is equivalent, and an SBY
proof shows it. With the new bench the draw catches 29 of 30 and 20 of 20
(build/signoff/mutants_s4_18). Mutant 4 stays a survivor of the check,
whose own proof does not decide it within its minute.

Two of the gaps needed a faster host. The bench's host used to drive reg_req at the
rising edge of reg_clk. The RTL's port flops saw that change at the same edge and
the netlist's one cycle later, so the new tests caught little on netlists. The
host now acts at the falling edge (Running the bench).

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 40

   * - Mutant
     - Change
     - Why the bench missed it
     - Answer
   * - 4
     - aoa_sram_256x32: address bit 7 of the table macro held at 1 at its A_ADDR
       pin, so every table access goes to word 128 + a in place of a.
     - No port shows it.
     - Equivalent. The clear writes all 256 words, so the mutant's upper half
       starts as the design's lower half, and in operation every write and read
       of a cell moves alike. Only a host read of TABLE_SELECT 128 to 255 uses the
       upper half. Its word is masked to 0, and the stale table_held that it
       leaves reaches only frame0_word and the window mode of a frame with no
       snapshot, which the lanes and banks ignore without acc_valid. An SBY
       proof (smtbmc z3, k-induction of depth 8) of the sequencer and a register
       core in each copy, with free inputs and free table words, shows the
       register port, the slot and read buses and the loader's outputs equal,
       with acc_shift and the window mode equal whenever they are used. The table
       relation is proved at one free address and assumed at the others, so the
       first step at which it failed anywhere would fail the proof. A wrong copy
       with bit 6 held at 1 fails at step 1 (tests/proofs/cov_sched_table_addr7).
       The check's own proof did not decide it within its minute.
   * - 16
     - aoa_music_power: bit 1 of the constant for W = 0 inverted, so a word of
       zero power is sent with pexp 2 in place of 0.
     - No reported peak can have W = 0 while the manifold is unchanged: a maximum
       has P > 0, so some counted source has s_v > 0 and lambda_v > 0.
     - Killed. W = 0 needs a manifold word that changes between the scan and the
       peak's second reading. The backpressure run's last step searches one
       window six times and writes the first peak's words (bearing b = 60) in
       both banks as 0 at 8b + 300, 8b + 1,200 and so on to 8b + 4,800 cycles
       after the search starts. The second reading follows the scan, so the early
       writes must be seen. The step fails unless some search sees the new words,
       and such a search must give exactly the model's form for N = P = W = 0
       (pman 0, pexp 0, fit 65535). The design sees them up to the write at
       8b + 3,000 and not in the two searches after. A scratch copy of the RTL
       with the mutant fails the four early searches, for example with ``cell 42:
       543c84020000ffff (... power 0*2^(2-142) fit 65535) with bearing 60 written
       as 0 780 cycles after the search started``, so the mutant can no longer pass
       by a search that reads the old words. The former step, one write at
       8b + 300 that accepted either word, was caught on the same copy only
       because that write happened to be seen.
   * - 90
     - aoa_cov_sched: cov_start no longer waits for cov_read_done to fall, so a
       COV_I read of entry 29, whose done pulse falls in the last cycle of a
       frame, starts a second fetch of the same accumulator.
     - Its done pulse comes one frame after the first read's and is taken only
       by a COV_I read that reaches the core within that frame. No run made a
       COV_SELECT write and a COV_I read that fast after a COV_I read.
     - Killed by the port run. 32 COV_I reads of entry 29 of cell 3 are cut by a
       register port reset, which frees the port, and each is followed at once
       by a COV_SELECT write to cell 50 and a COV_I read, which must return cell
       50's accumulator. The series starts the cut reads 0.78 ns earlier in
       the frame each time, so it meets every phase of the two clocks. The mutant
       returns cell 3's entry 29 in all 32, for example ``COV_I read at once after
       a read of entry 29 of cell 3 cut by a port reset: cell 50 entry 3 read
       (-57898, 597398), expected (462590, -135676)``.
   * - 101
     - aoa_cov_sched: cov_entry_held loads COV_SELECT's entry in every cycle but
       the last of a frame, in place of that cycle alone.
     - A COV_SELECT write during the frame of a fetch that is already done moves
       its slot, and the extra fetch takes the old cell. Its done pulse is taken
       only by a COV_I read that reaches the core within about 34 cycles of the
       first read's end.
     - Killed by the same port run step with entry 0, whose fetch ends earliest,
       and a new selection of cell 50's entry 35, the last slot of the frame. The
       mutant returned cell 3's entry 35 in 25 of the 32 reads of the step as it
       was, for example ``cell 50 entry 35 read (7311711, 0), expected
       (7020909, 0)``. The step now meets every core cycle of the frame (below).

Mutant 101 on the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the gated RTL of release 1.3 the held selection sits behind the frame-end clock
gate, which opens only in the last cycle of a frame and in reset. The check's
change there, frame_last inverted in ``if (frame_last)`` of that block, therefore
loads the selection only in reset, and every COV_I read returns cell 0's entry 0.
On a scratch copy of the RTL it fails every run that reads COV_I, from the first
COV_I read on. To study the change as it was drawn, a second
scratch copy loads the held cell and entry on the ungated clock in every cycle but
the last of a frame.

Both series of the port run were run on that copy in Verilator, the step as it was
(32 cut reads, 0.78 ns apart in the frame) and the step as it is now, at several
register clock periods and four places of the first reg_clk edge (``+reg_start``
0.05, 0.29, 0.5 and 0.77). The table gives the reads that returned the wrong
accumulator. The design without the change passes the port run at every one of
these settings.

==================  ======================  ====================================
reg_clk period      Former step, of 32      Present step
==================  ======================  ====================================
24.7 ns             10, 10, 15, 14          27, 24, 28, 27 of 63
25.0 ns (nominal)   15, 15, 15, 15          23, 22, 24, 23 of 64
25.3 ns             11, 7, 10, 6            15, 15, 18, 14 of 55
26.0 ns             3, 7, 6, 9              11, 9, 9, 11 of 54
27.0 ns             5, 6, 6, 5              10, 10, 12, 9 of 54
28.0 ns             4, 6, 5, 5              6, 7, 8, 6 of 64
29.0 ns             3, 1, 2, 1              2, 2, 2, 1 of 46
29.5 ns             0, 0, 0, 0              0 of 42 at each
30.0 ns, 40.0 ns    0 at each               0 at each
==================  ======================  ====================================

The place of the first edge changes little, and the present step catches the change
at every setting up to 29 ns without depending on where in the frame its reads
start. What stops both steps at 29.5 ns and above is the host's speed, not the
phase. The COV_SELECT write waits in the port until the cut read's fetch has ended,
and its handshake and the next read's request then take longer than the 34 or so
cycles before the extra fetch's done pulse. No access through the register port is
faster, so a host slower than about 29 ns per cycle cannot show this change.

Mutant 112 of the fourth draw on release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Drawn again on the RTL of release 1.4, the fourth draw's mutant 112 never sets
cov_skip in aoa_cov_sched. A COV_I read of an entry from 36 to 63 then waits for a
fetch that no slot makes, and the register port holds the access until a core
reset. No run read COV_I after such a COV_SELECT write. The limits run now does,
with entries 36 and 63 (Runs). A scratch copy of the RTL with the change fails it
at the first of those reads, with ``no reg_ack for the read of 0x031`` at
15,932 ns, in Verilator and in the four-state simulator. A copy of the bench
without the entry-36 read fails at the entry-63 read. With the new step the draw
catches the mutant in the limits run and reaches 28 of 30 and 20 of 20
(build/signoff/b14b_s4). Its only survivors, 1 and 4, are proved equivalent.

Proofs of the equivalent survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor that the four draws above leave as equivalent has an SBY proof
in tests/proofs, one folder each, with 91 and 22 sharing one because they are the
same change. The proof of the fourth draw's mutant 4 is described in its row
above. On the gated RTL of release 1.3 the default draw gives the same four
survivors under new numbers: 6, 13, 92 and 94 are 27, 13, 91 and 94 below, and
their proofs run on that RTL. ``make mutant-proofs`` runs them all and fails if any proof
fails or ends undecided, for example at its time limit. ``make mutant-proofs-fault``
runs the same proofs on a wrong copy of each change, one that does alter the
block's behaviour, and passes only if every one of them fails. Both build in
``$(BUILD)/proofs``.

A proof patches a copy of the RTL file that the change lives in, at run time, and
reads the design itself from rtl/. The miter instantiates the module as written
and as mutated on the same free inputs. Each register of the design is paired by
name with the mutant's register and becomes one flop, and the proof asserts in
every cycle that the mutant would load the same next value into it. Together with
the assertions on the outputs this is an induction over the register
correspondence: two copies that start equal stay equal. The few registers that
the change does alter keep a flop in each copy, start equal, and get their own
invariant in the miter, which says when they must agree.

Some parts are replaced for the proofs. The SRAM macros return a free word at
every read. Where both copies make the same accesses, which the miter asserts, it
assumes that they read the same word. The clock gates become enables of the flops
behind them, scan_en and test_mode are held at 0 as in the mutant check, and an
unknown value of a case default or an out-of-range select becomes a free value.
The design's own assertions are left out. No arithmetic was cut.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 36

   * - Mutant
     - Claim
     - Proof
     - Wrong copy and its failure
   * - 13 (default)
     - The column of every entry code is unchanged.
     - smtbmc z3 on entry_col of the package and of the mutated package, all 64
       codes; 2 s.
     - Bit 0 of the row-6 step held at 1 (entry 35 moves from column 7 to 0).
       ``column_equal`` fails.
   * - 27 (default)
     - cell_cycles differs only while the search is idle, so CELL_CYCLES never
       changes.
     - abc pdr on aoa_music, any equal start state; 129 s.
     - The count runs only while idle. ``next.finished_cycles`` fails at step 1.
   * - 91 (default), 22 (seed 2)
     - manifold_valid is 0 whenever clear_busy is 1, so the mask never changes the
       Jacobi engine's enable.
     - abc pdr on the register core and the sequencer's clear, comparing the
       enable as aoa.sv and the mutant form it, from a reset with later resets
       free; 0 s. The reset is needed, because it sets clear_busy and clears CTRL
       together.
     - The enable no longer masked by manifold_valid. ``enable_equal`` fails at
       step 515, after the clear.
   * - 94 (default)
     - The slot-0 read of a pilot snapshot lands in a frame with frame0_valid low,
       and its shift and mode bits are used by no accumulation.
     - smtbmc yices, k-induction of depth 2, on the accumulator with each
       sequencer and cal_hold one input of both, from any equal start state that
       keeps the frame schedule, the table's enables (each copy's read enable is
       high for an enabled access without a write) and the mode delay line (each
       stage differs from the one before it only in the frame cycles where it
       loads); 49 s. The table word, its held copy, the table's enable and read
       enable, the window words, the mode bits down to the banks' stage 4 and the
       banks' low carries may differ, and must agree where a valid flag shows
       that they are used. Since the banks' command registers sit behind a gate,
       z3 no longer finishes the induction step within the 600 s limit.
     - The slot-0 read takes bit 0 of the cell as 0. The next-value check of
       table_addr fails.
   * - 2 (seed 2)
     - half_i > 2047 does not depend on bit 6.
     - smtbmc yices (no sum above 27 bits), k-induction of depth 2, on aoa_calib
       with cal_hold one input of both copies, any equal start state; 10 s.
     - Bit 11 forced in place of bit 6, which clips every sample from 0 to 2046.
       ``next.u_design.g_antenna[7].sample`` fails.
   * - 2 (seed 3)
     - accepted is 0 whenever the internal reset releases, so SNAP_COUNT never
       differs.
     - abc pdr with a free clock on aoa_snap_in and a register core per copy,
       behind one reset synchronizer, any equal start state; 0 s.
     - accepted set by the reset. ``next.g_core[0].u_reg_core.snap_count`` fails
       at step 3.
   * - 94 (seed 3)
     - term is 0 whenever the state is not WEIGHTED.
     - abc pdr on aoa_music_power, any equal start state in which term is 0
       outside WEIGHTED; 0 s.
     - term also cleared in WEIGHTED, so the weighted sum never steps.
       ``next.u_design.term`` fails.
   * - 107 (seed 3)
     - The partial, product and sum registers hold the design's values whenever
       the design's stage holds an issue, and are read only then.
     - smtbmc z3, k-induction of depth 2, on aoa_jacobi, from a reset or from any
       state in which the argument holds; 64 s.
     - The write stage takes its slot kind from stage 2.
       ``next.u_design.hold_real`` fails (``next.u_design.radius`` before
       release 1.4).
   * - 104 (seed 2), 1 (seed 4), release 1.4
     - Every register behind aoa_cov_sched's host gate would load its own value
       whenever the gate is closed, so the gate may stay open.
     - abc pdr on aoa_cov_sched, from a reset with later resets free; 7 s. From a
       power-up state a covariance read can sit in the return stages with
       cov_busy low, which no reset leaves.
     - table_issue held at 0 in the gate's enable. ``next.u_design.table_issue``
       fails at step 518, after the clear.
   * - 110 (seed 2), release 1.4
     - An insert reads the sort's input registers loaded in the step before,
       and a slot of the sort, which also loads in reset, is read only while it
       is valid or counted in sources.
     - smtbmc z3, k-induction of depth 2, on aoa_jacobi, from any state in which
       the argument holds; 14 s.
     - The gate stays closed in sort step 0. ``input_equal`` fails at step 1.
   * - 4 (seed 3), release 1.4
     - The off-diagonal sum differs only from a reset to the end of the next
       SCALE, and is read only at a sweep end in ROTATE.
     - smtbmc z3, k-induction of depth 2, on aoa_jacobi, from any state in which
       the argument holds; 15 s.
     - The sum never cleared in SCALE. ``sum_equal`` fails at step 1.
   * - 102 (seed 3), release 1.4
     - A bank's stage2_valid is cleared at the first edge in reset, and the read,
       product and carry registers and the stage words and modes behind the
       command gate, which it opens there, load again before any read.
     - abc pdr with aigsmt z3 on aoa_cov_sched with one bank in each copy
       (bank 7 in release 1.4, bank 4, the 512x64 bank, on the derivative), the
       other banks' words free, from a reset with later resets free; 4 s. The
       reset holds for at least one edge. The miter asserts each of those
       registers equal wherever its stage is valid, and the read register also
       while the sequencer's return select of the bank is set. Without these
       invariants pdr was still undecided after 8 minutes.
     - stage2_valid also holds itself. The next-value check of the bank's
       stage3_valid fails at step 1052.
   * - 93 (seed 3), derivative
     - Bank 4's stage4_valid is cleared at the first edge in reset. In that edge
       the stale flag loads a write address while the reset holds the macro's
       enable low, and the next access loads the address again in both copies.
     - abc pdr with aigsmt z3, as the proof of 102 on bank 4; 1 s. The bank's
       address is compared while the macro is enabled. Compared in every cycle,
       it differs at step 1054, after a reset that meets an accumulate.
     - stage4_valid also holds itself. The next-value check of the macro
       enable fails at step 1054.
   * - 110 (seed 4), derivative
     - The table read that the mutant makes in cycle 5 of every frame reaches
       only table_held, which is read in cycles 2, 4 and 7 after a read that
       both copies make.
     - smtbmc yices, k-induction of depth 2, with the miter of 94 (default), the
       copies' table enables differing in cycle 5 only; 18 s.
     - The same change, and register reads with bit 0 of the table address held
       at 0. The next-value check of table_addr fails.

Mutant 107 of the third draw is therefore proved equivalent, as the check's
netlist has it: tag_valid[0] reads as 1 wherever it leaves its flop, so the
multiplier's partial and product registers, the sum and tag_valid[1] to [3] load
in every cycle. Besides the pipeline invariant, the proof needs that a stage
which only the mutant takes for valid carries kind 0, that the mutant's flags are
set wherever the design's are, that the registered selects are the decode of
their step, and that the gain slot reaches the sum at rotation step 17, where the
CORDIC loads its radius, and the threshold slot reaches the product at the last
sort step. After a power-up the operand stage's kind is only emptied by an edge in
reset, which is why the proof starts either in reset or in a state in which the
argument already holds.

The whole set took 4 min 12 s with ``make -j4`` on four cores on release 1.3's
gated RTL, and the wrong copies 2 min 44 s. The times in the table are the provers' own, without building
the netlists. The logs are in ``build/aoa/proofs``. The proofs cover the RTL with
the SRAM models above and say nothing about scan or test mode.

Not checked
-----------

* Scan shift and test mode: scan_en is held at 0 and scan_out is not looked at.
  test_mode is raised only once, to show that it holds both resets.
* NUM_LANES of 2 and 3, which the accumulator rejects.
* The core cycle in which the block samples cal_hold. The interface page leaves a
  pilot transferred between a frame before a CTRL write and its reg_ack free, and
  the calhold run checks only that the outcome changes once along its sweep. The
  unit test checks the cycle that the calibration chapter gives.
* A count saturating at 2^24 - 1 and the halvings up to s = 16, which take 16
  million snapshots. The bench's reference covers them, and the halving run reaches
  s = 4.
* The covariance words of an emptied window before its next snapshot, which the
  interface page leaves open, and a COV_I read that meets a snapshot of the same cell.
* A CAL_COEF write racing a pilot snapshot that is already in flight, whose order is
  free.
* The words of a cell searched while the manifold is written, beyond their form.
* Report words in the workload and the reset runs against the model, because the
  window boundaries there depend on the engine's timing. Their form, cells and sweep
  counts are checked.
* The time an access takes on the register port, and clock ratios other than the
  nominal ones.
* reg_rdata of a write that a reset meets, and in the port and both-reset runs of
  the next write to the same register, whose old value the reset leaves open.
* A carry into the upper bits of SNAP_COUNT, REPORT_COUNT and CELL_COUNT, and their
  wrap. The runs send a few thousand snapshots and a few hundred report words.
* A window trace of 2^34 or more, or a negative one. No input reaches either. A
  calibrated sample has abs(y)^2 of at most about 2^22 (4,190,209 at the clip), so
  the diagonal sums stay below about 1.08 x 10^9 and the trace below 2^33.01.
* The reported power and fit against an independent calculation. They are checked
  bit for bit against the model, and the power of a clean single source only to a
  factor of two.
