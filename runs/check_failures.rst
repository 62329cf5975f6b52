Checks of the flow on bad inputs
================================

Each check that the flow adds was run once on an input made to break it. The
inputs are copies in the build folder, and none of them is kept.

=============================  ===========================================  ==============================================
Check                          Bad input                                    Result
=============================  ===========================================  ==============================================
constraint names (floorplan)   func SDC naming a port snap_parity           fails: get_ports snap_parity matches nothing
check_setup (floorplan,        func SDC without the snapshot input delays   fails: 170 inputs without a delay, 168
stitching)                                                                  unconstrained endpoints
check_setup                    func SDC with no delay and no case analysis  fails: 8 scan inputs without a delay, 8
                               on scan_in                                   unconstrained scan data pins
macro placement                bank gap of -100 um, then a west margin      both stop in placement: overlap with bank 0,
                               of 260 um                                    and bank 2 outside the core
supply pins                    one cell's VDD pin disconnected              fails: 1 supply pin is not connected
power grid                     the grid checked with cells not yet legal    fails: 14,169 pieces cut off from VDD, so the
                                                                            full grid check runs after legalization
equivalence                    one nand2 of a lane turned into a nor2       not equivalent (exit 1), with that cell named
                                                                            as the suspect
floorplan check                bank 3 flipped to MX, snap_data[5] moved     fails utilization, orientation and pin side
                               to the east edge
floorplan check                bank 4 moved onto bank 3, off the grid       fails: off the manufacturing grid, overlap,
                                                                            keep-out
floorplan check                scan_en as timing repair had buffered it     fails: 38 buffers, 7 at most for a tree
floorplan check                the GP-stage layout                          fails: 461 repair buffers on the macros
floorplan check                a pending row for floorplan_pins, which      fails: the row must go (the utilization row
                               passes                                       beside it is reported as pending)
utilization, placed            the placement in the first outline           fails: 64.4% against the placed window of
                                                                            53.5% to 55.5%
utilization, routed            the trial outline's placement taken as       fails: 54.5% against the routed window of
                               routed (STAGE=routed)                        55% to 57%
utilization and layers,        a copy of that placement with one signal     judged routed, so fails utilization (54.5%),
routed DEF                     wire added on TopMetal1                      and fails: the net is routed on TopMetal1
=============================  ===========================================  ==============================================

Two checks needed a fix before they failed as they should. The first version of
the name check tested each getter's whole result, so a list with one unknown
port among known ones passed with a warning only. It now tests each pattern on
its own. The first floorplan check held cells to the macro halos at the global
placement stage, where the placer's repair buffers are still loose, so the
landing checks now read the legalized placement, and an unlegalized one is held
only to the macro outlines.

The utilization item failed on every run at the first outline (64.4% at the
last one), because that outline was sized for 0.72 mm2 of cells. It now judges a
placed design against the target less the growth still to come (54.5 +- 1%) and a
routed one against the target (56 +- 1%), and the trial outline's placement passes
(``outline_trial.rst``). The routed copy also showed that the layers item could
not read a routed wire at all, since it asked the wire for a method that the
database does not have. It now walks the wire's paths for their layers.
