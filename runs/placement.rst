Placement of both levels
========================

Both levels were taken through detailed placement with the flow of commit
``75ea08b`` (``make part-place part-views top-place part-timing top-timing
check-floorplan``, 5 min 23 s on 8 threads). Timing below is OpenSTA on the
placed database with placement parasitics, slow corner, 5% derates and 3%
setup uncertainty, scan flops and clock gates in, ideal clocks.

place-1: the top misses by 0.84 ns
----------------------------------

The first top placement read::

    mode func, slow corner, placement parasitics
    tns max -2.32
    wns max -0.84

The worst paths all started at ``u_reg_file/slice_applied`` and ended in the
ingress (``in_break`` -0.84 ns, ``in_use_base`` -0.74 ns, ``base_catch_up``
-0.66 ns). The register file sits in the east strip and the ingress in the
west strip, and 3.7 ns of the path was the wire across the die into the
same-cycle time decision. The ingress now keeps its own registered copy of
``SLICE`` and ``TICK_CYCLES``, and holds ``ev_in_ready`` low for the one cycle
in which the copy of a new ``SLICE`` settles (the sequencer applies it only
with the ingress empty, so no event sees the old and the new value).

place-2
-------

============== ============= ============= ============== ============
level          WNS func (ns) WNS bist (ns) placed cells   utilisation
============== ============= ============= ============== ============
``adige_part`` +0.23         +0.23         21,180         51.1%
``adige_top``  -0.02         -0.02         19,863         n/a
============== ============= ============= ============== ============

The top's worst endpoints are now ``u_segment/release_held[31]`` (-0.02 ns)
and ``u_order_queue/head[14]`` (-0.01 ns), both inside the east strip. Both
levels are within the 0.5 ns allowed at this stage.

The floorplan check (``scripts/check_floorplan.tcl``) passed on both placed
databases: partition utilisation 51.1% (52 +- 3 points before the tree),
die and core as set, signal layers Metal2 to Metal5, supply pins on
TopMetal1 (partition), aspect ratio 2.02, central channel 40 um, vertical
channel 30.24 um, orientations R0, MY, MX, R180, keep-outs clear, five
TopMetal2 taps per rail alternating north and south, and 16 chains of 559 to
561 flops, each ending 16 to 28 um from its ``scan_out`` pin. Its bad case
(``tests/cases/floorplan_bad.mk``) fails with seven misses.

Not run yet: clock tree, routing, hold, IR drop, antennas, TM2.bR spacing and
sign-off timing. The partition's die came out at 1609.44 x 1005.48 um rather
than the first estimate of 1610 x 1180 um, because the measured cell area was
about 0.59 of the estimate (the plan, section "Floorplan", gives the
derivation).
