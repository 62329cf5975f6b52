Release 1.0
===========

Release 1.0 is commit 284d99c: the base revision of commit 70cfda4 and the
production revision that ``make eco`` makes from it, both signed off in the
outline of 2915.52 x 1825.74 um. This record holds the release runs of both
sign-off configurations, the kit's decks that sign-off leaves out, and the
rebuild of both revisions from a clean clone.

Release runs
------------

Each ran from a clean worktree of the commit named, with the build folder of
the recorded runs, into a sign-off folder of its own.

=============  =========  ================================  ================================================
Configuration  Commit     Folder                            Verdict
=============  =========  ================================  ================================================
aoa            2f36683    build/signoff/aoa_release2        SIGNOFF PASS aoa: 29 passed; not applicable:
                                                            lock, frozen, rebuilt, levels, faults
aoa_eco        284d99c    build/signoff/aoa_eco_release2    SIGNOFF PASS aoa_eco: 30 passed; not
                                                            applicable: lock, rebuilt, levels, faults
=============  =========  ================================  ================================================

The lock check found no locked copy to compare with from a worktree outside
the project's folder; it passes in the recorded runs. The one row of the
pending list (locked_cells) has a key of the project's own and does not hold a
release open. At a release sign-off leaves out the kit's extra DRC rules above
10,000 cells, and it reads no density and treats the macros as black boxes::

    PASS  drc          3 of 3 items passed, 930 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

The kit's decks
---------------

So the kit's own decks ran once, outside sign-off and in the background, on
one core each: the full DRC deck (``run_drc.py`` with its main rules, density
and the extra rules, reading inside the macros) and the stricter copy of the
antenna deck that the sign-off command's notes give for IHP, in which a net
counts as protected only where it reaches a diffusion of more than 0.16 um2.
Of that copy's three edits, the two on the ratio took; the third names a line
that this version of the deck no longer has.

===========================  ===================  ==============================================================
Deck                         GDS                  Result
===========================  ===================  ==============================================================
full, main rules             base of a544cd5      3,864 M2.b at the S2-S3 seam, fixed (runs, Base closure);
                                                  32 metal1_pin_Offgrid inside the kit's RM_IHPSG13_1P_BLDRV
full, main rules             production, final    32 metal1_pin_Offgrid inside the kit's RM_IHPSG13_1P_BLDRV
metal tables only            base, final          no marker
density                      base of a544cd5      under the minimum on Activ and every metal (32.4% Activ,
                                                  13.9 to 26.3% Metal1 to Metal5, 5.6% TopMetal1, 0% TopMetal2)
density                      production, final    the same 108 markers, under the minimum on
                                                  Activ and every metal (32.4% Activ, 13.8 to
                                                  26.3% Metal1 to Metal5)
extra rules                  base of a544cd5      no marker; 2 h 25 min on one core (the run's
                                                  merged report holds only the main and density
                                                  markers above)
extra rules                  production, final    did not finish: started after the main rules
                                                  and density, still running at landing
stricter antenna             base of a544cd5      no marker (22 minutes)
stricter antenna             production, final    no marker (23 minutes)
stricter antenna             base, final          no marker (25 minutes)
===========================  ===================  ==============================================================

The metal1_pin_Offgrid markers lie in the bit-line driver cell of the kit's
512x64 SRAM, four in each of its eight placements in the macro's GDS, so every
bank carries them. They are the kit's layout, which the block places as it
is, and are listed here rather than fixed. The density markers are expected:
the block has fill cells but no metal fill, which is left to the chip
(integration notes, Hand-off views), and TopMetal2 belongs to the chip.

Rebuild from a clean clone
--------------------------

``make signoff`` on a clean clone of 284d99c, with an empty home folder and ten
cores, rebuilt both revisions from the RTL to GDS and ran both sign-offs and
all own checks (log in the clone's build folder)::

    figures: ... cell_area_um2=1.1305e+06 power_mw=24.754 setup_slack_ns=0.92043 hold_slack_ns=0.10535 ...
    SIGNOFF PASS aoa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    eco: 46 cells added (0 for hold), 18 resized, 6 moved, largest move 11.34 um (bound 20 um)
    figures: ... cell_area_um2=1.1309e+06 power_mw=24.758 setup_slack_ns=0.92041 hold_slack_ns=0.067298 ... eco_cells=64
    SIGNOFF PASS aoa_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    eco frozen: PASS
    eco moves: PASS
    hold share: PASS

The record check compares each run's figures with runs/signoff.csv; it passed
for both, and the figures printed are equal to the recorded ones to the last
digit shown. The clock report, the hold-buffer share, the floorplan check, the
scan shift check, the four-state reset checks and all ten deliberate faults of
the own checks passed in the same run, and ``make`` ended with 0.

CI (``.ci/run`` on a clean clone of 9b885f9, with no home folder set, on five
cores) passed in 9 minutes 27 seconds.

Not run for this release: the kit's extra DRC rules on the final GDS of either
revision. They ran on the base of a544cd5, which differs from the final base in
the place of row S3 and in its placement and routing, and found nothing there;
the run on the final production GDS had not finished when this release landed.
