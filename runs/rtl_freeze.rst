RTL freeze: the final outline and its sign-off
==============================================

The second full pass signed off in the trial outline, but at 56.05% the routed
base already sat on the target, so the production revision with its 1,500 ECO
cells would have been about half a point over it. The tie cells of the reset
pins, split before placement to mend their slew, had added about one point since
the trial was sized. We fixed the outline at RTL freeze from the routed layout of
the frozen RTL: 1.173 mm2 of cells, 1.751 mm2 of macros and 0.025 mm2 for the
ECO give (2.949 / 0.56) = 5.266 mm2. The core grew by 56 sites, to 6072 sites by
478 rows (2914.56 x 1806.84 um); the extra width went to the east margin. The
arithmetic is in the plan (Floorplan).

The flow ran unchanged from synthesis to GDS in about a minute, then the full
sign-off with --record, which wrote runs/signoff.csv::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.65561 hold_slack_ns=0.1134 ... utilisation_pct 55.54

=============================  ==================  ==================
Figure                         Second pass         RTL freeze
=============================  ==================  ==================
core (um)                      2887.68 x 1806.84   2914.56 x 1806.84
utilization, routed base       56.05%              55.54%
production revision (+ECO)     about 56.5%         56.0%
setup slack, slow (func)       1.046 ns            0.656 ns
hold slack, fast (func)        0.096 ns            0.113 ns
hold slack, fast (shift)       0.096 ns            0.113 ns
global-route overflow          23 gcells           25 gcells
router violations, DRC         0, 0                0, 0
IR drop, worst rail            0.14%               0.14%
power, workload                24.8 mW             25.1 mW
=============================  ==================  ==================

Setup slack at the slow corner moved from 1.05 to 0.66 ns with the new placement.
Both are far from failing, and the worst paths are in the same units, so we took
no action on it.

The project's own checks on this layout, run by make signoff:

=================================  ======================================================
Check                              Result
=================================  ======================================================
clock report                       core_clk skew 0.201 / 0.178 / 0.169 ns (slow / typ /
                                   fast), mean insertion 2.000 / 1.330 / 0.938 ns; reg_clk
                                   skew 0.010 ns at slow; SRAM lead 1.134 / 0.731 /
                                   0.494 ns
hold-buffer share                  9,511 um2, 0.81% of cell area (limit 10%)
floorplan check, routed            passed, utilization 55.5%
scan shift through every chain     8 chains, 9,402 flops, every pattern after its length
four-state reset check             RTL and routed netlist pass
deliberate faults of these checks  each fails as it must
=================================  ======================================================

Not run: the kit's extra DRC rules (decks.extra_rules is false at this size),
metal density, and the stricter antenna deck on the nets into the SRAMs.
