Power window (release 1.2, restated)
====================================

Sign-off's power check averaged the whole workload run of release 1.2, 914.8 us
on the final netlist, of which the sustained phase is about a quarter. The bench
now prints that phase, from the engine's start to the poll that first reads the
first cell's CELL_CYCLES, as two FIGURE lines, and both sign-off configurations
name them as the power window. This record restates release 1.2 in that window,
explains 1.2's rise over 1.1, gives the figures of the clock-gating plan, and
records the survivors' proofs and the fourth mutant draw. No RTL or layout
changed: the layout is 1.2's, as the layout digests show.

The window
----------

=============================  =========================  =========================
Run of test=workload           bench of release 1.2       final bench
                               (RTL / final netlist)      (RTL and final netlist)
=============================  =========================  =========================
sustained_start_ns             423,869.750 / 474,995      372,907.250
sustained_end_ns               661,794.750 / 714,295      609,457.250
window                         237.9 / 239.3 us           236.6 us
whole run                      863.2 / 914.8 us           812.0 us
=============================  =========================  =========================

With release 1.2's bench the netlist's run was 51.6 us longer than the RTL's,
nearly all of it before the engine started. The bench's register host drove
reg_req at the rising edge of reg_clk, and the netlist's port saw the change a
cycle later than the RTL's. The host now acts at the falling edge (runs,
Mutants, Fourth draw), and both runs print the same window to the picosecond.
Sign-off takes the window by the figures' names either way (``note: activity
is counted from 372907 to 609457 ns of the run's 811957``).

Release 1.2 in the window
-------------------------

Both revisions were signed off again in full with ``--record`` on the unchanged
layout of release 1.2 (``make signoff SIGNOFF_FLAGS=--record`` on commit
0231c67). The layout digests of both revisions equal the recorded ones, so the
layout is 1.2's, base layers and all. A run of the same make target before the
bench's last tests (commit 8c039ce, without ``--record``) failed only the record
check on both revisions, on the power figure and the two new FIGURE lines, with
42.933 and 42.936 mW in that bench's window.

====================================  =====================  =====================
Figure                                Base                   Production
====================================  =====================  =====================
verdict                               SIGNOFF PASS, 29       SIGNOFF PASS, 30
                                      checks                 checks
power in the window                   42.932 mW              42.935 mW
power over the whole run (1.2's       26.001 mW              26.003 mW
first record, 1.2's bench)
window                                372,907 to 609,457 ns  the same
setup slack (slow)                    +0.31811 ns            +0.31812 ns
hold slack (fast)                     +0.055702 ns (40 ps)   +0.03587 ns (60 ps)
standard-cell area                    1,091,382 um2          1,091,610 um2
power ledger                          PASS, 42.9323 mW       PASS, 42.9345 mW
own checks and faults                 all passed             all passed
layout digest                         equal to the record    equal to the record
====================================  =====================  =====================

The power check's own figure workload_ns is 236,550 ns in both runs, the
window's length, against 914,819.75 ns (the whole run) in 1.2's first record, so
the check took the window. Every figure but the power and the two window
figures equals 1.2's record, and ``--record`` renewed those in runs/signoff.csv. ``make signoff`` took 35 minutes.

In the run on 8c039ce the ECO was run again, because the stamp of its
starting timing includes the production configuration, which gained the window. It made the same 39 changes
(22 added, 17 resized, 3 moved by at most 7.56 um), and the production layout's
digest equals the record.

The power ledger
----------------

``make power-ledger`` sums sign-off's per-instance power table by the final
netlist's clock connectivity, and ``make signoff`` runs it on both revisions with
its fault. Its classes give sign-off's clock, sequential, combinational and macro
groups exactly, and it fails unless they add up to the table. Three tables are
committed, each with the run it came from:

===============================================  ==================================================
Table                                            Source
===============================================  ==================================================
``runs/power/ledger_1_2_window.txt``             the recorded base run above, sustained window
``runs/power/ledger_1_2_whole_run.txt``          a clean clone of b486757 (release 1.2), whole run
``runs/power/ledger_1_1_whole_run.txt``          a clean clone of 71a25e3 (release 1.1), whole run
===============================================  ==================================================

Both clean clones ran ``make signoff`` to SIGNOFF PASS before this job, with
26.001 and 25.189 mW, and their tables are read from those runs unchanged.

==============================================  =======  =========  =========  =========
Class (mW)                                      Cells    1.1 whole  1.2 whole  1.2 window
                                                (1.2)    run        run
==============================================  =======  =========  =========  =========
core_clk flops on the ungated tree              2,059    10.416     10.418     10.973
reg_clk flops                                   87       0.139      0.139      0.150
flops behind clock gates                        7,256    3.319      3.320      8.874
clock buffers: trunk                            122      2.360      2.465      2.465
clock buffers: ungated leaves                   301      3.500      3.814      3.814
clock buffers: gate feeds                       76       0.910      0.988      0.988
clock buffers: below the gates                  1,250    0.666      0.669      1.770
clock gates                                     119      0.245      0.246      0.294
logic                                           40,244   1.868      1.878      4.864
timing-repair buffers                           5,030    0.922      0.904      2.770
hold buffers                                    242      0.002      0.004      0.009
spare cells                                     441      0          0.316      0.322
macros                                          13       0.838      0.837      5.634
port and scan buffers, ties                     3,369    0.004      0.004      0.007
total                                                    25.189     26.001     42.933
==============================================  =======  =========  =========  =========

Why 1.2 drew 0.81 mW more than 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the whole run release 1.2 drew 26.001 mW against 1.1's 25.189 mW. By class
the rise is almost all the spare-cell stage's:

* The clock buffers rose by 0.499 mW: ungated leaves by 0.314 mW (288 to 301
  buffers), the trunk by 0.105 mW although it has 19 buffers fewer, and the gate
  feeds by 0.078 mW (71 to 76). The tree was rebuilt for 63 more sinks, the spare
  flops, most of them far from other flops.
* The spare cells draw 0.316 mW, nearly all the clock-pin power of the 63 spare
  flops (58 on core_clk, 5 on reg_clk, about 5.0 uW each). The spare gates, whose
  inputs are tied, draw nothing.
* Logic (+0.010 mW), timing repair (-0.018 mW), hold buffers (+0.002 mW, 119 to
  242 cells), flops (+0.003 mW), gates and macros (within 0.002 mW) moved little.
  No register group of the function changed by more than 2 uW, and both releases
  have the same 498 groups.

By unit the change lands mostly in the cells added by layout (+0.568 mW: spares
0.316, trunk and gate feeds 0.18, leaves that mainly clock spare flops 0.086), and
in the leaves attributed to the bank pipelines (+0.178 mW), the sequencer
(+0.029 mW) and the register core (+0.026 mW).

The window against the whole run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the window the block draws 42.93 mW, 65% more than over the whole run. The
flops behind gates rise most (3.32 to 8.87 mW), because the lane's three gates are
open in every cycle of the window and the Jacobi multiplier's in 70%. The
ungated flops hardly change (10.42 to 10.97 mW): their power is the clock pin's,
whatever the data does. The macros rise from 0.84 to 5.63 mW. That figure is an
estimate of sign-off's, which takes an access's probability as the product of
the enable pins' duties as if they were independent. For bank 0, A_MEN is high
in 6.6% of the whole run and 22.2% of the window, A_REN in 3.1% and 11.1%, and
the macro's power goes from 0.066 to 0.524 mW, eight times for 3.4 times the
accesses. The gating plan does not rest on it.

The clock-gating plan
---------------------

The plan (Power) chooses the gates from the ledger's register groups in the
window and the enable and change rates of each group in the same window, which
``make load-rates`` counts on the RTL. The probe wraps the unchanged testbench,
counts each enable's open cycles and each group's value changes per microsecond
of the workload run, and sums them between the run's two FIGURE lines. It also
checks, over the whole run, that no register outside the lists of don't-care
registers changes after a cycle in which its proposed enable was false, and that
no don't-care register is read in a cycle where its gated value would differ.
Both held. The probe's table is committed as ``runs/power/gates_window.rst``.

==========================================  ============
Figure (window)                             Value
==========================================  ============
core_clk flops gated / left ungated         1,851 / 208
their window power                          9.66 / 1.32 mW
gates (kinds)                               34 (18)
saving by the model                         10.94 mW
feeds at 8.3 uW a gate, beyond the model    +0.23 mW
leaves kept for spare flops                 +0.54 mW
expected power                              32.8 mW
expected without bank_port, sched_return    33.6 mW
goal of release 1.3                         34.0 mW
==========================================  ============

The model's terms are derived in the plan. The review (design review, 21 to 24)
found the feed and spare-leaf terms and the proof method's limits, and the plan
was fixed before it landed. The equivalence method was tried on one register
(``make gating-trial``, 17 s; ``make gating-trial-fault`` shows the wrong copies
failing), and its run time was measured on present modules against themselves.
No gate is in the RTL, no trial tree was built, and the memory-holding modules'
proofs were not tried.

The bench's last tests
----------------------

The fourth mutant draw, its answers, the draws of all four seeds with the final
bench, and the proofs of every equivalent survivor are recorded in runs,
Mutants (Fourth draw and the proofs). In short: the fourth draw caught 28 of 30
and 18 of 20, two new bench steps kill 16, 90 and 101, a proof settles 4, and
with the final bench the four draws catch 28/30 and 18/20, 28/30 and 20/20,
29/30 and 18/20, and 29/30 and 20/20, every survivor proved equivalent by
``make mutant-proofs``. The bench passed every run in Verilator (sign-off's bench
and gatesim checks, in the recorded runs) and in the four-state simulator
(``make bench-sim``).

Not run
-------

* ``make views``, ``make views-check``, the kit's decks and a clean rebuild were
  not run again. The layout is unchanged, as the digests show, and only the
  power window and the bench changed. ``signoff run --release`` was run again on
  both configurations with the window (out folders aoa_release18 and
  aoa_eco_release18)::

      SIGNOFF PASS aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS aoa_eco: 31 passed; not applicable: rebuilt, levels, faults

* No gated RTL exists, so neither the gating nor its proofs, a trial tree or
  the goal were run.
* The whole-run tables are those of the two clean clones, made with the bench
  of their releases. A whole-run figure with the present bench was not made.
