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

Detailed route and sign-off
---------------------------

route-2 went on through detailed routing, fill and GDS in about 20 minutes
on 8 threads. The router converged in three passes, against 17,656 markers
left after three passes in route-1::

    [INFO DRT-0199]   Number of violations = 5559.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/adige_part.toml`` then passed routing, antenna, DRC,
LVS, slack and clocks. It failed electrical on 12 bank data pins at the slow
corner (``u_bank1.u_macro/A_DIN[19]`` 0.836 ns against 0.595 ns), and bench,
coverage and mutants on a testbench that was being extended at the time.
Each slew miss sat on a net that a hold delay cell (``sg13g2_dlygate4sd3_1``)
drove to three data pins 90 um apart. Hold repair runs after the last
``repair_design`` of its stage, so nothing repaired the slew it caused.

route-3 (``77682f2``) runs ``repair_design`` with a 20% margin after each
hold repair, after the tree (``flow/common/after_cts.tcl``) and after global
routing (``flow/common/after_global_route.tcl``, before the guides are
saved). The slew misses were gone, but one bank mask pin missed hold::

    fail hold/func/slow_1p08V_125C: -0.12245 ns (at least 0),
      access_lanes[1]$_SDFF_PP1_/Q to u_bank0.u_macro/A_BM[15]

route-4 (``156b678``) repairs hold once more between two slew repairs at
global route, which inserted 5 hold buffers and left no slew or capacitance
miss. The whole sign-off run on it ended::

    SIGNOFF OPEN adige_part (not signed off): 28 passed; open: gatesim, record

================= ========== ========== ========== ==========
figure            route-1    route-2    route-3    route-4
================= ========== ========== ========== ==========
router markers    17,656     0          0          0
setup (ns)        -1.893     +0.387     not read   +0.095
hold (ns)         met        +0.018     -0.122     +0.013
slew misses       82         12         0          0
DRC markers       3,088      0          not run    0
LVS               709 shorts clean      not run    clean
antenna nets      83         0          not run    0
================= ========== ========== ========== ==========

Slack is sign-off's, over all modes and corners with extracted parasitics.
route-4 has 275,740 um2 of cells (39.4% of the core less the banks), 23.18 mW
in the workload run, and 1,295,960 um of signal wire. The gate-level
simulation failed one run, ``test=bist,bist_abort``, whose check of the cuts
next to the BIST done boundary assumed that the march always ends in the same
cycle. It ends a cycle or two apart from cut to cut, as the partitions'
state differs, and the same check failed in the RTL bench once the event port
gained its register. The test now leaves out the two cuts next to the
boundary (``209af8a``).
