Release 1.5: a 153.6 MHz speed grade
====================================

Release 1.5 is the block with core_clk at 153.6 MHz (6.510 ns), five times the
30.72 Msps sample rate, in release 1.4's outline, as a base and a production
revision (signoff/aoa_153m6.toml and aoa_eco_153m6.toml, with the locked limits
of the faster part). The function, the register map and the throughput in core
cycles are release 1.4's. Release 1.4 stays the 122.88 MHz part and is rebuilt
from its own commit.

Study
-----

Before any RTL change, release 1.4's RTL was synthesized at 6.510 ns and laid
out in the outline with release 1.4's flow: scan flops, clock gates, spare
islands, the early SRAM branch and the tree stage's repair, then routed (trial
build on ``d735adb`` with the constraints at 6.510 ns). The endpoints under
0.5 ns at the slow corner were listed with the tree built, before and after the
tree stage's repair (``make timing-study``, flow/timing_study.tcl) and sorted
into the plan's classes by scripts/timing_classes.py.

Synthesis at the faster clock gave 54,711 cells and 888,512 um2 against 52,200
cells and 871,260 um2 at 8.138 ns. The 17,252 um2 went where the plan expects
the long paths:

========================  ==============  ==============  ==========
Unit                      8.138 ns (um2)  6.510 ns (um2)  difference
========================  ==============  ==============  ==========
banks (9)                 134,899         139,789         +4,890
CORDIC                    24,085          27,437          +3,352
search                    149,459         151,692         +2,233
Jacobi control            100,888         102,828         +1,940
calibration               97,711          98,980          +1,269
Jacobi multiplier         63,729          64,875          +1,146
search power              25,794          26,822          +1,028
lanes                     40,870          41,670          +800
the rest                  233,825         235,429         +1,604
total                     871,260         888,512         +17,252
========================  ==============  ==============  ==========

With the tree built and before repair, 120 endpoints failed at the slow corner
(worst -0.624 ns). The tree stage's repair mended all of them (worst +0.101 ns),
and the routed trial met setup by the router's estimate (+0.01 ns, hold +0.09
ns, no DRC). By class (fail: under 0 ns; < 0.33: under 5% of the period)::

    class                                  built: fail < 0.33   worst        repaired: fail < 0.33   worst
    reset release                                    0      0       -                     0      0       -
    macro inputs                                     0      2  +0.272                     0      1  +0.307
    macro reads                                      0    704  +0.191                     0    704  +0.197
    projection sum                                  41     97  -0.522                     0     10  +0.244
    search power and peaks                           7     32  -0.139                     0      6  +0.206
    calibration multipliers                         12    171  -0.559                     0      6  +0.193
    CORDIC iteration and control                    26     60  -0.624                     0     12  +0.101
    Jacobi multiplier                                0     19  +0.083                     0      1  +0.323
    Jacobi matrix and sort                          21    349  -0.137                     0      7  +0.205
    bank read-modify-write                          12     60  -0.421                     0      0  +0.414
    lane operand select                              0     17  +0.061                     0      2  +0.255
    sequencer                                        0      0  +0.428                     0      0       -
    report stream                                    1     10  -0.019                     0      0       -
    register core                                    0     12  +0.027                     0      0  +0.384
    built: 2201 endpoints read, 120 under 0 ns, worst -0.624 ns
    repaired: 867 endpoints read, 0 under 0 ns, worst +0.101 ns

So synthesis and repair reach the period with the present RTL, but at the
price of area. The routed trial stood at 56.02% utilization (cells 1,114,593
um2, macros 1,751,104 um2, core 5,115,797 um2), over the 56% that the base may
take, before any of the changes that the faster part needs for reasons that
timing does not show (the 512x64 macro's cycle, the macro inputs, the reset
tree). The fixes below are therefore chosen to take logic out of the long paths
rather than to add stages, so that synthesis can give back the area it spent
on them.

Each class and its fix, with the cost estimated before the RTL was written
(one scan flop is 63.5 um2 once placed):

===========================  =========================================================  ==============  =====================
Class                        Fix                                                        Area estimate   Cycles
===========================  =========================================================  ==============  =====================
projection sum               element selects decoded a cycle ahead into registers       < 2,500 um2     0 to 1 a vector pass
calibration multipliers      step-dependent operand selects decoded a cycle ahead,      < 1,500 um2     none (inside frame 0)
                             the coefficient gates' enable from a register
CORDIC iteration, control    selects, shifts and skip decoded a cycle ahead; the        < 2,000 um2     none (one cycle an
                             iteration stays one cycle                                                  iteration kept)
Jacobi multiplier            no stage: +0.083 ns before repair, and a stage costs 2     0               0 (560 a cell at the
                             cycles a rotation and moves the column writes                              clamp if staged)
bank read-modify-write       the mode select registered a cycle earlier, in the extra   about 1,700     none: D = 4 comes
                             cycle of D = 4; no 64-bit stage                            um2 (27 flops)  from the access rule
lane operand select          select decoded a cycle earlier in the sequencer            < 500 um2       none
report stream                rpt_ready into a flop behind a skid buffer of two words;   0 to 4,100 um2  none at the port
                             the report count from a flop                               (at most one
                                                                                        word more)
reset release                a buffer tree sized for its fanout (flow, finding 32)      clock-tree      none
                                                                                        buffers
macro inputs                 every enable, address and data input from a flop beside    < 3,000 um2     a cycle of decode,
                             its pins (finding 30)                                                      inside each schedule
macro reads                  lead by macro type; bank 0 by placement                    0               none
512x64 access rule           read r, loader or register port r+2, write r+4 (D = 4);    small           clear about 1,000
                             the clear every second cycle (finding 31)                                  cycles instead of 512
===========================  =========================================================  ==============  =====================

The reset release and the report stream pass in the trial, but both are
changed as the review asks: the release was built by repair as a chain of up to
16 small buffers, and the report stream's ready had 0.019 ns to spare before
repair with the same port budget.
