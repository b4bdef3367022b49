Both levels at the locked outline
=================================

The locked limits now hold each level's die area. This record follows the
rebuild of both levels at that outline from a clean build folder: the
partition at 266 rows with the data-flow floorplan of
``partition_floorplan.rst`` (fp-5), its first ECO round, and the top at
4324.32 x 2146.62 um with the supply through five taps per rail
(``supply.rst``), through its two ECO rounds. Every level now reads the kit's
own cell Liberty, release 0.1.4, in the flow, in the views, in our checks and
in sign-off (``b1a4556``). The RTL is ``209af8a`` throughout.

part-5: the partition at 266 rows
---------------------------------

``make part-final part-views`` (``b09e4c4``, 8 threads) built the partition
from synthesis to GDS in 26 minutes. The flow now repairs setup to a margin
of 0.15 ns. Global routing ended with no overflow after four rounds::

    Total          424016        180078           42.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1711843 um
    [INFO FLW-0009] Clock clk slack 0.206

Detailed routing converged to 0 violations in five passes, and the flow's
last report read +0.24 ns. The whole sign-off run on it (stopped after 30 of
its checks, since the ECO below replaced the layout) passed slack on all 84
items and failed electrical on one pin::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst
      u_window.g_gate[2].u_gate.u_cell/GATE 2.599 ns (at most 2.507),
      _32656_/Y 2.599 ns (at most 2.507)

The driver is a ``sg13g2_nor4_1`` 280 um from the window's clock gate. The
flow's repairs ran on estimated parasitics and did not see it.

part-eco-1: one ECO round on sign-off's parasitics
--------------------------------------------------

``flow/adige_part/eco.tcl`` (``7bcb6fa``) reads sign-off's parasitics of the
base variant and gives every driver within 10% of a slew or capacitance
limit the next larger drive::

    [INFO FLW-0402] ECO: _32656_ to sg13g2_nor4_2
    [INFO FLW-0402] ECO: place8578 to sg13g2_buf_4
    [INFO FLW-0402] ECO: place8681 to sg13g2_buf_2
    [INFO FLW-0404] ECO: 9 cells new, resized or moved; 18 nets to route again

The variant eco1 is the partition's final layout. Its views came out with
the same abstract, so the top was not rebuilt for it. The whole sign-off run
(``signoff run signoff/adige_part.toml -j 6``, repository at ``a7c4a0b``)
passed every check but one, ``record``, since the outline's figures had
moved from route-4's::

    FAIL  record  18 of 20 items passed
      fail core_area_um2: 1.598e+06, recorded as 1.7542e+06
      fail die_area_um2: 1.6548e+06, recorded as 1.8129e+06
    SIGNOFF FAIL adige_part (not signed off): 29 passed; failed: record

Run again with ``--record`` (``signoff run signoff/adige_part.toml -j 5
--record``, repository at ``5c21824``), which renews the recorded figures in
``signoff.csv``, it ended::

    SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
 Its other figures: lines and
branches covered 98.9% and 98.8%, mutants killed 96.7% of the whole draw and
80% of the control draw (``sweep_race`` now kills the sweep survivors,
``mutants.rst``), static drop 0.081% in the workload run.

================================= ================ ===================
figure                            route-4          part-eco-1
================================= ================ ===================
die (um2)                         1,812,930        1,654,762
utilisation (our own check)       39.5%            51.12%
setup on Liberty 0.1.3 (ns)       +0.095           not run
setup on Liberty 0.1.4 (ns)       -0.188           +0.015
hold on Liberty 0.1.3 (ns)        +0.013           not run
hold on Liberty 0.1.4 (ns)        -0.011           +0.033
cell area (um2), cells            275,742          277,197 (21,384)
signal wire (um)                  1,295,960        1,319,472
power in the workload run (mW)    23.18            23.23
DRC, LVS, antennas                clean            clean
================================= ================ ===================

The setup margin is thinner than route-4's on its own Liberty. The worst
path runs from ``fill_active`` near the ports to the east banks' sweep
(``g_bank[1].u_sweep.read_time[3]``), a control path that no anchor places.
The kit's antenna deck without credit for small diodes, which the closing
notes of the sign-off command give for partitions, flags four gates inside
each partition at ratios of 216 to 236 (for example at x 1210.6, y 723.5 um
in ``u_part2``), against 200, of which 220 may stand. The partition's own
sign-off run passes its antenna check.

top-7: the top at 2146.62 um
----------------------------

The top was rebuilt from synthesis on the five-tap grid and the new
partition. Global routing took four tries, each on the clock-tree database:

- the first cleared its overflow in round 27 of 30, and the incremental
  route after the stage's timing repair stopped with GRT-0232 at the west
  mouth of the central channel, where the ingress logic and the supply's
  via stacks are densest;
- with 0.4 of Metal3 kept back instead of 0.5 (``ff4ab1d``), 30 rounds left
  four gcells over, all on ``ev_in_valid`` at the corner of ``u_part2``;
- with 60 rounds and the incremental routes keeping their overflow for the
  detailed router (``56169f3``), the incremental route after repair stopped with GRT-0183
  (heap underflow in 3D maze routing) on ``clk_head_west``, whose
  non-default rule the router had dropped;
- with the clock tree's non-default rules taken off before routing
  (``8d6c0d1``), the stage completed, and detailed routing converged to 0
  violations.

The flow's last report read -1.62 ns of setup (flow mode). After a change to
``flow/adige_top/config.mk`` (the partition's GDS is now the eco1 variant's),
make ran the top's synthesis again. Its inputs had not changed otherwise,
and the later stages were not run again: their dates were set after the new
synthesis, and sign-off's equivalence check on the final netlist against the
RTL passed.

The ECO rounds
--------------

Round 1 (eco1) read sign-off's parasitics of the routed top::

    ECO start, sign-off parasitics
    worst slack max -1.991
    worst slack min -0.011
    [INFO FLW-0304] ECO: 158 tie cells added or moved, one beside each load
    [INFO FLW-0307] ECO: 35 buffers in rebuffer chains removed
    [INFO FLW-0314] ECO: 4 diodes on partition nets that had none
    [INFO FLW-0302] ECO: 547 cells new, resized or moved; 936 nets to route again
    ECO after repair, before legalising
    worst slack max -1.078

Setup repair stopped on the ingress paths (``u_ingress/prescale[15]``), with
``makeBufferedNet failed`` on their drivers. Two of the four new diodes were
legalised 113 and 117 um from their gates. Round 2 (eco2) started at -1.531
ns on the extraction of eco1 and ended its repairs at -1.034 ns.

grid-1: the strap-pin grid at the same outline
----------------------------------------------

To see what the five-tap grid costs the top's routing, a trial in a worktree
of its own (``grid-1``, not kept) rebuilt the top from synthesis with the
grid of ``65ff99c``, every TopMetal2 strap a supply pin and the top's
TopMetal1 at the full pitch, on the same partition. Its global route cleared
the overflow after 29 rounds (the five-tap top took about 45), with 2,016,748
tracks of resource against 1,949,275, and the stage's setup repair started
from -0.84 ns against -0.87 ns in the flow's mode. It was stopped during that
repair. The five-tap grid costs the top 3.4% of its routing resource, mostly
in the via stacks of its half-pitch TopMetal1, but it is not what makes the
top miss timing.

Sign-off of the top
-------------------

``signoff run signoff/adige_top.toml -j 8 --record`` on eco2 (repository at
``5c21824``)::

    FAIL  antenna  ev_in_data[23] on Metal3 at hold6978/A (ratio 529.12, at most 200.00),
                   ev_in_data[22] on Metal3 at hold7596/A (ratio 330.23),
                   ev_in_data[19] on Metal3 at hold7599/A (ratio 213.62)
    FAIL  slack    setup/func/slow_1p08V_125C: -1.3875 ns, ev_in_valid to
                   u_ingress/prescale[15]$_DFFE_PN0P_/D; 29 of 8101 endpoints miss
                   (bist the same)
    FAIL  clocks   port_skew/shift/slow_1p08V_125C/clk: 1.2064 ns (at most 1.2),
                   u_merge/near_valid[2]$_DFF_PN0_/CLK at 2.51, mean 3.716;
                   capture 1.2064 and 0.7477 ns (at most 0.6)

The run ended::

    FAIL  drc    rule/Slt.c.TM2: 10 of 'Max. TopMetal2 width without requiring a slit = 30.00'
                 rule/TV2.a: 8 of 'Min. and max. TopVia2 width: 0.9 um' at (99.64, 2119.82) ...
                 rule/TV2.b: 8 of 'Min. TopVia2 space: 1.06 um'
    FAIL  levels adige_part: no run of its own has judged this GDS
    SIGNOFF FAIL adige_top (not signed off): 25 passed; failed: antenna, drc, slack, clocks, levels

The levels failure came from the partition's own run, which was started
again with ``--record`` while the top's was going; ``--only levels`` on its
own afterwards passed. The DRC markers are the supply grid's: the taps
(400 um) and bus pieces (100 um) are wider than the 30 um of TopMetal2 that
needs no slit, and eight TopVia2 cuts by the north edge are drawn at the
wrong width and spacing. ``supply.tcl`` must slot its wide TopMetal2 and
draw its cuts at the kit's size. Hold passed at +0.051 ns, and the top has
477,367 um2 of cells (24,271), 2,869,327 um of wire and 22.7 mW in the
workload run.

Every other check passed, electrical with 37 of 37
items, LVS, routing, equivalence, the bench, coverage, gate-level
simulation, power, ir and mutants among them.

The setup miss is an input path. ``ev_in_valid`` leaves its west pin on a
net of 0.34 pF and runs through four ``buf_16`` with 0.12 to 0.61 pF each
(0.67 ns and 0.93 ns for two of them) to a ``nor3_2`` that drives 87 fF with
a 0.94 ns edge, before the ingress's prescale counter ripples through
fourteen more gates. The input's budget is counted from the clock at the
port's reference register (3.94 ns), and the capturing flop's clock arrives
at 3.69 ns. The wire, not the logic, is what moved. The pin is at (0, 868)
um and the ingress band in the west strip, but two of the four buffers
stand on the die's bottom row near x = 1,000 um (``wire7725`` at (1013.8,
11.3), ``u_ingress/wire7723`` at (997.9, 11.3)) and the input buffer 314 um
into the channel. The repairs put them by the ingress, no site there took
them (the band is held for the ingress's own cells, and the channel's mouth
is full), and legalising, whose reach the global-route stage had raised to
1,000 um to avoid DPL-0036, carried them that far. The next top must leave
room for repair buffers by the ingress (or let them join its group) and
keep the legaliser's reach short, so that such a buffer fails loudly
instead of moving a millimetre. The port-skew miss is one register of the merge, whose clock
arrives at 2.37 ns at the slow corner against 3.3 to 3.9 ns for the rest of
the top and the partitions. The antenna misses are hold buffers that the
flow put on three event inputs in the central channel, with no diode on the
net: sign-off gives a port no credit. The ECO now puts a diode beside every
gate of an input port's net that has none (not yet run).

Our own checks on the final layouts
-----------------------------------

``make netlist-checks measure-physical measure-timing`` on the top's eco2
and the partition's eco1:

- chains 564 to 566 flops (0.35%), 16 chains, 9,042 scan flops; scan shift
  (27,978 bits), BIST through the TAP (three runs) and the four-state reset
  (5,024 cycles) pass on the final netlists, and each bad case fails;
  ``handoff/scan_chains.json`` was written again from these netlists
  (``682627c``);
- utilisation 51.12%, channels 39.90 and 30.24 um, TM2.bR (20 TopMetal2
  shapes, 10 wider than 5 um) and the supply currents pass;
- BIST IR drop at 1.25 times the power: partition 0.393% (VDD) and 0.578%
  (VSS), passes; top 1.488% (VDD) and 0.977% (VSS) at 435.3 mW, misses
  (R25);
- flat timing: setup -1.387 ns in func and bist at slow, the same path as
  sign-off's; every other mode and corner and all hold pass;
- skew over the hierarchy: 1.494 ns early and 1.685 ns late at slow, 1.069
  ns at typical, against 0.8 ns, missed; 0.742 ns at fast; the outlier is
  the same merge register as sign-off's port skew;
- hold buffers 1.40% of the cell area (partition 1.82%, top 0.43%);
- the strict antenna deck: the same three top gates (533.9, 343.7, 217.5)
  and four gates inside each partition at 216 to 236.

What to do next
---------------

- The top's floorplan at the west mouth of the central channel: give the
  ingress band and the event inputs room, so that ``ev_in_valid`` and its
  neighbours reach the ingress on short wires, and check the channel's
  tracks at global route before routing.
- The merge register's clock (``u_merge/near_valid[2]``), which a clock
  group of its own or a branch of the east tree leaves 1.2 ns early.
- A second layer for the top's supply over the partitions, so that the
  TopMetal2 straps are fed from both edges (R25).
- The partition's setup margin (+0.015 ns on ``fill_active`` to the east
  banks' sweep).
- Slots in the supply's wide TopMetal2 and TopVia2 cuts of the kit's size
  (DRC).

