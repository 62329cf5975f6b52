Metal5 straps over the rails
============================

The first grid run stopped in the power grid stage::

    [WARNING PDN-0178] Remaining channel (15.3600, 37.5800) - (139.2000, 53.1400) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (15.3600, 64.0400) - (139.2000, 79.6000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The core grid has Metal1 rails and Metal5 straps, both running east to west, so
the rails can only reach the grid through via stacks up to the TopMetal1 straps.
Each reported channel was centred on a Metal5 strap: a rail lying under a strap
has no room for its stack, whatever the strap's net, and is cut off along its
whole length. Without the core Metal5 straps the grid built cleanly, which
confirmed the cause.

The fix places every Metal5 strap midway between two rails. The pitch
(60.48 um) and the VSS to VDD distance (26.46 um) are whole numbers of rows
(3.78 um), and the first strap sits half a row off a rail. The grid then built
with no channel warning, and both nets passed check_power_grid. Rows in the two
40 um gaps between the bank columns reach only one TopMetal1 strap, so the grid
builder removes them (300 row pieces, 1.2% of the sites). Those gaps are bus
channels under soft blockages anyway.

=========================  ===========  ==============
Grid                       Channels     check_power_grid
=========================  ===========  ==============
straps over rails          104 to 122   not reached
straps between rails       0            VDD and VSS pass
=========================  ===========  ==============
