Closing the top: test clocks, crossings and the ECO stage
========================================================

The top-3 sign-off run (``route_top2.rst``) left setup, hold, crossing,
antenna and electrical misses. This record follows the runs that took them
on: top-4 and top-5 from synthesis with ``make top-final``, and the ECO stage
on the routed top (``make top-eco``, ``flow/adige_top/eco.tcl``). Timing
marked sign-off comes from ``signoff run --only slack,electrical`` on the
layout named; the rest is from the flow's own logs.

What top-3 showed
-----------------

- Shift and capture missed hold by up to 2.67 ns from ``reg_clk`` to
  ``clk`` (``u_reg_port.xfer_req`` to ``u_reg_file/u_req_sync.meta``). The
  plan's clocks-and-modes table has the tester drive both clocks in phase
  in those modes, but ``reg_clk``'s tree reached its flops at 0.3 ns at the
  slow corner and ``clk``'s reached the top's flops at 3.5 to 4.0 ns.
- ``signoff run --only crossings`` (after the entries of ``4065520``) found
  ``u_port_core_reset.meta`` feeding a lockup latch: a scan chain left the
  synchroniser's first stage for the other clock.
- The reg_clk root buffer drove 16 sinks; six signal nets drove 9 to 16
  (the SDC set no fanout limit, so the flow's repair did not see Liberty's).
- Two segment-macro ``A_BIST_BM`` inputs had 0.53 ns of slew at typical:
  one tie cell in the north of the east strip fed both macros' bit masks.
- Setup at sign-off was 0.44 ns below the flow's own report on a wire-heavy
  path (``u_merge`` to ``u_order_queue/head``): the flow extracts nominal RC,
  sign-off the slow corner with maximum RC.
- The own skew check reported 1.150 ns at slow, but its lowest pin was a
  segment macro's clock pin, which its report listed as not judged. Over
  flops and latches only (``ca7f136``) the top-3 layout gives 0.584 ns late
  and 0.533 ns early at slow, 0.298 and 0.261 ns at fast.

top-4: reg_clk overshoot
------------------------

``cf860d9``'s first form of the reg_clk balance took one stage's delay
(0.05 ns) as the step and inserted 48 trunk buffers at once. The chain's
stages grow slower with its slew, so reg_clk ended +1.205 ns (slow) and
+0.214 ns (fast) after the top's clk flops. The run was stopped in detailed
routing, and the balance rewritten as secant steps.

top-5: balanced test clocks
---------------------------

top-5 (``cf860d9``) from synthesis. The tree stage reports::

    reg_clk flops -3.505 ns slow and -1.674 ns fast from the top's clk flops
    reg_clk flops +1.599 ns slow and +0.372 ns fast from the top's clk flops
    reg_clk flops +0.218 ns slow and -0.182 ns fast from the top's clk flops
    38 trunk buffers ahead of the reg_clk tree, +0.018 ns left
    clock slow spread over the hierarchy: 0.435 ns (3.688 to 4.123)
    clock fast spread over the hierarchy: 0.243 ns (1.739 to 1.982)

A buffer chain slows 2.5 times from the fast to the slow corner, the clk
tree 2.1 times, so equal weights leave about 0.2 ns each way. Global routing
ended with no overflow (Metal2 30.8%, Metal3 28.8%, Metal4 18.3%, Metal5
10.4%), detailed routing with 0 violations after two antenna rounds (366 and
12 diodes, 2 nets left), and the flow's report with +0.04 ns of setup, 6
hold, 5 slew and 16 fanout misses. ``signoff run --only crossings`` passed
every entry.

Sign-off's slack check on top-5 (``-D variant=base``)::

    setup   +0.311 ns, every mode and corner
    hold    func -0.054 ns (u_segment/mem_din[19] to release_held[11] SCD, 25 endpoints at slow)
            shift and capture -0.196 ns (u_reg_file/xfer_rdata[0] to u_reg_port.reg_rdata[0], 26 at slow)
    removal shift and capture -0.040 ns at fast (reg_rst_n to u_port_reset.synced)

The remaining hold misses in shift and capture are the 0.2 ns that the
balance leaves.

A sign-off path that only the flow's mode had
---------------------------------------------

At the tree stage the flow read -1.93 ns: ``rst_n`` to the acknowledge
synchroniser's reset passed 40 ``rebuffer`` cells of ``buf_1``, which
``repair_timing`` had strung with the new 0.4 ns setup margin, and the flow's
mode, with the test mode free, held the reset synchronisers' bypass to every
flop to ``rst_n``'s functional 10 ns bound. No sign-off mode has that path:
func holds the test mode at 0, and the scan modes time it at 20 and 40 ns.
The ECO stage removes such chains and repairs setup in the functional mode.

The ECO stage
-------------

``eco.tcl`` repairs the routed top on sign-off's own parasitics (the flow's
extraction is nominal): setup in func, hold in a view with scan and BIST
enables free and the register handshake's and the reset pins' hold checks of
the scan modes, tie cells split per load, rebuffer chains removed, drivers
left over their limits upsized or buffered, then incremental routing and
antenna repair. On the top-3 layout a trial went from -0.119/-0.058 ns to
+0.076/+0.050 ns before routing and routed with 0 violations.

The runs of the stage, all from top-5:

eco-6, eco-7 (one round)
  Hold met everywhere at sign-off (+0.033 and +0.026 ns), but setup fell to
  -1.97 and -1.82 ns and 14 to 15 capacitance pins went over.
  ``repair_design`` had added ``buf_1`` fanout and wire buffers, for the new
  fanout limit and for long nets, estimated where it put them; legalising
  moved cells up to 557 um (every other cell locked in eco-6, free in
  eco-7), and after routing ``fanout6885`` to ``fanout6891`` drove up to
  220 fF at 1.1 ns of slew on ``u_segment/forward_hit`` to ``mem_din``, and
  ``wire6899`` 590 fF on a net across the die.
eco-9, eco-10 (two rounds)
  Round 1 raises its new fanout and wire buffers to ``buf_4``; round 2, on
  sign-off's parasitics of round 1, only resizes and swaps pins. Round 1
  read at sign-off +0.431 ns of setup and +0.031 ns of hold with 7 slew and
  5 capacitance pins over (``load_slew`` buffers of ``buf_1``); round 2
  +0.429 and +0.048 ns, one capacitance pin (``load_slew6904``, 334 fF
  against 300), and the 16 ``scan_out`` ports without a buffer: the chains
  drive them straight from their last flops. ``crossings`` passed every
  entry and ``structure`` every item.
eco-11 to eco-13
  Round 1 also raises ``load_slew`` buffers and puts a buffer at each
  output port that has none. A new net on a port was left without routing
  guides by the incremental global route (2, then more, of the 16 port
  nets unrouted), so the port keeps its net and the flop moves to a new one.
eco-14 and trial fb1
  Round 1 with the port buffers' flop moved to a new net (the port keeping
  its net) still left 3 of those nets unrouted. A trial of round 1 that
  also raised ``load_slew`` buffers, without port buffers (fb1), changed
  the hold repair so that a hold buffer on ``ev_in_data[23]`` stood far from
  its pin: the port drove 1.18 pF and setup missed by 5.17 ns. Neither is
  kept; the final layout is eco-9 and eco-10's eco2, and the committed
  script runs as they did (port buffers off, ``load_slew`` buffers left).

Own checks on the final layout
------------------------------

On eco2 and the partition's route-4, run by ``make netlist-checks
measure-timing measure-physical``:

- chains: 16 complete, 564 to 566 flops (0.35%); scan shift through every
  chain (27,978 bits), BIST through the TAP clean and with faults in
  ``u_part2`` bank 1 and ``u_seg_hi`` read out, four-state reset with no
  control output unknown in 5,024 cycles. Each bad case fails as it should.
- skew over 8,993 flop and latch clock pins: 0.581 ns late and 0.523 ns
  early at slow, 0.419 and 0.380 ns at typical, 0.297 and 0.260 ns at fast.
- hold buffers 1.31% of the cell area (top 0.51%, partition 1.65%).
- channels 39.90 and 30.24 um; TM2.bR: 65 shapes, none wider than 5 um.
- BIST IR drop of the top 0.517% (VDD) and 0.459% (VSS) at 1.25 times its
  440.7 mW; partition 0.430% and 0.474%.
- utilisation 39.48%: the check now holds the partition at 52% within two
  points, as the plan gives, and fails; before, it read 52% as a ceiling and
  passed while the README listed the miss.
- flat timing (both netlists, the flow's nominal extraction with
  capacitance scaled by 1.12 and 0.88): setup -0.188 ns at slow in func and
  bist on 12 endpoints inside ``u_part0`` to ``u_part2``
  (``u_window.g_outer[7].value[6]`` to ``u_outer_rank.rank[23]``), which the
  partition's sign-off run times at +0.095 ns on sign-off's extraction; hold
  -0.004 ns at fast (16 endpoints, ``access_lanes[25]`` to a bank) and
  -0.001 ns in shift and capture (``xfer_rdata[15]`` to ``reg_rdata[15]``).
  The gap between the two extractions is not measured here.
- strict antenna deck (the kit's deck with no diode credit, as the closing
  notes of the sign-off command give it) on the eco2 GDS: 2 gates flagged in
  Ant.b, ratios 199.8 (east strip, 3443.2, 1433.2 um) and 100.7
  (4164.1, 1157.3 um), both under the 220 that may stand. Sign-off's own
  antenna check passes, with a note that the partition's inputs have no
  ANTENNAGATEAREA in its LEF.

Sign-off run on eco2
--------------------

``signoff run signoff/adige_top.toml -j 8 --record`` on eco2 (``4773872``,
pending list of ``461d552``), in the order the checks ended::

    PASS lock design size structure equiv antenna placement crossings bench
         grid routing coverage parasitics slack corners macros power gatesim
         lvs constrained clocks exceptions sdc ir rtl mutants
    OPEN electrical   28 of 37 items passed: load_slew6904/X 334.3 fF at slow
                      (300.0 at typical) against 300, in each mode; 16 scan_out
                      ports with no buffer
    N/A  rebuilt frozen
    figures: setup +0.429 ns, hold +0.048 ns (slack over 84 items)

The DRC decks had run for over 60 minutes when the session landed, and the
levels, goals, faults and record checks wait on the run's end, so the run has
no verdict and ``runs/signoff.csv`` has no row of the top yet. A first run on
the same layout, stopped after 31 minutes for stale pending rows, had passed
the same checks up to LVS.

What to try next: a buffer at each ``scan_out`` in the chain stitching
(``flow/adige_top/scan_chains.tcl``), so that the ports are buffered from
placement on, and ``load_slew6904`` raised by the second round when a
driver's net lies within 10% of its capacitance limit; both need the top
rebuilt through the ECO. Then the whole run with ``--record``.
