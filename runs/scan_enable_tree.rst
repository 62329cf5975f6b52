Buffer tree of scan_en
======================

scan_en drives the SCE pin of every flop and clock gate, about 9,500 loads, and
the floorplan check traces it from the port to each of them. On the first run
with that check the deepest flop sat behind 38 buffers. Because scan_en is held
by case analysis in normal operation, timing repair sees no path on it and only
buffers for slew and fanout, which it does by chaining. A second attempt built
a tree at scan stitching, but setup repair took those buffers out again and
rebuilt part of the net as a chain of inverters, 18 deep.

The stitching stage now builds the tree itself: the loads are ordered along a
serpentine, cut into groups of eight (the cells' fanout limit), and each group
is driven by a buffer at its centre, level by level. The tree is marked
dont_touch, so that repair leaves it, and the floorplan check holds the depth to
the log to base 8 of the load count plus two.

The first tree grouped its loads too widely: the stripes of the serpentine were
taken in database units where microns were meant, so each stripe was 0.04 um
tall and a group of eight could span the whole width of the die. The tree's wires then
dominated the global route. With stripes of 40 um at the leaves, growing with
each level, the congestion fell by two thirds:

=============================  =========  ==============  ================  ===============
scan_en network                Buffers    Floorplan       Gcells over       Overflow
                               to a flop  check           capacity          tracks
=============================  =========  ==============  ================  ===============
repair alone                   38         fails
own tree, no dont_touch        18         fails
own tree, groups die-wide      4          passes          6,097             15,540
own tree, groups of 40 um      4          passes          1,227             5,248
=============================  =========  ==============  ================  ===============

The last two rows are the same RTL with the plan's channels. A trial of wider
channels made with the die-wide groups (5,096 gcells, 13,041 tracks) was
repeated with the mended tree, in the placement record.
