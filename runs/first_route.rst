First route to GDS
==================

``first_route`` takes the landing placement (52,566 cells from synthesis, 9,402
flops) through the clock tree, global and detailed routing, fill and the GDS
merge. It is the first run past detailed placement. The stages are
``flow/clock_tree.tcl``, ``global_route.tcl``, ``detailed_route.tcl``,
``fill.tcl`` and ``gds_merge.py``, and ``make final`` writes
``build/aoa/final/aoa.def`` and ``aoa.gds``. The whole flow from the RTL to the
GDS took 56 s on 8 pinned cores, of which detailed routing took 4 s. The routed
block is pictured in ``doc/images/routed.png``.

Early SRAM branch
-----------------

The 13 SRAM clock pins are taken off core_clk before the tree is built, so the
tree builder sees only the registers and the clock gates. A root buffer beside
the core_clk port then drives the macros through a tree of their own, which is
balanced among the macros but not against the registers. The flow aims the
lead at 1.2 +- 0.1 ns at the slow corner on placement estimates, which gives
about 0.5 ns at the fast corner. Built that way the branch came out only
1.00 ns ahead, so one pad buffer (sg13g2_buf_2) went in front of the register
tree's root, which delays every register by about 0.2 ns::

    clock tree: SRAM lead 1.002 ns at slow as built
    clock tree: pad 1, SRAM lead 1.221 ns at slow
    clock tree: SRAM lead 1.221 ns at slow, registers at 2.374 ns
    clock tree: SRAM lead 0.546 ns at fast, registers at 1.150 ns

Those figures come from placement estimates. On the routed layout with
extracted parasitics the own clock report (``make clock-report``, nominal RC)
reads:

======  ==================  ==================  =================  ==============
Corner  core_clk mean (ns)  core_clk skew (ns)  reg_clk mean (ns)  SRAM lead (ns)
======  ==================  ==================  =================  ==============
slow    2.189               0.189               0.460              1.131
typ     1.440               0.144               0.291              0.727
fast    1.007               0.108               0.196              0.492
======  ==================  ==================  =================  ==============

The 13 macros see the clock within 0.06 ns of each other at the slow corner, and
reg_clk's own tree (87 flops) has 0.014 ns of skew. The lead is on the plan's
1.1 ns at the slow corner and 0.5 ns at the fast one. Sign-off, which times
with maximum RC at the slow corner, puts the core_clk register mean at 2.275 ns.

Stage figures
-------------

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, both from the flow's own timing, with estimates up to global routing
and extraction after detailed routing:

======================  ==========  ==============  =========  =============  ===================  ===========
Stage                   Setup (ns)  Setup TNS (ns)  Hold (ns)  Hold TNS (ns)  Added cells          Utilization
======================  ==========  ==============  =========  =============  ===================  ===========
detailed placement      0.69        0.00            -0.70                                          54.3%
tree built, no repair   0.50        0.00            -0.15      -14.95         1,784 clock buffers  54.9%
after tree repair       0.88        0.00            0.04       0.00           366 hold cells       55.0%
global route, repaired  0.76        0.00            0.07       0.00           1,107 hold cells     55.3%
detailed route          0.78        0.00            0.05       0.00           none                 55.3%
======================  ==========  ==============  =========  =============  ===================  ===========

Hold misses before repair were the port inputs, whose budgets now count from
the tree's mean arrival, and the scan paths from one flop's Q to the next
flop's SCD. Global routing left 64 gcells over capacity by 92 tracks (with the
adjustments Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), all with free
tracks beside them, and detailed routing went from 574 violations to none in
six passes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 170 antenna violations.
    [INFO GRT-0302] Inserted 173 jumpers for 170 nets.
    detailed route: 0 antenna violations

Antenna repair after global routing put 36 diodes on 36 nets, and the detailed
router cured the rest with jumpers. The fill stage placed 185,432 fill cells
and no decap cells. The GDS merge found every pin shape of the DEF already on
the drawn metal layer, because the kit's layer map draws pins on both datatypes,
so it copied none.

Hold buffers
------------

Hold repair inserted 1,473 cells in two rounds (366 after the tree, 1,107 on
global-route parasitics), and setup repair 32 more under the same names. By
what they drive:

===========================  ==============  ===============
Load                         After the tree  At global route
===========================  ==============  ===============
SRAM data inputs (A_DIN)     121             407
SRAM address inputs          9               0
scan inputs (SCD)            3               167
flop data inputs (D)         165             20
another hold cell (a chain)  68              499
other logic                  0               14
===========================  ==============  ===============

The SRAM inputs were meant to need none, and on the routed layout they don't.
An A_DIN pin that got no hold cell has 0.17 ns of hold slack at the fast corner
(the write-data flop behind its clock gate sees the clock at 0.97 ns, the macro
at 0.53 ns, and the hold requirement is 0.37 ns). The estimates before routing
read these paths more than 0.1 ns tighter, and repair keeps 0.1 ns of extra
margin on the SRAM inputs, so it padded them. The round on
global-route parasitics padded 1,107 cells for 25 failing endpoints, because
repair also pads ends that meet the margin narrowly. All of it is small beside
the limit: ``make hold-share`` counts 1,505 cells and 13,087 um2, 1.15% of the
1.133 mm2 of standard cells, against 10%.

Checks seen failing
-------------------

``make check-faults-layout`` runs both own checks on a bad layout. With every
SRAM clock pin moved onto the nearest register leaf and routed again, the clock
report fails::

    slow       1.674     2.273     2.189     0.080
    clock report: FAIL: SRAM lead 0.080 ns at slow is outside 1.00 to 1.40 ns;
      SRAM lead 0.027 ns at fast is outside 0.41 to 1.00 ns

With hold repair run at a margin of 1.5 ns, the hold share fails::

    hold share: FAIL: hold buffers take 46.34% of the standard-cell area, over 10.0%

Both also fail when they can't run. The clock report stops on a missing DEF
(``no routed DEF at build/none.def``) and on a placed one without wires
(``8_detailed.def has no routed wires``), and the hold share on a missing list
(``No such file or directory``) and on a macro without a LEF size.

Not checked
-----------

The own clock report times all three corners on one nominal extraction, so its
figures sit between sign-off's maximum and minimum RC. The macros' own antenna
rules rest on their LEF views, and the stricter antenna deck for nets into the
SRAMs was not run. Metal density and fill are not part of this run. The SRAM
figures rest on the macros' Liberty views and are estimates.
