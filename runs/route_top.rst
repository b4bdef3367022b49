Clock tree and routing of the top
=================================

The top ``adige_top`` was taken through the clock tree twice and into global
routing once, where it stopped. The tree settings and global routing were
worked out on a first placement made on views of the placed partition. Once
the partition was routed, its views were written again from
``6_final.odb`` and its SPEF, and the top was synthesised, placed and given
its tree again on them. Every figure below is OpenSTA in the flow, slow
corner for setup and fast for hold, placement parasitics, with the SDC read
again after the tree (``flow/common/after_cts.tcl``). The stages were run as
ORFS steps (``clean_synth synth``, ``do-floorplan``, ``do-place``, ``do-cts``
and ``do-5_1_grt`` with ``flow/adige_top/config.mk``), and a few tree settings
were tried in scratch sessions on the first placement.

================================== ================ ================ =======
stage                              placed partition routed partition status
                                   views            views
================================== ================ ================ =======
placement, WNS                     -0.05 ns         -0.56 ns         done
tree before repair, setup / hold   -3.09 / -2.60 ns -3.17 / -2.47 ns done
tree after repair, setup / hold    -3.47 / -1.00 ns -4.12 / -0.58 ns done
hold buffers                       20               6
clk setup skew                     3.78 ns          3.14 ns
global route                       overflow 170,285 not run          failed
detailed route, GDS                not run          not run
sign-off                           not run          not run
================================== ================ ================ =======

Placement has 3,638 scan flops in 16 chains with 6 lockup latches. The
routed partition's views give its clock pin an insertion delay of 1.70 ns
at the slow corner (1.32 ns in the placed view) and 0.93 ns at the fast.

Clock tree
----------

The first tree stopped in the stage's own legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  clkbuf_1_0_4_clk
    [ERROR DPL-0036] Detailed placement failed.

The H-tree puts some of its ``sg13g2_buf_16`` (12 um wide) over the
partitions. The vertical channel has rows only 10.24 um wide between the
keep-outs, so the nearest site that takes such a buffer is in the central
channel, up to 660 um away. ``flow/adige_top/before_cts.tcl`` now gives every
legalisation of the stage a reach of 1000 um. ``-obstruction_aware`` is
obsolete in this OpenROAD (CTS-0128) and changed nothing.

The tree builder puts the four partitions and the two segment macros on a
macro tree of their own, and balances it against the register tree with the
insertion delay of the partition views (``max_clock_tree_path``, 1.32 ns in
the placed view). That balancing went wrong. The settings we tried, before
repair:

================================== ============ ============ ========= =========
tree settings                      delay        clk setup    WNS (ns)  hold (ns)
                                   buffers      skew (ns)
================================== ============ ============ ========= =========
buffers every 100 um (first)       405          7.76         -11.19    -6.68
100 um, ``-delay_buffer_derate 0`` 405          7.76         -11.19    -6.68
100 um, ``-no_insertion_delay``    0            3.63         -4.10     -2.41
300 um                             408          7.75         -10.88    -6.80
300 um, ``-no_insertion_delay``    0            3.78         -3.09     -2.60
partition pins joined by hand      0            n/a          -23.67    -27.59
================================== ============ ============ ========= =========

The flow keeps the fifth row (``CTS_ARGS`` in the top's settings). At 300 um
the register tree, which spans the die, has 11 to 12 levels against 21 to 22.
Without balancing, the partitions' clock pins are reached late::

    Clock clk
       6.26 source latency u_part2/clk ^
      -2.57 target latency u_merge/near_valid[2]$_DFF_PN0_/CLK ^

In the last row the partition pins were taken off the tree and joined to a
net of the register tree after it. The west partitions have no net of the
clk tree near their pins (the nearest drivers were about 4 mm away), so the
new wires made it far worse, and the script was dropped. A balanced top
needs a trunk of its own along the central channel with taps at the four
partition pins, as the plan has it.

On the first placement, repair after the tree left 133 setup endpoints (WNS
-0.85 ns) and 20 hold buffers that did not close hold (``RSZ-0064``, worst
``u_part2/scan_in[2]``). The legalisation after repair moved cells up to
616 um and added 5% of wire length, which took WNS to -3.47 ns. On the
routed views the same happened (36 endpoints left at -1.64 ns, then -4.12 ns
after legalisation, worst hold ``u_part2/scan_in[3]``). The worst paths are the reset
release into the partitions (``rst_n`` through the test-mode bypass to
``u_part0/rst_n``) and the merge into the order queue's clock gates.

Global route
------------

``flow/adige_top/partition_antennas.tcl`` placed 310 diodes beside the
partition inputs and the gates that the partitions drive. Global routing
then overflowed::

    congestion-10.rpt  horizontal 7,443   vertical 107,927
    congestion-30.rpt  horizontal 98      vertical 170,588
    congestion-50.rpt  horizontal 2,106   vertical 170,285

Of the vertical overflow, 158,646 lies over the two segment macros, where
the capacity is 0 (their LEF obstructs Metal1 to Metal4). The macros span
784 um of the 825 um east strip, so the strip's logic north and south of
them, and the long haul to the partitions, can only cross through the
10 um left between the keep-outs and the strip's edges. The floorplan needs
a change here (macros turned or moved to one edge of the strip), which was
not made. Each round took about a minute, so ``GLOBAL_ROUTE_ARGS`` now gives
the top ten rounds.

The router also warned 148 times that no track passes through a pin of
``u_part0`` or ``u_part1`` (DRT-0419). The upper partitions stand 1070.68 um
up, and the 40 um central channel is not a multiple of the 0.42 um Metal3
pitch, so their pins fall between tracks. A channel of 40.32 um would keep
them on the grid.

Not run
-------

- Detailed routing, fill, GDS and the final report.
- ``signoff run signoff/adige_top.toml``, which needs ``6_final.odb`` and
  ``6_final.gds``.
- Global routing on the routed partition's views. The overflow lies over
  the segment macros, which the views do not change.
- The top's antenna check with the stricter deck of the kit notes.

No layout picture of a routed top exists. ``runs/adige_top_place.png`` shows
the placed top.
