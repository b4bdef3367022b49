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

It was run again with ``--record`` (below). Its other figures: lines and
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
