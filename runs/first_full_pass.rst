First full sign-off pass
========================

The routed layout of ``first_route`` (``build/aoa/final/aoa.def`` and
``aoa.gds``) went through the whole sign-off command once, with patience 5 and
the kit's extra DRC rules left out, as a run of over 10,000 cells allows. It
took 14 min 31 s. The verdict was::

    SIGNOFF FAIL aoa (not signed off): 26 passed; failed: crossings, electrical, record;
      open: mutants; not applicable: frozen, rebuilt, levels, faults

Routing, antennas, DRC, LVS, placement, the grid, IR drop and every slack check
passed in both modes at all three corners. What failed falls into four classes,
and each item now has a row in ``signoff/pending``. A run of the three failing
checks alone then ended OPEN, so every row matches its item.

Figures
-------

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup slack, func (slow, typ, fast)    0.986, 2.764, 3.255 ns
hold slack, func (slow, typ, fast)     0.300, 0.165, 0.086 ns
hold slack, shift (fast)               0.073 ns
clock latency, core_clk at slow        2.275 ns
clock skew, port skew                  0.210 ns, 0.075 ns
largest clock slew at typical          70 ps
placed cells, cell area                64,902, 1.133 mm2
utilization                            55.28%
DRC markers, router violations         0, 0
power, IR drop                         25.3 mW, 0.11% (1.3 mV)
wire length, vias                      4.22 m, 505,179
=====================================  ==========================

Failures by class
-----------------

**Clock domain crossings.** No ``[[crossing]]`` entry exists yet, so every
crossing counts as unlisted::

    fail unlisted/func: 8027 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
      to u_core_reset.stage (core_clk), reg_rst_n (asynchronous) to u_reg_reset.stage
      (reg_clk), u_reg_core.busy (core_clk) to u_regport.u_busy_sync.meta (reg_clk) and 7 more

The groups are the register port's four synchronized flags (busy, done, ready
and request), the two reset synchronizers, and the held words of the handshake
(held_addr, held_wdata, held_write and rdata), which the register port crossing
keeps stable for two destination cycles. They need entries with their schemes.
That is a statement about the design, and the layout has no part in it.

**Slew on the scan_en tree.** Nine pins exceed the 1.2 ns limit at the slow
corner, the same ones in both modes::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst scan_en_tree_2_0/A 1.218 ns
      (at most 1.2), scan_en_tree_2_16/A 1.21 ns (at most 1.2)

The scan_en tree is marked dont_touch after stitching, so repair never sizes it,
and the nets from its level-3 buffers to level 2 span much of the die. The flow's
own timing read them just under the limit, while sign-off extracts with 12% more
capacitance at the slow corner. A larger buffer at the upper levels of the tree
should clear it.

**Port buffers.** 137 ports meet logic directly::

    fail port_buffers: 137 ports meet logic with no buffer or pad between: core_rst_n,
      reg_ack, reg_addr[0], reg_addr[10], reg_addr[11] and 132 more

The flow never buffers its ports, and repair added buffers only on the port nets
that broke a limit. The rest of the snapshot, report and register port buses,
and the two resets, go straight to flops or gates. Port buffers after global
placement are the fix, with inserted buffers for the ports under case analysis.

**Record.** ``runs/signoff.csv`` has no row for aoa, so the check had nothing to
compare with. We leave it unrecorded until a full run is clean, since a row
taken now would pin the figures of a layout that still fails.

The mutant score of the testbench (13 of 20 control mutants) was already open
and is not a layout matter.

Own checks
----------

The project's own checks ran on the same layout and netlist:

====================================  ==========================================================
Check                                 Result
====================================  ==========================================================
clock report (``make clock-report``)  passes, SRAM lead 1.131 ns at slow and 0.492 ns at fast
hold share (``make hold-share``)      passes, 1,505 cells, 1.15% of the cell area
scan shift through every chain        passes, 8 chains, 9,402 flops, no mismatch
unknown outputs after reset           passes on the routed netlist
floorplan and scan targets            utilization 55.3% in the routed window, scan tracing fails
====================================  ==========================================================

The floorplan check follows each chain from Q to the next SCD through buffers
and inverters only, and expects the scan_out gate as sg13g2_and2_1 driving its
port. On the routed layout hold repair has put two delay cells into the link
after the 24th flop of chain 1, and repair has put a slew buffer between seven
of the eight scan_out gates and their ports and resized the eighth, so every
chain stops early or at its end::

    FAIL scan: chain 1 forks or stops after 24 flops
    FAIL scan: 1307 scan flops are on no chain

The shift simulation walks the same chains without a mismatch, so the chains
are whole, and the tracer needs to pass delay cells and the buffers and sizes
that repair gives the scan_out gates. CI runs the check on the placed layout,
where it passes.

Not checked
-----------

IR drop was computed with ideal supplies over all 38 VDD and 39 VSS TopMetal1
strap shapes, because the chip's TopMetal2 pitch is given nowhere, so the
crossings that would feed the block can't be placed yet. The 0.11% is therefore
an optimistic figure. The extra DRC rules, metal density and the stricter
antenna deck for nets into the SRAMs were not run, and the macros are black
boxes to DRC and LVS. Timing of the SRAMs rests on their Liberty views and is an
estimate.
