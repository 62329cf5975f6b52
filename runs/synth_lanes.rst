Synthesis: cell count and lane count
====================================

The lane count was set from whole-block syntheses of commit e107a1c at one and
two lanes (make synth with PARAMETERS=NUM_LANES=1 and 2, slow corner, registers
kept, hierarchy kept for counting). The counts below are standard cells without
the 13 macros.

==============================  ===============  ===============
Unit                            One lane         Two lanes
==============================  ===============  ===============
search (aoa_music and parts)    14,328           14,397
Jacobi engine and parts         18,041           18,409
covariance banks (9)            6,295            7,381
calibration                     5,777            5,842
lanes                           3,199            6,490
sequencer                       1,829            2,493
register core and port          2,323            2,425
report output                   522              529
snapshot input                  175              175
rest (top, wrappers, resets)    609              723
total                           53,098           58,864
cell area (um2)                 875,819          945,159
==============================  ===============  ===============

One lane is nearest the planned 32,000 cells, so NUM_LANES is 1. A snapshot then
takes a 36-cycle frame, which is exactly the 36 lane-cycles that the specification
allows, and a cell's decomposition gains 18 cycles of load, well inside the
32,000-cycle bound.

Both counts are far above 32,000. The cause is the cost of multipliers in this
kit, which has no adder cells: a signed 16x10 product is about 570 cells and a
12x12 about 545, against the plan's assumption of roughly half that. The first
unit syntheses came to 22,700 cells for the accumulation path at one lane (budget
10,500 with the banks), 21,800 for the Jacobi engine (12,200) and 18,200 for the
search (5,500). Sharing multipliers where the schedule has room (one time-shared
complex product in calibration, three-multiplier complex products, one squarer and
one cross-multiplier in the search, three shared products in the Jacobi update)
brought them to the figures above without cutting function. What is left is the
twelve multipliers that the search needs every cycle at eight cycles a bearing,
the Jacobi engine's shared complex product and its 1,536 matrix flops, and one
complex product per lane.

Synthesis met the 8.138 ns clock with 0.14 ns to spare by its own layout
estimate; the latest path ran from the Jacobi engine's step counter to its
difference register. Placed timing is in the placement records.
