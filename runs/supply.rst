The top's supply entry: five taps per rail again
=================================================

Review R24 made every TopMetal2 strap of the top a supply pin. The plan
feeds each rail through five taps on TopMetal2 along the north and south
edges, so that fix changed the supply entry instead of meeting it (R25).
This record follows the grid that restores the taps. The RTL is ``209af8a``
and the partition is route-4 (``156b678``), read from copies of its views,
database and GDS. Every figure is for BIST on all 18 SRAMs at 1.25 times its
power, from ``scripts/measure/ir_second.tcl`` with parasitics estimated from
placement unless a section says otherwise, against the top's share of 0.8%
(9.6 mV). The partition's own run
of the script on the same copies gave 93.1 mW and 0.454% (VDD), 0.501% (VSS).

supply-1: straps across the die
-------------------------------

``fbf7489`` ran 22 um TopMetal2 straps across the die, put two 40 um
buses on each edge and cut the outer bus where the inner rail's taps pass.
The floorplan check's new supply rule (five pins per rail on TopMetal2,
alternating) passed on it and failed on the grid of R24 with four misses.
TM2.bR held. The drop did not::

    ir-second: FAIL, adige_top in BIST on all SRAMs, 426.8 mW ..., at 1.25x:
    VDD 67.40 mV (5.617%, 53.92 mV at 1.0x ...), VSS 112.06 mV (9.338%, ...)

Over the partitions the TopMetal2 straps only cross the pins, and the
current has to reach the middle of the die on the 2.2 um TopMetal1 straps of
the strips and the vertical channel.

Trial grids
-----------

The partitions hold TopMetal1 over their area, so the top has TopMetal2
alone over them, and only straps that run north to south can carry the
current along the height. We laid them over the partitions' pins and drew
the grid again on the placed database of supply-1 in an OpenROAD session of
our own, one change at a time. These trial grids came from drafts of
``supply.tcl`` that were not committed, so they are given as steps, not as
runs.

================================================================ ============ ============
grid on the placed database of supply-1                          VDD (mV)     VSS (mV)
================================================================ ============ ============
straps over the pins, 90 um buses at fifths, 30 um taps          379.0        599.7
the same with every bus piece a supply pin                       372.2        589.0
200 um taps, TopMetal1 under every strap, margin lines           13.6         22.1
first cut in the west strip                                      12.9         17.1
400 um taps, 100 um buses                                        11.6         13.1
26 um straps, straps over the vertical channel (``4a708e4``)     11.2         12.4
the same with every bus piece a supply pin                       7.2          6.8
the same with 700 um taps                                        13.8         7.8
================================================================ ============ ============

The first two rows were set by rows that reached TopMetal2 only over long
Metal1 rails: the central channel, where the top's TopMetal1 missed the
straps of its rail, and the row between each partition and the die edge,
whose TopMetal1 pdngen trims. At the middle of the partitions the drop fell
from 9 to 11 mV at the measured power with 30 um taps to 4 to 5 mV with
200 um taps. With every bus piece a pin, the straps alone still take 7.2 mV,
fed from one end over the height of the die. Taps of 700 um cut the margin
line of the other rail over most of each piece, and its rows lose more than
the partitions gain.

supply-2: the grid of ``4a708e4``
---------------------------------

``make top-final`` rebuilt the top from synthesis on ``4a708e4`` (4 threads).
The grid step reported::

    [INFO FLW-0172] TopMetal2: 114 straps, bus pieces from 0.00 89.50 1147.90
    2195.06 3253.46 4324.32 um, 12183 via arrays, five taps per rail
    [INFO FLW-0123] every supply pin is connected and every supply net passes
    check_power_grid

On its placed database (``make -f scripts/measure/physical.mk ir-second
supply-em supply-em-bad`` with ``IR_TOP_DB`` and ``IR_TOP_SDC`` on
``3_place`` and ``IR_TOP_SPEF`` empty)::

    ir-second: FAIL, adige_top in BIST on all SRAMs, 426.7 mW ..., at 1.25x:
    VDD 9.66 mV (0.805%, 7.73 mV at 1.0x over 20447 nodes),
    VSS 13.11 mV (1.093%, 10.49 mV at 1.0x over 20445 nodes)

The worst VSS node is a row of the central channel at x = 2,129 um, 66 um
west of the third cut, where the nearest tap is 258 um away and the strap
runs up 1,050 um from the south edge. The worst VDD node is the west strip
at the mouth of the central channel. The partitions' middles drop 3.6 to
4.8 mV (VDD) and 3.9 to 8.5 mV (VSS) at the measured power.

==================================== ====================================== =========================
check                                result                                 limit
==================================== ====================================== =========================
IR drop, VDD                         9.66 mV (0.805%)                       9.6 mV (0.8%), **missed**
IR drop, VSS                         13.11 mV (1.093%)                      9.6 mV (0.8%), **missed**
current per tap                      11 to 187 mA (445 mA per rail)         16 mA/um of tap width
TopMetal2 current density            1.09 mA/um (a 26 um strap at a bus)    16 mA/um
TopVia2 arrays                       19.5 mA through 10 cuts, 24%           8.1 mA per cut
TM2.bR (``tm2-spacing-db``)          PASS, no pair under 5 um over 50 um    5 um
floorplan check, supply              five taps per rail, alternating        as the plan
==================================== ====================================== =========================

The currents are psm's own (``analyze_power_grid -enable_em``) at the
measured power, scaled by 1.25 in ``scripts/measure/supply_em.tcl``. The
taps' currents add up to 445 mA per rail, the power over the supply. Their
bad case (every current 40 times over) fails with 2,443 TopMetal2 segments,
156 via arrays and one tap over their limits. There are no vias under the
taps and none where a strap joins a bus: both are TopMetal2, and the arrays
under the taps are those of the partitions' pins.


The routed top
--------------

The same run went on to GDS after one change to the global route stage
(``a50700a``). On ``4a708e4`` that stage had stopped with DPL-0036 on a
buffer of its timing repair, after global routing cleared its overflow in 27
rounds (the grid of R24 took 26). Its legalisation now reaches 1000 um, as in
the clock tree stage. The grid's via stacks leave 4.7% fewer Metal2 and
Metal4 tracks than the grid of R24. Detailed routing ended with no violation,
and the flow's report reads setup -0.84 ns (TNS -10.94 ns) before the ECO
stage, which was not run.

On the routed database with the flow's extraction::

    ir-second: FAIL, adige_top in BIST on all SRAMs, 445.3 mW (..., parasitics
    extracted, ...), at 1.25x: VDD 12.95 mV (1.079%, 10.36 mV at 1.0x over
    519976 nodes), VSS 15.54 mV (1.295%, 12.43 mV at 1.0x over 519974 nodes)
    supply-em: PASS, ... TopMetal2 at most 1.05 mA/um (limit 16), ...
    TopVia2 arrays at most 11% of their limit, ... taps: 15 to 185 mA, 0 over

The worst nodes are now in the rows between the lower partitions and the
south edge: VDD at x = 1,455 um, just west of a VSS tap, where the VDD
margin line is cut off from its rail, and VSS at x = 651 um, under a VDD tap,
where the VSS line has its gap. The partitions' middles drop 4.3 to 5.5 mV
(VDD) and 4.6 to 9.4 mV (VSS) at the measured power.

``signoff run signoff/adige_top.toml -D variant=base --only ir,power,grid``
on that database (``--out build/signoff_ir``) ended::

    PASS  grid         7 of 7 items passed, 88 s
    PASS  power        5 of 5 items passed, 809 s
    PASS  ir           2 of 2 items passed, 890 s
        note: static, with ideal supplies: VSS over its 5 pin shapes on
        TopMetal2; VDD over its 5 pin shapes on TopMetal2
    SIGNOFF PARTIAL adige_top (not signed off): 3 passed; not run: ...

Its workload drew 22.2 mW and dropped 2.45 mV (0.204%). That run counts no
power inside the partitions (its note: only what Liberty states), so it
does not stand for BIST, which our own check measures.

What failed and what is open
----------------------------

- The top's share is missed on both rails. The straps are fed from one end,
  since a strap on the one layer that the top owns over the partitions can
  join a bus of its own rail at one end only. The partitions would have to
  give up TopMetal1 (pins on Metal5, for example) for the top to feed its
  straps from both edges, or the split between the levels would have to
  change. The partition measures 0.50%, and the limit of 2% at 1.25 times
  the power leaves 0.4% that neither share takes. Either is a decision of the
  plan, not of this grid.
- The margin line west of each tap joins its rail only through the rows'
  Metal1 and the short TopMetal1 over the row, and the rows under a tap have
  no line at all. On the routed top these rows hold the worst nodes.
- Setup on the routed base is -0.84 ns before the ECO stage. The ECO and the
  top's other sign-off groups were not run on this grid.
- The density maxima of the kit (70%) were worked out for the straps and
  buses, not checked. DRC was not run on the new grid.
- The grid was built and measured on the present outline and partition
  views. The partitions of 1028.16 um were not available.


supply-3 and supply-4: slits, margin bridges and channel bars
-------------------------------------------------------------

Sign-off of eco2 (``5c21824``) failed the top's grid on three counts:
Slt.c.TM2 on all ten taps and bus pieces, TV2.a and TV2.b on eight cuts each
at x = 99.64 um (north) and x = 1,158.04 um (south), and the drop on the routed
layout (VDD 17.85 mV, VSS 11.72 mV at 1.25x). We rebuilt the top to placement
on ``f63f6ef`` with the final partition (``make top-place``, 4 threads) and
took its placed database as the base for every trial below. All IR figures
are ``ir-second`` on a placed database with estimated parasitics, 416.7 mW in
every run, at 1.25 times that power.

Causes
~~~~~~

- Slt.c.TM2 leaves no 30 x 30 um square of TopMetal2 without a slit, and the
  taps (400 um) and bus pieces (100 um) were solid.
- The TopVia2 cuts sat on top of each other where two TopMetal2 shapes of one
  rail cover the same TopMetal1 strap: a margin line, its step and the next
  bus piece, at x = 99.64 um (north) and x = 1,158.04 um (south).
  ``supply.tcl`` laid one array set per shape.
- The margins hold a single row each (rails at 11.34 and 15.12 um, 2,131.92
  and 2,135.70 um). Under each tap the other rail's margin line has its gap,
  so that rail's row under the tap reached TopMetal2 only over Metal1 from
  the ends of the gap. The TopVia2 arrays were also laid before the taps were
  drawn, so no TopMetal1 under a tap was joined to it. On the base the worst
  VDD node (17.10 mV at 1.0x) was the west end of the VDD line over the VSS
  piece from x = 2,197 to 3,251 um, which reached VDD only over Metal1.
- Over the east column the central channel's VSS stood 2.2 to 3.5 mV above
  VDD at 1.0x along its whole length on the base. The first trial row below,
  which does not touch the channel, removed that excess (8.63 to 6.34 mV, VDD
  unchanged), and we did not isolate which of its three changes did it. The
  channel's four rows hang on three VDD rails and two VSS rails, so each VSS
  rail carries two rows. A second set of TopMetal1 pairs over the columns,
  which doubles the via stacks there, lowered VSS by 0.45 mV and was dropped
  once the channel bars were in (below).

Changes
~~~~~~~

- Buses and taps are bars. A bus piece is four bars of 21.25 um with 5 um
  gaps. A tap is fourteen bars of about 24 um from its piece to the die edge and
  one 400 x 18 um bar along the edge, which is the tap's only pin box (the
  floorplan check counts boxes). A strap of the piece's rail runs across all
  four bars, except within 5 um of the tap, where it ends on the first bar.
- The overlaps of one TopMetal1 strap with the TopMetal2 of its rail, taps
  included, are merged before the arrays are laid.
- Under each tap a 3.0 um TopMetal1 bridge of the other rail lies over that
  rail's Metal1 rail and reaches the first TopMetal1 strap under the line on
  each side. The tap's own TopMetal1 straps are cut 1.65 um clear of it.
- Over each partition column a TopMetal1 bar of each rail lies between the
  channel's rows and a partition (VSS 10.32 um to the south, VDD 9.90 um to
  the north), and joins every TopMetal1 strap of its rail in the channel.

Trials and runs
~~~~~~~~~~~~~~~

The trials redrew the whole grid (pdngen and ``supply.tcl``) on the base's
placed database in an OpenROAD session of our own. supply-3 and supply-4 are
``make top-place`` runs on the commits named.

================================================================= =========== ===========
grid                                                              VDD (mV)    VSS (mV)
================================================================= =========== ===========
base, ``f63f6ef``                                                 21.38       10.79
bars, merged arrays, arrays under the taps                        20.15       7.93
and margin bridges                                                7.95        7.92
and a second TopMetal1 pair set, supply-3 (``b845efe``)           7.95        7.47
and channel bars (``f93743b``, trial only)                        7.01        6.65
channel bars without the second pair set, trial                   7.02        6.69
supply-4 (``c29010c``)                                            7.02        6.69
================================================================= =========== ===========

supply-3 gave the same figures by make as its trial. The second pair set
added 747 Metal1 via stacks in the channel and margin rows, where the top's
cells and routes sit, for 0.04 mV, so ``c29010c`` removed it.

supply-4
~~~~~~~~

The grid step reported::

    [INFO FLW-0172] TopMetal2: 114 straps, bus pieces from 0.00 89.50 1147.90
    2195.06 3253.46 4324.32 um, 11094 via arrays, 10 margin bridges,
    4 channel bars, five taps per rail
    [INFO FLW-0123] every supply pin is connected and every supply net passes
    check_power_grid

On its placed database (``ir-second supply-em`` with ``IR_TOP_DB`` and
``IR_TOP_SDC`` on ``3_place`` and ``IR_TOP_SPEF`` empty)::

    ir-second: PASS, adige_top in BIST on all SRAMs, 416.7 mW ..., at 1.25x:
    VDD 7.02 mV (0.585%, 5.62 mV at 1.0x over 20476 nodes),
    VSS 6.69 mV (0.558%, 5.35 mV at 1.0x over 20474 nodes)
    supply-em: PASS, ... TopMetal2 at most 1.49 mA/um (limit 16), ...
    TopVia2 arrays at most 17% of their limit, ... taps: ..., 0 over

==================================== ====================================== =========================
check                                result                                 limit
==================================== ====================================== =========================
IR drop, VDD                         7.02 mV (0.585%)                       9.6 mV (0.8%)
IR drop, VSS                         6.69 mV (0.558%)                       9.6 mV (0.8%)
current per tap                      7 to 157 mA, 0 over                    16 mA/um of tap width
TopMetal2 current density            1.49 mA/um (a 24 um tap bar)           16 mA/um
TopVia2 arrays                       13.5 mA through 10 cuts, 17%           8.1 mA per cut
TM2.bR (``tm2-spacing``, GDS)        PASS, no pair under 5 um over 50 um    5 um
TopMetal2 density                    67.8% of the die (68.5% on the base)   70%
floorplan check, supply              five taps per rail, alternating        as the plan
==================================== ====================================== =========================

The worst VDD node at 1.0x is still the west end of that margin line
(5.62 mV at x = 2,237 um), whose way to VDD now runs over the bridge under
the tap and then 730 um along the line to its step. The west strip at
y = 688 um follows (5.61 mV VDD, 5.34 mV VSS), and the worst VSS node is in
the channel at x = 2,272 um (5.35 mV).

For DRC we wrote the placed database to DEF, read it into KLayout with the
technology, cell, SRAM and partition LEFs, merged the partition's GDS and
kept TopVia1 to TopMetal2. The kit's ``run_drc.py`` ran its TopMetal1,
TopVia2, TopMetal2 and pin tables, and its maximal deck (which holds
Slt.c.TM2) ran on the same file, 4 threads. On the base this gives the
markers of the eco2 sign-off (Slt.c.TM2 10, TV2.a 8, TV2.b 8). On supply-4
both decks report none.

Cost where the top's cells sit (outside the partitions): TopMetal1 shapes
rise from 578 to 624 and their area by 66,500 um2, mostly the four channel
bars. TopVia2 arrays fall from 3,301 to 3,291 and the Metal1 via stacks stay
at 16,045. Signals route on Metal2 to Metal5, so the new TopMetal1 takes no
track.

What was not run
~~~~~~~~~~~~~~~~

- Clock tree, routing and sign-off were not run on this grid. On supply-2 the
  routed drop was a third above the placed one, which would put supply-4 near
  9.4 mV, so the share may still be missed after routing.
- The density decks, the SRAM macros' own GDS and the top's fill were not
  part of the DRC run, and TopMetal1 density was not checked.
- ``signoff`` was not run.
