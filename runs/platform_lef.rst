Sign-off could not read the placed DEF
======================================

The first early sign-off run on the stitched DEF stopped in every check::

    ERROR placement    0 of 1 items passed, 1 s
            error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow had read the kit's own technology LEF, whose TopVia1 rule is named
viaTop1Array, and the power grid's vias were written into the DEF under that
rule. Sign-off reads the layout with the flow platform's LEF views, where the
same rule is called viagen56 and TopMetal1 has a pitch of 2.28 um, not 3.28 um.
The flow now reads the platform's technology, cell and SRAM LEFs, and the kit's
LEF only for the 256x32 SRAM, which the platform lacks. That is the set that
sign-off reads.

=================  =====================  =====================
Early run          Kit LEF                Platform LEF
=================  =====================  =====================
placement          error                  N/A (no taps on IHP)
sdc                error                  21 of 23, then 23 of 23
constrained        error                  19 of 19
exceptions         error                  3 of 3
=================  =====================  =====================

The two sdc items that failed next were the constraints' own. Scan inputs had
a delay in normal operation, which no port budget of the specification gives,
so they are now held at 0 by case analysis there. The reset ports in shift mode
had a minimum delay of 16 ns, now 0. The global route of this run gave 3,553
gcells over capacity (11,160 tracks), mostly in the gaps between the bank
columns and above row S3 (see the placement record).
