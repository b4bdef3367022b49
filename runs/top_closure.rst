Closing the top at the locked outline
=====================================

The top's sign-off run on eco2 of eco-19 (``route_outline.rst``) failed on
four classes: setup on ``ev_in_valid`` into the ingress, the port skew of
one merge register, the antenna rule on three event inputs, and the DRC of
the supply grid. Our own BIST IR check missed on the same grid. This record
follows the fixes at their causes and the rebuilt top. The partition is
eco1 of pe-1 throughout, and the RTL is ``209af8a``.

Causes
------

- **Setup.** The ingress band of the west strip spanned the strip's whole
  width, and the legaliser keeps every cell outside a group out of a group's
  region. The input buffer, hold buffers and antenna diodes of the event
  pins, and the wire buffers that repair put on ``ev_in_valid``, had no site
  by the pins. The global-route stage's legaliser, whose reach is 1,000 um,
  carried two of those buffers to the die's bottom row near x = 1,000 um.
- **Port skew.** ``u_merge/near_valid[2]`` and ``u_merge/near_corner[2]``
  are placed in the channels, 1,600 um from the west head and 1,500 um from
  the east one. The tree builder took each out of its head's tree and gave it
  a copy of the head on the trunk's tap (``clone_1_clk_head_west_buf``), so
  the flop's clock skipped the tree and the balancing, 1.2 ns early. A
  trial of the trunk script and the tree builder on the placed database
  reproduced the copy for a single head.
- **Antennas.** The flow's hold repair put buffers on three ``ev_in_data``
  nets in the central channel, far from their pins, and sign-off gives a
  port no diode credit.
- **DRC and IR.** The supply grid's wide TopMetal2 had no slits and its
  TopVia2 arrays were laid twice where shapes overlapped; the margin rows
  under each tap reached the other rail only over Metal1
  (``supply.rst``, supply-3 and supply-4).

Fixes
-----

- ``flow/adige_top/macros.tcl`` leaves 20 um of the west strip free on each
  side of the ingress band (``INGRESS_COLUMN``), by the pins and by the
  partitions. The band is 101 x 1,061 um at 40% density. Later stages add
  the ingress's new cells to its group only where they stand by the band
  (``ingress_repair.tcl``). Adding every new ``u_ingress`` cell, as a first
  try did (top-8, not kept), pulled 25 wire buffers of nets that leave the
  band 1.5 to 3 mm back into it.
- The global-route stage names every cell that legalising moves over
  100 um (FLW-0165).
- ``clock_trunk.tcl`` gathers the flops in the channels into a group on each
  side, with its head at the crossing and runs of ``sg13g2_buf_8`` along the
  channels, the same number of stages a run. The tree builder does not see
  these groups, and ``after_cts.tcl`` balances them like the others.
- ``eco.tcl`` puts a diode beside every gate of an input port's net that has
  none (69 in round 1), and adds the ingress's new cells to its band before
  legalising.
- The supply grid of supply-4 (``c29010c``): slotted buses and taps, one
  TopVia2 array set per merged overlap, TopMetal1 bridges under the taps and
  TopMetal1 bars in the central channel.

top-9: the fixes on the earlier grid
------------------------------------

``make top-grt`` and ``make top-eco`` on ``88517f8`` (8 threads). The trunk
script reported::

    [INFO FLW-0192] clk trunk: sinks 1355 east, 374 west, 1 east_wide,
    44 east_gated, 4 east_channel in 2 runs of 5, 2 west_channel in 1 runs
    of 4; 6 stages a leg, 3 a partition branch

Global routing cleared its overflow in 7 extra rounds (about 45 on eco-19's
top), every legalisation of the stage moved no cell over 100 um, and the
stage ended at -0.32 ns, on the reset's max-delay path from ``rst_n`` through
a chain of 32 rebuffers, which ECO round 1 removes. After the tree the clock
spread over the hierarchy was 0.509 ns at the slow corner and 0.261 ns at
the fast one (placement parasitics), against 1.49 and 0.74 ns measured on
eco-19 (our own skew check, routed). The flow's report on the routed top read +0.29 ns, and the ECO
rounds, on sign-off's parasitics, started at +0.112 ns (setup) and +0.007
ns (hold) and ended at +0.126 and +0.050 ns.

``signoff run signoff/adige_top.toml --only slack,clocks,antenna`` on its
eco2 passed every item except the pending rows that these fixes retired
(setup +0.127 ns, hold +0.051 ns).

top-10: the supply grid of supply-4
-----------------------------------

``make top-eco`` on ``12d3716`` (8 threads from placement on). The grid
draws only TopMetal1 and TopMetal2, which neither placement nor signal
routing (Metal2 to Metal5) uses, so the placement, tree and routes came out
as top-9's: global route -0.32 ns, the flow's report +0.29 ns, ECO round 1
from +0.112 ns. The grid step reported::

    [INFO FLW-0172] TopMetal2: 114 straps, bus pieces from 0.00 89.50
    1147.90 2195.06 3253.46 4324.32 um, 11094 via arrays, 10 margin
    bridges, 4 channel bars, five taps per rail

``signoff run signoff/adige_top.toml -j 8 --record`` on its eco2 (checkout
at ``d1a2e48``; the files that build the layout are those of ``12d3716``)
ended::

    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed, 7255 s
    figures: ... cell_area_um2=4.7606e+05 wire_length_um=2.6484e+06
      power_mw=115.45 setup_slack_ns=0.12735 hold_slack_ns=0.050815 ...
    SIGNOFF PASS adige_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The port skew is at most 0.495 ns (0.278 ns at ``clk`` in func), the
clock slew 79 ps, and the DRC has no marker in any deck, Slt.c.TM2 and
TopVia2 included. The power figure counts each partition with the 23.23 mW
of its own run this time (eco-19's 22.7 mW counted the top's cells alone,
since the partition's folder was being rewritten during that run).

================================= ================ ================
figure                            eco-19           top-10
================================= ================ ================
setup, sign-off (ns)              -1.388           +0.127
hold, sign-off (ns)               +0.051           +0.051
port skew, sign-off (ns)          1.206            0.495
DRC markers                       26               0
antenna nets, sign-off            3                0
BIST IR drop, VDD / VSS (%)       1.488 / 0.977    0.632 / 0.599
skew over the hierarchy, slow     1.685            0.810
cell area (um2), cells            477,367 (24,271) 476,059 (24,209)
signal wire (um)                  2,869,327        2,648,410
================================= ================ ================

Our own checks on its eco2 (``make measure-physical measure-timing
netlist-checks`` in the run's checkout):

- BIST IR drop at 1.25 times the power: top 7.58 mV (0.632%) on VDD and
  7.18 mV (0.599%) on VSS at 432.9 mW, against 9.6 mV, passes (17.85 and
  11.72 mV on eco-19); partition 0.393% and 0.578% as before;
- supply currents: taps 14 to 162 mA (VDD) and 9 to 156 mA (VSS), TopMetal2
  at most 1.60 mA/um, TopVia2 arrays at most 8% of their limit, passes;
- TM2.bR, channels (39.90 and 30.24 um) and utilisation (51.12%) pass;
- flat timing over both levels passes in every mode and corner, and hold
  buffers are within their limit;
- clock skew over the hierarchy: 0.748 ns early and **0.810 ns late** at the
  slow corner against 0.8, missed; 0.437 ns at typical and 0.299 ns at fast
  pass. The late end is the east channel group's three ``u_control`` flops
  (``bist_fail_seen[1]``, ``bist_fail_seen[3]``, ``force_break``) at
  4.22 ns, 0.12 ns after every other flop;
- chains 564 to 566 flops; scan shift, BIST through the TAP and the
  four-state reset pass on the final netlists; the committed scan chain
  definitions no longer matched the netlists (handoff-current failed) and
  were written again (``6664ea6``);
- the strict antenna deck: the three ``ev_in_data`` gates of eco-19 are
  gone, the top's worst gates read 200.4 to 200.6 (three in the east strip,
  under the 220 that may stand), and the deck reports eight gates of the
  partition at 216 to 236, all in ``u_part2``'s area, as on eco-19 (read as
  the top's coordinates; top-12 below finds them in every copy).

The channel groups had been balanced on the mean of their slow and fast
offsets, which left them 0.11 to 0.13 ns late at the slow corner after the
tree (FLW-0195), and routing added to that. ``8c010be`` balances the
channel groups at the slow corner alone: on the same placement the tree
stage then put the east channel group at 3.81 to 3.90 ns and the west one at
3.78 ns (slow, placement parasitics), against 4.05 to 4.14 and 3.98 ns.

top-11: one make signoff from a clean checkout
----------------------------------------------

``make signoff`` ran in a fresh clone of ``4c96447`` with an empty build
folder (8 threads), from synthesis of both levels. The partition and its
views were built first. Its sign-off run then went on beside the top's flow,
and our own checks beside the top's sign-off run. Before the top's sign-off
run started, the clone was moved to ``e19937f``, whose changes since
``4c96447`` are documents, the own checks' pending rows and the recorded
figures of top-10 in ``runs/signoff.csv`` (which the top's record check
compares against); no file that builds a layout changed.

The partition came out as before: its views are equal byte for byte to
those of pe-1 and its DEF and netlist equal to pe-1's eco1. The top's trunk
script and tree stage reported::

    [INFO FLW-0192] clk trunk: sinks 1355 east, 374 west, 1 east_wide,
    44 east_gated, 4 east_channel in 2 runs of 5, 2 west_channel in 1 runs
    of 4; 6 stages a leg, 3 a partition branch
    [INFO FLW-0196] 37 delay stages balance the top against the partition views

Global routing cleared its overflow in 7 extra rounds with no cell moved
over 100 um by legalising, the flow's report on the routed top read
+0.27 ns, and the ECO rounds on sign-off's parasitics went from +0.286 ns
(setup) and +0.001 ns (hold) to +0.225 and +0.050 ns. Round 1 removed 32
rebuffers and put 69 diodes on partition and input port nets.

The partition's sign-off run::

    figures: ... setup_slack_ns=0.014803 hold_slack_ns=0.033342 ...
    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks (steps of the same run):

- clock skew over the hierarchy: 0.610 ns early and 0.655 ns late at slow,
  0.424 ns at typical, 0.294 ns at fast, against 0.8, passes; the late end is
  still ``u_control/bist_fail_seen[3]`` of the east channel group, at
  4.10 ns (4.22 ns on top-10);
- flat timing over both levels passes in every mode and corner; hold buffers
  1.44% of the cell area (partition 1.82%, top 0.56%);
- BIST IR drop at 1.25 times the power: top 7.73 mV (0.644%) on VDD and
  7.26 mV (0.605%) on VSS at 432.8 mW, partition 0.393% and 0.578%, pass;
  supply currents, TM2.bR, channels and utilisation (51.12%) pass;
- chains 564 to 566 flops, the committed scan and TAP definitions match the
  netlists, and scan shift, BIST through the TAP and the four-state reset
  pass on the final netlists; every bad case fails as it should. The hand-off
step passed for both levels (74 and 325 ports in every view). The run took
3 hours 13 minutes; for its last 80 minutes a ``--release`` run of the
partition went on beside it. That run (``signoff run
signoff/adige_part.toml --release -j 4 --out build/signoff/part_release`` in
the same checkout and build folder, with the record that the partition's
run had just written) ended::

    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's ``--release`` run was not repeated: the top's netlist and DEF are
top-11's, whose ``--release`` run passed (above), and its GDS differs only
by the partition's cells.

The top's sign-off run of the same ``make signoff``::

    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    PASS  drc          3 of 3 items passed, 6582 s
    PASS  record       21 of 21 items passed
    figures: ... cell_area_um2=4.7629e+05 wire_length_um=2.6453e+06
      power_mw=115.43 setup_slack_ns=0.32437 hold_slack_ns=0.049974 ...
    SIGNOFF PASS adige_top: 31 passed; not applicable: frozen, rebuilt, faults

and the hand-off step, the last::

    handoff adige_part: PASS, 14 files, 74 ports in every view, GDS as sign-off read it
    handoff adige_top: PASS, 14 files, 325 ports in every view, GDS as sign-off read it
    handoff-bad: PASS, the good case passes and each of 6 broken copies fails
    make signoff: PASS

The run took 3 hours 10 minutes. Setup is better than top-10's (+0.324
against +0.127 ns), since the channel groups' clocks now arrive with the
rest at the slow corner; the port skew is 0.354 ns at most and the clock
slew 78 ps.

Release runs
------------

``signoff run signoff/adige_top.toml --release -j 6`` on the top of top-11
(``--out build/signoff/top_release`` in the same build folder) ended::

    SIGNOFF PASS adige_top: 31 passed; not applicable: frozen, rebuilt, faults

with the same figures. ``signoff run signoff/adige_part.toml --release -j 4``
ran on the partition of pe-1 in the earlier build folder, whose DEF,
netlist and views equal top-11's byte for byte, and ended::

    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

A second ``--release`` run of the partition, in top-11's own build folder
(``-j 4``), ended the same::

    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's antenna deck without credit for small diodes, run by hand on the
top's final GDS, reports no gate of the top over 200.5 and eight gates of
the partition at 216 to 236 against 200, of which 220 may stand (the record
first placed them in ``u_part2``'s area; top-12 below finds them in every
copy). That miss stayed in ``signoff/pending`` until top-12.

================================= ================ ================ ================
figure                            eco-19           top-10           top-11
================================= ================ ================ ================
top setup, sign-off (ns)          -1.388           +0.127           +0.324
top hold, sign-off (ns)           +0.051           +0.051           +0.050
port skew, sign-off (ns)          1.206            0.495            0.354
DRC markers, top                  26               0                0
antenna nets, sign-off            3                0                0
BIST IR drop, VDD / VSS (%)       1.488 / 0.977    0.632 / 0.599    0.644 / 0.605
skew over the hierarchy, slow     1.685            0.810            0.655
strict antenna deck, top's gates  533.9            200.6            200.5
top cell area (um2)               477,367          476,059          476,285
================================= ================ ================ ================

top-12: diodes beside the banks' shared pins
--------------------------------------------

**Cause.** Each marker of the strict deck carries the coordinates of the cell
in which its gate lies. Top-11's eight partition gates are marked in cell
``adige_part``, so their coordinates are the partition's own and they stand
for all four copies; the note above read them as the top's, which put them
in ``u_part2``'s area. The same deck on the partition's own GDS (eco1 of
pe-1) reported the same eight gates. They lie inside the banks, 30 to 45 um
from the edge that carries the pins. In the bank's own GDS, with the deck's
limit lowered to 60, the same gates read 60.7 and 69.3, nearly all of it
the bank's own Metal2. In the partition each gains 165 on Metal4: the BIST
enable and address of two banks that face each other across the strip share
one net, which the router laid as a straight Metal4 run of 332 um from one
bank's pin to the other's and joined to its driver only on Metal5. In the
column of ``u_bank1`` and ``u_bank3`` the two runs at x = 1204.3 and
1208.2 um, y = 348.1 to 680.1 um, carry ``A_BIST_EN`` and
``A_BIST_ADDR[0]``. Until Metal5, the deck adds such a run to the gates of
both banks with no diffusion joined.

**Fix** (``6c267d1``). The partition's ECO puts an ``sg13g2_antennanp``
beside each bank pin of a net that reaches two banks, just outside the
bank's halo and in line with the pin, before legalising. Of the 20 such nets
(the BIST address, enables and strobes of the bank pairs), 16 got two
diodes each, 32 in all; the other four already had a diode from the flow's
antenna repair. The ECO rerouted 37 nets with no DRC marker and ended at
setup +0.015 ns and hold +0.033 ns on sign-off's parasitics, as before. The
partition's timing views changed by less than a picosecond, its LEF not at
all.

**Own check** (``385470a``). ``antenna-strict`` writes the strict deck from
the kit's (failing if any of the three edits finds no match) and judges its
markers on the top's final GDS, which holds the partition's cells: a gate
over 220, a marker of another rule or a value that it cannot read fails. It
is a step of ``measure-physical`` and so of ``make signoff``. On top-11's GDS
it fails (12 gate polygons over 220); of its generated cases a gate at 207.6
and one behind a 1 um2 diffusion pass, and one at 382.6 fails.

**Runs.** The deck on the partition's GDS after the ECO (built from ``6c267d1``
in a copy of top-11's build folder) reported no gate over 200. On that copy's
top, after its ECO rounds, the check passed with six gate polygons (three of
the top's own gates, in the east strip) at 200.4 to 200.5 and none of the
partition. One ``make signoff`` then ran from a clean checkout of ``20415a6``
with an empty build folder (top-12), with the same steps as top-11 and
``--record`` on each level's sign-off run. The partition's flow, ECO and
views equal those of the copy byte for byte. The run ended::

    SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adige_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: PASS

(``record`` is not applicable in a run that writes the record.) Partition:
setup +0.016 ns, hold +0.033 ns, 21,416 cells and 277,371 um2 (32 diodes
more than top-11). Top: setup +0.324 ns, hold +0.050 ns, port skew 0.354 ns
at most, clock slew 78 ps, DRC clean (its check took 7,270 s); the top's
netlist and DEF of every variant equal top-11's byte for byte, so only the
partition's cells inside its GDS differ. Our own checks: flat timing passes in
every mode and corner (worst setup +0.016 ns, worst hold +0.039 ns); skew
over the hierarchy 0.610 ns early and 0.655 ns late at slow, 0.424 ns at
typical, 0.294 ns at fast; hold buffers 1.44%; utilisation
51.16%; channels 39.90 and 30.24 um; BIST IR drop 0.644% (VDD) and 0.605%
(VSS) in the top, 0.393% and 0.578% in the partition; supply currents and TM2.bR pass; the strict
antenna deck passes with six polygons of the top at 200.4 to 200.5; chains
564 to 566 flops, scan shift, BIST through the TAP and the four-state reset
pass on the final netlists; every bad case fails as it should. The hand-off
step passed for both levels (74 and 325 ports in every view). The run took
3 hours 13 minutes; for its last 80 minutes a ``--release`` run of the
partition went on beside it. That run (``signoff run
signoff/adige_part.toml --release -j 4 --out build/signoff/part_release`` in
the same checkout and build folder, with the record that the partition's
run had just written) ended::

    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's ``--release`` run was not repeated: the top's netlist and DEF are
top-11's, whose ``--release`` run passed (above), and its GDS differs only
by the partition's cells.

================================= ================ ================
figure                            top-11           top-12
================================= ================ ================
strict antenna deck, partition    236.4 (8 gates)  none over 200
strict antenna deck, top's gates  200.5            200.5
partition setup / hold (ns)       +0.015 / +0.033  +0.016 / +0.033
top setup / hold (ns)             +0.324 / +0.050  +0.324 / +0.050
partition cells (um2)             21,384 (277,197) 21,416 (277,371)
utilisation, routed partition     51.12%           51.16%
skew over the hierarchy, slow     0.655            0.655
================================= ================ ================

