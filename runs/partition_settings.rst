Partition settings at 266 rows
==============================

The partition is now 1609.44 x 1028.16 um (266 rows, core 1,005.48 um high),
which leaves a logic strip of 332.56 um between the bank rows against
430.84 um at 292 rows. The floorplan, the RTL (``209af8a``) and the cell
Liberty (revision 0.1.4) are the same in every run below. Only the placement
and routing settings change, and each change is read from the congestion
map of the run before it. Every run went through global routing at four
threads with ``make part-grt``.

The maps were drawn by the version of ``scripts/congestion_png.py`` in
``9378a06`` (run with ``openroad -python``). From a global route database it draws one panel per layer,
Metal3 and Metal5 on top, Metal2 and Metal4 below, coloured by usage over
track capacity per gcell (blue under 0.5, green 0.75, yellow 0.9, red full,
magenta over). The usage includes the layer adjustment and the blockages, so
red means that the router could not add a wire there. A stopped global route
writes no database, so the script then draws the overflowing gcells of its
congestion report in red over the placed design.

Route-4 at 292 rows
-------------------

We read route-4's global route first (``partition_settings_route4.png``).
Metal3 and Metal2 are full wherever the logic sits, Metal5 is busy only in
the middle, near the banks' pin edges, and Metal4 is nearly empty. Per tenth
of the width, the wires used at most this share of what the adjustments
left:

======= ======= ======= ======= =======
layer   Metal2  Metal3  Metal4  Metal5
======= ======= ======= ======= =======
share   0.73    0.87    0.42    0.72
======= ======= ======= ======= =======

The busiest tenths lie between about 800 and 1,120 um from the west edge,
and the east tenth carried almost nothing (Metal3 at 0.09). At 266 rows the
strip keeps 77% of these tracks, so Metal3 at 0.5 would need 113% in those
columns.

The baseline at 266 rows
------------------------

The unchanged flow at 266 rows (run fp-base of the floorplan trials) was
stopped after 25 rounds. Its placement is the same as set-1's below, to the
last figure of the placer's log. Its congestion report at round 20 holds
4,769 overflowing gcells, 6,558 in all, 3,944 of them horizontal, in a block
from 805 to 1,290 um that fills the strip's height
(``partition_settings_base.png``, drawn over set-1's placed database).

set-1: Metal3 keeps less back in global routing
-----------------------------------------------

From route-4's shares, the stage's global route gives Metal3 0.3 instead of
0.5 (40% more tracks), with the other layers unchanged. Placement still read
0.5. Overflow fell to a twelfth and stayed there::

    congestion-10.rpt   412 gcells, overflow 542
    congestion-20.rpt   387 gcells, overflow 549   (all horizontal)

It was stopped at round 22. We routed the same database again in a session
of our own for three rounds, to read the usage per gcell. Metal5 used 0.83 of
its tracks in the busiest tenth, Metal3 0.65, Metal2 0.24 and Metal4 0.28,
and the route was 2,110,190 um long against route-4's 1,687,017 um. The
overflow is in wires that cross the strip, not in pin access. Of the 387
overflowing gcells, 329 lie in the columns under the TopMetal1 straps
(37.8 um apart), whose via stacks from Metal1 take about three tracks across
in each gcell. The placer's own log explains the length. Its
routability-driven mode ran ten rounds without reaching its target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.2207
    [INFO GPL-1012] Total routability artificial inflation: 79886.46 (+31.33%)

and it raised the target density from 0.64 to 0.83 to hold the inflated
cells.

set-2: placement reads the same adjustments
-------------------------------------------

Placement's congestion estimate had read 0.5 on Metal3 while the router had
0.3, so ``flow/common/fastroute.tcl`` and ``flow/common/route_layers.tcl``
now read one setting, ``LAYER_ADJUSTMENTS`` in the level's ``config.mk``
(the top keeps the old figures). The estimate still missed its target after
15 rounds (final weighted congestion 1.139, inflation +30.8%), so the wires
stayed as long::

    congestion-10.rpt   273 gcells, overflow 304
    congestion-20.rpt   285 gcells, overflow 324
    congestion-40.rpt   530 gcells, overflow 591

It was stopped at round 47. Every one of the 285 gcells at round 20 lies
under a TopMetal1 strap (``partition_settings_straps.png``).

set-3: no routability inflation
-------------------------------

The inflation did not lower the congestion in either run and added wire
where wire is the problem, so placement runs without it
(``GPL_ROUTABILITY_DRIVEN = 0``), on wire length and timing. The placer
stopped on divergence and went back to its shortest snapshot::

    [WARNING GPL-0999] Revert to iter:  411 overflow: 0.215 HPWL: 1227810134

Detailed placement legalised the rest (2.3 um average and 27.1 um largest
move, HPWL 1,256,783 um after legalisation). Overflow fell to a few dozen
gcells and stopped falling. At round 20 all 25 lie under the straps::

    congestion-10.rpt   50 gcells, overflow 50
    congestion-20.rpt   25 gcells, overflow 25
    congestion-30.rpt   17 gcells, overflow 17
    congestion-40.rpt   17 gcells, overflow 17

It was stopped at round 43. In sessions of our own, set-3's database routed
with no overflow when Metal5 kept 0.1 back (9 rounds, 1,816,884 um) or 0.05
(4 rounds), and set-2's with 0.05 (5 rounds, 2,021,997 um).

set-4: Metal5 keeps 0.1 back
----------------------------

The last overflow was one track per gcell under the straps, and Metal5's
0.15 keeps 2.5 tracks per gcell from the router, so Metal5 now keeps 0.1.
That is the smaller of the two steps that cleared set-3, to leave the
detailed router its margin. Placement is set-3's (it no longer reads the
adjustments). The stage's global route ended with none::

    Metal2           51743         28543           55.16%             0 /  0 /  0
    Metal3          124905         76649           61.37%             0 /  0 /  0
    Metal4          126871         23316           18.38%             0 /  0 /  0
    Metal5          165196         66459           40.23%             0 /  0 /  0
    Total           468715        194967           41.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1824393 um

after 13 rounds (one gcell over at round 10). The map
(``partition_settings_map.png``) has Metal3 and Metal5 full in the same
place as before, and the layout (``partition_settings.png``) has the logic
out to the east end, which route-4 left nearly empty. Repair at global route
added 2 buffers for setup, 31 and then 4 hold buffers, 9 buffers for slew
and fanout, 7 jumpers and 10 diodes.

Timing
------

``make part-timing`` reads the placed design in ``func`` and ``bist``, and
the global-route figures come from a session of our own on ``5_1_grt.odb``
with the same SDC and global-route parasitics, slow corner. The stage's own
last line (``worst slack max -0.78``) is the flow's mode, which leaves
``scan_en`` free, on the path from ``scan_en`` to the clock gate
``u_outer_rank.u_gate.u_cell/SCE``. Both modes hold ``scan_en`` at 0, so
the path is not timed there. The worst timed path in both is still the
window's key to the outer ranking::

    u_window.g_outer[13].value[4]$_DFF_P_/D   10.95   10.82    0.13 (MET)
    u_outer_rank.rank[32]$_DFF_P_/D           10.85   10.71    0.13 (MET)

Figures
-------

==================== ========= ========= ========= ========= =========
figure               fp-base   set-1     set-2     set-3     set-4
==================== ========= ========= ========= ========= =========
adjustments M2/3/4/5 .65/.5/   .65/.3/   .65/.3/   .65/.3/   .65/.3/
                     .15/.15   .15/.15   .15/.15   .15/.15   .15/.1
placement reads      old       old       same      none      none
placement inflation  +31.3%    +31.3%    +30.8%    off       off
overflow, round 10   6,321     542       304       50        1
overflow, round 20   6,558     549       324       25        0
stopped at round     25        22        47        43        none (13)
global-route wire    n/a       n/a       n/a       n/a       1,824,393
placed WNS (ns)      n/a       +0.01     +0.49     -0.02     -0.02
tree WNS, hold (ns)  n/a       0.00,     +0.11,    +0.04,    +0.04,
                               +0.01     +0.08     -0.00     -0.00
global-route WNS     n/a       n/a       n/a       n/a       +0.13
utilisation          n/a       51.86%    51.93%    51.07%    51.22%
router markers       n/a       n/a       n/a       n/a       0
sign-off setup (ns)  n/a       n/a       n/a       n/a       -2.069
sign-off hold (ns)   n/a       n/a       n/a       n/a       +0.048
==================== ========= ========= ========= ========= =========

Placed WNS is ``make part-timing`` (func and bist agree in every run). The
tree's figures are the flow's own after repair, in its mode. Utilisation is
``scripts/measure/utilisation.tcl`` on the tree's database, and on the global
route's for set-4 (277,727 um2 in 21,450 cells). Sign-off's figures are for
func and bist at the slow corner (setup) and the fast corner (hold). The
commits are set-1 ``9378a06``, set-2 ``3ab4cdb``, set-3 ``1e255e0`` and
set-4 ``910c81d``.

Detailed route on set-4
-----------------------

``make part-route`` on set-4, at four threads, converged in seven passes of
the router and took 28.6 minutes with antenna repair:

====== ======= =======
pass   markers minutes
====== ======= =======
0      7,774   4.1
1      2,465   4.8
2      2,456   4.5
3      44      1.5
4      4       6.6
5      4       0.1
6      0       1.5
====== ======= =======

Most markers of the second and third passes were on Metal2 (1,016 spacing
and 792 shorts in the second), where the adjustment did not change, against
257 and 270 shorts on Metal3 and Metal5. Antenna repair found 2 nets, put in
3 diodes and ended with none. The route has 1,433,863 um of wire and 164,423
vias, and the router's report (``5_route_drc.rpt``) is empty. The routed
partition holds 277,743 um2 in 21,453 cells, 51.22% of the core beside the
banks, which ``scripts/measure/utilisation.tcl`` passes. ``make part-final``
then wrote the GDS.

Timing after routing
--------------------

Routing does not keep the slack of the global route. ``signoff run
signoff/adige_part.toml --only parasitics,slack,electrical`` on set-4's
final layout ended::

    fail setup/func/slow_1p08V_125C: -2.0689 ns (at least 0),
      u_window.g_outer[14].value[6]$_DFF_P_/Q to u_outer_rank.rank[72]$_DFF_P_/D;
      99 of 3544 endpoints miss, by 70.41 ns in all
    fail slew/func/slow_1p08V_125C: 5 pins over; worst _25684_/B1 2.921 ns (at most 2.507)

The bist mode fails alike, and hold passes (+0.048 ns, fast corner). Every other mode
and corner meets setup (func at typical +1.81 ns). The flow's own final
report reads -1.32 ns on the same path. The path's nets are routed close to
their half-perimeter (``_24434_/Y``: 445.9 um against 445.3 um), so the
router did not detour them. Their capacitance is what changed:

============== ========= =========================== ===========================
driver         wire (um) global route estimate (fF)  sign-off extraction (fF)
============== ========= =========================== ===========================
``_24432_/Y``  431       65                          97
``_24434_/Y``  446       52                          125
``_24564_/X``  332       44                          94
============== ========= =========================== ===========================

The platform's estimate gives Metal5 0.086 fF/um, which suits a sparse top
layer, while here Metal5 fills 0.8 of its tracks in the busiest tenth of the
width and each wire sees its neighbours. Route-4 lost about 0.3 ns from
global route to sign-off (both on the older Liberty), and this strip loses
2.2 ns. The repairs before
routing therefore saw almost nothing of these paths (``repair_timing`` at
global route found 6 violating endpoints and ended at +0.131 ns).

What was run and what is open
-----------------------------

- Four global routes of our own at 266 rows (set-1 to set-4) beside the
  baseline's, one detailed route and final stage (set-4), and sign-off's
  parasitics, slack and electrical groups on it. No other sign-off group
  was run on set-4 (no DRC, LVS or antenna deck), so the only routing
  figure is the router's own.
- The three offline routes of set-2 and set-3 and the per-gcell usage of
  set-1 come from sessions of our own on the stage's databases, not from the
  flow.
- Setup after routing misses by 2.07 ns in func and bist at the slow corner.
  The estimate that placement, the tree and global routing repair against
  needs capacitance figures for Metal3 and Metal5 read from this strip's
  extraction (a level's own RC settings), or a setup margin of that size,
  and then a route to check it. That was not tried.
- The top's floorplan (``flow/adige_top/config.mk``), the plan's floorplan
  section and the utilisation row of ``signoff/pending`` still describe
  292 rows.
- The TopMetal1 straps' via stacks cost three tracks across in each gcell.
  A grid with fewer Metal1 connections in the strip would return them, but
  the grid belongs to the floorplan and was not changed here.

Outcome
-------

None of these settings was adopted. The data-flow floorplan
(``partition_floorplan.rst``) routed the same RTL at 266 rows with the
unchanged settings. The commits named here stay in the history through the
merge of their branch, with none of their changes. The coupling that set-4's
extraction showed on the window-to-rank nets is the risk to watch in the
final partition's sign-off.

