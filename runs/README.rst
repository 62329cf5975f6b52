Runs
====

Every layout run that decided something is a row of ``runs.csv`` and has a short
record here. For a placed run, timing is at the slow corner (slow_1p08V_125C) with 5% OCV
and 250 ps of setup uncertainty, after detailed placement, with ideal clocks and
wires estimated from the placement. Hold is listed as the placer sees it
before the clock tree, so its misses are expected and left to the clock tree
stage. Overflow comes from a global route of the placed design (7.2 um gcells,
with the flow's layer adjustments), and counts the gcells over capacity and the
tracks by which they are over. For a routed run, setup is sign-off's at the slow
corner and hold sign-off's worst over both modes at the fast corner, overflow
comes from the routing stage's own global route, and the DRC column counts the
markers of the kit's deck. Figures that rest on the SRAMs' Liberty views are
estimates, since the macros are timed by their abstract only.

==========================  =================================================================
Record                      Subject
==========================  =================================================================
``grid_rails.rst``          Metal5 straps over the rails cut rails off the grid
``first_synthesis.rst``     cell count by unit at the first full compile
``synth_lanes.rst``         cell count at one and two lanes, and the lane count
``platform_lef.rst``        sign-off could not read the placed DEF
``equivalence_x.rst``       the equivalence check of the RTL's x values
``scan_enable_tree.rst``    timing repair chained scan_en, and the tree that replaced it
``first_placement.rst``     channels of the south band, and the paths that bind, by unit
``check_failures.rst``      each check of the flow, seen failing on a bad input
``outline_trial.rst``       the outline sized from the placed cell area, and its channels
``first_route.rst``         the clock tree with its early SRAM branch, routing and the GDS
``first_full_pass.rst``     the first whole sign-off run, and what failed in it
``second_full_pass.rst``    crossings, port buffers, slew and supply feed points, and the clean run
``rtl_freeze.rst``          the final outline at RTL freeze and its recorded sign-off
``base_closure.rst``        shared tie cells, scan ports at the chain ends, the outline again
``mutants.rst``             the mutant draws' survivors, the better tests, the equivalent ones, the open ones
``eco.rst``                 the production-stepping ECO: worklist, fixes, before and after
``release.rst``             release 1.0: both revisions' release runs, the extra decks, the clean rebuild
``area_recovery.rst``       release 1.1: correlation with sign-off, area by class, the smaller outline, views, the clean rebuild
``release_1_2.rst``         release 1.2: the spare-cell stage and its trials, the spare-cell report, both revisions, views, decks, the clean rebuild
==========================  =================================================================
