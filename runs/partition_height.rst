Partition height
================

The first routing pass (route-1) left the partition's detailed route
unfinished. Global routing had overflowed with the adjustments of
``flow/common/fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
and only closed once the horizontal layers kept every track, so the
detailed router then met a full Metal3 and Metal5 and needed about ten
minutes a pass without converging.

The wiring is set by the floorplan, not by a few nets. From the clock tree
database of route-1 we summed the half-perimeter of every net and traced each
buffered net back to its source. Of 1.84 mm of half-perimeter, the window's
keys to the two ranking units came to about 270,000 um with their buffers,
and the banks' read data to the window about 170,000 um. Each bank's data
pins are spread over its 784 um width and every port is on the west edge, so
the strip is crossed east to west along its whole length.

We therefore kept the floorplan and gave the strip more height. Three trial
runs from the same netlist (RTL of ``3c76bd3``) went through placement, the
tree and global routing at four threads each, with the stage's global route
reading the same adjustments as placement:

====== ============= ================= ================== ============ =========
rows   core height   utilisation (GRT) global route       WNS at GRT   wire (um)
====== ============= ================= ================== ============ =========
260    982.80 um     56.6% (route-1)   35,208 overflow    n/a          n/a
276    1,043.28 um   about 45%         still overflowing  n/a          n/a
                                       after 24 rounds,
                                       stopped
292    1,103.76 um   39.2%             no overflow        +0.37 ns     1,682,215
308    1,164.24 um   34.3%             no overflow        +0.24 ns     1,663,704
====== ============= ================= ================== ============ =========

The first row is route-1's own run on ``75ea08b``. Placement at 292 rows
kept its density target of 0.60, so the logic clusters instead of spreading
evenly, and the wire length fell by a third against route-1 (2,498,364 um at
global route).

The flow now uses 292 rows (1609.44 x 1126.44 um). The partition then misses
its utilisation target of 52%. We list that as a miss, since a lower strip did
not route in these runs, and the plan records the cause.

route-2 (``c371575``) rebuilt the partition from synthesis at this height,
through the tree (245 hold buffers with the margin raised to 0.08 ns) and
global routing::

    Metal2           66372         31672           47.72%             0 /  0 /  0
    Metal3          115922         62602           54.00%             0 /  0 /  0
    Metal4          164713         27702           16.82%             0 /  0 /  0
    Metal5          196441         55623           28.32%             0 /  0 /  0
    Total           543448        177599           32.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1687809 um
    [INFO FLW-0009] Clock clk slack 0.357

It has 275,194 um2 of cells at global route (39.4%), 24 diodes from antenna
repair during global routing, and 4,491 um2 of hold buffers.
