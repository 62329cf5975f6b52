Second full sign-off pass
=========================

The first full pass failed on crossings, electrical and record. This run closes
those items, rebuilds the layout from the floorplan with the changes below, and
takes it through the whole sign-off again. The verdict of the clean run was::

    SIGNOFF OPEN aoa (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

The ``aoa:record`` row then went from ``signoff/pending``, and the run that
followed with ``--record`` wrote the 17 figures of ``runs/signoff.csv``::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A full run took 13 min 35 s (12 min 39 s with ``--record``), and the flow from
the floorplan to the GDS took about a minute on 8 pinned cores.

Crossings
---------

The configuration had no ``[[crossing]]`` entry, so all 8,027 crossings counted
as unlisted. ``signoff/aoa.toml`` now lists each group of the register port
crossing with its scheme and reason, by the RTL's register names:

============================================  ============  =========
Source                                        Scheme        Crossings
============================================  ============  =========
u_regport.request                             synchroniser  1
u_reg_core.done, busy, ready                  synchroniser  3
u_regport.held_addr, held_wdata, held_write   qualified     7,987
u_reg_core.rdata into u_regport.reg_rdata     qualified     32
core_rst_n into u_core_reset                  reset         2
reg_rst_n into u_reg_reset                    reset         2
============================================  ============  =========

The reset entries name the functional mode alone. A first try gave the shift mode
an entry of its own, and the check failed it because it matched nothing::

    fail other/core_rst_n: core_rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken

The shift mode holds both synchronizers released with test_mode and shifts
through scan flops, so sign-off does not search it at all ("mode shift only
shifts scan chains, and was not searched"). The entry was dropped, and the
crossings check now passes in the functional mode, the only one searched.

Slew
----

Nine pins were over the 1.2 ns limit at the slow corner with maximum RC. Five
were the inputs of level-2 buffers of the scan_en tree, built of sg13g2_buf_4
throughout. The other four were RESET_B pins behind a chain of inverters that
timing-driven placement had built on the tie net of the flops without a reset,
which the first record missed. Each time one cause was removed, the next run
showed another that repair could not see, so the slew item took five rounds:

=====================================================  ==============================
Cause                                                  Fix
=====================================================  ==============================
scan_en tree of buf_4 at every level                   buf_4, buf_8, then buf_16 from
                                                       level 2 up, and the root beside
                                                       the port
tie net of 8,359 RESET_B pins buffered by the placer   one tie cell for each load
                                                       before global placement
placer's inverters on scan_en, left out of the tree    scan_en dont_touch during
                                                       placement, and the tree builder
                                                       removes inverters too
serpentine that jumped across the die over empty       direction turns with each
stripes (one leaf net 2.5 mm long)                     stripe that holds cells
estimates without extraction rules, and vias at 2 ohm  extraction rules for estimates,
(the platform's wire values) against the LEF's 20      the LEF's via resistances, and
                                                       a slew margin of 20% in repair
=====================================================  ==============================

The last cause was the largest. The platform's wire values set every via to a
tenth of the technology LEF's resistance, the database kept that, and the flow's
own extraction then read a net into the product registers at under 1.0 ns where
sign-off read 1.235 ns. The flow now keeps the LEF's values, so its estimates
and sign-off agree.

The scan_en tree at the slow corner with maximum RC, read from sign-off's own
parasitics, by the level of the buffers whose inputs are timed:

=====  =======  ========================  ===================  ==================
Level  Buffers  Cell                      Input slew, first    Input slew, now
=====  =======  ========================  ===================  ==================
0      1,192    sg13g2_buf_4              0.80 ns              0.32 ns
1      149      sg13g2_buf_8              0.87 ns              0.42 ns
2      19       sg13g2_buf_16             1.22 ns              0.55 ns
3      3        sg13g2_buf_16             0.53 ns              0.62 ns
4      1        sg13g2_buf_16, at port    (none)               0.05 ns
=====  =======  ========================  ===================  ==================

The worst SCE pin reads 0.39 ns. The tree's nets are now named
``scan_en_branch_LEVEL_GROUP`` beside the buffers ``scan_en_tree_LEVEL_GROUP``,
so the fill stage no longer renames 1,347 nets. It now stops with an error if a
net shares an instance's name, which it did on a database with one such net
added::

    Error: clash.tcl, 4 net names: 1 nets are named like an instance, such as scan_en_tree_0_0

Port buffers
------------

137 ports met logic with no buffer between. The detailed placement stage now
starts with ``buffer_ports`` on both directions, which put in 218 input and 99
output buffers, and with ``insert_buffer`` on the ports it leaves out, which are
held by case analysis (test_mode, scan_in and scan_out). scan_en's buffer is the
root of its tree. The buffers of the north ports join the corridor's fence.

The first full run after that showed one new miss, the hold of the first link of
chain 0 in shift mode::

    fail hold/shift/fast_1p32V_m40C: -0.00707 ns (at least 0), scan_in[0] to
      u_accumulator.g_bank[0].u_bank.read_held[0]$_DFF_P_/SCD

Hold repair works in the functional mode, where scan_in is held by case
analysis, so it never sees that link (the first pass had 0.073 ns there). Each
scan_in now takes an sg13g2_dlygate4sd3_1 beside its first flop, after a first
try that put it at the port and drove the wire to chain 7 at 1.88 ns of slew.

Floorplan check on the routed layout
------------------------------------

The scan tracer of ``scripts/check_floorplan.tcl`` now passes any cell with one
signal input and one output (buffers, inverters and delay cells), follows the
scan_out gate through such cells to its port, and takes the gate at any drive
strength. On the routed layout it passes every item, with all 9,402 flops on the
8 chains, and 10 links that pass a delay cell. With the scan data pin of one
flop of chain 0 cut, it fails::

    FAIL scan: chain 0 forks or stops after 506 flops
    FAIL scan: 824 scan flops are on no chain

The row ``floorplan_check_routed`` is removed from ``signoff/pending``.

Supply feed points
------------------

Sign-off fed both supplies over all their TopMetal1 straps, which is optimistic.
The integration notes now require the chip's TopMetal2 straps to run east to west
at 150 um for each supply, VDD at 75 um plus a multiple of 150 um from the south
edge and VSS 75 um above each, each joined to every TopMetal1 strap of its net.
``flow/supply_sources.tcl`` reads the final DEF and writes the crossings as
``power.sources`` in ``signoff/aoa.supply.toml``, which ``aoa.toml`` includes::

    supply sources: VDD, 38 TopMetal1 straps, 456 feed points
    supply sources: VSS, 39 TopMetal1 straps, 468 feed points

The drop stays far below the limit of 3%::

    pass drop/VDD: 0.13958 % (at most 3), 1.67 mV at clkbuf_3_3__f_core_clk (1942.32, 722.487)
    pass drop/VSS: 0.099917 % (at most 3), 1.2 mV at clkbuf_leaf_247_core_clk (889.804, 1625.02)

Clock tree
----------

Two faults of the clock tree stage showed on the way. A second pad in front of
the register tree went nowhere, because its loads left out the first pad, so the
lead stayed at 1.083 ns through twelve pads and the stage stopped. Each pad now
goes ahead of those already there, and the SRAM side's pads have names of their
own. With the new estimates the tree builder also chose inverters, which the
scan shift check does not follow through the clock, so the trees are built from
buffers alone (``-no_inverters``).

Figures
-------

===================================  ==========================  ========================
Figure                               First pass                  Second pass
===================================  ==========================  ========================
setup slack, func (slow, typ, fast)  0.986, 2.764, 3.255 ns      1.046, 2.952, 3.294 ns
hold slack, func (slow, typ, fast)   0.300, 0.165, 0.086 ns      0.339, 0.192, 0.096 ns
hold slack, shift (slow, typ, fast)  0.291, 0.152, 0.073 ns      0.339, 0.192, 0.096 ns
worst slew at slow, max RC           1.218 ns (9 over)           1.064 ns (none over)
ports without a buffer               137                         0
unlisted crossings                   8,027                       0
clock latency, core_clk at slow      2.275 ns                    2.114 ns
clock skew, port skew                0.210 ns, 0.075 ns          0.191 ns, 0.071 ns
largest clock slew at typical        70 ps                       81 ps
placed cells, cell area              64,902, 1.133 mm2           71,033, 1.173 mm2
utilization                          55.28%                      56.05%
DRC markers, router violations       0, 0                        0, 0
LVS                                  clean                       clean
power                                25.3 mW                     24.8 mW
IR drop VDD, VSS                     0.09%, 0.11% (every strap)  0.14%, 0.10% (crossings)
wire length, vias                    4.22 m, 505,179             4.10 m, 506,049
===================================  ==========================  ========================

The worst slew left is 1.064 ns at the input of a scan_in delay cell, whose wire
from the port buffer runs across the die. The placed cells grew by 6,131. The
tie cells went from about 800 to 10,972 while the placer's inverter chains behind
them went away, and the port buffers and scan_in delay cells add 342.

The own checks on the same layout:

====================================  =====================================================
Check                                 Result
====================================  =====================================================
clock report                          passes, SRAM lead 1.175 ns at slow and 0.494 ns at fast
hold share                            passes, 1,576 cells, 0.99% of the cell area
scan shift through every chain        passes, 8 chains, 9,402 flops
floorplan and scan targets            passes, utilization 56.1% in the routed window
====================================  =====================================================

Not checked
-----------

Crossings are searched in the functional mode only, since sign-off leaves the
shift mode out. The IR drop rests on the stated TopMetal2 grid, with ideal
supplies at its crossings. The supply feed point script has no check of its own
on a bad layout, beyond stopping where a net has no TopMetal1 strap or no
crossing. The extra DRC rules, metal density and the stricter antenna deck for
nets into the SRAMs were not run, as in the first pass, and the SRAM figures rest
on their Liberty views.
