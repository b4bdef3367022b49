Adige-CLD design review
=======================

The plan went to reviewers who had no part in it and who were given only the
requirements and the plan. They worked concrete cases through it and
reported the faults that they could show. Rows R1 to R8 come from that review,
and R9 to R13 from a second reading of the plan. Rows R14 to R22 were found
while the plan was written out as the specification, R23 by the testbench,
R24 by the measurement of IR drop in BIST, and R25 by a reading of R24's fix
against the specification. Rows R26 to R31 come from a review of the changes
for the locked outline (the 266-row partition with its data-flow floorplan,
the ranking units' key registers, the top's outline and its supply through
five taps per rail), by a reviewer who had no part in them. Rows R32 and
R33 come from the top's sign-off run at the locked outline (eco-19). Rows
R34 to R38 come from a review of the change for R18, by a reviewer who was
given the specification and the changed Aging section and had no part in
the change, and R39 from a reading of that change. Rows R40 to R48 come from
a review of the change for R39 in the same way, each with a directed case
run on the bench. Rows R49 to R61 come from a review of the change for R40
by a reviewer who was given the specification and the whole Time base and
Aging sections and had no part in the change. Each row names its directed
case, and the reviewer ran every case on the changed RTL and, where it could
show the old fault, on release 1.3's. Rows R62 and R63 come from a report on
release 1.5's register port and TAP, each with the input that shows the
fault. Where a fix is marked
open, the block does not carry it yet and the plan states the limit of use
instead.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After reset every pixel holds the same expired byte. The first event at
       (100, 100) sees 36 equal ages, ties broken by ring position give the
       first positions the lowest ranks, and those positions form qualifying
       arcs, so an isolated event is tagged a corner.
     - high
     - A pixel's rank counts every other ring pixel whose age is less than or
       equal to its own. An arc of length L qualifies only when all its pixels
       are live and rank below L, which means strictly newer than the rest of
       the ring.
     - test=review
   * - R2
     - Time advanced in each partition only with its own events. After 1 ms
       of activity in stripe 1 alone, the first event of ``u_part2`` jumped
       about 500 ticks and was held for a full sweep pass, and the in-order
       merge held every later event behind it (a latency of about 1,934 cycles
       against 17).
       A 13-bit wrap also counted as a jump.
     - high
     - One time base in the top drives every partition and the segment unit,
       a wrap is ordinary modulo time, and only a time break refills the
       surface.
     - test=timebase
   * - R3
     - With bank = (2 y + w) mod 4, row y + 4 uses the banks of row y, so the
       bank of the event's own word is busy in all six cycles of the slot. A
       hot pixel at ``x_local`` 20, y 100 keeps bank 2 busy, its words are
       never swept, and a quarter of the stripe wraps to fresh after 128 ticks.
     - high
     - bank = (2 (y[0] xor y[2]) + w) mod 4, which gives every bank at least
       one idle cycle per slot for every event position. The worst pass is
       1,920 slots, and the slice is derived from it.
     - test=review
   * - R4
     - The sweep reads a word and finds a byte expired. An event then writes
       another byte of the word, and the whole write-back is cancelled. With an
       event on that word in every slot, the expired byte is never rewritten
       and its age wraps to 0.
     - high
     - Only the event's byte is taken out of the sweep's mask.
     - test=review, test=sweep_race
   * - R5
     - Chain k ended on the partition's lockup latch, which drove
       ``scan_out[k]``. The latch opens at half the period, and with about
       3 ns of insertion delay and 1.8 mm of route the pin missed its 40%
       budget (about -3.5 ns in func and -1.5 ns in shift at the slow corner).
       The top's last flop also fed the partition's first flop across two
       trees with no latch.
     - high
     - Chain k runs from ``scan_in[k]`` through the partition segment and its
       lockup latch, then through a share of the top's flops, and ends on a top
       flop next to ``scan_out[k]``.
     - setup and hold of adige_top in all four modes, scan shift simulation
       on the final netlist
   * - R6
     - Every event is a corner in one 20 x 20 tile. The record is updated
       every six cycles and never ages, and a 9-bit count wraps with its sums
       after 512 corners. With corners from all stripes the single-port macros
       are busy in every cycle, the aging sweep never runs, and a record idle
       for 8,192 ticks looks young again.
     - high
     - A record is released when its count reaches 127, the largest value of
       its 7-bit field, and every sum is sized for that count. Every fourth
       read turn of the macros belongs to the aging sweep, which visits every
       record within 2,048 cycles.
     - test=segments
   * - R7
     - ``trst_n`` during March C- clears ``BIST_SEL``, and ``A_BIST_EN``
       falls right after an access of the BIST port, which the SRAM datasheet
       forbids and no timing arc shows. Functional work then resumes on March
       data (every byte 0x00, read as live). With ``rst_n`` during BIST, the
       fill writes go to the disabled functional port.
     - high
     - A sequencer in each engine withholds credits, stops the sweep and
       keeps both ports idle for a cycle before and after each change of
       ``A_BIST_EN``. Leaving BIST by any route refills the surface and
       empties the segment records, and the fill after ``rst_n`` waits for the
       BIST enable to be low.
     - test=bist, test=resets
   * - R8
     - A 20 um central channel has 82 to 94 horizontal tracks on Metal3 and
       Metal5, against about 75 nets and the pin access of their repeaters.
     - medium
     - The central channel is 40 um (190 tracks) and the top grows to about
       2,450 um tall (aspect 1.84).
     - global route of adige_top, channel-width script
   * - R9
     - The sweep rewrote the expired bytes of one word at time 41 and of the
       next at time 40. An event then corrected the time back by one tick. The
       bytes rewritten at 41 read age 63 and became live, and since they were
       strictly newer than the rest of the ring the event was tagged a corner
       with no real neighbour.
     - high
     - ``T`` never steps back. A late event takes the current time as its
       stamp, and the ring test uses each event's own effective stamp.
     - test=timebase
   * - R10
     - A time break refilled the surface while an accepted event still waited
       in a partition queue, so that event read refilled pixels against the new
       time. Entering BIST switched the macros under queued events in the same
       way.
     - high
     - Every earlier event finishes in every partition before ``T`` changes,
       before the refill starts and before BIST switches the macros.
     - test=timebase, test=bist
   * - R11
     - Ages were taken against the free-running time when the test ran. Events
       held in the queues by a stalled ``ev_out`` aged meanwhile, so the same
       stream gave different corners for different host stalls.
     - high
     - The ring test uses the event's own effective stamp, and the sweep time
       is held behind the oldest event in flight.
     - test=timebase, test=traffic
   * - R12
     - A pixel rewritten at age 64 at sweep time s holds s - 64. A forward
       correction of up to the whole horizon was accepted, so ``T`` could reach
       s + 64 before the next visit and the pixel read as newest.
     - high
     - Forward corrections are limited to 16 stored ticks, larger steps are
       time breaks, and the slice is derived so that a pass plus 16 stays below
       64 stored ticks. This holds for timestamps that follow real time.
       Chained corrections faster than real time are R15.
     - test=timebase
   * - R13
     - After ``SLICE`` changed from 2 to 1, stored stamps ``t[8:2]`` were
       compared with new stamps ``t[7:1]``, so ages were meaningless and stale
       pixels could read as new.
     - medium
     - A change of ``SLICE`` makes the next event a time break.
     - test=timebase
   * - R14
     - ``TICK_CYCLES`` 100, SLICE 2, a stream in real time. The host holds
       ``ev_out_ready`` low for 80 us, the block holds ``ev_in``, and ``T``
       counts 20 stored ticks past the waiting event. That event is a break
       and the surface is refilled. With a 30 us hold it is late and takes
       ``T`` as its stamp. Either way later tags differ from those of the same
       stream without the hold.
     - medium
     - ``T``'s own count stops while an event is offered at ``ev_in`` and
       not taken, so output back-pressure never moves ``T`` past a waiting
       event. With the count running, tags still depend on idle time between
       events at the input, which the interface note states.
     - test=timebase
   * - R15
     - Five events taken back to back have stamps s, s + 16, s + 32, s + 48
       and s + 64, each a legal forward correction. A byte last rewritten at
       sweep time s holds s - 64 and reads age 0 for the fifth event. The same
       happens when a recorded stream is replayed at full rate, when a backlog
       drains after a break, or when ``TICK_CYCLES`` is shorter than the
       sensor tick.
     - high
     - The time base samples ``time_now`` every 3,400 cycles and keeps five
       samples. The oldest is older than the worst pass, which is 13,441
       cycles once idle cycles between slots are counted. An event whose
       effective stamp is 64 or more stored ticks past it is a break, and so
       is the next event once ``T`` itself gets that far. ``T``'s count stops
       during a break, so the refill and the sweep run at the break event's
       time.
     - test=guard
   * - R16
     - SLICE 2 and ``T`` at 101. A late event (t = 96) takes 101 as its
       effective time and is a corner in tile A, whose record gets
       ``update_t`` 101. The next corner in tile A has t = 100, in the same
       stored tick as ``T``, so d = 0 and its effective time is 100.
       The record's age seen by this corner is 8,191, above ``SEG_AGE``, so
       the record is ended before the corner is added. ``T`` has also stepped
       back.
     - medium
     - The comparison is made in sensor ticks against a window of 16 stored
       ticks (``16 * 2^SLICE``). An event earlier than ``T`` is late and takes
       ``T``, so effective times never decrease between breaks.
     - test=timebase
   * - R17
     - The interface note does not say whether a realignment of ``T`` by an
       event restarts the count of ``TICK_CYCLES``. Two readings give values
       of ``T`` up to one tick apart, and so different late events and
       ``TIME`` reads.
     - low
     - The plan fixes it. An event that moves ``T`` restarts the count, and a
       late event does not.
     - none
   * - R18
     - ``TICK_CYCLES`` 100 and ``SEG_AGE`` 2,048. The host holds
       ``seg_out_ready`` low for 7 ms, the release queue fills, and the aging
       sweep waits on an aged record. Another record's age meanwhile passes
       8,191 unvisited and wraps to young, so it is not released, and a later
       corner of its tile is added to it.
     - medium
     - The sweep goes on without a release place during a hold and marks
       the records that it finds aged (spare bit 125), and a marked record
       stays aged. A corner that waits for a place stops the time base's
       count and the event input (R34).
     - test=aging_hold, the functional ECO (``eco_r18.rst``)
   * - R19
     - Counted from the port widths, the nets that cross from the west strip
       to the east strip are about 136, not 75. Routed through the central
       channel they take 72% of its 190 tracks, against the rule of half.
     - medium
     - Only the nets that change every cycle use the central channel (about
       82). Configuration, the time-base registers, the near pair's BIST wiring
       and its chain crossings run in the 25 um north and south margins.
     - global route of adige_top, channel-width script
   * - R20
     - ``rst_n`` during BIST ends BIST mode, but ``BIST_SEL`` stays 1. If
       the ``clk`` side starts BIST on a rising edge of its synchronised copy,
       the copy, cleared by the reset, rises again after the release and BIST
       starts again. If it follows the level, BIST mode never ends. Either way
       traffic does not resume.
     - medium
     - After ``rst_n`` the edge detector starts from the synchronised level. A
       new BIST needs ``BIST_SEL`` written 0 and then 1.
     - test=resets
   * - R21
     - Four saturated partitions in which every event is a corner, each in a
       different tile, yield 2/3 of a corner per cycle. The segment unit
       applies at most 3/8, so ``ev_in`` slows to about one event every 11
       cycles per partition.
     - low
     - None. Back-pressure loses no corner, and the interval target is set
       for one saturated partition, which yields at most one corner in six
       cycles.
     - test=segments
   * - R22
     - A record has aged but the aging sweep has not reached it. The host
       raises ``SEG_AGE``, or a break moves ``T`` back, and the record is young
       again at its visit, so whether it is released depends on where the
       sweep was.
     - low
     - A time break releases the records as a flush does before ``T``
       changes. For register writes the plan asks the host to write
       ``SEG_AGE`` and ``SEG_MIN`` only after a flush.
     - test=segments
   * - R23
     - Four stripes saturated, with the corner queue full every other cycle.
       The order queue backs up and ``time_now`` stays at the oldest event in
       flight (stored 81), while ``u_part2`` goes on writing events with stamp
       84. Its sweep reads that word, takes age 81 - 84 = 125 as expired and
       rewrites two fresh pixels, so later events lose or gain the corner tag
       depending on host timing.
     - high
     - Each partition sweeps against the newer of ``time_now`` and the last
       stamp it has written, reloaded from ``time_now`` at a fill. Events of
       one stripe arrive in order with effective times that never decrease,
       so no waiting event of that stripe is older than the sweep time.
     - test=segments (seed 21), test=traffic
   * - R24
     - BIST on all 18 macros, top on its clock-tree database, supply fed
       only through five taps per rail on the north and south edges: the
       drop over the top's grid is 175 mV on VDD at 1.25 times the power, 14.6% of the
       supply against a share of 0.8%.
     - high
     - Every TopMetal2 strap of the top is a supply pin, and the chip's grid
       lands on the straps over the whole block.
     - ir-second, signoff ir
   * - R25
     - R24's fix makes every TopMetal2 strap of the top a supply pin, so the
       chip's grid lands over the whole block. The specification feeds each
       rail through five taps on TopMetal2 along the north and south edges, so
       the fix changes the supply entry instead of meeting it, and the drops of
       0.41% to 0.48% in BIST hold only for that entry.
     - high
     - The supply pins are five taps per rail again, alternating along
       both edges (``supply.tcl``). The top's TopMetal2 straps run north to
       south over the partitions' pins and each joins one of five bus pieces
       per edge, which alternate between the rails. On the placed top
       (supply-2) BIST drops 9.66 mV on VDD and 13.11 mV on VSS at 1.25 times
       its power, against 9.6 mV, 12.95 mV and 15.54 mV once routed, and
       17.85 mV and 11.72 mV on the routed top at the locked outline (eco-19).
       The worst nodes there were not the straps' far ends but the margin
       rows under and beside each tap, which reached the other rail only
       over Metal1, and the central channel. TopMetal1 bridges under the
       taps and TopMetal1 bars of each rail in the central channel
       (supply-4) bring the routed top of top-10 to 7.58 mV (0.632%) on VDD
       and 7.18 mV (0.599%) on VSS. The taps and buses are drawn as slotted
       bars (Slt.c.TM2 in sign-off's DRC of eco-19).
     - floorplan check (supply), ir-second, supply-em, tm2-spacing-db
   * - R26
     - The top's TopMetal2 straps turned north to south no longer cross the
       top's own TopMetal1 straps (offsets 13.6 and 20.0 um on the same
       75.6 um pitch), and the partitions' TopMetal1 pins sit at other
       offsets in the mirrored east pair (VDD at 70.6 um in the west pair and
       21.56 um in the east pair, modulo the pitch), so one strap pattern
       lands on only one pair and the strips get no TopVia2 at all.
     - high
     - The TopMetal2 straps are laid over each partition column's own pins,
       and the top's TopMetal1 runs at half the pitch on each rail, placed so
       that every TopMetal2 strap covers one of its rail in either pattern
       (``pdn.tcl``, ``supply.tcl``).
     - the grid step's check_power_grid on both nets, floorplan check
       (supply), LVS in sign-off
   * - R27
     - Five taps per rail with edge buses and 4 um straps: a resistor model
       of TopMetal2 (0.0145 ohm per square) at 461 mA per rail gives 11.4 mV
       with 100 um buses and 20.6 mV with 20 um buses, against 9.6 mV, and
       the taps carry 64 to 117 mA, over the 80 mA of a 5 um tap.
     - high
     - Straps of 26 um at 5 um or more from their neighbours, 100 um
       buses and 400 um taps, drawn as bars of at most 25 um (``supply.tcl``).
       The taps carry at most 162 mA against 6.4 A, and the drop meets the
       share once the margin rows and the central channel are fed (R25).
     - ir-second, supply-em, tm2-spacing-db
   * - R28
     - At 266 rows the strip holds 58.7% of its area with the key registers,
       and 260 and 276 rows had overflowed global routing, while the die
       area goal allows no taller partition.
     - medium
     - The window and the rank matrices are placed by their data flow
       (anchored registers), which routed the unchanged RTL at 266 rows with
       no overflow (fp-5), and the key registers were not adopted.
     - fp-5 (``partition_floorplan.rst``), the partition's final run
   * - R29
     - The 50.9% of the outline's derivation leaves out the 252 key flops of
       the same change, which take utilisation to 53.8% before repair
       growth, 0.2 points under the target's upper edge.
     - medium
     - The key registers were not adopted (55.5% at global route in rtl-2).
       The plan derives the outline from the cells of the design as built.
     - utilisation (``scripts/measure/utilisation.tcl``) on the final run
   * - R30
     - With the key register at ``RANK_COLUMNS`` 11 to 19 the ranking takes
       two passes plus the key cycle, 18 cycles against 17. Leaving the
       register out there does not give the wire a cycle, since both passes
       read the ring registers through the column multiplexer.
     - medium
     - The key registers were not adopted, so the latency stays 16 cycles at
       20 columns and 17 below.
     - bench latency figure (``test=workload``)
   * - R31
     - The top's outline for partitions of 1028.16 um was committed while the
       partition was still 1126.44 um tall, which places the upper row off
       the die.
     - low
     - Both outlines land together, and the upper partitions stand at
       1,093.26 um, a multiple of the 0.42 um pitch.
     - floorplan check on the top
   * - R32
     - The ingress band spans the west strip's whole width, and the legaliser
       keeps every cell outside the ingress's group out of its region. The
       input, hold and antenna cells of the event pins and the repair
       buffers of ``ev_in_valid`` find no site by the pins: two buffers land
       on the die's bottom row 1 mm away, and setup misses by 1.39 ns.
     - high
     - The band leaves 20 um of the strip free on each side
       (``INGRESS_COLUMN``), and only new ingress cells that stand by the band
       join its group. The global-route stage names every cell that
       legalising moves over 100 um.
     - top-9 and top-10 (``top_closure.rst``), sign-off slack
   * - R33
     - Two merge registers placed in the channels are 1.5 to 1.6 mm from
       their side's register tree head. The tree builder gives each a copy of
       the head on the trunk's tap, outside the tree and the balancing, and
       ``u_merge/near_valid[2]`` is clocked 1.2 ns before the rest: port skew
       1.206 ns against 1.2 in shift and 0.6 in capture.
     - high
     - Flops in the channels form a group on each side, with a head at the
       trunk's crossing and buffer runs of our own along the channels,
       balanced like the other groups (``clock_trunk.tcl``).
     - top-10, sign-off clocks, clock skew over the hierarchy
   * - R34
     - ``SEG_AGE`` 2,048, ``SEG_MIN`` 2, ``T`` counting, input idle. Tile 0
       gets two corners at ``T`` 1,100. ``seg_out`` is held and both release
       places fill. A corner of another tile arrives at 2,200 and waits in
       the corner queue, so the segment time stays at 2,200 while ``T`` runs
       9,000 ticks. After the hold the segment time jumps to 11,200, tile 0
       reads age 1,908 (modulo 8,192) and a new corner of tile 0 is added to
       the 10,100-tick-old record.
     - high
     - A corner that waits for a place raises ``stalled``, which stops the
       count and holds ``ev_in_ready`` low until the corner is applied.
     - test=aging_wait
   * - R35
     - A record is marked under ``SEG_MIN`` 2 with count 2, and the host then
       writes ``SEG_MIN`` 3 during the hold. The record is dropped, not
       released.
     - low
     - ``SEG_MIN`` is checked again when a marked record leaves. The
       interface gives the host rule of R22: both registers are written only
       after a flush, before the next event.
     - none
   * - R36
     - The plan said that the job reading a record right after its mark is a
       corner. A flush can start at the same edge as an aging visit, so a
       flush visit can follow a mark.
     - low
     - The flush visit releases the record whether marked or not, and its
       full write lands after the mark. The plan now says so.
     - none
   * - R37
     - The bench passed on the change without writing a single mark.
     - low
     - The case ``aging_hold`` holds ``seg_out`` while four records age, so
       the sweep marks records during the hold.
     - test=aging_hold
   * - R38
     - The plan said that the change was made as a functional ECO before any
       such run existed.
     - medium
     - The plan names the run record of the ECO and says what it has shown
       so far.
     - ``eco_r18.rst``
   * - R39
     - ``ev_out`` is held with events in flight while the input is idle and
       ``T`` counts. The segment time stays at the oldest event in flight, and
       when the hold ends it jumps to ``T``. At ``SLICE`` 6 the sweep guard
       breaks only 4,096 ticks past the held events, so with ``SEG_AGE`` above
       about 4,100 a jump of 1,100 to 4,096 ticks can carry a record past its
       wrap without a break, and a later corner of its tile is added to it.
       The case ``aging_output_hold`` fails so on release 1.2.
     - medium
     - The register ``output_held`` stops the count while ``ev_out`` is held,
       as ``stalled`` does for a corner that waits (release 1.3). The tags of
       the held-output cases did not change.
     - test=aging_output_hold, ``r39_case.rst``
   * - R40
     - Events that the input takes during a hold of ``ev_out`` still move
       ``T``, each by up to one correction and up to 63 stored ticks past the
       guard time in all, while the segment time stays at the held events.
       In ``hold_input_time`` the stamps follow real time at 8 cycles a tick,
       ``T`` moves 3,840 ticks during the hold, and a record of true age
       10,624 reads 2,432 and takes the next corner of its tile. A backlog
       that arrives as a burst after any hold moves ``T`` the same way
       between two visits of the aging sweep.
     - high
     - Ages are taken in 15 bits (release 1.4). The unit counts the wraps of
       the segment time in ``aging_epoch``, every write stores the count in
       bits 127:126 of the record, and the register ``wrapped`` takes the
       age's upper bits a cycle early from the macro's output. Largest true
       age read 18,433 against 32,768, so no limit of use on ``SEG_AGE``
       remains. The three cases fail on release 1.3 (``r40_case.rst``) and
       pass now.
     - test=hold_input_time, hold_input_time_slice3, hold_input_time_guard,
       aging_random; ``r40_case.rst``
   * - R41
     - Both outputs held with a corner waiting, either hold ending first, and
       ``TICK_CYCLES`` set. ``T`` must stay where the held events left it.
       No fault found: ``stalled`` and ``output_held`` overlap, so the count
       never restarts while either keeps the segment time back. Release 1.2
       fails the order with ``seg_out`` let go first.
     - none
     - none needed
     - test=hold_both_segments_first, test=hold_both_events_first
   * - R42
     - Writes of ``SLICE``, ``TICK_CYCLES``, ``SEG_AGE`` and ``SEG_MIN`` during
       a hold of ``ev_out``, the ``SLICE`` change pending behind held events.
       No fault found: the change forces a break whose refill comes before
       the next test, and the segment time does not depend on ``SLICE``.
     - none
     - none needed
     - test=hold_register_writes
   * - R43
     - A flush during a hold of ``ev_out``, alone and with ``seg_out`` held
       too. No fault found. When ``ev_out`` is let go while the flush waits
       behind ``seg_out``, the merge keeps events in flight with neither
       ``output_held`` nor ``stalled`` high, so ``T`` counts while the
       segment time stays back. The flush empties every record first, so no
       age is read across that jump.
     - none
     - none needed
     - test=hold_flush
   * - R44
     - BIST requested while events are held at ``ev_out``, and the first
       events after BIST held again. No fault found: BIST waits for the order
       queue to drain, so the test starts only after the hold, and ``T`` stays
       still until then.
     - none
     - none needed
     - test=hold_bist
   * - R45
     - ``reg_rst_n``, ``trst_n`` and then ``rst_n`` during holds of
       ``ev_out`` with ``TICK_CYCLES`` set. No fault found: ``output_held`` is
       reset with the core, and the other resets do not reach it.
     - none
     - none needed
     - test=hold_resets
   * - R46
     - The first event after a hold: late by the window, ahead by the
       window, at the sensor's time after a hold of more than the window (a
       break, as the limits of use say), and events up to 63 stored ticks
       past the settle after a hold of 19,100 cycles. No fault found.
     - none
     - none needed
     - test=hold_first_event
   * - R47
     - The plan's first figure for the burst bound counted one aging pass
       as 256 ticks, which holds for an 8-cycle tick. At the shortest legal
       tick of 6 cycles a pass is 342 ticks.
     - low
     - The plan gives the bound with the pass at the shortest tick, 3,750 at
       SLICE 6.
     - test=hold_input_time_bound (3,800 at an 8-cycle tick)
   * - R48
     - ``output_held`` takes ``ev_out_valid`` and not ``ev_out_ready``, so a
       gate lies between the ``ev_out_ready`` pin and a flop of the ingress,
       against the plan's rule for port paths. A flop of ``ev_out_valid``
       and the existing ``event_taken`` would give the same flag with no new
       load on the pin.
     - low
     - No change, since the RTL freeze admits only R39's change and the
       patch already meets the rule's purpose: it drives ``output_held`` from
       the merge's existing gate of ``ev_out_valid`` and not
       ``ev_out_ready``, adds no load to the pin's input buffer, and places
       the flop beside that gate. Sign-off times the path within the port
       budget. The plan names the exception.
     - sign-off ``slack`` and port budgets, ``eco_r39.rst``
   * - R49
     - A flush waits behind a held ``seg_out`` with both places taken, and a
       corner taken meanwhile is held at the merge by ``merge_hold``. No event
       waits at ``ev_in``, none is held at ``ev_out`` and no corner waits for
       a place, so ``T`` counts (``TICK_CYCLES`` 8 for 73,600 cycles) while
       the segment time stays at the held corner. When the flush ends, the
       corner makes a new record at time 2,240, and the segment time then
       jumps to ``T`` 9,203 ticks later in one cycle. The epoch steps at most
       once per cycle, and here not at all, so every visit reads the age as
       1,011 against ``SEG_AGE`` 2,048 (monitor: ``ref 3251 upd 2240 age
       1011``). The record has aged but stays until the next event, a break
       of the guard, releases it as a flush. With ``TICK_CYCLES`` back at 0
       and no event, it never leaves. The model ages records only at events,
       so the case releases the record in the model after the run, as the
       interface note's rule for aging asks. Failing lines: ``missing segment
       3: tile 6,6 count 1 ... times 2240 2240``, then ``drain timed out: 42
       of 42 events back, 3 segments taken since the last reset, 4
       expected``.
       Release 1.3 fails the same way. R43 found the run of ``T`` but held
       only plain events behind the flush. The plan's bound assumes that the
       segment time stands behind ``T`` by less than 64 stored ticks outside
       a stall, which does not hold here.
     - medium
     - The count also stops while a flush is pending (release 1.4): one more
       input to ``count_hold``, from ``flushing``, as R39 added
       ``output_held``. The interface note lists the flush among the stops.
       The case now checks that ``T`` stays still through the flush and that
       a second corner joins the record made behind it, and it fails on the
       change without the stop (``r40_case.rst``). ``hold_flush`` passes
       unchanged.
     - test=review_flush_free_run
   * - R50
     - BIST is requested with records held and four events held at
       ``ev_out``, so the drain waits. ``trst_n`` then withdraws the request
       before the macros switch. STATUS shows BIST mode during the drain, and
       the interface note says that leaving BIST mode by ``trst_n`` empties
       every segment record. The sequencer only forces a break, so the
       records stay, and the break's flush releases them. Failing lines:
       ``seg_out word not expected: tile 3,3 count 1 ... times 128 128`` and
       three more, then ``SEGMENTS reads 6, expected 2``. Release 1.3 fails
       the same way. The two earlier phases of the case, a BIST with events
       held and one left by ``trst_n`` after the switch, pass.
     - low
     - Fixed in release 1.5. When the request is withdrawn during the drain,
       by ``trst_n`` or by ``BIST_SEL`` 0, the sequencer lets the drain end
       and then requests the clear with the forced break, as on any exit
       from BIST mode. Both cases fail on release 1.4 and pass now.
     - test=review_bist_exit, review_bist_withdrawn,
       review_bist_withdrawn_leave
   * - R51
     - The plan's worst case. Two aged records take both places with
       ``seg_out`` held, a corner waits for a place, and four events taken
       before the stall closes ``ev_in`` carry ``T`` 63 stored ticks on. The
       stall outlasts the guard samples, and a burst after the hold carries
       ``T`` 63 stored ticks further, so the segment time moves 8,127 ticks
       between two visits at SLICE 6. At ``SEG_AGE`` 8,191 with the young
       record one tick inside it, and ``TICK_CYCLES`` 1 for 2,000 cycles
       after the burst, the sweep read the record at 17,448 to 17,459 ticks
       (seeds 40, 21, 7), against the bound of 18,433, and released it. No
       fault found. The 14-bit intermediate loses the record at all six seeds
       tried (``drain timed out: 61 of 61 events back, 3 segments taken ...,
       4 expected``), so the second epoch bit is needed. Release 1.3 fails
       with ``drain timed out: 61 of 61 events back, 0 segments taken ...``.
     - none
     - none needed
     - test=review_stall_bound
   * - R52
     - The same stall and burst at the reset value of ``SEG_AGE``, 2,048.
       The young record is 1,600 ticks old at the waiting corner and 9,727
       after the burst. Release 1.4 reads 9,727 and releases it, and the
       next corner of its tile starts a new record. Release 1.3 reads 1,535
       and merges the corner: ``seg_out word not expected: tile 7,13 count 2
       ... times 2752 4287``. 2,048 lies inside release 1.3's stated limit of
       about 3,750 at SLICE 6, since a wait for a place lets the guard catch
       up and doubles the move that the limit allows for. The plan's account
       of releases 1.1 to 1.3 ("above about 3,750") understates the fault.
     - low
     - None in the design. The plan's account of R40 and the integration
       note's changes for release 1.3 say that at SLICE 6 a record can pass
       its wrap for any ``SEG_AGE`` above about 64 ticks when a corner waits
       for a place until the guard catches up and a burst follows.
     - test=review_stall_burst
   * - R53
     - Bursts after holds. After a hold of ``ev_out`` at ``SEG_AGE`` 8,191
       (the record about 12,100 ticks old), after holds of both outputs with
       ``ev_out`` let go first and the corner then waiting until the guard
       caught up (13,887 ticks at ``SEG_AGE`` 6,000), and with stamps run 63
       stored ticks ahead of the guard time and no hold (about 12,200 ticks,
       with a sentinel 4,095 ticks old that must still join). No fault found.
       Release 1.3 merges the next corner in each: ``tile 9,3 count 2 ...
       times 2240 6144``, ``tile 7,13 count 2 ... times 2496 8191`` and
       ``tile 9,3 count 2 ... times 2240 6207``.
     - none
     - none needed
     - test=review_burst_ev_out, test=review_both_burst,
       test=review_ahead_guard
   * - R54
     - ``SEG_AGE`` at 0, 1, 8,190 and 8,191, each record joined at an age of
       ``SEG_AGE`` and left at ``SEG_AGE`` plus one, across the 13-bit wrap.
       At 0 and 1 the two corners of a tile wait behind a short hold of
       ``ev_out`` and leave the merge on consecutive cycles, so the second
       takes the first one's record from the write register just as the
       epoch steps (monitor: ``fwd 1 epoch 2 rec_epoch 1 age 1`` at seeds 21
       and 41 for the pair that leaves, ``fwd 1`` at seeds 21, 41 and 7 for
       the pair that joins, and once with the count going from 3 to 0). At
       8,191 ``SEG_AGE`` is raised from 100 with the records held. No fault
       found. Release 1.3 reads age 8,192 as 0: ``missing segment 17: tile
       9,6 count 1 ... times 3000 3000``.
     - none
     - none needed
     - test=review_age_limits
   * - R55
     - The epoch steps whenever the held segment time reads lower than in
       the cycle before, so a segment time that ever stepped back between
       breaks would age a young record by 8,192. We found no such step: the
       segment time is the issued corner, else the head of the corner queue,
       else ``time_oldest``, and each hand-over passes to a time no older,
       because a corner enters its queue in the cycle after its event leaves
       the order queue and ``time_oldest`` is one cycle late. A corner's own
       time is the held segment time at its data stage, since the issued
       corner holds the segment time for both cycles before it. Mixed
       traffic at ``SEG_AGE`` 8,191 with late and invalid events, forward
       corrections and both outputs held at random crossed the wrap three
       times, and the monitor showed exactly three steps. No fault found.
       Release 1.3 releases no aged record: ``drain timed out: 929 of 929
       events back, 0 segments taken ..., 2 expected``.
     - none
     - none needed
     - test=review_wrap_traffic
   * - R56
     - A break during a hold of ``ev_out`` with ``TICK_CYCLES`` set: one that
       waits for the held events, to a 13-bit time above ``T``, and one whose
       flush and refill run inside the hold, to a time below ``T``, which
       steps the epoch there. ``T`` stays at the break's time in the hold. A
       pair of records then joins and leaves at the limit of ``SEG_AGE``.
       No fault found. Release 1.3 passes too.
     - none
     - none needed
     - test=review_break_in_hold
   * - R57
     - Register writes with records held: ``TICK_CYCLES`` 8 for 2,400 cycles
       150 ticks before the wrap, so that ``T``'s own count steps the epoch;
       ``SEG_MIN`` raised from 1 to 3, then ``SEG_AGE`` lowered from 1,000 to
       300, with young records held; ``SLICE`` changed from 6 to 3 and a pair
       run across the wrap at SLICE 3. No fault found. We did not write
       ``SEG_AGE`` or ``SEG_MIN`` during a hold with records held, since the
       outcome is left free once a record has aged, and the model refuses
       such a stimulus. ``hold_register_writes`` writes them during a hold
       with no record held. Release 1.3 passes too.
     - none
     - none needed
     - test=review_register_writes
   * - R58
     - Bits 127:125 of the released word. Three breaks to lower 13-bit times
       step the epoch to 1, 2 and 3, and in each epoch records leave by
       count, aging, a flush and a break. Records marked by R18's rule, whose
       mark write rewrites bits 127:125 (monitor: a marked record read with
       ``rec_epoch 0`` and ``age 8193``, which is harmless since a marked
       record counts as aged), leave by the sweep and by a corner that waited
       for a place. A record younger than ``SEG_AGE`` during the marks still
       joins afterwards, and at ``SEG_AGE`` 0 every record is marked on the
       wrap. No fault found. A mutant that keeps the epoch in the released
       word fails both cases (``seg_out word not expected: tile 4,9 count
       127 ...``), and so does the existing ``hold_bist``.
     - none
     - none needed
     - test=review_released_bits, test=review_marks
   * - R59
     - Resets. Breaks take the epoch to 3, and ``reg_rst_n`` and then
       ``trst_n`` come while a pair of records ages across the wrap, where
       the count goes from 3 to 0. ``rst_n`` then comes in mid-stream with
       records held, and a pair runs from the reset state across the next
       wrap. No fault found. Release 1.3 passes too.
     - none
     - none needed
     - test=review_resets
   * - R60
     - The two later steps of the change. The first forms bits 14:13 of the age in the
       cycle before the data stage, from the high macro's ``A_DOUT``, the
       next epoch and the segment time, into ``wrapped``, and the data stage
       compares 13 bits. The inputs are those that the data stage uses: the
       capture flop gives the data stage the ``A_DOUT`` of the cycle before,
       the held segment time is that cycle's segment time, and an issued
       corner holds the segment time for both cycles before its data stage.
       ``wrapped`` is ignored for a record taken from the write register. Such
       a record was written by the corner just before, and the next corner of
       the same tile passed the guard, so the record is less than 65 stored
       ticks old (4,160 ticks at SLICE 6), even behind a flush (R49), where a
       longer run of ``T`` makes that next corner a break. The second also
       stores the epoch in marks and empty records. A mark then rewrites bits
       127:126 with the current epoch instead of 0, which is harmless since a
       marked record counts as aged. No fault found: every case gives the
       same outcome before and after both steps.
     - none
     - none needed
     - all cases of this review, every bench run
   * - R61
     - The interface note still describes release 1.3: ages kept in 13
       bits, and aging specified only while ``SEG_AGE`` plus 64 stored ticks
       plus one pass stays below 8,192. ``tb/run.sh`` still lists
       ``hold_input_time``, ``hold_input_time_slice3`` and
       ``hold_input_time_guard`` as misses that fail on the design, and the
       comment of ``input_time`` says the same, although they pass on
       release 1.4 and also run as run 12.
     - low
     - The interface note takes the plan's 15-bit statement, the three
       cases join the bench, and the misses list kept only R50's case, which
       release 1.5 fixes.
     - review
   * - R62
     - A read acknowledged soon after a short ``rst_n`` can return a value
       that no register held (0x52FB for ``ARC`` written 0x7BDE, reset value
       0x8463) at ``reg_clk`` slower than about 17 MHz. ``rst_n`` clears the
       register file's acknowledge while the port still holds the request,
       so after the release the file makes the read again and rewrites the
       read data at the ``reg_clk`` edge at which the port, on the
       acknowledge that it had synchronised before the reset, takes it.
     - high
     - After ``rst_n`` the register file makes no transfer until the port
       has counted four rising edges of ``reg_clk`` from the release
       (``xfer_open``, through ``u_open_sync``), by which time the port has
       taken any acknowledge from before the reset and dropped its request.
       A read acknowledged by the third edge after ``rst_n`` returns the
       value before the reset, any later one the value after it.
     - ``make crossings``, sweep ``read_reset_slow``
   * - R63
     - A capture of ``BIST_STATUS`` in the ``tck`` cycle after ``rst_n``
       clears a failed result can read done 1 with no fail bit (0x00001 for
       0x00401), which reads as a passed BIST. The fail bits reach the TAP
       through two flops and done through three, so the cleared fail bits
       arrive one ``tck`` cycle before done falls.
     - high
     - Every clear reaches the TAP as done falling first: the sequencer
       clears the fail bits two ``clk`` cycles after done, for ``rst_n``
       through two flops that sample it, and the TAP captures 0 while done
       falls between its last two stages.
     - ``make crossings``, sweep ``status_reset``
