Partition floorplan from the data flow
======================================

The partition's outline is now 266 rows, 1609.44 x 1028.16 um (core 1589.28
x 1005.48 um), for the locked die area of at most 1,660,000 um2. The logic
strip between the bank rows is 332.56 um high and 312.56 um inside the bank
keep-outs. At this height the unchanged floorplan did not route, and we
placed the window and the two rank matrices by their data flow instead.

Every run below starts from the same netlist (synthesis of ``bab8f04``, the
kit's cell Liberty 0.1.4) and goes through placement, the clock tree and
global routing with the unchanged settings (density 0.60, the layer
adjustments of ``flow/common/route_layers.tcl``). The trials ran in ORFS
directly, each in its own work folder, on a copy of that synthesis (four
threads). fp-base and fp-5 ran through ``make part-grt FLOW_THREADS=4``,
and fp-5 then on to GDS and five groups of sign-off. fp-6 ran through
``make`` in the flow's build folder.

Data flow
---------

The four banks' ``A_DOUT`` pins are spread over the full width of each bank
row, 256 bits whose centre is at x = 804.7 um. The window
(``u_window``) selects two rows of two banks each by the rotation, so every
key bit depends on bits of all four banks, and the same bit of two banks
side by side lies 805 um apart. It writes 36 keys of 7 bits into
``u_window.g_inner`` and ``u_window.g_outer``. Each key feeds one row and one column of its rank
matrix (``u_inner_rank``, 16 x 16, and ``u_outer_rank``, 20 x 20), 32 or 40
comparator inputs. The ranks go through the arc test to ``res_out`` on the
west edge, like every other port.

The netlist is flat, so only registers keep their unit in the name. Our
scripts give every other cell the unit of the first register it drives,
found by walking back from the unit's register inputs. Cell areas at global
route of fp-3, by unit:

=================================== ============
unit                                area (um2)
=================================== ============
window (logic and key registers)    48,775
inner rank matrix                   38,661
outer rank matrix                   63,829
sweep (four banks)                  21,664
queue, slot and BIST                28,096
other (port registers, capture      76,038
flops, access registers, buffers)
=================================== ============

fp-base: the outline alone
--------------------------

Global placement put the window west of the middle (x about 320 to
1000 um) and drew the two matrices out behind it into two thin bands over
the east half, the outer matrix above the inner one
(``partition_floorplan_fpbase_units.png``). Global routing overflowed in
x = 810 to 1250 um, where the keys enter those bands, mostly on the
horizontal layers. It did not converge and was stopped after 24 rounds::

    congestion-10.rpt   4,933 gcells over capacity, overflow 6,321
    congestion-20.rpt   4,769 gcells over capacity, overflow 6,558 (5,730 horizontal, 828 vertical)

No usage table was written, since the router was stopped.

fp-1a and fp-1b: a region for the window and matrices
-----------------------------------------------------

We first held the window and both matrices in one region (``odb::dbRegion``
with a group) centred on the data pins, to be released after global
placement. fp-1a (``d004ffd``) sized the region for 55% fill of the cells
as synthesised, which global placement counts as 168,272 um2 with pin
density, 66.8% of the region. fp-1b (``5d0adad``) gave the region its share
of the movable area (x 301.9 to 1307.0 um, 53.6% filled, the rest 49.3%).
Both failed in the first global placement::

    [INFO GPL-1016] Region 'ranking' placement finished at iteration 465
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The region's own placement converged, and the placement of the cells
outside it diverged. We did not find the cause. Those cells have to clear
about 1 mm in the middle of their strip, which may be enough to upset the
step length. Region types SUGGESTED and EXCLUSIVE failed the same way in a
session of our own.
A region also keeps every other cell out at legalisation, including repair
buffers inside the matrices. We dropped regions.

fp-2 to fp-4: anchored registers
--------------------------------

``flow/adige_part/anchors.tcl`` (before global placement) fixes the key
and rank registers at chosen columns, spread over the strip's rows. Global
placement then draws each unit's logic to them. ``after_global_place.tcl``
makes them movable again before legalisation, so repair, the tree and the
scan chains treat them like every other register. The window zone is
centred on the data pins, with the inner matrix's zone west of it and the
outer one east. Each zone's width is its unit's share of the movable area.

- fp-2 (``e5fe51d``): keys on the window's edges (x 643.0 and 966.4 um), rank
  registers in the middle of their zones (513.6 and 1177.7 um). Routed with
  no overflow, but the matrices formed beyond their rank registers, so the
  keys still crossed 300 to 500 um of matrix.
- fp-3 (``4f2f7af``): each ring's keys and rank registers side by side in
  the middle of its zone (inner 473.6 and 553.6 um, outer 1137.7 and
  1217.7 um). The key wire fell by another 15%, and the total by 3%.
- fp-4 (``3bc3297``): keys in the middle of the zone, rank registers at its
  outer edge (384.2 and 1388.9 um). The inner matrix followed its rank
  registers into the west corner, away from its keys, and the global
  router's wire grew by 11% against fp-3.

fp-5 (``10a7037``) is fp-3's arrangement again, built by ``make part-grt``
in the flow's own build folder. It gave exactly fp-3's figures (the same
usage table, wirelength and slack), and ``make part-timing`` read +0.71 ns
in func and bist.

Global routing of fp-3::

    Metal2           51743         29368           56.76%             0 /  0 /  0
    Metal3           91361         58985           64.56%             0 /  0 /  0
    Metal4          126871         28920           22.79%             0 /  0 /  0
    Metal5          154041         62805           40.77%             0 /  0 /  0
    Total           424016        180078           42.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1711843 um

fp-5 routed
-----------

With time left, fp-5 went on through ``make part-final FLOW_THREADS=4``
(detailed route, fill, GDS; 19 min 41 s of detailed routing). The router
converged in five passes, and again after antenna repair::

    [INFO DRT-0199]   Number of violations = 5973.
    [INFO DRT-0199]   Number of violations = 1711.
    [INFO DRT-0199]   Number of violations = 1499.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.

It left 1,319,667 um of wire and 159,144 vias (route-4 had 1,295,960 um at
292 rows). We then ran ``signoff run signoff/adige_part.toml --only
parasitics,slack,electrical,routing,antenna``, which reads the kit's
Liberty 0.1.4::

    PASS  antenna      1 of 1 items passed, 24 s
    PASS  routing      6 of 6 items passed, 132 s
    FAIL  electrical   33 of 37 items passed, 155 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_window.g_gate[2].u_gate.u_cell/GATE 2.602 ns (at most 2.507), _32656_/Y 2.601 ns (at most 2.507)
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  slack        84 of 84 items passed, 155 s
    figures: wire_length_um=1.3197e+06 period_ns=10 setup_slack_ns=0.067827 hold_slack_ns=0.031023

Setup is met on 0.1.4 in every mode and corner (route-4 missed by 0.188 ns
on a key to rank path), but by less than the 0.1 ns we aimed at. The worst
path is ``fill_active`` to ``g_bank[1].u_sweep.read_time[3]``, from the
fill control near the ports to the east bank's sweep. Hold is worst on
``access_lanes[31]`` to ``u_bank3.u_macro/A_BM[56]`` (fast corner). The
flow's own final report read +0.21 ns, and global routing +0.03 ns, so the
global route figure was 0.04 ns low here, not 0.6 ns.

The slew miss is the enable of the window's third clock gate. A
``sg13g2_nor4_1`` at x = 528 um, beside the window's step registers, drives
the gate at x = 805 um. The step registers had followed the inner keys
west, while the clock gates sit between the two rings' keys.

Utilisation of the routed partition (``scripts/measure/utilisation.tcl`` on
``6_final.odb``) is 51.12%, within two points of 52%.

After fp-6 the branch's head (``efe478d``, fp-5's anchors with a comment
changed) was rebuilt by ``make part-final FLOW_THREADS=4`` in the flow's
build folder, and the same five sign-off groups gave the same figures and
the same slew miss.

fp-6: the window's pipeline registers at its centre
---------------------------------------------------

fp-6 (``e269f09``) also fixed the window's 48 pipeline registers (step,
rotation, event) at x = 804.7 um, next to its clock gates. The logic they
had held west of the window moved east, and the inner matrix spread over
the whole west end of the strip, on top of the port logic
(``partition_floorplan_fp6_units.png``). Global routing overflowed beside
the west pins, mostly on the vertical layers, and diverged. We stopped it
after 35 rounds::

    congestion-10.rpt   1,136 gcells over capacity, overflow 3,754 (510 horizontal, 3,244 vertical)
    congestion-20.rpt   1,472 gcells over capacity, overflow 3,843 (1,066 horizontal, 2,777 vertical)
    congestion-30.rpt   6,933 gcells over capacity, overflow 10,025

Setup after the tree was +0.01 ns and hold -0.05 ns, and the wire grew to
1,482,566 um, more than fp-base. The branch is back on fp-5's anchors
(``3d4464e``), and the slew miss stays open.

Results
-------

Slack is setup at the slow corner. Placed slack is ``placed_timing.tcl``
(the recipe of ``make part-timing``) on ``3_place.odb``, func and bist alike,
after the flow's setup repair. Clock tree slack is the flow's own, after its
repairs. Global route slack and hold are the last lines of
``5_1_grt.log``. Wire is the half-perimeter of every signal net at the clock
tree, and cells are at global route (clock tree for fp-base), by
``scripts/measure/utilisation.tcl``.

========= ========= ====== ====== ====== ====== ======== ============ =========== ==================
run       commit    placed tree   GRT    hold   overflow GRT rounds   wire (um)   cells (um2, util.)
========= ========= ====== ====== ====== ====== ======== ============ =========== ==================
fp-base   bab8f04   +0.01  0.00   n/a    n/a    6,558    stopped, 24  1,476,948   281,208 (51.86%)
fp-1a     d004ffd   failed in global placement (GPL-0305)
fp-1b     5d0adad   failed in global placement (GPL-0305)
fp-2      e5fe51d   +0.60  +0.27  +0.07  +0.08  0        4            1,198,001   276,676 (51.03%)
fp-3      4f2f7af   +0.71  +0.23  +0.03  +0.08  0        4            1,158,959   277,139 (51.11%)
fp-4      3bc3297   +1.24  0.00   +0.02  +0.08  0        3            1,315,327   276,979 (51.08%)
fp-5      10a7037   +0.71  +0.23  +0.03  +0.08  0        4            1,158,959   277,139 (51.11%)
fp-6      e269f09   -0.03  +0.01  n/a    n/a    3,843    stopped, 35  1,482,566   276,716 (51.04%)
========= ========= ====== ====== ====== ====== ======== ============ =========== ==================

The overflow of fp-base and fp-6 is the router's report after 20 rounds.
fp-base's hold after the tree was +0.01 ns, and fp-6's placed slack is the
flow's own (``3_5_place_dp.log``). The global router's own wirelength was
1,755,280 um in fp-2, 1,711,843 um in fp-3 and 1,896,494 um in fp-4.

Half-perimeter at the clock tree by the source of each net (through
buffers) and, for logic, by unit:

======================= ========= ========= ========= =========
nets                    fp-base   fp-2      fp-3      fp-4
======================= ========= ========= ========= =========
outer matrix logic      323,609   200,319   195,729   209,035
keys                    255,269   211,625   180,213   185,330
capture flops           190,180   136,056   130,013   116,324
inner matrix logic      150,990   128,865   114,054   119,490
window logic            135,923   153,505   173,637   196,713
other logic             145,967   137,396   131,671   144,416
all                     1,476,948 1,198,001 1,158,959 1,315,327
======================= ========= ========= ========= =========

The key to rank paths gained most. Route-4's miss on the kit's Liberty 0.1.4
was ``u_window.g_outer[7].value[6]`` to ``u_outer_rank.rank[23]``. On the
clock tree databases with placement parasitics (slow corner, func and bist
alike), the worst paths of the three groups were:

==================================== ======== ======== ======== ========
worst slack (ns)                     fp-base  fp-2     fp-3     fp-4
==================================== ======== ======== ======== ========
outer keys to outer ranks            +0.004   +1.085   +1.123   +1.168
inner keys to inner ranks            +1.651   +1.445   +1.746   +1.213
capture flops to keys                +1.396   +1.240   +1.409   +1.452
==================================== ======== ======== ======== ========

The worst path at global route was ``window_rotation[4]`` to
``u_window.g_inner[14].value[2]`` in fp-2, ``fill_active`` to
``g_bank[1].u_sweep.read_time[1]`` in fp-3 and ``u_queue.entry[84]`` in
fp-4.

Pictures
--------

``partition_floorplan_fp5_place.png`` is ``scripts/layout_png.py`` on
fp-5's placed database. ``partition_floorplan_fp*_units.png``
(``scripts/units_png.py``) show the cells by unit (window yellow, inner
matrix red, outer matrix magenta, sweep cyan, queue, slot and BIST green,
the rest grey, banks blue). ``partition_floorplan_fp*_congestion.png`` show
global routing. For fp-base and fp-6 it is the overflow of the router's
report after 20 rounds (horizontal red, vertical green). For the others it
is the share of each gcell's adjusted capacity in use, per direction (red
horizontal, green vertical, dark below 50%, full colour at 100%), drawn by
``scripts/congestion_png.py`` from the usage that the router stores in the
database. In fp-2 to fp-4 the fullest gcells lie inside the two matrices
(mostly vertical) and along the strip's top and bottom edges (horizontal),
where the capture flops' outputs run to the window and the access registers'
data and masks run out to the banks.

Open points
-----------

- fp-5 meets setup on the kit's Liberty 0.1.4 by 0.068 ns, short of the
  0.1 ns aimed at. Its worst paths run from the fill control near the ports
  to the east banks' sweeps, which no anchor places.
- fp-5 misses slew on one clock gate enable (2.602 ns against 2.507 ns).
  Moving the driving registers (fp-6) broke routing, so a repair of the
  net itself (a stronger driver or a buffer) is the likelier fix.
- DRC, LVS and the other sign-off groups were not run on fp-5.
- In every anchored run the matrices settle on the outer side of their
  anchors, towards the strip's ends. We did not try to hold them tighter.
- Placed utilisation is 46.9%, and 51% after the clock tree with its hold
  buffers and repairs. ``scripts/check_floorplan.tcl`` on fp-3's placed
  database passes every target but utilisation, which it holds at 52 +- 3
  points before the tree, and which stays OPEN through its pending row.
