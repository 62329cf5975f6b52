Cell count by unit
==================

Synthesis keeps every register of the RTL and names each cell by the module it
came from, so ``flow/cells_by_unit.py`` counts the flat netlist by unit. The
table gives standard cells at the first full compile of the RTL, at two lanes,
and at the later compile with one lane, against the plan's figures. The 13
macros come on top.

=============================  =======  ==================  ==================
Unit                           Plan     First, 2 lanes      Later, 1 lane
=============================  =======  ==================  ==================
Snapshot input                 400      175                 175
Calibration                    2,500    11,246              5,845
Lanes                          1,800    6,908 (3,454 each)  3,432
Sequencer                      1,500    2,690               1,826
Covariance banks (9)           5,850    7,674 (853 each)    6,353 (706 each)
Jacobi engine with CORDIC      11,000   21,967              17,889
Eigenvector store              1,200    330                 277
MUSIC search                   5,500    18,302              14,295
Report output                  250      514                 523
Register port and core         1,500    2,334               2,338
Glue (accumulator and top)               580                 531
Reset synchronizers                      6                   6
Total                          33,000   72,726              53,490
=============================  =======  ==================  ==================

Flops were 11,140 and 9,343. A lane costs about 3,450 cells, against the plan's
1,800, so the lane count cannot bring the block near 32,000: one lane gives the
53,490 above. The Jacobi engine (the shared multiplier alone is 5,387 cells at
one lane), the search (the peak finder 2,415, the power divider 1,929) and the
calibration are the units that carry the excess.

At the plan's outline the first compile placed at 70.9% utilization and the
later one at 64.4%, against 56%. The outline is fixed at RTL freeze from the
routed cell area, so the floorplan check's utilization item fails until then.
