Adige-CLD integration
=====================

``adige_top`` is delivered as a hard block for a chip in IHP SG13G2. It has a
single 1.2 V supply (``VDD``, ``VSS``), three asynchronous clocks (``clk``
100 MHz, ``reg_clk`` up to 25 MHz, ``tck`` up to 20 MHz) and signal pins on
all four edges. Every output comes from a flop of the block. The function, the
register map and the TAP are described in the interface note, and this note
covers what the chip must provide around the block.

Figures below name the run they come from. The final layouts are the
partition's eco1 of ``runs/top_closure.rst`` and the top's eco12 of
``runs/eco_r62.rst`` (release 1.6, the fifth functional ECO on release
1.1's eco2; each ECO keeps eco2's placement, clock tree, pins and supply).
The hand-off views are written from them by ``make handoff``, from the
partition's sign-off run in r62-s1 and the top's in r62-s2 (run r62-h1).
Figures quoted from earlier layouts, such as release 1.1's top-12, are
marked so. What remains open is listed at the end of this note and in
``signoff/pending``.

Hand-off files
--------------

``make handoff`` writes one folder per level, ``build/handoff/adige_top``
and ``build/handoff/adige_part``, from the layouts that sign-off passed. The
partition's files are needed only to time or simulate the block flat.

=============================== ==============================================================
file                            content
=============================== ==============================================================
``LEVEL.gds``                   the layout with its fill cells, the same file that sign-off read
``LEVEL.lef``                   abstract: outline, signal pins, supply pins as drawn, obstructions
``LEVEL_pins.rst``              outline, pins by edge and layer, supply pins and obstructions, from the LEF
``LEVEL_slow.lib`` and so on    timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
``LEVEL.v``, ``LEVEL.pg.v``     final netlist, without and with supply pins
``LEVEL_CORNER.spef``           sign-off's parasitics at each of its three corners
``LEVEL_MODE.sdc``              constraints of ``func``, ``shift``, ``capture`` and ``bist``
``handoff/scan_chains.json``    the sixteen chains (committed in the repository)
``handoff/tap_registers.json``  instructions, registers, status bits and TAP sequences (committed)
=============================== ==============================================================

The timing models are written one corner per session, from the flow-mode SDC
(every arc, test controls free) with no driving cell on the inputs, so each
corner's model has its own clock-to-output. They are built on the kit's cell
Liberty, release 0.1.4. The mode SDCs are written from the final database and
name its own objects. Their port delays use ``-reference_pin`` at the
register nearest the mean clock arrival at all three corners.

A checker (``scripts/handoff/check_handoff.py``) fails unless every file
exists, is not empty and names the level and every port of the netlist,
unless every pin that an SDC names belongs to an instance of the netlist,
and unless the GDS is the one in sign-off's report. On the views of release
1.6 (r62-h1) both levels pass (74 ports of ``adige_part``, 325 of
``adige_top``), and six broken copies of a small case fail.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner, 4324.32 x
2146.62 um on the layout at the locked outline (the partitions are 1609.44 x
1028.16 um). The ``SIZE`` of ``adige_top.lef`` gives it exactly.

The pins are grouped by edge as below. Positions and shapes are listed in
``adige_top_pins.rst`` for the layout that was handed off.

===== ====== =========================================================================
edge  layer  ports
===== ====== =========================================================================
west  Metal3 ``clk`` (mid-height, on the line of the central channel), ``rst_n``, ``ev_in_*``
north Metal4 ``reg_clk``, ``reg_rst_n``, ``reg_*``
east  Metal3 ``ev_out_*``, ``seg_out_*``, between the two segment macros
south Metal4 ``scan_in``, ``scan_out``, ``scan_en``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
===== ====== =========================================================================

Keep-outs
~~~~~~~~~

- The abstract obstructs Metal1 to TopMetal2 over the whole outline. Chip
  signals must not be routed over the block, and the chip's grid reaches the
  block only on its supply pins.
- The block's GDS holds filler cells but no metal fill (no filler shapes on
  any layer in the GDS that sign-off checked on eco2), and sign-off's DRC of
  the top ran without a density check. Density over the block must therefore
  be settled by the chip's fill and density check.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V, with the SRAM array
supplies joined to ``VDD`` inside. It is fed through five taps per rail on
TopMetal2, which are its only supply pins, the two rails alternating along
the north and south edges. Each tap is a TopMetal2 pin of 400 x 18 um at
the die edge (77 um for the two at the west corners), from which slotted
bars of the same rail run to a bus along the edge. On release 1.1's top
(top-12 of ``runs/top_closure.rst``), whose supply every ECO keeps, the taps
are:

===== ====== ====== ============================================= ============
rail  edge   count  x ranges (um)                                 height (um)
===== ====== ====== ============================================= ============
VDD   north  3      5.0 - 82.0, 1471.5 - 1871.5, 3590.1 - 3990.1  18.0
VDD   south  2      418.7 - 818.7, 2524.3 - 2924.3                18.0
VSS   north  2      418.7 - 818.7, 2524.3 - 2924.3                18.0
VSS   south  3      5.0 - 82.0, 1471.5 - 1871.5, 3590.1 - 3990.1  18.0
===== ====== ====== ============================================= ============

In BIST on all 18 macros at 1.25 times its power our own current check
(``supply-em`` on eco12 in r62-s1) gives the ten taps 14 to 162 mA on
``VDD`` and 9 to 156 mA on ``VSS``, within the kit's current density at
every tap, strap and via array (a 400 um tap takes 6.4 A).

The specification allows 2% static drop per rail at 1.25 times the heaviest
workload's power. The block keeps 0.8% for the partitions and 0.8% for the
top, so the chip's grid, from its pads to the taps, must keep to 0.4%
(4.8 mV) at the same power. BIST on all 18 macros is the heaviest workload.
On the final layouts (r62-s1) our own IR run gives the top 432.6 mW in
BIST. The drops inside the block at 1.25 times that power are 0.393%
(``VDD``) and 0.578% (``VSS``) in the partitions and 0.572% and 0.608% in
the top, each within its share, 0.97% and 1.19% in all. In the sustained
event run the sign-off command's static drop passes at both levels.

Clocks, resets and modes
------------------------

=========== ======= ============================= ==================================
clock       period  modes                         insertion at slow, typ, fast
=========== ======= ============================= ==================================
``clk``     10 ns   ``func``, ``bist``            3.55, 2.26, 1.56 ns
``clk``     20 ns   ``capture``                   as above
``clk``     40 ns   ``shift``                     as above
``reg_clk`` 40 ns   ``func``, ``bist``, ``shift`` 4.04, 2.57, 1.79 ns
``reg_clk`` 20 ns   ``capture``                   as above
``tck``     50 ns   every mode                    0.78, 0.49, 0.32 ns
=========== ======= ============================= ==================================

The insertion is the mean clock arrival at the top's registers that
sign-off's clock check reads on eco12 (r62-s2). Port budgets count from that
arrival, so the chip's tree must allow for it (the timing models carry it in
their arcs). The setup
uncertainty is 3% of each period and the hold uncertainty 50 ps. In
``shift`` and ``capture`` the tester drives ``clk`` and ``reg_clk`` in
phase. ``tck`` is asynchronous in every mode.

Every reset is active low and asserted asynchronously. ``rst_n`` and
``reg_rst_n`` are released through a synchroniser in each domain that they
reach, and ``trst_n`` acts on the TAP directly both ways. The other clocks
must run through each reset.

============= ================ ==================================================
reset         minimum length   what it clears
============= ================ ==================================================
``rst_n``     4 ``clk``        the core, the register file, queues, partitions
``reg_rst_n`` 4 ``reg_clk``    the register-port interface
``trst_n``    1 ``tck``        the TAP: Test-Logic-Reset, ``SCAN_SEL`` and ``BIST_SEL`` to 0
============= ================ ==================================================

The mode is set by the TAP and two pins. The sequences named here are in
``tap_registers.json`` as TMS, TDI and expected TDO, one character per
``tck`` cycle.

========= ========================================= ==========================================
mode      TAP                                       pins
========= ========================================= ==========================================
func      ``trst_n`` pulse, then ``reset``          ``scan_en`` 0
bist      ``start_bist``, later ``leave_bist``      ``scan_en`` 0, ``rst_n`` released before
shift     ``enter_scan``                            ``scan_en`` 1, ``rst_n`` and ``reg_rst_n`` released before
capture   ``enter_scan``                            ``scan_en`` 0, ``clk`` and ``reg_clk`` at 20 ns
========= ========================================= ==========================================

``SCAN_SEL`` bypasses the reset synchronisers, so the resets must be released
before it is set. Test-Logic-Reset clears ``SCAN_SEL`` and ``BIST_SEL``, so a
scan or BIST session must not pass through it.

Timing at the pins
------------------

The chip must meet these external delays at the block's pins, as the locked
limits of sign-off and ``constraints/adige_top.sdc`` give them. The minimum
external delay is zero everywhere, so the block closes its own hold at every
pin. Inputs are driven by ``sg13g2_buf_4`` in the block's own runs. The
outputs are loaded with 10 fF (``ev_in_ready``, ``reg_ack``, ``reg_rdata``)
or 20 fF (all others).

================================================== =========== ============== ===================
ports                                              clock       modes          external delay, max
================================================== =========== ============== ===================
``ev_in_valid``, ``ev_in_data``, ``ev_in_ready``   ``clk``     func, bist     4.5 ns
``ev_out_*``, ``seg_out_*``                        ``clk``     func, bist     5.0 ns
``reg_*``                                          ``reg_clk`` func, bist     18 ns
``scan_en``, ``scan_in``, ``scan_out``             ``clk``     func, bist     4 ns (40%)
``tms``, ``tdi``, ``tdo``                          ``tck``     every mode     20 ns (40%)
every signal port                                  its clock   shift, capture 40% of the period
================================================== =========== ============== ===================

``tdo`` is launched on the falling edge of ``tck``, so it has half a period
less inside. The resets are asynchronous in ``func`` and ``bist``. Their
arrival is bounded by one period of their clock (``rst_n`` 10 ns,
``reg_rst_n`` 40 ns, ``trst_n`` 50 ns) and has no hold check. In ``shift`` and
``capture`` they are tester pins like the others.

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Each passes one
segment of a partition, leaves it through a lockup latch and ends on a top
flop beside its pin. No chain inverts. On the final netlists, the top's
eco12 and the partition's eco1 (``handoff/scan_chains.json``, which r62-s1
found equal to what its generator writes from them):

======== ============ ================================= ===============
chains   length       clock domains                     lockup latches
======== ============ ================================= ===============
0        566          521 ``clk``, 45 ``reg_clk``       3
1        565          540 ``clk``, 25 ``reg_clk``       3
2 to 15  564 to 574   ``clk`` only                      1
======== ============ ================================= ===============

The procedure is as follows.

1. Assert ``trst_n``, ``rst_n`` and ``reg_rst_n`` with the clocks running,
   and release them.
2. Play ``reset`` and then ``enter_scan``. Each TDO character marked in
   ``tap_registers.json`` must match.
3. Set ``scan_en`` to 1 at a falling edge of ``clk``, with ``clk`` and
   ``reg_clk`` in phase at 40 ns.
4. A bit applied at ``scan_in[k]`` appears at ``scan_out[k]`` after exactly
   the chain's length in ``clk`` cycles. A full load takes 574 cycles
   (22.96 us at 40 ns).
5. For capture, set ``scan_en`` to 0 and run ``clk`` and ``reg_clk`` in
   phase at 20 ns.

The netlist bench runs steps 1 to 4 from the two hand-off files with an
alternating, a walking-one and a random pattern (28,689 output bits, all
correct on eco12 in r62-s1).

BIST
----

March C- runs on all 18 SRAMs at once. The procedure is as follows.

1. Release ``rst_n``, run ``clk`` at 100 MHz, and play ``reset``.
2. Play ``read_idcode``. TDO must give ``0x1AD1C001``.
3. Play ``start_bist``.
4. Play ``read_status`` until bit 0 (done) reads 1. Bit ``k`` of
   ``BIST_STATUS`` is TDO at position ``status_at + k`` of the sequence.
5. A clean result is ``0x00001``. Each failing macro sets its own bit.
6. Play ``leave_bist``. The result stays readable until the next BIST or
   ``rst_n``.

Played once the block runs, with the status read back to back, done reads 1
within about 10,500 ``clk`` cycles of ``start_bist`` (105 us at 100 MHz).
The figures in ``tap_registers.json`` are longer. The netlist bench that
measured them plays ``start_bist`` about 80 ``clk`` cycles after releasing
``rst_n``, inside the surface fill that BIST waits for, and reads the status
back to back, one read every 120 ``clk`` cycles. Done read 0 at 11,210
cycles after the end of ``start_bist`` and 1 at 11,330, in the clean run and
in every run with a faulty macro (eco12 netlist, r62-s1). Each macro's
bit was found by injecting a stuck bit into that macro alone.

=== ===================================== === =====================================
bit macro                                 bit macro
=== ===================================== === =====================================
0   done                                  10  ``u_part2/u_bank1.u_macro``
1   ``u_part0/u_bank0.u_macro``           11  ``u_part2/u_bank2.u_macro``
2   ``u_part0/u_bank1.u_macro``           12  ``u_part2/u_bank3.u_macro``
3   ``u_part0/u_bank2.u_macro``           13  ``u_part3/u_bank0.u_macro``
4   ``u_part0/u_bank3.u_macro``           14  ``u_part3/u_bank1.u_macro``
5   ``u_part1/u_bank0.u_macro``           15  ``u_part3/u_bank2.u_macro``
6   ``u_part1/u_bank1.u_macro``           16  ``u_part3/u_bank3.u_macro``
7   ``u_part1/u_bank2.u_macro``           17  ``u_seg_lo/u_macro``
8   ``u_part1/u_bank3.u_macro``           18  ``u_seg_hi/u_macro``
9   ``u_part2/u_bank0.u_macro``
=== ===================================== === =====================================

Both definitions are generated from the final netlists, and ``make
netlist-checks`` fails unless the committed files are what the generators
write now. The scan and BIST benches take their lengths, sequences and
status bits from the files, and a wrong file fails them (a chain one flop
too long, two status bits swapped).

Changes for the chip's software in release 1.2
-----------------------------------------------

Release 1.2 changes the segment unit's aging only (review R18 of the design
review), by a functional ECO on release 1.1's routed top. Ports, pins,
outline, registers and the partition stay as they were.

- Aging has no bound on the hold of ``seg_out`` any more. A record that has
  aged (its ``update_t`` more than ``SEG_AGE`` ticks behind the segment time,
  counted without wrap) is released once ``seg_out`` takes it, however long
  the host holds ``seg_out`` and however far ``T`` moves meanwhile. Release 1.1
  needed holds shorter than 8,192 - ``SEG_AGE`` ticks.
- While ``seg_out`` is held and a corner waits for the full release path,
  ``ev_in_ready`` stays low and the free-running count of ``T`` stops, so
  ``TIME`` reads the same value until ``seg_out`` takes a word. A host that
  reads ``TIME`` as a clock during such a hold sees it stand still.
- ``SEG_AGE`` and ``SEG_MIN`` are written only after a flush, before the next
  event, as the interface note now states. Written at another time, a record
  that has already aged can be dropped or released by the old setting.
- A hold of ``ev_out`` kept release 1.1's bound in this release: aging held
  for ``ev_out`` holds shorter than 8,192 - ``SEG_AGE`` ticks. Release 1.3
  removes it.

Changes for the chip's software in release 1.3
-----------------------------------------------

Release 1.3 changes the time base only (review R39), by a second functional
ECO on release 1.2's routed top. Ports, pins, outline, registers and the
partition stay as they were.

- The bound on ``ev_out`` holds is gone. While ``ev_out`` is held (valid high
  and ``ev_out_ready`` low), the free-running count of ``T`` stops, so ``T``
  no longer runs ahead of the held events on its own, and a record that has
  aged is released however long ``ev_out`` is held.
- ``TIME`` stands still during an ``ev_out`` hold, as it does while a corner
  waits for ``seg_out``. After the hold ``T`` lags the sensor by the hold's
  length, so the first event after a hold longer than the window (16 stored
  ticks, 64 us at a 1 us tick and SLICE 2) is a time break, which costs about
  1,000 cycles. A host that holds ``ev_out`` for long should expect one break
  per hold.
- With ``TICK_CYCLES`` set, tags now depend also on how long ``ev_out`` is
  held, as they already depended on the idle time at ``ev_in``.
- Release 1.3 also kept a bound on ``SEG_AGE`` (review R40), which release
  1.4 removes.

Changes for the chip's software in release 1.4
-----------------------------------------------

Release 1.4 changes the segment unit only (review R40), by a third
functional ECO on release 1.3's routed top. Ports, pins, outline, registers,
timing of the ports and the partition stay as they were.

- The bound on ``SEG_AGE`` is gone. A backlog that builds up during a hold of
  either output, or stamps that run ahead of real time, can move ``T`` by up
  to 64 stored ticks between two visits of the aging sweep, and in release
  1.3 that carried a record with a ``SEG_AGE`` above 7,900 (SLICE 2, 1 us
  tick) or 3,750 (SLICE 6, shortest tick) past its 13-bit wrap. After a
  corner had waited for ``seg_out`` long enough, the move doubled, and at
  SLICE 6 any ``SEG_AGE`` above about 64 ticks was exposed. Ages are now
  taken in 15 bits, so every value from 0 to 8,191 ages exactly, at every
  ``SLICE`` and ``TICK_CYCLES``.
- ``T``'s free-running count now also stops while a flush is in progress
  (``STATUS`` bit 2), as it does while ``ev_out`` is held. A flush that waits
  behind a held ``seg_out`` holds the events behind it, and the count
  running on then could make the segment time jump past what the ages can
  follow (review R49). ``TIME`` stands still during a flush.
- Nothing else that software sees changes. ``ev_in_ready`` is never lowered
  by the change, the latency (16 cycles) and the partition's interval are as
  before, and the segment word still carries zeros in bits 127:125. The
  rules for writing ``SEG_AGE`` and ``SEG_MIN`` (only while no record is
  held) stand as they were.

Changes for the chip's software in release 1.5
-----------------------------------------------

Release 1.5 changes the sequencer and the register port, by a fourth
functional ECO on release 1.4's routed top. Ports, pins, outline, the
register map, the timing of the ports and the partition stay as they were.

- A BIST request withdrawn while the block still drains (``STATUS`` bit 1
  already 1), by ``trst_n`` or by ``BIST_SEL`` 0, now ends BIST mode as any
  exit does. The block lets the drain finish, empties every segment record,
  refills the surface and takes the next event as a time break. Records held
  before the request never reach ``seg_out``, and ``STATUS`` bit 1 stays 1
  until the drain has ended.
- ``BIST_STATUS`` reads 0 from the change of ``BIST_SEL`` to 1, so a done
  read after ``start_bist`` always belongs to the new run. Before, the last
  result stayed readable until the macros switched.
- ``reg_rst_n`` no longer clears the command that the register file may
  still take, so a write in flight is applied whole or not at all, and no
  other register changes.
- ``rst_n`` no longer clears the register port's transfer sequence, so the
  port no longer locks up when ``rst_n`` meets a transfer near its
  acknowledge.

Changes for the chip's software in release 1.6
-----------------------------------------------

Release 1.6 changes the register file's handshake and the BIST status
crossing, by a fifth functional ECO on release 1.5's routed top. Ports,
pins, outline, the register map, the timing of the ports and the partition
stay as they were.

- After ``rst_n`` the register file takes its first transfer once
  ``reg_clk`` has risen four times since the release, up to four
  ``reg_clk`` periods later than before. A transfer acknowledged by the third rising edge of
  ``reg_clk`` after ``rst_n`` is asserted was made before the reset, and a
  read returns the value before it. Any other is made once after the release,
  and a read returns the value after it. At every ``reg_clk`` that the
  interface allows, a read returns one value of the register.
- A capture of ``BIST_STATUS`` made while ``rst_n`` or a new request clears
  it never reads done with fewer fail bits than the result, so a read with
  done 1 can be trusted whenever it is made. The interface note (BIST) gives
  what such a capture reads.

Open items
----------

The item below stands in ``signoff/pending`` with what it means for the
chip. The figures are from the final layouts (r62-s1).

- **Placed utilisation of the partition.** Our floorplan check holds the
  placed partition to 52% within three points and reads 46.9%. The routed
  partition reaches 51.16%, within the target, so nothing follows for the
  chip.

The kit's antenna deck without credit for diodes of 0.16 um2 or less, read
on the block's final GDS by our own check ``antenna-strict`` (a step of
``make signoff``), finds six gate polygons over 200, the worst at 200.5
(eco12, r62-s1), within the 220 that may stand. A chip-level run of the
same deck can expect those six inside the block.
