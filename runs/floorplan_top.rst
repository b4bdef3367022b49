Floorplan and clock tree of the top
===================================

Two runs took the top ``adige_top`` through detailed routing and the flow's
final report on the partition of 292 rows (1609.44 x 1126.44 um). They move
the segment macros to the edges of the east strip, replace the stock clock
tree with a trunk of our own, and route globally with no overflow. The RTL is
that of ``671833a`` (last changed in ``3c76bd3``).

- floorplan-1 ran on views that we wrote with ``flow/adige_part/views.tcl``
  from the globally routed partition, with a SPEF estimated from its global
  routes, because the routed partition did not exist yet. Its tree was
  balanced at the slow corner alone.
- floorplan-2 ran from placement on the views of the routed partition
  (``6_final``), whose LEF is the same. Their clock tree path is 1.155 to
  1.405 ns at the slow corner and 0.560 to 0.718 ns at the fast corner,
  against 1.386 to 1.635 ns and 0.733 to 0.907 ns in the estimated views.
  Its tree was balanced on the mean of both corners.

The stages were run as ORFS steps with ``flow/adige_top/config.mk``
(``clean_synth synth``, ``do-floorplan``, ``do-place``, ``do-cts``,
``do-5_1_grt``, ``do-5_2_route``, ``do-5_3_fillcell do-5_route``,
``do-finish``) on 4 threads, with ``flow/common``, the SDC and the power
grid (five TopMetal2 taps per rail, ``flow/adige_top/taps.tcl``) as committed
in ``671833a``, and without a ``POST_GLOBAL_ROUTE_TCL``. Timing is OpenSTA in the flow SDC, slow corner for setup and fast
for hold, with placement parasitics up to the tree, global-route parasitics at
global route, and the final report's extracted SPEF (read once for both
corners) after detailed routing.

Floorplan
---------

The die is 4324.32 x 2343.18 um (aspect 1.85), derived in the plan (section
"Top"). The segment macros now stand against the north and south edges of
the east strip, pins facing its logic, and the strip's west side is left open
for 100.32 um from edge to edge. The register port and the east strip's test
pins moved into that opening, and ``ev_out_*`` and ``seg_out_*`` to the east
edge between the macros. The scan_out pins are packed in chain order at the
west end of the south opening.

The central channel is 39.90 um (95 Metal3 tracks), so the upper partitions
stand at 1191.54 um. All 304 connected partition signal pins lie on the
0.42 um Metal3 grid (checked on the placed database of floorplan-1). A
channel of 40.32 um would also keep them on the grid, but breaks the limit of
40 um.

``scripts/check_floorplan.tcl`` passes on the placed databases of both runs,
with the partition's own placed database for the chains (floorplan-1)::

    PASS  die            aspect ratio 1.85, 1.8 to 2.2
    PASS  channels       central channel 39.90 um, at most 40
    PASS  orientation    u_seg_hi R0 over u_seg_lo MX, in the east strip
    PASS  pins           325 signal pins, misplaced:
    PASS  chains         chain lengths 559 to 561 flops, within 2%
    floorplan check of adige_top: every target holds

Clock tree
----------

The trunk, its branches and the grouping of the top's sinks are described in
the plan (section "Clock"). The tree builder built only the trees below the
heads and the clock gates::

    [INFO FLW-0192] clk trunk: sinks 1362 east, 294 west, 1 east_wide, 44 east_gated; 6 stages a leg, 3 a partition branch
    [INFO FLW-0196] 14 delay stages balance the top against the partition views    (floorplan-1)
    [INFO FLW-0196] 12 delay stages balance the top against the partition views    (floorplan-2)

The first tries, on floorplan-1's placement, went wrong in two ways:

- With one head for every sink on a side, the tree builder took the clock
  gates and the segment macros for macros, built them a tree of their own and
  tried to balance it against the flops without arrivals (``CTS-0179``, "No
  paths found for pin", over 1,000 times). The gated flops then spread over 0.92 ns. One gate
  (``u_segment/u_release_gate``, 133 flops) came 0.6 ns after the others
  because its flops need a third level. Each group now has its own head.
- A delay cell (``sg13g2_dlygate4sd3_1``, 0.67 ns at the slow corner) moved
  the east flops by 1.0 ns where 0.1 ns was missing. Buffers are used now
  (``sg13g2_buf_4``, 0.13 ns), and the last stage takes whichever of
  ``sg13g2_buf_4``, ``_2`` and ``_1`` lands closest.

Balanced at the slow corner, both kinds of cell left the west flops about
0.27 ns early at the fast corner. Measured on one stage, late at the slow
corner against early at the fast, a delay cell gives 0.672 and 0.267 ns (2.5
times) and ``sg13g2_buf_4`` 0.147 and 0.057 ns (2.6 times), while the
partition view's clock tree path is only 1.8 times longer at the slow corner.
After routing, floorplan-1's top flops came 0.23 ns before the partitions'
flops at the fast corner, and ``u_part2/scan_in[3]`` missed hold by 0.02 ns.
floorplan-2 therefore balances on the mean of the two corners. On the west
side it stopped at +0.075 ns slow and -0.128 ns fast.

The spread over the hierarchy counts the top's flops and each partition's
flops (pin arrival plus the view's clock tree path). floorplan-2 at global
route::

    clock slow u_part0: pin 2.549, flops 3.704 to 3.954 ns
    clock slow u_part1: pin 2.731, flops 3.886 to 4.136 ns
    clock slow top east: 1362 flops, 3.798 to 4.098 ns
    clock slow top west: 294 flops, 3.961 to 4.105 ns
    clock slow top east_gated: 1784 flops, 3.823 to 4.103 ns
    clock slow top east_wide: 133 flops, 3.925 to 4.011 ns
    clock slow spread over the hierarchy: 0.434 ns (3.704 to 4.137)
    clock fast spread over the hierarchy: 0.320 ns (1.654 to 1.974)

The far pair's pins come 0.18 ns after the near pair's, because the balance
put one trunk buffer before each of them for the east strip's gated flops.

``report_clock_skew`` still reads about 2 ns for ``clk``, because it takes the
partitions' clock pins for flops and leaves out their 1.2 to 1.6 ns inside.

Global route
------------

The first global route, with the ten rounds of the old settings, ended with
an overflow of 221, all of it horizontal and all at the west mouth of the
central channel (x 158 to 240 um). 139 nets have pins both west of
x = 250 um and east of x = 1,000 um, against 127 horizontal tracks in the
channel after the adjustments (47 on Metal3, 80 on Metal5), and the router
detoured a few of them over the partitions' corners. We tried a region
adjustment of 0.15 on Metal3 over the channel in a session of our own
(without the flow's pin access step). The router applies it on top of the
layer's 0.5, not in its place, so it took capacity away (Metal3 fell from
446,598 to 438,447) and the overflow rose to 491. It was dropped. With 30
rounds allowed, the router cleared the overflow in 21 rounds on floorplan-1
and in 23 on floorplan-2. The incremental routes after the repairs at global
route wrote no congestion report. floorplan-1::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          255738         71741           28.05%             0 /  0 /  0
    Metal3          446598        123822           27.73%             0 /  0 /  0
    Metal4          631006        104514           16.56%             0 /  0 /  0
    Metal5          756541         74583            9.86%             0 /  0 /  0
    Total          2089883        374660           17.93%             0 /  0 /  0

Results
-------

================================ ================= ====================== ======================
figure                           route-1           floorplan-1            floorplan-2
================================ ================= ====================== ======================
partition height, views (um)     1005.48, routed   1126.44, estimated     1126.44, routed
die (um)                         4244.16 x 2101.36 4324.32 x 2343.18      4324.32 x 2343.18
placement WNS (ns)               -0.56             -0.49                  -0.50
tree, WNS after repair (ns)      -4.12             -1.40                  -1.55
tree, hold after repair (ns)     -0.58             +0.03                  +0.03
hold buffers after the tree      6                 231 (3,772 um2)        219 (3,576 um2)
hold buffers at global route     not run           285 (4,654 um2, 1.0%)  246 (4,017 um2, 0.9%)
delay stages in the clk tree     0                 14                     12
clk spread, global route (ns)    not measured      0.375 slow, 0.419 fast 0.434 slow, 0.320 fast
global route overflow            170,285           0                      0
global route WNS / TNS (ns)      not run           -2.08 / -112.67        -6.70 / -251.32
global route hold (ns)           not run           +0.03                  +0.03
routed, extracted WNS / TNS (ns) not run           -1.00 / -2.03          -6.01 / -208.12
routed, extracted hold (ns)      not run           -0.02                  -0.00
routed, clk spread (ns)          not run           0.417 slow, 0.411 fast 0.440 slow, 0.297 fast
================================ ================= ====================== ======================

The top has 21,664 cells and 440,184 um2 after the tree on floorplan-1, and
22,116 cells and 445,686 um2 at global route, the 310 partition diodes
included (22,118 cells and 444,452 um2 on floorplan-2).

The setup misses at global route are not in the clock tree. On floorplan-1
they were these, and only the second was left once the routes were
extracted:

- ``u_reg_file/xfer_rdata[9]`` (-2.08 ns). ``T`` is read from the ingress
  across the die in the same cycle. A ``nand2_2`` in the ingress drives
  0.87 pF, and the repeater after it takes 5.31 ns. The repair at global
  route left that net unbuffered.
- ``u_ingress/in_break`` (-1.75 ns), from ``ev_in_data`` through the time
  decision. The path takes 6.2 ns from the pin, and 4.5 ns are left after
  the input delay, the uncertainty, the setup time and the capture clock,
  which arrives 0.36 ns before the mean that the input delay counts from.
  Extracted, it misses by 1.00 ns, and ``u_ingress/base_catch_up`` (-0.56 ns)
  and ``u_ingress/in_use_base`` (-0.47 ns) are the only other misses.
- ``rst_n`` into the ingress under the reset's ``set_max_delay`` (-0.59 ns).
  The placer put the pin's input buffer and the core reset synchroniser at
  the north end of the east strip's open side (about 3,430 um, 2,130 um),
  so the reset crosses the die from the west edge and comes back. After the
  tree, one such path (to ``u_reg_port.u_ack_sync``, -1.40 ns) ran through
  34 ``rebuffer`` cells of repair in series.

On floorplan-2 the worst is the same kind as the first: a ``nor4_2`` in the
ingress drives 0.67 pF towards ``u_control`` with a slew of 8.7 ns, and
``u_control/bist_status[6]`` misses by 6.70 ns at global route.

Hold at the partition ports is met at global route. On floorplan-1 the worst
was ``u_part2/scan_in[3]`` at +0.07 ns, and extracted, the same pin missed by
0.02 ns (and ``u_segment/u_corner_queue/head[16]`` by 0.01 ns), because the
top's flops arrived 0.23 ns before the partitions' flops at the fast corner
(1.208 to 1.383 ns against 1.440 to 1.620 ns). On floorplan-2, balanced on
both corners, the same pin has +0.15 ns at global route and no other
partition input is below +0.18 ns.

Of the 75 TopMetal2 shapes in floorplan-1's database at global route, the
widest is 5.0 um (the supply taps), so TM2.bR applies to none of them. DRC
has not checked this.

Detailed route
--------------

On floorplan-1, detailed routing (``do-5_2_route``) took 39 minutes on 4
threads and ended with no violation in the router's own checks, 2,698,308 um
of wire and 153,989 vias. The check after the first route found 203 antenna
violations. The first round of diodes left 5 and the second 3. Their Metal2
area ratios, against a limit of 200::

    mem_din[118]                                  436.52
    clknet_5_25_0_u_segment/release_clk           325.43
    clknet_5_13_0_u_segment/release_clk           279.51

``mem_din[118]`` runs from the segment logic to ``u_seg_hi`` at the north
edge, and the other two are leaves of the release gate's tree. In the reroute
after the first round, one worker spent about 17 minutes on a single tile.

On floorplan-2, detailed routing took 37 minutes and also ended with no
violation in the router's own checks, 2,739,317 um of wire and 154,547 vias.
The antenna check found 189 violations after the first route, 5 after the
first round of diodes and 2 after the second: ``net2384`` (Metal2 ratio
212.71, into ``u_segment/grown[118]``) and ``res_credit[3]`` (291.44, into
``u_merge/credit_east[2]``), both on scan inputs.

Extracted, floorplan-2 misses setup by 6.01 ns (TNS -208.12 ns) on the
``u_control/bist_status`` bits, behind the same ``nor4_2`` that drives
0.67 pF unbuffered. Hold misses by under 5 ps at ``u_ingress/skid_word[12]``
and ``[29]``, and the partition inputs keep +0.05 ns at least
(``u_part2/scan_in[3]``). The spread over the hierarchy is 0.440 ns at the
slow corner and 0.297 ns at the fast corner::

    clock slow u_part0: pin 1.764, flops 2.918 to 3.168 ns
    clock slow u_part1: pin 1.879, flops 3.034 to 3.284 ns
    clock slow top east: 1362 flops, 2.953 to 3.185 ns
    clock slow top west: 294 flops, 3.225 to 3.358 ns
    clock slow top east_gated: 1784 flops, 2.928 to 3.197 ns
    clock slow spread over the hierarchy: 0.440 ns (2.918 to 3.358)
    clock fast spread over the hierarchy: 0.297 ns (1.166 to 1.463)

Not run or not checked
----------------------

- GDS, which waits for the flow's merge with the partition's GDS, and
  ``signoff run signoff/adige_top.toml``.
- The spread in the sign-off modes, and with a SPEF per corner. The flow SDC
  times ``scan_en`` at the functional period, so its misses at the
  partitions (-0.58 ns after the tree on floorplan-1) do not occur in any
  sign-off mode.
- The partition's views rest on its own extraction, and the top's spread on
  the views' clock tree path. Flat timing across the two levels was not run.

Next
----

- Buffer the long nets that repair at global route leaves behind (the read
  of ``T`` into the register file, the ingress into ``u_control``), or
  register them.
- Keep ``rst_n``'s input buffer and the core reset synchroniser near the
  middle of the die (a region like the ingress band), so the reset is
  spread from there.
- Take the ``rebuffer`` chains out after repair, as on the partition.
- Repair the remaining antennas (a third round, or diodes placed by hand).
