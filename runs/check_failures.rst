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
=============================  ===========================================  ==============================================

Two checks needed a fix before they failed as they should. The first version of
the name check tested each getter's whole result, so a list with one unknown
port among known ones passed with a warning only. It now tests each pattern on
its own. The first floorplan check held cells to the macro halos at the global
placement stage, where the placer's repair buffers are still loose, so the
landing checks now read the legalized placement, and an unlegalized one is held
only to the macro outlines.

The utilization item fails on every real run so far (64.4% at the last one),
because the outline is still the plan's. That is a miss of the design, not of
the check. A row ``floorplan_utilization`` in signoff/pending, with its figure,
lets the check report it as pending until the outline is fixed.
