Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who worked concrete cases through it. Each finding below has the case that failed,
its severity, the fix that went into the plan (or the reason for none) and the
test or run that covers it. A second set of cases, read from the plan and the
requirements without running anything, follows in its own table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A load stopped the snapshot link. A snapshot of the cell being loaded waited
       in the input register and blocked every other cell. At two lanes one
       20-cycle stall per 21,400-cycle cell period gives 18.02 cycles a snapshot,
       over the 36 lane-cycles of the specification at every lane count.
     - high
     - Snapshots start on a free-running frame and a load never stops the link. The
       loader reads the old window in free bank slots in the frame after the
       handover.
     - testbench run ``test=workload`` (snapshot_cycles at exactly 36/NUM_LANES
       across loads); pipeline model of the protocol
   * - 2
     - A load missed a snapshot in flight. A snapshot of cell 5 had written entry 0
       but not entry 35 when the loader read and cleared both, so the loaded matrix
       held part of one outer product and the new window the rest, with a wrong
       count.
     - high
     - The window boundary is a frame boundary. Each word's old value is read after
       the old window's last write and before the new window's first, and the
       count and exponent are handed over with it.
     - testbench run ``test=handover`` (back-to-back snapshots of one cell with a
       load starting in each frame slot, exact words and counts); both protocol
       models
   * - 3
     - The 24-bit Jacobi matrix overflowed for one strong source: with equal
       amplitude on all antennas every entry is M, the first rotation gives a_00 =
       2M and the largest eigenvalue reaches 8M.
     - high
     - The block exponent is taken from the trace, which bounds every eigenvalue.
     - testbench run ``test=fullscale`` (a single line-of-sight source at full
       scale and a source at each antenna's full-scale input); Jacobi unit test
   * - 4
     - A count cap dropped snapshots of a busy cell: a cell with 30% of the traffic
       among eight active cells collects 2,853 snapshots between loads, and 28% of
       them were dropped at a cap of 2,048.
     - high
     - A cell whose window would overflow is halved in place by its next snapshot
       and its exponent goes up. No snapshot is dropped.
     - testbench run ``test=halving`` (one cell past several halvings, exact sums
       and exponent); accumulator unit test
   * - 5
     - Snapshot starts off the frame collided: at three lanes with D = 4 a late
       snapshot read banks 0 to 2 in the cycle the previous one wrote them, and at
       two lanes a late start read the table in the cycle of the previous write.
     - medium
     - Starts are tied to the frame. D is 3 at one and two lanes and 2 at three
       lanes, and the table has fixed slots.
     - pipeline model at one, two and three lanes; testbench run ``test=gaps``
       (random gaps between snapshots); accumulator unit test at each lane count
   * - 6
     - A 0.6 ns early SRAM clock did not cover the macros' input hold: A_DIN needs
       1.05 ns at the slow corner, so about 1,000 macro inputs missed hold by 0.1
       to 0.28 ns.
     - medium
     - The SRAM branch leads by about 1.1 ns at the slow corner and 0.5 ns at the
       fast corner.
     - sign-off hold at both corners on the macro inputs and the project's report
       of the SRAM clock lead at each corner (after the clock tree is built)
   * - 7
     - The Jacobi engine did not fit its cell budget: updating one index a cycle
       needs about 12 real 24x16 products, 11,500 to 13,500 cells with the matrix.
     - medium
     - One complex multiplier is shared over three cycles an index.
     - cell count by unit at the first synthesis (runs); bench_cell_cycles
   * - 8
     - The north corridor was too dense: at 250 um it held the register port, the
       report register and 147 pins at 80 to 90% density, walled by macros, with no
       free sites for the ECO.
     - medium
     - The corridor is about 450 um and holds only the pins, the port registers,
       the synchronizers and the report register. The register core is in the
       center band.
     - placed density of the corridor in the placement run record; the floorplan
       check script
   * - 9
     - The production revision exceeded 56% in the same outline: 1,500 ECO cells
       add about half a point.
     - medium
     - The outline is sized from the routed cell area plus the ECO's allowance.
     - the project's utilization script on both revisions (at RTL freeze and after
       the ECO)
   * - 10
     - A reset of one domain completed a register transfer with wrong data: a core
       reset before the acknowledge cleared the read data and reg_ack still rose,
       and a register port reset cleared the held address and data so that the
       core wrote zero to address 0.
     - medium
     - The held address, write data and read data have no reset, and a
       synchronized flag holds reg_ack low while the core is in reset or clearing.
     - testbench run ``test=resets`` (each reset alone and both together, in each
       cycle of a transfer between the clocks); register port unit test
   * - 11
     - Programmed values at their limits broke the block: a minimum count above the
       count's range made every cell ineligible, and fifteen sweeps took a cell to
       about 36,000 cycles.
     - medium
     - MIN_COUNT is clamped to 1 to 2^24 - 1 and SWEEPS to 1 to 10 in hardware.
     - testbench run ``test=limits``; the workload run prints bench_cell_cycles at
       the largest sweep setting with a threshold of 0

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The search ignored the manifold vectors' lengths: a vector with a larger
       squared norm and a correlation of 0.8 beat the true bearing, and 8-bit
       rounding ripple in the norms made false maxima beside a true peak.
     - high
     - The search accumulates each vector's squared norm N and compares the ratios
       P/N by cross-multiplication.
     - testbench run ``test=search`` (a source on a vector with a smaller norm
       than its neighbour)
   * - 2
     - Sidelobes were reported as bearings: a cell with one source sent its main
       lobe and two sidelobes, each marked with a source count of 1.
     - high
     - A cell sends at most as many words as its source count, largest first, and
       none for a count of 0.
     - testbench run ``test=search`` (one report word for one source, none for
       none)
   * - 3
     - The reported power did not depend on the received power, because only unit
       eigenvectors reached the search.
     - medium
     - The eigenvalues, the count and both exponents go to the search, and the
       power is the eigenvalue-weighted projection normalized by the norm and the
       count.
     - testbench run ``test=search`` (four times the amplitude reports 16 times the
       power)
   * - 4
     - A programmed minimum of 0 reported an old window again: an empty window
       compared 0 with 0 and loaded the stale matrix.
     - medium
     - MIN_COUNT is clamped to at least 1, so an empty window is never loaded.
     - testbench run ``test=limits``
   * - 5
     - A core reset during a manifold access could disturb the macro's contents,
       and nothing told the host to reload it.
     - medium
     - A core reset clears CTRL.manifold_valid, and no cell starts until the host
       sets it again after reloading.
     - testbench run ``test=resets``

Review after the first synthesis
--------------------------------

The specification was reviewed again once the units were written and the first
synthesis had moved the cell count, the search's widths and the Jacobi engine's
structure. The reviewer read the requirements and the specification only, and
checked cases in a short floating-point script of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Products were added as p >>> s, rounded down, so every off-diagonal
       component gained about -0.5 LSB per snapshot. In a noise-only busy cell
       (2,853 snapshots, s = 4, noise of 2 LSB) the window's eigenvalues spread
       from -24.7 to 19.5 instead of 7.4 to 8.8, and three sources were reported.
     - high
     - Products and halvings are rounded to nearest.
     - accumulator unit test (noise-only cell against a double-precision
       covariance)
   * - 2
     - After a register port reset the port took a new request as soon as the
       core's done was low, although the core was still serving a slow COV_I read
       (up to 149 core cycles). A write in the first cycle after the reset was then
       acknowledged with the read's data and never carried out.
     - high
     - The core sends a busy level back, and the port takes a request only when
       busy and done are both low.
     - register port unit test (port reset across slow reads)
   * - 3
     - A saturated count halved the window on every snapshot, so after about 47
       snapshots it was erased and loaded as garbage with three sources.
     - medium
     - At saturation the accumulators and the count are halved together and the
       exponent is kept. MIN_COUNT is clamped to at most 2^23.
     - accumulator unit test (window preset near saturation); message model
   * - 4
     - At about 50,000 cells the plan's 2.69 x 1.69 mm outline runs at 61 to 64%
       utilization.
     - medium
     - The outline is derived again from the whole-block synthesis (Floorplan).
     - the floorplan check script on the placed design
   * - 5
     - The peak finder judged bearing 1 twice, so with sources at bearings 1 and
       200 two words for bearing 1 went out and the second source was lost.
     - low
     - Each bearing is judged exactly once.
     - search unit test (sources at bearings 0, 1 and 511)
   * - 6
     - The Jacobi page said that lane 1 is not added to lane 0 in the e slot, which
       contradicts the formula for e and zeroes a_pq with wrong eigenvalues.
     - low
     - The text now follows the formula, which the model and the RTL implement.
     - Jacobi unit test
   * - 7
     - The pilot update's pre-added sum e_i + e_q needs 14 bits, not 13: a
       reference of 2047 + 2047j against x = -256 - 256j wraps and moves the
       coefficient the wrong way.
     - low
     - The sum is widened.
     - accumulator unit test at the extremes of CAL_REFERENCE
   * - 8
     - A settings write that meets a load grant had no stated outcome.
     - low
     - A cell granted after the write's acknowledge uses the new value, and one
       granted while the write is in flight may use either.
     - interface page (Register notes)

Review of the first layout
--------------------------

The signed-off base at RTL freeze was read once more, from its layout picture,
its constraints and its run records, before the production stepping froze its
pins, flops, clock tree and outline.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every load of a tie value had a tie cell of its own: 10,972 cells, about
       80,000 um2 or 6.8% of the cell area, most on the reset pins of the 8,359
       flops without a reset. The outline carried about 0.14 mm2 for them.
     - medium
     - Neighbouring loads share a tie cell, up to 8 within 80 um, after global
       placement. The outline was derived again at 56% from the new routed
       area (plan, Floorplan).
     - runs, Base closure: 3,899 tie cells, worst slew on a tie-driven pin
       0.007 ns, die area 5.411 to 5.323 mm2, SIGNOFF PASS
   * - 2
     - The worst slew of the block (1.064 ns at slow) was the wire from a
       scan_in buffer in the south-west corner to its chain's first flop in the
       north of the die.
     - medium
     - Each chain loops through a column of its own, so both ends lie at the
       south edge, and its pins move into the nearest opening of row S1;
       chain 7 loops in the corridor with its pins on the north edge.
     - floorplan check (pins) and scan shift check on the routed layout;
       runs, Base closure
   * - 3
     - The freeze record said that the worst paths lie in the same units, but
       named none.
     - low
     - The base closure record lists the ten worst setup and the five worst
       hold endpoints of each mode, with what dominates each family.
     - runs, Base closure (Worst paths)
   * - 4
     - The verification plan said the surviving mutants were explained, but
       listed none.
     - low
     - Each survivor is named with the change and why the bench missed it, and
       gets a better test or an argument that no port or register can see it.
     - verification plan (Mutants); runs, Mutants
   * - 5
     - The plan still compared the block with 32,000 cells after the multiplier
       cost was known.
     - low
     - The plan states the corrected size, about 53,000 cells from synthesis
       at one lane, and its cause.
     - plan (Lane count); README cell row
   * - 6
     - The kit's full DRC deck, which reads inside the macros, found 3,864
       Metal2 spacing markers along the seam of rows S2 and S3: the banks
       abutted, and each bit-cell array reaches to within 0.025 um of its edge,
       so the two arrays stood 0.05 um apart against a spacing of 0.21 um.
       Sign-off's deck treats the macros as black boxes and passed.
     - high
     - Row S3 stands one row height (3.78 um) above row S2, and the floorplan
       check holds that spacing.
     - the kit's deck on the new GDS (runs, Release 1.0); floorplan check

Review of the spare-cell plan
-----------------------------

The plan for spare cells (plan, Spare cells) was read against the requirements,
the flow scripts, the own checks and sign-off's notes by a reviewer who had no
part in it. The numbering follows the review of the first layout.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Spare flops held off the clock tree and the scan chains fail the block's
       own scan check (a flop on no chain), and a later change that clocks one
       loads a leaf that is already at the fanout limit of 8.
     - high
     - Spare flops are ordinary scan flops on the clock of the logic around
       them, placed before the tree and the stitching, so that the tree
       drives them and the chains include them.
     - floorplan and scan shift checks, unchanged and passing; the spare-cell
       report (every spare flop on the tree and on a chain); runs, Spare cells
   * - 13
     - dont_touch set on spares before their supplies and ties are joined
       leaves supply pins open (check_supplies, sign-off's grid), and a
       dont_touch flop stops the tree builder.
     - high
     - The spares are created after global placement, supplies and ties are
       joined, and only then are the spare gates, their tie cells and tie nets
       set dont_touch. The flops stay free, kept by their firm placement and
       their names.
     - sign-off grid and placement; the spare-cell report (no spare differs
       between the base and the production revision)
   * - 14
     - Islands barred from channel CS, the west margin and the bank gaps leave
       the bank-local logic there 390 to 470 um from any spare, so a 200 um
       rule cannot be met.
     - high
     - Islands go wherever standard cells sit, and in the south band's gaps and
       margins and in the corridor wherever a row is, and the corridor's join
       its fence group. The rule (300 um, Manhattan) was fixed after measuring
       distances on 1.1's layout.
     - the spare-cell report's largest and 95th-percentile distance per type
       (292.5 and 235 um)
   * - 15
     - 1% of spares plus the full ECO allowance takes the production revision to
       56.06% in the locked outline.
     - medium
     - The spare total is derived from the headroom under 56% with the full
       allowance, 8,236 um2 by the LEF areas with 1.1's figures.
     - utilization of both revisions with the full allowance (runs, Spare
       cells): 56.04%, over by 0.04 point, because the rebuilt base's other
       cells grew by 3,512 um2; open
   * - 16
     - A later metal-only change has no proven start. No layout is committed,
       and re-running the production ECO on a changed base would change its
       base layers.
     - medium
     - Each revision is changed on its own released layout, never by running
       the production ECO again. A clean rebuild must give the released base
       layers exactly, shown by a digest of cells, places and fill.
     - make layout-digest in make signoff on a clean clone (runs, Spare cells)

Review of the power-recovery plan
---------------------------------

The plan for power recovery (plan, Power) was read against the requirements,
the released design, sign-off's notes and release 1.2's power instance table
and activity, by a reviewer who had no part in it (findings 17 to 20). Once the
plan was fixed, a second reviewer who had no part in it read it against the
requirements, the RTL of the gated modules, the power ledger in the window, the
load rates and the equivalence trial, and worked cases by hand (findings 21 to
24). Neither ran a proof or a simulation of gated RTL, since none exists yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The plan's class table split flops by their power, not by their clock.
       By clock connectivity 2,059 core_clk flops are on the ungated tree
       (10.4 mW over the whole run) and 7,256 behind gates (3.3 mW). The lane
       and the Jacobi multiplier, named as ungated, are already behind gates,
       so gating them again saves nothing. Ungated leaves are 279 buffers at
       3.5 mW, not 320 at 1.4 mW, and every new gate needs a buffer under it
       and a feed above it. By these figures a goal of 19.5 mW was far too
       easy.
     - medium
     - The classes come from the netlist's clock connectivity through the power
       ledger, which counts 301 ungated leaves at 3.81 mW. The lane and
       multiplier are left out, leaves, trunk and gate feeds are counted apart,
       and the goal (34.0 mW in the window) is set from the ledger near what
       gating can reach.
     - make power-ledger on both revisions in make signoff, and its tables for
       releases 1.1 and 1.2 (runs, Power window); sign-off's power figure of
       release 1.3 against the goal
   * - 18
     - The 26.00 mW figure is not the sustained workload. The power check
       averaged the whole 914.8 us run, in which snapshots flow for about
       252 us. Units paced by snapshots draw up to 3.6 times their average in
       continuous operation, so gates chosen from whole-run activity can meet
       a goal while continuous operation draws more.
     - high
     - The bench prints the sustained phase as FIGURE sustained_start_ns and
       sustained_end_ns, and the power check takes that window. Release 1.2's
       power is restated in it (42.93 mW) before the goal is set.
     - sign-off's power check of both revisions with the window (runs, Power
       window); the workload run fails on a window under 100 us
   * - 19
     - A locked bench cannot answer survivors of a new mutant draw, and is a
       weak judge of exactness. Gating rewrites the register blocks of about
       2,000 flops, so the default draw moves, and the bench lets 7 to 13% of
       one-bit faults through, so a missing term in one of many enables can
       pass.
     - high
     - The bench gets a fourth draw and its answers, and the survivors'
       equivalence proofs go into the repository, before the lock. The gated RTL
       is proved equal to release 1.2's RTL by sequential equivalence, each gate
       read as its registers' load enable.
     - the fourth draw's record (runs, Mutants); make mutant-proofs and
       make mutant-proofs-fault; make gating-trial and make gating-trial-fault;
       the per-module proofs of release 1.3
   * - 20
     - New gates on flops with a reset lose their reset values in simulation.
       The bench holds core_rst_n low from time 0, so the synchronized reset
       never has an edge, and a closed gate withholds the clock edge at which
       an asynchronous reset acts: MIN_COUNT would read 0 instead of 1, SWEEPS
       0 instead of 8. Opening the gate during reset on the register core's
       read data, which has no reset, would bring back finding 10.
     - medium
     - Every new gate in front of flops with a reset also opens while that
       reset is asserted. Crossing data without a reset keeps its own enable
       only.
     - the edge reading of the proofs, which rejects a copy without the reset
       term (make gating-trial-fault); the bench's power-up and reset runs on
       RTL and netlists of release 1.3
   * - 21
     - A miter that starts from any equal state cannot prove gates whose
       registers hold only in reachable states. From frame cycle 2 with
       acc_cell unequal to frame1_cell, the sequencer's acc_cell_late[2] loads
       at the closed edge of cycle 5 today and not in the gated copy. The peak
       finder's operand_slot differs after a clear from an idle start with
       slot 3. bank_read_held's enable comes from the sequencer on a new input
       that is free in a bank's own miter. These cover 1,121 of the 1,851 gated
       flops.
     - high
     - The miters start from reset and are proved by pdr, with invariants
       proved on release 1.2's RTL and assumed where pdr does not decide.
       Macros are cut out and replaced by a register that takes a free value
       at a read. The banks are proved with the sequencer, in aoa_accumulator.
       Each module's proof runs on a copy with one enable term dropped.
     - the per-module proofs of release 1.3 and their wrong copies (plan, Power,
       Proving the gated RTL)
   * - 22
     - The savings model charges a new gate's feed as one more sink on a leaf
       (1.6 uW), but the present gates hang on 76 feed buffers of their own at
       8.3 uW a gate. Once the groups are gated, 36 leaves of release 1.2 drive
       only spare flops (0.54 mW), which the model counted as removed. With the
       last two rows ungated the expected power was about 33.65 mW against a
       goal of 33.5 mW.
     - medium
     - Feeds are taken at 8.3 uW a gate and the spare-only leaves are added.
       The expected power is 32.8 mW (33.6 mW without the last two rows), and
       the goal is 34.0 mW, to be confirmed by a trial tree on the gated
       netlist.
     - the power ledger of the trial tree and of release 1.3 against the goal
   * - 23
     - The read condition of sched_return's read-back word left out cov_skip, at
       which return_entry also takes it. A covariance read of an entry above 35
       then leaves a different return_entry at the sequencer's output, which
       the loader reads only with return_valid, but an outputs-only proof would
       fail on it and the probe's stale-read count used the wrong condition.
     - low
     - The probe's read condition includes cov_skip, and return_entry is
       compared only under return_valid.
     - make load-rates (stale reads of the gates' don't-care registers); the
       outputs-only proof of sched_return in release 1.3
   * - 24
     - Two figures of the plan were wrong: the Jacobi multiplier's gate is open
       in 70% of the window's cycles, not 31%, and the banks' 4.67 mW in the
       window cannot come from 0.58 mW over a run of which the window is 26%.
     - low
     - The open rate is corrected. The macro figures are sign-off's, which takes
       an access's probability as the product of the enable pins' duties and so
       grows with the square of the access rate. The plan calls them estimates
       and does not rest on them.
     - the power ledger's window table (runs, Power window)

Review of the metal-only change
-------------------------------

The plan for the first functional change after release (plan, A functional
metal-only change) was read against the requirements, the released project
(its register core, calibration, Makefile, sign-off configurations and release
record) and sign-off's notes on frozen starts and equivalence.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The start cannot be rebuilt once rtl/ carries the change. The Makefile
       builds from rtl/*.sv, so a changed register core or calibration sets off
       a new synthesis and layout whose base layers no longer equal release
       1.3's digests, and the base configuration's rtl and bench checks fail on
       the 1.3 layout.
     - high
     - The starts are built in a checkout of the release 1.3 commit under
       build/, by its own Makefile. The present tree carries the change, and
       release 1.3's configurations run only in that checkout, on its own RTL.
     - make starts, in the clean-clone make signoff of release 1.4: both
       starts' base-layer digests equal to release 1.3's
   * - 26
     - The production start does not exist without the production ECO. No
       layout is committed, and release 1.3's production layout is only the
       output of its ECO on the rebuilt base. Starting the production change
       from the base would ship it without its 28 ECO cells, with 6 pins up to
       0.957 ns against 0.9 ns.
     - high
     - make starts runs release 1.3's own make eco on the unchanged rebuilt
       base, in the 1.3 checkout, and checks its digest. The ECO never runs on a
       changed layout.
     - the production start's digest equal to release 1.3's; the transition
       check at 0.9 ns of aoa_eco_calhold
   * - 27
     - A patch written from release 1.2's spare record names the wrong cells.
       Release 1.3 placed its spares again (62 islands and 434 cells, against 63
       and 441), so island numbers and places differ.
     - medium
     - Spare names and places come from the rebuilt start's own spare report.
       The patch stage stops on any row whose cell, pin or start net the start
       does not hold.
     - the patch stage on three bad tables, each stopped on its row; the spare
       report of both changed revisions, which lists the used spares
   * - 28
     - The router does not route the changed nets alone. It also moves
       neighbouring nets and clock trunks, even when they are fixed, and the
       frozen clock-tree check compares cells, places and sinks, not wires.
       With +0.068 ns of hold at 60 ps on the production revision and no hold
       buffer available, a moved neighbour can miss hold with no remedy.
     - medium
     - The changed nets are routed in a scratch session with every other net
       held as special wiring, and spliced into the start's DEF. A project check
       shows that no other net's wiring changed, and every path is timed at
       both corners.
     - make wiring-check and its fault (one unchanged net moved); sign-off's
       timing at both corners on both changed revisions
   * - 29
     - The island rule does not cover what this change takes. An island holds
       one AND-OR-invert and one inverter, and the change needs two
       AND-OR-inverts and at least three inverting cells near the register
       core, plus a route of about 1 mm to the calibration. Island-to-island
       legs at a cover radius of 260 um can reach 400 to 520 um (about 620 um
       routed, about 130 fF), near or over 0.9 ns on a drive-1 output.
     - medium
     - The cells and legs are laid out on the start's spare report before the
       patch is written, each leg at 360 um routed or less or with its
       transition computed. Two outputs of island 3 turned out to lie under
       unchanged Metal2 wires, so the read-back uses NAND and NOR spares, and
       the bit is held in two spare flops so that no output drives both long
       legs.
     - the run record's table of used spares with each leg's length and
       transition (make calhold-paths); sign-off's transition check at 0.9 ns
       on the production revision

Faster speed grade (release 1.5)
--------------------------------

The plan for the 153.6 MHz part was read against the requirements, the released
project (its specification, RTL, constraints and run records), release 1.3's
sign-off timing table at the slow corner, and the 512x64 macro's datasheet and
Liberty, by one reviewer who had no part in it. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A larger macro clock lead breaks the macros' inputs. The search's state
       flop drives A_MEN and A_WEN of both manifold macros with +1.53 to +1.81
       ns at 8.138 ns, so at 6.510 ns they fail by up to 0.10 ns with the
       present lead, and by up to 0.60 ns with 0.5 ns more. A_WEN of the table
       and of the eigenvector store would keep only +0.04 and +0.11 ns.
     - high
     - The lead stays near 1.1 ns and is set per macro type from its input
       and output paths. Every macro input comes from a flop beside its pins,
       decoded a cycle ahead. Bank 0's read is fixed by placement.
     - sign-off's setup at the slow corner on every macro pin; the run
       record's table of macro input and read slacks by macro
   * - 31
     - The 512x64 macro runs faster than its own access. Its data leaves 6.48
       ns after its clock at the slow corner, 6.83 ns with OCV, against a
       6.510 ns cycle, and its Liberty has no minimum-period arc, so sign-off
       passes while a loader or register-port read in the cycle after a
       snapshot's read, or a clear that writes every cycle, starts an access
       before the last one has ended.
     - high
     - No access to a 512x64 macro follows another in the next cycle. At one
       lane each bank is read at r, served to the loader or the register port
       at r+2 and written at r+4 (D = 4), and the clear writes every second
       cycle. The specification and the model carry the schedule.
     - the assertion in the 512x64 wrapper, live in every bench run and in the
       mutant draws; the accumulation model's schedule check at D = 4
   * - 32
     - A registered reset tree breaks scan shift: a 0 shifting through a tree
       flop on a chain resets everything below it. And only 8 of the 1,106
       recovery checks are short at 6.510 ns, the worst through a chain of
       about 16 small buffers, which is a buffering fault.
     - high
     - The release is buffered as a tree sized for its fanout, with no
       register stage, so scan shift and the reset's timing stay as they are.
     - sign-off's recovery checks at the slow corner; the scan shift check
       through all eight chains
   * - 33
     - The outline has no room for data stages. Releases 1.3 and 1.4 stand at
       55.64% (56.12% with the ECO's full allowance). One point is 51,160 um2
       and a scan flop 63.5 um2, so a 64-bit stage in the nine banks alone
       (about 580 flops) adds 0.72 point.
     - high
     - A trial synthesis at 6.510 ns comes first. The base stays at or under
       56%. The area ledger gives each fix's cost, and retimed selects are
       preferred to data stages: the bank's mode select is registered a cycle
       earlier, with no 64-bit stage.
     - the study in the run record (trial area by unit); the area ledger of
       the final netlist; the base's utilization from the floorplan check
   * - 34
     - A stage in the Jacobi engine's shared multiplier costs more than a cycle
       and collides on the eigenvector store. One stage delays the rotation by
       2 cycles (560 a cell at the clamp) and moves the column writes from odd
       steps to even ones, so that row k's write lands in the step in which
       row k+2 reads: a read and a write on the single-port 64x64 macro in one
       cycle, in every rotation.
     - medium
     - Each stage is costed by its trips through the multiplier against the
       3,055 cycles left under 32,000. Stages go in pairs, or the column slots
       are planned again so that writes keep the opposite parity to reads.
     - the bench's cell_cycles at the sweep clamp; the assertion in the
       eigenvector store that no read and write meet in one cycle

Cost-down derivative (release 1.6)
----------------------------------

The plan for the derivative with four 1024x64 and one 512x64 covariance macros
was read against the requirements, the released project (its specification,
interface page, sequencer and bank RTL, locked testbench and release 1.5's run
record) and the kit's SRAM Liberty and LEF files, by one reviewer who had no
part in it. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The entry-to-bank rule allowed maps that the bank pipeline corrupts. It
       forbade a bank's reads 2 and 4 cycles apart but not 1 apart. The bank
       loads its read register two cycles after the command and holds it to
       the high half's cycle, and loads the low write half a cycle after the
       capture, so a second read one cycle later overwrites both. With two
       equal snapshots of y0 = 100 and y1 = -50+30j, entry 0 is written as
       (-10000, -6000), entry 1's value, instead of (20000, 0).
     - high
     - The map also keeps two reads of one bank from falling 1, 2 or 4 cycles
       apart. Bank 4 takes cycles 0, 9, 18 and 27, and every 1024x64 bank's
       reads are at least three cycles apart. The Murphi pipeline model holds
       the banks' read and write-data registers.
     - the pipeline model on the specified map, and its broken map with reads
       one cycle apart, which fails; the locked bench
   * - 36
     - Clearing only the table breaks the locked bench. Every test begins by
       checking that the post-reset clear takes 400 to 1,024 cycles. A
       table-only clear ends after about 260 cycles, so every item fails.
     - high
     - The clear stays a full clear. A 1024x64 bank takes its 1,024 writes in
       consecutive cycles, the 512x64 bank every second cycle, and snap_ready
       rises at the same cycle as before.
     - the locked bench's clear check in every test; the specification's
       argument that no access reaches a word before its clear write, and the
       model's clear check
   * - 37
     - With the covariance words left uncleared, a register-port read of a
       window's first snapshot in flight returns a word from before the reset.
     - high
     - Resolved by the full clear of finding 36.
     - the locked bench's register reads after a reset
   * - 38
     - The 33.0 mW goal is missed by estimate. The 1024x64's larger read and
       write energy adds about 1.5 mW to the banks' 4.67 mW at the same
       accesses, and four fewer bank pipelines give back about 0.45 mW, about
       33.6 mW in all. The power check takes a macro state's probability as
       the product of its enable pins' duties, so a bank whose access rate
       doubles shows about four times as much.
     - high
     - The goal is 34.0 mW. The study derives the check's estimate for the
       chosen enables, and a power trial with the ledger comes at the first
       routed layout.
     - sign-off's power goal on both revisions; the power ledger of the trial
       and of the recorded base
   * - 39
     - A 1024x64 bank is accessed in consecutive cycles, which its Liberty has
       no arc for, and at the worst table entry (7.58 ns) its data with OCV and
       0.25 ns is not valid before the next clock edge.
     - medium
     - The 1024x64 macros' clock slew is held to 0.35 ns and their A_DOUT
       loads to 34 fF, which keep the Liberty's figure under 7.51 ns.
     - the SRAM clock report, with both figures, on both revisions
   * - 40
     - Smaller points. An outline sized from the first placement lands near
       56.5% once routed. The east margin falls to about 50 um with 120 um
       gaps. A bank 4 off its nine-cycle pattern fires the 512x64 gap check.
       Two 2048x64 macros hold only 32 of the 36 words.
     - low
     - The outline is set from the first routed layout with the ECO's
       allowance in. The east buses pass through the free column of row S2.
       Bank 4 keeps its nine-cycle pattern.
     - the utilization report on both revisions; the 512x64 gap assertion in
       every bench run
