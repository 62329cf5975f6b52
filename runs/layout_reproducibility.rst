Layout reproducibility
======================

The layout is built one stage at a time, and each stage waits on a stamp that
holds the hashes of its own files, so an edit rebuilds from the first stage that
reads the edited file. Release 1.5 recorded two layouts whose inputs seemed to
differ only in a comment of flow/settings.tcl and whose banks' SRAM clock lead
came out at 1.410 and 1.314 ns at slow. We rebuilt the base with and without
comment changes, compared every stage's outputs, and looked for the inputs of
the stages that no stamp holds.

A comment does not move the layout. Every comment we tried, including the only
change of release 1.5 that touched a comment alone (0860d69 to 53b6f07), gave
byte-identical databases, netlists and DEF files at every stage. Neither did the
thread count, the cores, the name of the build folder, or a rebuild in a used
folder. The one input we found that moves the base while every stamp stays the
same is REVISION in the environment, which the constraints read at every stage.
Synthesis and the base stages now run with REVISION=base. The layout behind the
1.410 ns figure could not be found, so what moved it stays open.

Method
------

Every run is of 15028b3, whose layout inputs are those of 53b6f07, the recorded
base. Each was built in a build folder of its own outside the checkout, on 3
threads pinned to cores 12 to 14, for example::

    taskset -c 12-14 make cts BUILD=RUNS/a LAYOUT_THREADS=3 LAYOUT_CPUS=12-14 SYNTH_THREADS=3

and the routed runs then with ``make final`` the same way. LAYOUT_CPUS must be
given, because each stage pins itself to cores 0 to 7 by default, whichever cores
make runs on. A run to the tree takes about 70 s, and the routing stages and GDS
about 40 s more. Every run was compared with run a by the SHA-256 of each file
in its ``layout`` folder (the stage databases, netlists and DEF files) in the
order the stages wrote them, and a routed run also by the layout digest
(scripts/layout_digest.py) and the clock report (scripts/clock_report.tcl,
written into the build folder rather than runs/). The comment runs edited
flow/settings.tcl unless the table says otherwise. Each run keeps its logs in its
folder, and make's output beside it (for example a.make.log).

===========  ===============================================  ========  ========================  ===========================  ==================  =============
Run          Difference from a                                Built to  First stage that differs  Pads, bank lead at the tree  Clock report, bank  Layout digest
===========  ===============================================  ========  ========================  ===========================  ==================  =============
a            none                                             GDS       (reference)               5, 1.309 ns                  1.314 ns            6010d78d
a2           none, in a new folder                            tree      none                      5, 1.309 ns
a, again     a comment line, rebuilt in a's folder            GDS       none                      5, 1.309 ns                                      6010d78d
b            a comment line after the first line              GDS       none                      5, 1.309 ns                  1.314 ns            6010d78d
c            a comment line of 300 characters                 tree      none                      5, 1.309 ns
e            a comment line at the end                        tree      none                      5, 1.309 ns
p            a comment line in the body of mean_arrival       tree      none                      5, 1.309 ns
u            a comment line with a micro sign and an en dash  tree      none                      5, 1.309 ns
big          384 comment lines, 68,738 bytes in all           tree      none                      5, 1.309 ns
k            a comment line in flow/clock_tree.tcl            tree      none                      5, 1.309 ns
c0860d69     the comment as 0860d69 has it                    GDS       none                      5, 1.309 ns                  1.314 ns            6010d78d
t2           2 threads                                        GDS       none                      5, 1.309 ns                  1.314 ns            6010d78d
cpu1         3 threads on core 12 alone                       tree      none                      5, 1.309 ns
longer path  a longer build folder name                       tree      none                      5, 1.309 ns
rev          REVISION=production in the environment           GDS       6_global                  2, 1.392 ns                  1.337 ns            fc658ca8
revfix       as rev, with the fix                             GDS       none                      5, 1.309 ns                  1.314 ns            6010d78d
===========  ===============================================  ========  ========================  ===========================  ==================  =============

Run a equals the recorded base byte for byte, although that was built on 8
threads and cores 0 to 7. The stage databases and the final DEF (SHA-256
139246b8) are the same, and so is the layout digest, 6010d78d. In the rebuild of
a in its own folder only the GDS changed, in the dates written into it.

Why a small change shows as 0.1 ns
----------------------------------

The tree stage puts pad buffers in front of the register tree's root until each
macro type's lead is no more than 0.1 ns under its target, so the banks' lead
must reach 1.3 ns. On the base, five pads bring it to 1.309 ns, 9 ps over that
floor, and each pad after the first adds about 0.095 ns (run a)::

    clock tree: register pad 4, shortfall 0.085 ns
    clock tree: register pad 5, shortfall 0.000 ns
    clock tree: bank lead 1.309 ns at slow, registers at 2.360 ns

The routed layout reads 5 ps more, 1.314 ns in the clock report. A tree whose
banks' lead came out 9 ps shorter as built would take a sixth pad, about 1.404
ns at the tree and 1.41 ns routed, which is the recorded figure. So the recorded pair needs no
more than a change of about 10 ps in the banks' lead as built, from any input.

REVISION in the environment
---------------------------

The constraints (constraints/aoa_func.sdc) take REVISION from the environment
when no Tcl variable sets it, and every stage reads them. With
REVISION=production a stage times the production stepping's 60 ps of hold
uncertainty and 0.9 ns transition limit. No stamp holds REVISION, so a base built
from a shell that exports it and a rebuild from another shell (after a comment
change, say) differ under stamps that record no change between them. In run rev
synthesis and the stages up to 5_scan came out identical. Timing-driven global
placement is the first to differ, at its first timing update (iteration 80, at
the same overflow), where it reads a total negative slack of -24.9 ns against
-29.7 ns in run a, and the placements part from there. Its tree needed two
register pads (1.392 ns), and the clock report reads the banks at 1.337 ns, so
this does not give the recorded 1.410 ns either.

The Makefile now gives synthesis and the thirteen layout stages REVISION=base
(BASE_REVISION and run_stage). The ECO and the views set REVISION on their own
command lines and are unchanged. With REVISION=production exported, the flow
with the fix builds run a's base byte for byte (run revfix). The fix is in the
Makefile alone and applies to main as it is. It changes no stamp, so a build
folder in use is not rebuilt.

What was not run, and weaknesses
--------------------------------

* The layouts behind 1.410 ns were not found. No stage log, clock report or
  record on this machine holds that figure (the clock tree logs and clock
  reports under /var/cache, and the history of runs/clock_report.txt), and the
  folder of the recorded base keeps only the logs of its last build.
* Thread counts were tried at 2 and 3, and 8 in the recorded base. Others were
  not run.
* Other inputs that no stamp holds remain: the kit and flow platform files, the
  constraint helpers of the sign-off installation, the tools' versions and
  LAYOUT_THREADS. A change of any of them needs a new build folder or ``make
  clean``.
* Targets that time the base outside the stages (routed-timing, clock-report,
  the layout fault checks) still take REVISION from the environment. Clock
  arrivals do not depend on it, routed timing does.
* The global route stage counted congested gcells from its congestion report,
  which the router writes only when some gcell is over capacity, so in a used
  build folder a layout without overflow would have printed the figures of the
  last build. The stage now deletes the report before its last route and counts
  none where the router writes none (release 1.6).
* The run folders were removed once this record was written, to free disk.
