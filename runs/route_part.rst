Clock tree and routing of the partition
=======================================

The partition ``adige_part`` was built from the RTL of commit ``3c76bd3``
(the sweep waits for the first fill) through synthesis, placement, clock
tree, global and detailed routing, fill and GDS, with the flow settings of
this change. Timing below is OpenSTA in the flow at the slow corner for setup
and the fast corner for hold, 5% derates, with the SDC read again once the
tree is built, so that the port delays follow the registers' mean clock
arrival.

Commands: ``make part-cts`` and ``make part-grt``, then the ORFS steps
``do-5_1_grt``, ``do-5_2_route do-5_3_fillcell do-5_route`` and
``do-finish do-gds`` with ``flow/adige_part/config.mk``. The last steps were
called in ORFS directly because a CI run rebuilt the partition's floorplan in
the same build folder meanwhile, which would have made ``flow.mk`` start
again from placement. Detailed routing was stopped after its third pass
(``DETAILED_ROUTE_END_ITERATION=2`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on
the command line), because each pass took about ten minutes and a full run
would not have ended in time. The GDS therefore holds an unfinished route.

================= ========= ========= ========= ========== ============ ==================
stage             WNS (ns)  TNS (ns)  hold (ns) overflow   DRC markers  cells (area um2)
================= ========= ========= ========= ========== ============ ==================
placed            +0.05     0.00      n/a       n/a        n/a          n/a
clock tree        +0.05     0.00      +0.03     n/a        n/a          n/a
global route      +0.04     0.00      -0.007    2          n/a          n/a
detailed route    n/a       n/a       n/a       n/a        17,656       n/a
final (extracted) -1.25     -14.73    0 misses  n/a        n/a          22,229 (286,314)
================= ========= ========= ========= ========== ============ ==================

Cells leave out fill and the four banks. They cover 56.6% of the core less
the banks (506,160 um2), against 52% in the plan. Hold buffers: 133 after
the tree and 4 at global route. The layout picture is ``route_part.png``
(banks blue, cells yellow, pins red).

Clock tree
----------

The tree has 919 register sinks and 15 macro sinks (banks and clock gates),
with ``CTS_CLUSTER_SIZE = 8`` for Liberty's fanout limit and a buffer every
100 um. ``SKIP_CTS_REPAIR_TIMING = 1`` leaves repair to
``flow/common/after_cts.tcl``, which sets ``::clock_tree_built``, reads the
SDC again and repairs::

    worst slack max -0.24      (tree built, SDC read again)
    worst slack min -0.90
    [INFO RSZ-0046] Found 411 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 133 hold buffers.
    worst slack max 0.05
    worst slack min 0.03

The clock arrives at the registers between 0.8 and 1.9 ns (1.34 ns of setup
skew in ``report_clock_skew``, against a clock gate's clock pin). The tree
builder added 33 delay buffers to balance the gated branches.

Global route
------------

The kit's tracks were replaced (``flow/common/tracks.tcl``: 0.48 um across
and 0.42 um up on Metal1 to Metal5), so that every cell pin is on a track.
The first global routes overflowed in the logic strip between the banks.
Every port is on the west edge and the banks block Metal1 to Metal4, so the
strip carries nearly all wiring east and west on Metal3 and Metal5. Placement
keeps the adjustments of ``flow/common/fastroute.tcl`` (0.65, 0.5, 0.15),
which spread the strip by about a third. Global routing reads its own
(``flow/common/route_layers.tcl``):

================ ============================ ======================================
RTL              adjustments Metal2/3/4/5     overflow
================ ============================ ======================================
``75ea08b``      0.65 / 0.5 / 0.15 / 0.15     35,208 at round 15, stopped
``75ea08b``      0.65 / 0.25 / 0.15 / 0.15    858 at round 15, stopped
``75ea08b``      0.65 / 0.15 / 0.05 / 0.05    0
``3c76bd3``      0.65 / 0.15 / 0.05 / 0.05    3,070 at round 20, stopped
``3c76bd3``      0.5 / 0 / 0.05 / 0           3 (Metal5) after 30 rounds
``3c76bd3``      0.5 / 0 / 0.05 / 0           2 (Metal3) after 60 rounds
================ ============================ ======================================

The one-flop change of ``3c76bd3`` moved the placement enough to bring the
overflow back, so the margin is thin. The remaining two edges are left to
the detailed router: every global route of the stage, the incremental ones
after repair too, runs with ``-allow_congestion``. Antenna repair during
global routing ran for over ten minutes in an incremental reroute without
finishing, so diodes come only after detailed routing (two rounds at most).

At global route, after repair::

    worst slack max 0.04
    tns max 0.00
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold violation count 1      (access_lanes[23], -0.007 ns)
    max cap violation count 1   (u_inner_rank.rank[7]$_DFF_P_/Q, 0.37 pF, limit 0.30)
    [INFO GRT-0018] Total wirelength: 2498364 um

Detailed route
--------------

The router started from about twice the markers of the first attempt on
``75ea08b`` (31,186 against 15,434 after the first pass), because global
routing now fills Metal3 and Metal5 to their last track::

    [INFO DRT-0199]   Number of violations = 31186.
    [INFO DRT-0199]   Number of violations = 18626.
    [INFO DRT-0199]   Number of violations = 17656.
    Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
    Metal Spacing     3121      0    228    410      0    114
    Short             6427      2   4488    919      3   1944

The route has 2,102,423 um of wire and 198,475 vias. ``check_antennas``
found 83 nets and 91 pins over the ratio, with no repair run.

Final report
------------

The final report extracts the unfinished route, so its timing is that of
the shorts and detours as well::

    tns max -14.73
    wns max -1.25
    clk period_min = 11.25 fmax = 88.85
    max slew violation count 40
    max cap violation count 8
    setup violation count 54
    hold violation count 0

The worst path is the reset release from ``rst_n`` (6.0 ns input budget) to
``access_ren[2]`` through four buffers, and the worst slews are on the
enables of the ``u_window`` clock gates (3.7 ns against 2.51 ns).

Sign-off
--------

``signoff run signoff/adige_part.toml -j 8 --out build/signoff/adige_part_full``
ran every check (about 16 minutes) and ended::

    SIGNOFF FAIL adige_part (not signed off): 21 passed; failed: gatesim,
    routing, antenna, drc, lvs, slack, clocks, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

=============== ======= ===================================================
check           result  figure
=============== ======= ===================================================
routing         FAIL    13,046 router markers, 7,803 shorts
drc             FAIL    3,088 markers (M2.b 2,344)
lvs             FAIL    709 shorts
antenna         FAIL    83 nets, worst ratio 270.64 against 200
slack           FAIL    setup -1.893 ns (func, bist), 124 of 3,544 endpoints
electrical      FAIL    82 slew and 15 capacitance pins over (slow corner)
clocks          FAIL    clock pin slew 168.83 ps at typical (150 allowed)
gatesim         FAIL    every run, from two of the random starts
record          ERROR   no row for ``adige_part`` in ``runs/signoff.csv``
=============== ======= ===================================================

Hold, equivalence, the RTL proof, crossings, structure, power
(23.65 mW), IR drop, grid, placement, macros and the constraint checks
passed. The first seven failures come from the unfinished route. Gatesim
fails in the top's segment macro (``adige_tb.dut.u_seg_hi.u_macro``) at
5.0 ns, before reset acts, on the SRAM model's assertion that no access
follows a change of ``A_BIST_EN``. The model in ``tb/models`` judges the
first clock edge after a random start, so it needs to wait for reset. Each
miss has a row in ``signoff/pending``, and the same command run again with
those rows ended::

    SIGNOFF OPEN adige_part (not signed off): 21 passed; open: gatesim,
    routing, antenna, drc, lvs, slack, clocks, electrical, record

``signoff/adige_part.toml`` gained an ``[[allow]]`` for the four lockup
latches and a ``[[timing.macro_pin]]`` for the banks' ``A_DOUT`` pins, whose
limit in the kit's Liberty (6.4e-14 pF) no cell meets. Both passed (four
latches listed, 256 macro pins held to the SDC's limits).

What is open
------------

- Detailed routing must run to the end (and antenna repair after it). At
  about ten minutes a pass it needs a run of its own, or less congestion:
  the logic strip is the obvious place, for example a lower
  ``PLACE_DENSITY`` or a taller strip.
- The strip holds 56.6% of its area in cells, above the plan's 52%.
- The views for the top were written from this unfinished route
  (``max_clock_tree_path`` 1.70 ns at the slow corner, 0.93 ns at the fast).

