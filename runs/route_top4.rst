The rebuilt top: buffered scan outputs, fanout after the diodes
===============================================================

The eco2 of ``route_top3.rst`` (``4773872``) left two electrical items open
and its whole sign-off run without a verdict. This record follows the fourth
session's runs: that run to its end, the cause of the flat-timing miss, the
top rebuilt with a buffer at each ``scan_out`` (top-6), its two ECO rounds
(eco-15, eco-16) and the whole sign-off run on the result. The RTL is
``209af8a`` throughout, the partition is route-4 (``156b678``).

The old eco2's sign-off run to its end
--------------------------------------

``signoff run signoff/adige_top.toml -j 7 --record`` on the old eco2 (run s4,
started on ``1d7d359``) ended::

    SIGNOFF OPEN adige_top (not signed off): 29 passed; open: electrical;
    not applicable: frozen, rebuilt, faults, record

DRC passed, after 6,251 s (the ``extra`` decks are the long pole; the
partition is read as a black box, passed in its own run), and so did levels
and goals. Electrical was open as before (``load_slew6904``, the 16
``scan_out`` ports). Its figures were not kept in ``runs/signoff.csv``: the
layout was replaced in the same session.

Flat timing: the Liberty, not the extraction
--------------------------------------------

Our own flat timing missed setup by 0.188 ns on a path inside the partitions
(``u_window.g_outer[7].value[6]`` to ``u_outer_rank.rank[23]``) that the
partition's sign-off run meets by 0.095 ns. Read one step at a time:

- Sign-off's SPEF and ours are the same file but for the date (sign-off also
  scales only capacitance, by 1.12 at slow).
- The partition alone, on the same SPEF and SDC, in ``sta`` and in OpenROAD
  with the routed database: -0.188 ns in both.
- Sign-off's timing script reads the flow platform's cell Liberty (revision
  0.1.3, June 2025); ours read the kit's library folder (revision 0.1.4,
  November 2025). With 0.1.3 the flat sessions give +0.095 ns.

``scripts/measure/timing.mk`` now reads the platform's copy, as the flow and
sign-off do (``de37588``), and keeps the 0.1.4 sessions as
``flat-timing-kit``, a listed miss. On the old eco2 and route-4 with 0.1.3:
every mode and corner passes, setup +0.095 ns, hold +0.018 ns; skew 0.575,
0.418 and 0.293 ns late at slow, typical and fast.

top-6: the top rebuilt from placement
-------------------------------------

``flow/adige_top/scan_chains.tcl`` puts a ``buf_1`` beside each
``scan_out`` pin in place of the RTL's tie cell: the flow buffers ports
before global placement, while ``scan_out`` is still a constant, so the
chains had driven the ports straight from their last flops. ``make top-eco``
(``f5d3d51``) rebuilt the top from placement to GDS in 28 minutes on 8
threads (placement 18:27, GDS 18:55): detailed routing with 0 violations,
2,989,255 um of wire, 164,739 vias. On sign-off's extraction of it the ECO
read setup +0.356 ns and hold -0.027 ns.

The ECO rounds (eco-15, eco-16)
-------------------------------

Three changes to ``flow/adige_top/eco.tcl`` (``f5d3d51``):

- Round 2 upsizes every driver within 10% (``ECO_LIMIT_MARGIN``) of a
  capacitance or slew limit, since it sees round 1's parasitics and the nets
  it routes again change: ``load_slew6904`` read 0.29 pF of 0.30 on eco1's
  extraction and 0.334 pF on eco2's.
- Both rounds split signal nets over the SDC's fanout limit of 8 onto new
  buffers, counting as the timer does. Antenna diodes are loads: round 1's
  antenna repair left ``u_order_queue/fanout3941`` at 12 (7 diodes), so the
  split also runs after the antenna rounds, with one more route.
- The partitions' inputs, whose view gives them no fanout load, stay on
  their net.

eco-15 (round 1, from top-6 on its sign-off parasitics)
  161 tie cells split or moved, 39 rebuffer cells removed, 28 new buffers
  raised to ``buf_4``, two ingress flops upsized; +0.170 ns and +0.054 ns in
  the session before legalising, 535 cells new, resized or moved and 827
  nets routed again; after the antenna rounds one fanout split (16 cells
  moved, 18 nets). On its sign-off extraction: setup +0.439 ns, hold
  +0.059 ns, one capacitance pin over (``load_slew7164``, 0.37 pF).
eco-16 (round 2, the final layout eco2)
  58 tie cells moved, three ``load_slew`` buffers raised to ``buf_2``, no
  fanout split; 41 cells changed or moved and 72 nets routed again.
  ``signoff run --only parasitics,electrical``: 37 of 38 items passed, the
  one failure being the pending row of the old electrical misses, which went
  (``8d8ace1``).

eco-17, a trial not kept
  The strict antenna deck (below) flagged ``fanout6741``, a buffer that round
  1 put on ``u_part1``'s ``res_out_valid``, with no diode on the net. A trial
  gave every partition input and every gate on a partition output net a
  diode within 10 um in each round: round 1 added 258, since the diodes that
  the flow puts before routing stood further than that after legalising;
  round 2 started from 4.77 ns of slew on nets that now reached far diodes,
  added 247 more and stopped in legalising (DPL-0036, ``u_ingress/wire6615``).
  The script went back to ``f5d3d51``'s; eco2 is eco-16.

Own checks on the final layout
------------------------------

On eco2 (eco-16) and route-4, by ``make netlist-checks measure-timing
measure-physical``:

- chains: 16 complete, 564 to 566 flops (0.35%); scan shift through every
  chain (27,978 bits), BIST through the TAP clean and with faults in
  ``u_part2`` bank 1 and ``u_seg_hi`` read out, four-state reset with no
  control output unknown in 5,024 cycles; each bad case fails as it should.
  ``handoff/scan_chains.json`` written again from the final netlists is
  unchanged.
- flat timing with the flow's Liberty: every mode and corner passes, setup
  +0.095 ns (func and bist, slow), hold +0.018 ns (func and bist, fast).
- flat timing with the kit's Liberty 0.1.4 (``flat-timing-kit``, listed
  miss): setup -0.188 ns at slow in func and bist (12 endpoints inside the
  partitions), hold -0.004 ns at fast in func and bist (16 endpoints); shift
  and capture pass (+0.003 ns hold at fast).
- skew over 8,993 flop and latch clock pins: 0.533 ns late and 0.482 ns
  early at slow, 0.390 and 0.353 ns at typical, 0.283 and 0.256 ns at fast.
- hold buffers 1.28% of the cell area (top 0.41%, partition 1.65%).
- channels 39.90 and 30.24 um; TM2.bR: 65 shapes, none wider than 5 um.
- BIST IR drop of the top 0.413% (VDD) and 0.483% (VSS) at 1.25 times its
  442.5 mW; partition 0.430% and 0.474%.
- utilisation 39.48% against 52% within two points: fails, a listed miss.
- strict antenna deck (the kit's deck with no diode credit, as the closing
  notes of the sign-off command give it) on the eco2 GDS: four gates over
  200 in Ant.b, ratios 236.1 (``fanout6741``, at 3483.4, 1554.3 um, on
  ``u_part1``'s ``res_out_valid`` with no diode on the net), 202.1 (an output
  skid flop of ``u_segment``), 201.4 (a ``u_segment`` mux) and 200.3 (an
  ingress port flop by the west pins). Only the first is over the 220 that
  may stand: a listed miss.

Sign-off run on eco2
--------------------

``signoff run signoff/adige_top.toml -j 8 --record`` on eco2 of eco-16, with
the repository at ``31e22e1`` (the flow of ``f5d3d51``), in the order the
checks ended::

    PASS lock design size structure crossings antenna equiv coverage grid lvs
         power placement parasitics electrical slack corners bench routing ir
         constrained clocks exceptions sdc gatesim macros rtl mutants drc
         levels goals
    N/A  frozen rebuilt faults record
    SIGNOFF PASS adige_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It took about 7,000 s; DRC was the last to end, at 6,975 s (its ``extra4``
deck alone ran from 21:39 to 22:58). Figures (``runs/signoff.csv``): setup +0.444 ns and
hold +0.051 ns over the 84 slack items, 40,324 timed
endpoints, cell area 473,767 um2, wire 2,881,480 um, power 114.8 mW,
electrical 37 of 37 items, DRC 3 of 3 with the partition read as a black box
(passed in its own run).

What to try next
----------------

- A diode for a gate on a partition output net that has none, placed as a
  fixed cell beside the gate before legalising, so that it is not carried
  away (eco-17's lesson); only ``fanout6741`` needs one now.
- Partition utilisation (39.5% against 52%) needs a lower partition that
  routes (``partition_height.rst``).
- Flat timing on the kit's 0.1.4 Liberty needs the flow and sign-off moved to
  that revision; the partition's ``u_window`` to ``u_outer_rank`` path is
  then 0.19 ns short.
