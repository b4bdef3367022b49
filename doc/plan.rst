Adige-CLD plan
==============

Adige-CLD takes the event stream of a 320 x 320 sensor, tags every event that
is a corner, grows line segments from the corners and returns every event in
the order it came. One detector partition, ``adige_part``, is hardened once and
placed four times as ``u_part0`` to ``u_part3``. Partition ``p`` owns the
stripe of columns ``80 p`` to ``80 p + 79``. The top, ``adige_top``, holds the
router, the time base, the in-order merge, the segment unit, the register
file, the TAP and its own BIST engine. The kit is IHP SG13G2 and the core clock
runs at 100 MHz.

Ports, words, registers, resets, the TAP and the outcome wherever two requests
meet are specified in the interface note. This plan does not repeat its
tables. Rows of the design review are cited as R1, R2 and so on.

This plan describes release 1.6. The RTL, the model, the bench and the cases
in the repository are those of the frozen design of release 1.1, from which
make rebuilds the layout that the functional ECOs start from. Each review's
changes to them are two patches in ``eco/``, one of the RTL and one of the
model, bench and cases (``r18/``, ``r39/``, ``r40/``, ``r50/`` then
``r62/``), and make applies them in order to a copy in the build folder, the
ECO tree. The ECOs synthesise the tree's RTL, and the release is verified
with its model, bench and cases. So the model in the repository keeps the
rules of release 1.1, and the patched model those of this plan.

Names
-----

==================== ==========================================================
item                 names
==================== ==========================================================
levels               ``adige_part`` (placed as ``u_part0`` to ``u_part3``), ``adige_top``
clocks               ``clk`` 10 ns, ``reg_clk`` 40 ns, ``tck`` 50 ns, asynchronous to each other
resets               ``rst_n``, ``reg_rst_n``, ``trst_n``, all active low
modes                ``func``, ``shift``, ``capture``, ``bist``
partition SRAMs      ``u_bank0`` to ``u_bank3``, RM_IHPSG13_1P_1024x64_c2_bm_bist
top SRAMs            ``u_seg_lo``, ``u_seg_hi``, RM_IHPSG13_1P_256x64_c2_bm_bist
sizing parameter     ``RANK_COLUMNS`` of ``adige_part``, 20 by default, legal from 10 to 20
==================== ==========================================================

Function
--------

Events enter on the west edge. The ingress registers each word, decodes its
owner (``x div 80``) and, for an event within four columns of a stripe
boundary, the neighbour that keeps a write-only copy of it. Partitions work on
the stripe-local column ``x_local = x - 80 p + 4`` (0 to 87), so the four
placements are identical and take no parameter override. An owned event gets a
result, and a copy only updates the neighbour's surface. Invalid words are
returned with the invalid tag and never dispatched.

Each partition keeps a surface of the latest event at every pixel of its
stripe plus four columns on each side. For every owned event it reads the 9 x 9
window, ranks the radius-3 and radius-4 rings, tests them for an arc of newest
pixels and writes the event into its own pixel. The merge returns every event
tagged, in order of acceptance. Corners also go to the segment unit, which
keeps the least-squares sums and end points of the corners of each 20 x 20
tile and releases finished records on ``seg_out``.

A partition takes one event every six cycles. The sensor sends at most one
word every two cycles, so four evenly loaded partitions keep up with it, and
a stripe that gets more than one event in six cycles holds ``ev_in`` back.

Surface memory
--------------

A pixel is one byte, holding the polarity and a 7-bit stamp. Eight adjacent
pixels form a 64-bit word, so a row of 88 local columns is 11 words (``w =
x_local div 8``, 0 to 10) and the stripe holds 3,520 words in four 1024 x 64
banks. We map them so that the window spreads over all four banks:

- bank = (2 (y[0] xor y[2]) + w) mod 4
- address = 3 y + floor(w / 4)
- byte = ``x_local`` mod 8

Within one row the words of one bank are those with ``w`` congruent to a fixed
value mod 4, at most three of them (``c``, ``c + 4``, ``c + 8``), and their
``floor(w / 4)`` is 0, 1 and 2. Each row therefore owns addresses ``3 y`` to
``3 y + 2`` in every bank, and no two words share an address. The highest
address is 3 x 319 + 2 = 959, so 960 of the 1024 addresses are used. Word 11
does not exist, which leaves address ``3 y + 2`` empty in the bank that takes
``c = 3``. Banks 0 and 2 hold 960 words and banks 1 and 3 hold 800.

The window of an owned event covers ``x_local - 4`` to ``x_local + 4``. Nine
adjacent pixels always fall in exactly two adjacent words, ``w`` and ``w + 1``,
and in one row these lie in two banks that we call the row's pair. Adding 4 to
``y`` flips ``y[2]`` and keeps ``y[0]``, so rows four apart use opposite
pairs. Rows ``y - 4`` to ``y + 4`` pair up as (``y - 4``, ``y``), (``y - 3``,
``y + 1``), (``y - 2``, ``y + 2``) and (``y - 1``, ``y + 3``), one row of each
pair, and row ``y + 4`` adds a fifth row of the pair that row ``y`` does not
use. We read one row of each pair per cycle, so the 18 window words take five
cycles, and row ``y``'s pair is idle in the fifth.

The slot
~~~~~~~~

The event's own byte is written with the bit mask in a sixth cycle, after its
reads, so that the next event's reads see it. A slot is therefore six cycles
and holds 18 reads and one write in 24 bank-cycles, which leaves five idle:

- the banks of the other pair read in all five read cycles and are idle in the
  write cycle
- row ``y``'s pair is idle in the fifth read cycle, and at most one of its banks
  is written in the sixth

Every bank thus has at least one idle cycle in every slot, for every event
position. ``scripts/check_bank_map.py`` checks this by enumeration over rows 0
to 319 and owned columns 4 to 83, with rows outside the sensor not read, and
fails on the unskewed mapping of review R3. A copy takes a full slot with its
write alone, which leaves more idle cycles still.

The macro's clock-to-output at the slow corner is 7.35 ns. With the 0.3 ns
setup uncertainty and the 5% late derate (7.72 ns), 1.98 ns remain for the wire
and the setup time, so every ``A_DOUT`` bit is captured in a flop placed at the
macro edge with no logic in front of it. ``A_DLY`` is tied to 1, and ``A_CLK``
and ``A_BIST_CLK`` are both on ``clk``.

Sweep
~~~~~

Each partition receives ``time_now`` in stored ticks from the top and sweeps
against the newer of it and the last stamp that it has written itself. The top
holds ``time_now`` behind the oldest event in flight anywhere, so a stripe that
runs ahead of a congested one would otherwise see its own fresh bytes as 125
ticks old and expire them (review R23). A pixel whose age against the sweep
time (modulo 128) has reached 64 is expired. The sweep walks the 960 addresses
of every bank, reads a word in an idle cycle of its bank, and writes back only
the expired bytes with the bit mask, each rewritten to age 64. Every live age then stays in 0
to 63 and every expired age in 64 to 127 until the next visit.

When an event writes a byte of the word between the sweep's read and its
write-back, only that event's byte is taken out of the sweep's mask, and the
other expired bytes are still rewritten (review R4).

A visit is a read in an idle cycle of the bank, two cycles while the macro
and the capture flop deliver the word, and a write-back in the next idle
cycle, so a quiet stripe sweeps in 960 x 4 = 3,840 cycles. In the busiest
slots a bank is idle only in step 4 or only in step 5, so the read and the
write-back of one word fall in different slots, and with slots back to back a
word takes two of them. A full pass then takes 1,920 slots, 11,520 cycles. The
stream can also leave single idle cycles between slots. Those that fall while
the sweep waits on the macro are of no use to it and delay the next slot, which
adds at most two cycles per word. We enumerated the busy pattern of every bank
for every event position, copies included, and played the sweep's state machine
against the worst sequence of slots and idle cycles:

- at most 13,441 cycles between two reads of one word (14 cycles per word), and
  11,523 with the slots back to back
- at most 9 cycles from a read to its write-back

We take 13,441 cycles (134 us) as the worst pass.

Corner test
-----------

Ring offsets, ages, liveness and ranks are as in the interface note (section
"Corner rule"). The rank rule makes the arc test exact. Take an arc ``A`` of
length ``L`` whose pixels all rank below ``L``, and let ``p`` be its oldest
pixel. The other ``L - 1`` pixels of ``A`` are no older than ``p`` and already
give it a rank of ``L - 1``. No pixel outside ``A`` can then be as new as
``p``, so every pixel outside the arc is strictly older than every pixel in it.
Conversely, when ``A`` is strictly newer than the rest of the ring, a pixel of
``A`` is counted only by the other pixels of ``A``, so its rank is at most
``L - 1``.

It follows that a ring of equal ages is never a corner, because every pixel
then ranks 15 (inner) or 19 (outer), above every arc length. Nor is a ring of
expired pixels, because an arc must be live (review R1).

Each ring is ranked in a matrix that compares every pixel with every other, one
comparator per pair (120 inner and 190 outer), since ``a <= b`` is the inverse
of ``b < a``. ``RANK_COLUMNS`` columns of the matrix are evaluated per cycle,
so ranking takes one cycle at 20 and two at 10. At 20 every outer stamp fans
out to 19 comparators. The arc test checks inner lengths 3 to 6 and outer
lengths 4 to 8 at every start position and masks the lengths with ``ARC``.

Pipeline and latency
--------------------

Latency is counted in ``clk`` edges from the edge that takes an event at
``ev_in`` (valid and ready high) to the edge at which the host takes its tagged
word with ``ev_out_ready`` held high. It is given for an uncontended event:
empty queues, an idle partition and no time break. Every row below is one
register stage.

============================================================ ===========
step                                                         edges
============================================================ ===========
top port register, no logic from the pins                    1
top input register with owner decode and time decision       1
long haul through the central channel                        1
partition input register                                     1
first read address registered at the bank                    1
five reads, the last one captured at the macro edge          6
ring select                                                  1
rank (``RANK_COLUMNS`` 20 or 10)                             1 or 2
arc test and result register                                 1
merge and tag                                                1
output register, taken by the host at the next edge          1
total, against the limit of 17                               16 or 17
============================================================ ===========

The far pair (``u_part1`` and ``u_part3``) spends its long-haul cycle before
the partition, on the way east. The near pair (``u_part0`` and ``u_part2``) is
dispatched from the west strip and spends it after the partition, when its
result travels east to the merge. Both totals are the same, and the margin is
one edge at ``RANK_COLUMNS`` 20 and none at 10. The partition registers its
input before it forms the first read address, so that no logic lies between
its pins and its flops. That costs one edge against the first budget of the
architecture (14). The top's port register costs another. Without it the
time decision started at the pins, and after routing the paths from
``ev_in_data`` to the decision missed setup by up to 3 ns within the 4.5 ns
input budget. ``ev_in_ready`` falls for the cycle after each transfer, so
that the skid register always has room for the word in the port register.
The top then takes at most one word every two cycles, which is the sensor's
own rate.

The sweep only uses idle bank-cycles, so it never delays an event.

Time base
---------

The top keeps the current time ``T`` as in the interface note (section "Time
base"). The derivations below rest on these properties:

- ``T`` never steps back outside a time break. The comparison is made in
  sensor ticks against a window of 16 stored ticks. An event up to the window
  ahead moves ``T`` to its timestamp, an event up to the window behind is late
  and takes ``T`` as its effective time, and anything else is a break. Effective
  times therefore never decrease between breaks.
- ``T``'s own count stops while an event waits at ``ev_in``, so back-pressure
  at the outputs never moves ``T`` past a waiting event.
- ``T``'s own count also stops while ``ev_out`` is held, so that it never
  runs ahead of the events held in flight (see Aging), and while a flush is
  pending, since the flush holds the merge and the events behind it (review
  R49).
- When an event moves ``T``, the count of ``TICK_CYCLES`` restarts, so ``n``
  cycles later ``T`` is ``t + floor(n / TICK_CYCLES)`` until the next move. A
  late event changes neither.
- An event's stamp is its own effective time. It is used both for its ring test
  and for the byte it writes, so no tag depends on when the test runs.
- The sweep time is ``T`` when no event is in flight, and otherwise the
  effective time of the oldest event in flight. The surface is never swept ahead
  of an event that is still to be tested.
- ``T``'s own count also stops during a break, so the refill and the sweep that
  follows it run at the break event's own time. Otherwise, with the count
  running, the sweep could pass the break event before its test (review R9).
- The segment time (see Aging) is ``T`` held behind every corner and event
  not yet finished. Between breaks it never decreases, and in one cycle it
  moves by less than 64 stored ticks, so the segment unit can count its wraps.

Timestamp slice
~~~~~~~~~~~~~~~

A byte rewritten at sweep time ``s`` holds ``s - 64`` and is read correctly as
long as every stamp that tests it is at most ``s + 63``. An event byte written
at ``e0`` and left live by a visit at ``s`` has ``e0 >= s - 63`` and is read
correctly up to ``s + 64``, so the rewritten byte sets the bound. The next
visit comes within one pass, 13,441 cycles at most. For a stream that follows
real time, ``T`` advances over that pass by the ticks that elapse, and a forward
correction of up to 16 stored ticks can come on top. With a stored tick of
``τ`` cycles the pass crosses at most ``ceil(13,441 / τ)`` tick boundaries, so
the surface alone needs ``ceil(13,441 / τ) + 16 <= 63``, which holds for ``τ >=
286`` cycles.

The sweep guard below compares stamps with a sample of the sweep time that is
up to 17,000 cycles old, so a stream in real time meets it unless ``ceil(17,000
/ τ) + 16 <= 63``. That holds for ``τ >= 17,000 / 47 = 362`` cycles, and sets
the slice.

The stored tick is ``2^SLICE`` sensor ticks. For the 1 us tick of our sensor
(``TICK_CYCLES`` 100), SLICE 2 gives ``τ = 400``. A stamp then reaches at most
``ceil(17,000 / 400) + 16 = 59`` stored ticks past the guard time, which leaves
4 stored ticks (1,600 cycles) for the time that the oldest event stays in
flight. SLICE 1 gives 85 + 16 and would break a stream in real time every few
hundred microseconds. So 2 is the smallest slice for a 1 us tick and is the
reset value. The horizon of 64 stored ticks is then 256 us.

===== ============ ================================
SLICE stored tick  shortest sensor tick
===== ============ ================================
0     1 tick       3.62 us (362 cycles)
1     2 ticks      1.81 us (181 cycles)
2     4 ticks      0.91 us (91 cycles)
3     8 ticks      0.46 us (46 cycles)
4     16 ticks     0.23 us (23 cycles)
5     32 ticks     0.12 us (12 cycles)
6     64 ticks     0.06 us (6 cycles)
===== ============ ================================

The same bound holds for ``T``'s own count, so ``TICK_CYCLES`` should be 0 or
at least the sensor tick in cycles.

Sweep guard
~~~~~~~~~~~

The bound above assumes that stamps follow real time. They run ahead of it
when a recorded stream is replayed at full rate, when several events in a row
each correct ``T`` forward by up to 16 stored ticks, when a backlog drains after
a break, and when ``TICK_CYCLES`` is shorter than the sensor tick. A word can
then stay unvisited while the stamps move 64 stored ticks past the sweep time
of its last visit, and an expired byte reads as new (review R15). The time base
turns every such event into a time break.

The top samples ``time_now`` every 3,400 cycles into a chain of five 7-bit
registers, and the oldest register is the guard time ``G``. It was sampled
between 4 x 3,400 = 13,600 and 5 x 3,400 = 17,000 cycles ago. An event is a
break when its effective stamp is 64 or more stored ticks past ``G``. The proof
takes an event compared with ``T`` at cycle ``c`` and one word that it reads:

- The event reads the word at ``c + 3`` or later. The last visit whose
  write-back the read sees began with a read at ``v``, and the next visit's
  write-back lands at most 13,441 + 9 cycles after ``v``. With two cycles for
  the access register and the macro, ``v >= c + 3 - 13,452``.
- The sweep time at ``v`` is at least ``time_now`` of three cycles before. One
  cycle is the partition's port register, and the sweep-time register takes
  another two when a slot writes its byte in the cycle before. ``time_now``
  never decreases between breaks, so that sweep time is at least ``time_now``
  of cycle ``c - 13,452``.
- ``G`` is ``time_now`` of cycle ``c - 13,600`` or earlier, so it is no newer
  than the sweep time of the visit, and a stamp at most ``G + 63`` reads the
  byte correctly. 148 cycles of margin remain.

The sweep also checks each byte against its own sweep time, which must stay
within 63 stored ticks of the previous visit's. That time is the newer of
``time_now`` and the stamps written in the stripe. The stamps pass the guard
by the same argument, and ``time_now`` is never ahead of ``T``. ``T`` can run
ahead by its own count, and the 7-bit difference from ``G`` would wrap after
128 stored ticks. The time base therefore watches ``T`` against ``G`` in every
cycle. ``T`` gains at most one stored tick per cycle, and an event moves it only
to a stamp that has passed the guard, so the difference is seen at 64 before it
can wrap. From then on the next event is a break, because the sweep may already
have misread the surface.

At a break the refill writes every word at the break event's stamp, which acts
as a visit at that time, and the five samples are loaded with the same stamp.
The 3,400-cycle count restarts, so ``G`` keeps that stamp for 17,000 cycles.

The guard costs 47 flops (the five samples and a 12-bit count) and two 7-bit
subtractors. A Yosys synthesis of ``adige_ingress`` alone on the typical
library grows from 1,737 cells (29,802 um2) to 1,970 cells (34,022 um2). The
stamp's difference is formed from the input word beside the
window decision and joins it in the last gate, so it does not lengthen the
port path. A real-time stream at the slowest legal setting stays clear of the
guard as derived above, and a stream that runs ahead pays about 1,000 cycles
per break instead of wrong tags.

Time breaks
~~~~~~~~~~~

A break occurs on the first event after reset, the first after a change of
``SLICE``, the first after BIST mode, on any event outside the correction
window, and on the sweep guard. The time base then withholds ``ev_in`` credits and waits until every
earlier event has finished in every partition (``ev_in_idle`` high in all
four and every result returned). Only then does it set ``T`` to ``t``, pulse
``time_fill`` and wait for ``time_fill_busy`` to fall everywhere before it
takes the event. The fill writes all 960 addresses of the four banks in
parallel with bytes expired against the new ``T``.

A break costs the drain, at most about 40 cycles (four queued events per
partition and the pipeline) while ``ev_out`` is not held, plus the 960 fill
cycles and a few cycles of hand-over, about 1,000 cycles in all.

Limits of use
~~~~~~~~~~~~~

Tags no longer depend on the stream following real time, but every event that
runs 64 stored ticks ahead of the guard time costs a break and a refill. To
avoid needless breaks, a replayed stream is sent at its recorded rate or
slower, and the host keeps ``TICK_CYCLES`` at 0 or at least the sensor tick.
Because the count stops during a hold of ``ev_out``, ``T`` falls behind the
sensor by the length of the hold, and the first event after a hold of more
than 16 stored ticks (64 us at a 1 us tick and SLICE 2) is a break.

Segment unit
------------

Corners pass from the merge through a corner queue into the segment unit. The
record of tile (``tx``, ``ty``) sits at address ``16 ty + tx``, bits 63:0 in
``u_seg_lo`` and 127:64 in ``u_seg_hi``. Sums and end points are taken relative
to the tile origin, so ``u`` and ``v`` run from 0 to 19, and the widths follow
from the largest count.

=================================== ======================== ====
field                               largest value            bits
=================================== ======================== ====
``count``                           127                      7
``sum_u``, ``sum_v``                127 x 19 = 2,413         12
``sum_uu``, ``sum_uv``, ``sum_vv``  127 x 19 x 19 = 45,847   16
end points, four coordinates        19                       5
``start_t``, ``update_t``           8,191                    13
``aged_mark`` (bit 125)             1                        1
``update_epoch`` (bits 127:126)     3                        2
total                                                        128
=================================== ======================== ====

The mark and the epoch fill the three bits that the fields of the segment
word leave spare, and the released word holds them at zero (see Aging). The
sums are sized for the largest value of the 7-bit count, so a corner that
brings the count to 127 releases the record, and no sum can overflow.

A corner reads its record, updates it and writes it back in a later cycle. The
256 x 64 macro's clock-to-output is 5.22 ns at the slow corner, which leaves
about 4.2 ns after derate and uncertainty for the update. When a corner follows
another of the same tile before that one's write-back, its record is taken
from the update stage instead of the macro.

Aging
~~~~~

Reads and writes alternate on the two macros, and every fourth read turn
belongs to the aging sweep. A visit reads one record and, when it has aged,
writes the tile empty in the write turn that follows, so a pass over the 256
records takes 256 x 8 = 2,048 cycles (20.5 us). Ages are taken in 15 bits
(see Segment epoch), so a record is found aged long before its age can wrap,
for every value of ``SEG_AGE``.

The segment time is ``T``, held behind every corner not yet applied. Since no
later corner has an earlier effective time, a record that the sweep finds aged
would also be found aged by any later corner of its tile. The released content
is the same either way and depends only on the stream and the registers.

Every job reserves one of the two places in the release path when it is
issued, since a read cannot be held once it has reached the macro. While
``seg_out`` is held and both places are taken, corners and flush visits wait,
but the sweep goes on without a place. A visit that then finds a record aged
and at or above ``SEG_MIN`` marks it instead of releasing it. The mark is bit
125 of the record, the lowest of the three spare bits, and a mark writes only
that bit: ``mem_mark`` leaves the low macro idle and masks every lower bit of
the high one. A marked record counts as aged whatever its age reads later, so
the first visit or corner of its tile that holds a place releases it, if its
count still meets ``SEG_MIN`` then. A record below ``SEG_MIN`` is dropped as
before, which needs no place.

A corner that waits for a place holds the segment time at its own time. So
that no age can pass its wrap behind it, the unit then raises ``stalled``,
which stops the time base's free-running count and holds ``ev_in_ready`` low
until the corner is applied. ``T`` therefore moves during a hold only while
no corner waits, and then the segment time follows it and the sweep marks
what ages. A record that has aged is released once ``seg_out`` takes it,
whatever the hold and however far ``T`` moves meanwhile (review R18). A reset
or BIST empties every record, marked or not, as before.

A hold of ``ev_out`` keeps events in flight, and the segment time stays at the
oldest of them. Were ``T`` to count on, the segment time would jump to ``T``
when the hold ends, and at SLICE 6 the sweep guard allows a jump of up to
4,096 ticks, which carries a record with ``SEG_AGE`` above about 4,100 past its
13-bit wrap (review R39). The count therefore also stops while ``ev_out`` is
held. The register ``output_held`` in the ingress is set when ``ev_out_valid``
is high and ``ev_out_ready`` low, and it joins the conditions that stop the
count one cycle later. During a hold ``T`` moves only by the events that the
input still takes, each within the window and the sweep guard, as it does
without a hold. When the hold ends ``T`` resumes from where it stopped, so
it lags the sensor by the hold and the next event moves it forward or, after
a long hold, is a break.

Segment epoch
~~~~~~~~~~~~~

Events still move ``T`` while the segment time stands behind a hold, each by
up to one correction, and the sweep guard lets them carry it up to 63 stored
ticks past the guard time before a break. That happens when stamps run ahead
of real time, and also in a stream that follows real time whenever a backlog
builds up. The input takes events during a hold of ``ev_out`` while its queues
have room, and after any hold the waiting events arrive as a burst. The
segment time then jumps by up to 64 stored ticks between two visits of a
record, 4,096 ticks at SLICE 6. With ages in 13 bits, as in releases 1.1 to
1.3, a record with a ``SEG_AGE`` above about 3,750 could pass its wrap
unvisited and take a later corner of its tile (review R40). When a corner
waited for a place until the guard time caught up with ``T``, the move
doubled, and at SLICE 6 any ``SEG_AGE`` above about 64 ticks was exposed
(review R52).

We weighed three remedies:

- Throttling the input, so that ``T`` moves by only a few stored ticks per
  aging visit. This lowers ``ev_in_ready`` after every hold by an amount that
  depends on the slice, and puts one more term on the port path, which has the
  least slack of the ingress.
- A mark set by the sweep once a record's age passes half the wrap, as R18's
  mark uses bit 125. A visit that reads an age just below 4,096 leaves the mark
  clear, and a jump of 4,096 ticks plus the ticks of one pass then carries the
  record past 8,192 before the next visit. One bit does not close the case at
  SLICE 6.
- More bits of age. The two spare bits left hold bits 14:13 of the record's
  update time, and the unit counts the wraps of the segment time. Only the
  segment unit and the port of its macro wrapper change, the input is never
  held, and thousands of ticks of margin remain. We chose this one.

The unit keeps ``aging_epoch``, bits 14:13 of the segment time, as a 2-bit
count that steps whenever the held segment time reads lower than in the cycle
before. Between breaks the segment time never decreases and moves by less than
64 stored ticks in a cycle (see Time base), so the count steps exactly when the
13-bit time wraps. Every write of the data stage stores the count in bits
127:126 of the record (``update_epoch``), where it matters only for a record
that a corner leaves, and the age is ``{aging_epoch, segment time} -
{update_epoch, update_t}`` modulo 32,768. A corner's own time is the held
segment time when it reaches its data stage, because the segment time is taken
from the issued corner until then, so corners and visits use the same count.
A break releases and empties every record before it moves ``T``, and a reset
or BIST clears them all, so a count that a jump of ``T`` has stepped meets no
record written before it.

The 13-bit compare of the data stage already takes the cycle, with 0.27 ns
of slack left at the slow corner in release 1.3, so nothing can follow it.
The two upper bits of the age are therefore taken a cycle early. The high
macro's output is valid in the cycle before the data stage, when the segment
time and the count that the data stage will use are also known, and the
register ``wrapped`` holds whether bits 14:13 of that age are non-zero. The
data stage ORs ``wrapped`` into the aged test beside the mark. A record taken
from the write register instead of the macro was written two cycles earlier
at the segment time then, so its age is below 128 stored ticks and it has no
upper bits, and ``wrapped`` is ignored for it. The result equals the 15-bit
compare on every record that the unit can hold.

The age is exact while the true age stays below 32,768. A held record is read
at least once per aging pass and leaves at the first read that finds it older
than ``SEG_AGE``, so no read sees a true age above ``SEG_AGE`` plus the move of
the segment time over one pass. That move has three parts, each taken at its
largest:

- The segment time stands behind ``T`` by less than 64 stored ticks. Outside a
  stall every pending corner was in flight within the last 13,600 cycles, so
  the guard time is no newer than the segment time, and every effective stamp
  is below the guard time plus 64 stored ticks. ``T``'s own count stops while
  anything holds the segment time back: a waiting corner, a hold of
  ``ev_out``, or a flush, which holds the merge (review R49).
- A corner that waits for a place stops ``T`` and the input, but the guard time
  can meanwhile catch up with ``T``. After the stall a burst can carry ``T``
  64 stored ticks further while the segment time still starts from the waiting
  corner.
- ``T``'s own count adds at most one tick per cycle, 2,051 over a pass and the
  three cycles of the job pipeline.

At SLICE 6 the move is therefore at most 4,095 + 4,096 + 2,051 = 10,242
ticks, and the largest true age read is 8,191 + 10,242 = 18,433. A 14-bit age
would wrap at 16,384, so two bits are needed. Aging is exact for every value of
``SEG_AGE``, ``SLICE`` and ``TICK_CYCLES`` that the interface allows. A flush
reads no age, and a marked record counts as aged whatever its age reads, so
neither depends on the bound.

A write to ``SEG_AGE`` or ``SEG_MIN``, or a break that moves ``T`` back, can
change the fate of an aged record that the sweep has not reached yet. A record
marked under the old ``SEG_AGE`` stays aged, and one marked under a lower
``SEG_MIN`` is dropped if it no longer meets the new one. These registers are
therefore written only while no record is held, after a flush and before the
next corner (review R22).

Capacity
~~~~~~~~

A corner takes a read turn and a write turn, and three read turns in four
serve corners, so the unit applies at most 3/8 of a corner per cycle. One saturated partition yields at most one corner in six cycles. Four
saturated partitions in which every event is a corner would need 2/3 per cycle,
and the corner queue then holds ``ev_out`` and, behind it, ``ev_in``. No corner
is lost (review R21).

A flush starts once every corner of the events returned so far has been
applied, and then uses every macro cycle, two per record.

Register port and resets
------------------------

The register-port interface runs on ``reg_clk`` and the registers on ``clk``.
A transfer crosses as a four-phase handshake, with the request and the
acknowledge each passing a two-flop synchroniser. The command fields of the
port and the read data of the register file have no reset, so that a reset
on one side never changes a word that the other side may still take. The
port's transfer sequence sees ``rst_n`` only as the acknowledge that the core
reset clears, which it may still hold from before the reset until the third
rising edge of ``reg_clk``. The port therefore counts four edges of
``reg_clk`` after the release through ``u_port_core_reset`` and two more
flops (``xfer_open``), and the register file makes no transfer until it has
seen that count end, so it never rewrites the read data while the port may
take it and never makes a transfer that the port has already taken
(review R62).

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. The minimum lengths of the interface note come
from what each reset has to finish while it is asserted, with the other clocks
running.

=============== ========= ======================================================
reset           minimum   reason
=============== ========= ======================================================
``rst_n``       4 clk     In BIST mode the sequencer must take ``A_BIST_EN``
                          low at an edge after one idle edge and keep both
                          ports idle for the edge after it. Four cycles give
                          those three edges under reset wherever in a cycle the
                          reset arrives. The register port needs nothing, since
                          the ``clk`` side waits for ``xfer_open`` and then
                          makes a transfer that it finds requested.
``reg_rst_n``   4 reg_clk The ``clk`` side must see the request fall through
                          its synchroniser and lower its acknowledge, up to
                          about six ``clk`` cycles (60 ns). The acknowledge must
                          be low at the ``reg_clk`` synchroniser before the
                          release, or a request raised in the first cycle after
                          it meets a stale acknowledge. 160 ns covers that.
``trst_n``      1 tck     Every TAP flop resets asynchronously and nothing else
                          has to finish under it. The ``clk`` side sees
                          ``BIST_SEL`` and ``SCAN_SEL`` low within two ``clk``
                          cycles, and neither can be set again before an IR
                          scan and a DR update, many ``tck`` cycles later.
=============== ========= ======================================================

TAP, BIST and scan
------------------

TAP
~~~

The TAP is an IEEE 1149.1 state machine on ``tck`` with the 4-bit instruction
register and the codes of the interface note. ``SCAN_SEL`` drives the test-mode
bit that the scan modes hold. ``BIST_SEL`` reaches ``clk`` through a two-flop
synchroniser, and a BIST starts when the ``clk`` side sees it change from 0 to
1. After ``rst_n`` the edge detector takes the synchronised level as its
previous value, so a ``BIST_SEL`` left at 1 does not start another test. The
host writes 0 and then 1 to run again (review R20).

The result stays in ``BIST_STATUS`` until the next BIST starts or ``rst_n``
clears it. The sequencer clears it as soon as the ``clk`` side sees the new
request, before the drain, so a done read after the request belongs to the
new run. Each bit reaches the TAP through a synchroniser of its own, so a
clear must not let a capture see done from before it with fail bits from
after it. The sequencer clears the fail bits two ``clk`` cycles after done,
which exceeds the spread of the crossing's delays (one ``clk`` period), and
takes ``rst_n`` for them through two flops instead of their reset. The TAP
captures 0 while done has fallen at its second stage but not yet at its third
(review R63).

BIST
~~~~

A March C- engine drives the BIST ports of the four banks in each partition,
and one in the top drives ``u_seg_lo`` and ``u_seg_hi``. Each engine switches
its macros through a sequencer:

1. Stop taking events, let every accepted event finish and every pending corner
   be applied, and stop the sweep and the aging.
2. Hold ``A_MEN`` and ``A_BIST_MEN`` low for one edge, change ``A_BIST_EN`` at
   the next, and keep both low for one more edge. The SRAM datasheet forbids
   any access in the cycle before and the cycle after the change, and no timing
   arc shows it (review R7).
3. Run March C- on every word with all-zero and all-one data and the bit mask
   fully set.
4. Report done and the fail bits. On leaving BIST mode by any route, switch
   back with the same idle edges as in step 2, refill the surface (960
   cycles), empty every segment record (256 cycles, in parallel with the fill)
   and only then take events.

A request withdrawn during step 1 also ends BIST mode, once step 1 is over.
The macros have not switched, so the sequencer empties every segment record
and makes the next event a time break, whose fill refills the surface.

March C- makes ten accesses per word: up(w0) and up(r0) one each, and the four
read-write elements two each. All 18 macros run at once.

================================ ===== ===================== ===========
macro                            words cycles (10 N)         at 100 MHz
================================ ===== ===================== ===========
RM_IHPSG13_1P_1024x64_c2_bm_bist 1,024 10,240                102.4 us
RM_IHPSG13_1P_256x64_c2_bm_bist  256   2,560                 25.6 us
================================ ===== ===================== ===========

A whole BIST, with the drain, the switching and the refill, takes about
11,300 cycles.

Scan
~~~~

The design has sixteen full-scan chains. Chain ``k`` starts at ``scan_in[k]``
and runs through segment ``k mod 4`` of partition ``k div 4``. It leaves the
partition through that segment's lockup latch, continues through a sixteenth of
the top's flops and ends on a top flop placed next to ``scan_out[k]``.

- The four segments of a partition are equal within one flop, and so are the
  sixteen shares of the top, so the chains of release 1.1 are equal within
  two flops. The flip-flops that the functional ECOs add join chains near
  them, and release 1.6's chains hold 564 to 574 flops (1.77%, run r62-s1),
  inside the 2% target.
- The partition's latch is transparent while ``clk`` is low. It hands its bit to
  a top flop across the two clock trees with half a period of hold margin, and
  no latch drives a pin (review R5).
- In the top, chains are stitched in placement order. A lockup latch is placed
  wherever a chain passes between ``clk`` and ``reg_clk`` flops, whose trees
  differ even when the tester drives both clocks in phase.
- No chain ends on the first stage of a synchroniser.
- The TAP's flops are kept out of the chains, because they hold the test mode.

Clocks and modes
----------------

========= ======== ========== ====== ===============================================
mode      clk (ns) reg_clk    tck    held by case analysis
========= ======== ========== ====== ===============================================
func      10       40         50     ``scan_en`` 0, test mode 0, BIST enable 0
shift     40       40         50     ``scan_en`` 1, test mode 1
capture   20       20         50     ``scan_en`` 0, test mode 1
bist      10       40         50     ``scan_en`` 0, test mode 0, BIST enable 1
========= ======== ========== ====== ===============================================

In ``shift`` and ``capture`` the tester drives ``clk`` and ``reg_clk`` in phase
from their own pins, and the two are timed as one family. ``tck`` is
asynchronous in every mode. The setup uncertainty is 3% of each period and the
hold uncertainty 50 ps. Derates are 5% early and late on cells and nets. Setup
and hold are signed off at slow_1p08V_125C, hold also at fast_1p32V_m40C, and
power at typical.

Port budgets
------------

Top
~~~

The external delays come from the locked limits. The time left inside is the
period less the delay and the setup uncertainty, counted from the mean clock
arrival at the port registers.

==================================================== ========= =============== ===========
ports                                                clock     external delay  inside
==================================================== ========= =============== ===========
``ev_in_valid``, ``ev_in_data``, ``ev_in_ready``     clk       4.5 ns          5.2 ns
``ev_out_*``, ``seg_out_*``                          clk       5.0 ns          4.7 ns
``reg_*``                                            reg_clk   18 ns           20.8 ns
``tms``, ``tdi``                                     tck       20 ns (40%)     28.5 ns
``tdo``, launched on the falling edge                tck       20 ns (40%)     3.5 ns
``scan_en``, ``scan_in``, ``scan_out``               clk       4 ns (40%)      5.7 ns
==================================================== ========= =============== ===========

In ``shift`` and ``capture`` every port is a tester pin with 40% of its
clock's period outside, which leaves 22.8 ns at 40 ns and 11.4 ns at 20 ns.
The minimum external delays are zero. Every port path starts or ends at a flop
of the top with no logic between it and the pin, except that ``ev_out_ready``
and ``seg_out_ready`` may feed one skid-buffer select, and ``ev_out_ready``
also the one gate in front of ``output_held`` (review R48). ``tdo`` is the tightest
port, so its flop is placed at the pin.

Partition
~~~~~~~~~

Every partition port is registered inside and meets a top flop outside, so the
partition's budgets follow from the longest top-side route in any of the four
placements. That is the near pair's result path, from the partition's west edge
down the west strip and along the central channel to the merge, about 4 mm in
one cycle. We give the top 60% of the period and keep 40% inside, which is
3.7 ns at 10 ns after the uncertainty and ample for a port flop and its wire to
the pin.

``scan_out`` leaves a latch that opens at mid-cycle, so its outside share is
only 25% of the period (10 ns in ``shift``). The top flop that follows it is
placed at the port.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 1609.44 x 1028.16 um. Its two macro rows hold two 784.48 um
wide banks each, side by side with a 20 um gap (1,589.28 um of core on the
0.48 um site grid), and a 10 um core margin on each side. The upper banks are
placed R0 with their pins facing down, the lower banks MX facing up, and the
logic strip runs between them with the ``A_DOUT`` capture flops in the two rows
beside each bank's pins. Two rows of 336.46 um take 672.92 um of the core's
1,005.48 um (266 rows), which leaves a strip of 332.56 um (312.56 um inside
the banks' 10 um halos).

Utilisation is the placed standard-cell area (no fill) over the core area less
the macros, and the target is 52% within two points. The outline follows from
it. The earlier layout at 292 rows had 275,700 um2 of cells beside the banks.
At 52% they need 530,200 um2 of core beside the 1,055,800 um2 of the four
banks, 1,586,000 um2 of core, or 998 um of core height at the banks' width.
The next row count that keeps the die on the top's 0.42 um pin grid is 266
rows, which gives a die of 1,654,770 um2 (the specification's goal is at most
1,660,000 um2) and 50.9% for those cells. The partition as built at this
outline (part-eco-1 in ``runs/route_outline.rst``) has 277,197 um2 of cells,
51.12% by ``scripts/measure/utilisation.tcl``.

The strip is crossed mostly east to west. Every port is on the west edge, and
each bank's data pins are spread over its 784 um width. The window gathers all
256 bits, and each of its 36 keys fans out to a row and a column of its
comparator matrix, about 40 comparator inputs. Left to itself, global
placement put the window west of the middle and drew the two matrices out
into thin bands over the east half, and the keys crossed them there. At 266
rows global routing then overflowed (6,558 after 20 rounds, fp-base in
``runs/partition_floorplan.rst``), as it had at 260 and 276 rows
(``runs/partition_height.rst``).

The window and the matrices are therefore placed by their data flow. Before
global placement, the key registers and the rank registers of each ring are
fixed side by side in columns (``flow/adige_part/anchors.tcl``). The window's
zone is centred on the 256 data pins (x = 804.7 um), the inner matrix's zone
lies west of it and the outer matrix's east, and each zone's width is its
unit's share of the movable cell area. Global placement draws each unit's
logic to its registers, which are released again before legalisation
(``flow/adige_part/after_global_place.tcl``), so that the tree, the repairs
and the chains treat them like any other register. Placement regions were
tried first and made global placement diverge (GPL-0305). With the anchors
the key wire fell from 255,000 um to 180,000 um of half-perimeter and the
whole partition from 1.48 to 1.16 million um, and global routing ended with
no overflow after four rounds (fp-5).

A second structure was tried and not kept: a key register beside each
matrix, one cycle after the window (``runs/partition_rtlkeys.rst``). It
routed at 266 rows without the anchors, but its 253 flops and their tie cells
took utilisation to 55.5% at global route, over the target's two points, and
it used the one spare cycle of latency, with 18 cycles at ``RANK_COLUMNS``
below 20. Placement and routing settings alone (``runs/partition_settings.rst``)
did not clear the overflow at this outline.

Ports are on the west edge (Metal3) within the logic strip. Signals route on
Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps that cross the
macros' Metal4 supply pins (``VDDARRAY`` joins ``VDD``) and TopMetal1 straps,
and the supply pins are on TopMetal1.

Top
~~~

The top is 4324.32 x 2146.62 um (9,282,700 um2, aspect 2.01) with the four
partitions in a 2 x 2 array. Its outline follows from the partitions', and the
specification's goal is at most 9,320,000 um2.

- Height: two partitions (2,056.32 um), the central channel (39.90 um) and a
  25.2 um margin on the north and the south edge. The core holds 562 rows of
  3.78 um from 11.34 um up.
- Width: the west strip (150.24 um to the core edge), two partitions
  (3,218.88 um), the vertical channel (30.24 um), the east strip (904.80 um)
  and a 10.08 um core margin on each side.
- ``u_part0`` is placed R0 and ``u_part2`` MX with their ports on the west edge,
  facing the west strip. ``u_part1`` is placed MY and ``u_part3`` R180, with
  their ports on the east edge facing the east strip.

The segment macros are placed against the north and south edges of the east
strip, 20 um inside the core and 20 um from its east edge. ``u_seg_hi`` is
placed R0 at the north with its pins facing down, and ``u_seg_lo`` MX at the
south with its pins facing up, so the strip's logic lies between them and no
route has to cross a macro. Their LEF obstructs Metal1 to Metal4 over the whole
784.48 um. Placed at mid-height with 20 um each side, they left only the gaps
beside them for north-south routes, and global routing overflowed by 170,285
(``runs/route_top.rst``). Each macro's ``A_DOUT`` is registered in its wrapper
beside the macro, so the distance to the segment logic (up to about 1 mm) is
spent in a cycle of its own.

The macros close the north and south edges over most of the strip. The strip
is therefore 80.16 um wider than the macros need, and its west side stays open
from edge to edge for 100.32 um (90.32 um outside the keep-outs). The register
port and the test pins of the east strip sit at the two ends of that opening,
and the far pair's ports face it. The extra width also moves the aspect ratio
from 1.81 to 1.85 at the earlier partition height, away from the lower
limit of 1.8, and it is 2.01 now.

The top's 14,000 cells fill only a small part of the strips. The strips are set
by the macros, the pins and the aspect ratio.

The ingress is held in a band of the west strip on the line of the central
channel, beside the event pins, sized for 40% density (101 x 1,061 um). The
legaliser keeps every other cell out of such a band, so 20 um of the strip
stay free on each side of it: by the pins for the ports' input, hold and
antenna cells, and by the partitions for repair buffers on the nets that
leave the ingress. With the band across the whole strip, two buffers of
``ev_in_valid`` were legalised onto the die's bottom row about 1 mm away
and the path missed setup by 1.39 ns (``runs/route_outline.rst``).

============ =========================================================================
edge         pins
============ =========================================================================
west         ``clk``, ``rst_n``, ``ev_in_*``
east         ``ev_out_*``, ``seg_out_*``, between the two segment macros
north        ``reg_clk``, ``reg_rst_n``, ``reg_*``, over the open west side of the east strip
south        ``scan_in`` of chains 0 to 3 and 8 to 11 under the west strip; the TAP, ``scan_en``, the other ``scan_in`` and every ``scan_out`` under the open west side of the east strip
============ =========================================================================

The ``scan_out`` pins are packed in chain order at the west end of the south
opening, and the last flop of each chain is placed beside its pin. The
stitching puts a buffer beside each ``scan_out`` pin in place of the RTL's tie
cell, since the flow buffers ports before placement, while the port is still
a constant.

Channels
~~~~~~~~

The central channel is 39.90 um, which is 95 tracks at the 0.42 um pitch of
Metal3 and Metal5, 190 in all (the platform's stock tracks at 0.48 um give
166). The upper partitions then stand at 1,093.26 um, a multiple of the pitch,
so every partition pin lies on a Metal3 track in all four placements. A
channel of 40 um put the upper partitions' pins between tracks. The nets that
change every cycle must stay under half of the tracks. The count below is
estimated from the port widths.

=============================================================== ====
nets in the central channel                                     nets
=============================================================== ====
long haul: event word, valid, owner and invalid flag            36
effective time of the event (far pair and segment unit)         13
sweep time and fill request to the far pair                     8
results and result credits of the near pair                     6
idle and fill-busy flags of the far pair                        4
``T`` for the segment time and the ``TIME`` register            13
clock trunk (two runs in the west half) and core reset          3
total, against 95                                               83
=============================================================== ====

The static and test nets cross in the 25 um edge margins instead, which give
about 118 tracks each on the same layers: the near pair's ``cfg_arc`` (16),
``SLICE`` and ``TICK_CYCLES`` to the time base (19), the near pair's BIST
enable, done and fail bits (11), and one crossing per near-pair chain (8)
(review R19). They reach the east strip through its open west side. The
vertical channel carries little and is 30.24 um.

Nothing holds a net to the channel or to a margin, and the router chooses.
After the routing adjustments (0.5 on Metal3, 0.15 on Metal5) the channel
offers 127 horizontal tracks, 47 on Metal3 and 80 on Metal5. Global routing
on floorplan-1 (``runs/floorplan_top.rst``) met 139 nets with pins both west
of x = 250 um and east of x = 1,000 um, and cleared the overflow at the
channel's west mouth only after 21 rounds.

Power grid
~~~~~~~~~~

The supply enters the top through five taps per rail on TopMetal2, on the
north and south edges. VDD has three taps on the north edge and two on the
south, VSS the reverse, and the two rails alternate along each edge. The
partitions hold TopMetal1 over their whole area, so the top owns a single
layer over them, and the current can reach the middle of the die only on
TopMetal2 straps that run north to south. The straps lie over the
partitions' TopMetal1 pins and join them through TopVia2 arrays along the
overlap, and the segment macros keep their Metal5 grid. The kit's TM2.bR
rule asks for 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for over 50 um, and every line wider than 5 um keeps
5 um to its neighbours. Slt.c.TM2 leaves no 30 x 30 um square of TopMetal2
without a slit, and OpenDB has no slit layer, so every TopMetal2 shape wider
than 25 um is drawn as bars with 5 um gaps.

- Straps: one over each partition pin, and each column's pattern repeated
  out to the die edge over the strips, with a strap of each rail over the
  vertical channel.
- Bus pieces: a strap on one layer can join a bus of its own rail at one end
  only, so each edge is cut into five 100 um pieces that alternate between
  the rails, and each piece carries one tap at its middle. A strap joins the
  piece of its rail across all its bars and stops 80 um short of the other
  rail's piece. Beside a tap it ends on the first bar, which the tap's bars
  join to the others. The first cut halves the west strip, whose dense logic
  then draws each rail from both edges, and the other cuts share the rest of
  the width.
- Taps: bars from the piece to the die edge, ending in one bar along the
  edge, which is the supply pin.
- Margin rows: the row between a partition and the die edge runs the whole
  width. A 4.5 um line of the other rail over each piece serves it and joins
  that rail's next piece. Under each tap the line's rail crosses on a
  TopMetal1 bridge over its own Metal1 rail, and the tap's TopMetal1 straps
  are cut around it.
- Central channel: over each column of partitions a TopMetal1 bar of each
  rail lies between the channel's rows and a partition, VSS to the south. It
  joins every TopMetal1 strap of its rail in the channel, and so every
  TopMetal2 strap of that rail at mid-height, whichever edge feeds it.
- TopMetal1: the top's own straps run at half the pin pitch, placed so that
  every TopMetal2 strap covers one of its rail in both column patterns, with
  pairs of their own in the vertical channel and beside the segment macros.
  TopVia2 arrays are laid once over the merged overlap of a TopMetal1 strap
  with the TopMetal2 of its rail.

pdngen builds the grid up to TopMetal1 and ``flow/adige_top/supply.tcl``
draws the rest, since pdngen lays TopMetal2 only across the pins. Every
place follows from the die, the core and the partitions' boxes.

The sizes follow from the current and the kit's technology LEF (TopMetal2
0.0145 ohm per square and 16 mA/um, TopMetal1 0.021 ohm per square, TopVia2
2.2 ohm and 10 mA/um2, so 8.1 mA per cut). BIST on all 18 SRAMs drew
442.5 mW on eco2, 461 mA per rail at 1.25 times that power.

- Straps: the pins of the two rails are 37.8 um apart, and the kit's density
  maximum of 70% allows 26.4 um on each. At 26 um a column of two partitions
  has 546 um of strap per rail. Fed from one end over the 2.1 mm between
  the buses with the load spread evenly, its 194 mA drop 5.4 mV at 1.25 times
  the power. A strap carries up to 416 mA.
- Bus pieces: four bars of 21.25 um leave 85 um of metal in each 100 um
  piece. A piece of 1,060 um carries about 113 mA, half each way from its
  tap, or 0.7 mA/um, and drops 1.5 mV over the 330 um from a 400 um tap to
  its end. 100 um of bus beside the straps of one rail stays under 70% in a
  window of 200 um.
- Taps: the most that one tap carries is 157 mA (supply-4), which needs
  10 um. The drop sets the width. In trial grids on the placed top of
  fbf7489 the middles of the partitions dropped 9 to 11 mV at the measured
  power with 30 um taps and 4 to 5 mV with 200 um taps. The taps are 400 um,
  or less where a piece is narrower, drawn as fourteen bars of about 24 um.
  The pin bar is 18 um deep, which keeps 5 um to the bus within the 23.4 um
  or more between the bus and the die edge. Taps of 700 um cut the other
  rail's margin line over most of a piece and lost more than they gained.
- Bridges: the margin row's Metal1 rails are 3.78 um apart and their via
  stacks are 1.26 um tall on TopMetal1, so a bridge over one rail clears the
  stacks beside it by the TopMetal1 spacing of 1.64 um at 3.0 um. It carries
  only the current of the row under its tap.
- Channel bars: the channel's rows stand about 12 um from each partition,
  which leaves 10.3 um (VSS) and 9.9 um (VDD) of bar after the same
  clearance. Between two straps of a rail (75.6 um) a bar adds 0.16 ohm.
- Vias: an array of one column every 20 um along each pin, ten cuts or
  81 mA.

On the placed top of ``c29010c`` (supply-4 in ``runs/supply.rst``) the drop is
7.02 mV on VDD and 6.69 mV on VSS at 1.25 times the power, within the share.
On the routed top of top-10 (``runs/top_closure.rst``) it is 7.58 mV (0.632%)
and 7.18 mV (0.599%) at 432.9 mW. TopMetal2 covers 67.8% of the die.

Clock
~~~~~

``clk`` enters at mid-height on the west edge, on the line of the central
channel. Its trunk is placed by script (``flow/adige_top/clock_trunk.tcl``)
and the tree builder only builds the register trees below it.

- The trunk is a line of ``sg13g2_buf_16`` at most 300 um apart. It runs
  from the pin along the central channel to the crossing with the vertical
  channel (6 stages), and splits there into a west leg and an east leg of 6
  stages each. The legs end on the taps, one in the west strip and one in
  the open west side of the east strip.
- From each tap, a branch of 3 stages reaches each partition clock pin of
  that side, so all four partitions see the same number of stages from the
  pin.
- Each tap also drives the heads of the top's register trees. The top's
  clk sinks on each side are grouped as plain flops, clock gates with the
  segment macros, and gates of more than 64 flops (only
  ``u_segment/u_release_gate``). Each group has a head of its own.
- Flops that the placer puts in a channel, between the strips (some of
  ``u_merge``'s registers), form a channel group on each side. Their head
  stands at the crossing, and runs of ``sg13g2_buf_8`` (narrow enough for
  the vertical channel's rows) go from it along the vertical channel and
  then along the flop's row, every run of a group with the same number of
  stages. The tree builder had given such a flop a copy of its side's head
  on a wire of its own, 1.2 ns early and outside the balancing.
- The tree builder builds the tree below every head but the channel
  groups' and below every clock gate, with clusters of 8 (Liberty's fanout limit) and buffers every
  150 um. The gated trees are not balanced against the others by the tree
  builder.

The partition's flops are clocked between its pin's arrival plus the
``min_clock_tree_path`` and plus the ``max_clock_tree_path`` of its timing
view. After the tree, each group of the top is brought to the centre of its
side's partition flops by buffers after its head
(``flow/adige_top/after_cts.tcl``). Buffers give steps of about 0.13 ns, where
a delay cell gives 0.67 ns. A group that came out later than the partitions
would delay both partitions of its side instead.

The top's cells are about 2.5 times faster at the fast corner (early) than at
the slow corner (late), and the partition views' clock tree paths only 1.8
times. A side balanced at the slow corner alone is early at the fast corner
(by 0.23 ns after routing on floorplan-1), which costs hold at the partition
inputs. The balance therefore takes the mean of the offsets at the two
corners, which leaves each corner about half of the difference, with the top
late at the slow corner and early at the fast one.

The skew limit of 0.8 ns applies to the spread of clock arrivals over every
flop of the hierarchy: the top's flops, and each partition's flops taken as
its pin's arrival plus the view's clock tree path. It is measured with late
arrivals and the slow view, and with early arrivals and the fast view.
``report_clock_skew`` of the flow does not give this figure, because it
takes a partition's clock pin as a flop.

``reg_clk`` and ``tck`` serve only the east strip and get trees of their own
from the tree builder. In ``shift`` and ``capture`` the tester drives ``clk``
and ``reg_clk`` in phase, so the register port's handshake and the chains'
hand-overs between the two domains are timed with hold. ``reg_clk``'s own
tree is short (0.3 ns at the slow corner against 3.5 to 4.0 ns for the top's
``clk`` flops), so trunk buffers (``sg13g2_buf_16``) ahead of its root bring
the centre of its flops' arrivals to the centre of the top's ``clk`` flops,
with the two corners weighed equally, as for the groups above. A buffer chain
slows about 2.5 times from the fast to the slow corner and the ``clk`` tree
2.1 times, so about 0.2 ns is left each way (38 buffers, +0.22 ns slow and
-0.18 ns fast on top-5); hold repair takes the rest. Any clock buffer that
drives more than 8 sinks gets copies on the same input
(``flow/adige_top/clock_fanout.tcl``).

Closing the partition
~~~~~~~~~~~~~~~~~~~~~

The partition's flow repairs setup to a margin of 0.15 ns, since sign-off's
slow corner reads maximum RC on the slower cell Liberty 0.1.4. Its
repairs run on estimated parasitics, and on the 266-row partition sign-off's
extraction put one clock gate's enable over its slew limit (2.599 ns against
2.507, 280 um from its driver). A scripted ECO round on sign-off's
parasitics (``flow/adige_part/eco.tcl``, ``make part-eco``) gives each driver
within 10% of a slew or capacitance limit the next larger drive and routes
the touched nets again. Its result, the variant eco1, is the partition's
final layout, from which the views, the top's merged GDS and the hand-off
are written.

Closing the top
~~~~~~~~~~~~~~~

The flow extracts with the kit's nominal rules and sign-off with maximum RC
at the slow corner and minimum RC at the fast one, which cost 0.44 ns of setup
on a wire-heavy top path. After routing, a scripted ECO stage
(``flow/adige_top/eco.tcl``, ``make top-eco``) repairs the routed top on
sign-off's own parasitics in two rounds: round 1 repairs slew, setup in
``func`` and hold in a view of every mode's hold checks, splits tie cells per
load and routes the touched nets; round 2, on sign-off's parasitics of round
1's layout, only resizes and swaps pins, and upsizes every driver within 10%
of a capacitance or slew limit, since the nets that it routes again change.
Both rounds keep every signal net within the fanout limit of 8, counting the
antenna diodes, which are loads to the timer: a net over it after repair or
after the antenna repair has its farthest loads moved to new buffers. Round 1
also puts a diode beside every gate of a partition net or an input port's
net that has none, since sign-off gives a port and a partition pin no
antenna credit.

Functional ECOs
~~~~~~~~~~~~~~~

Releases 1.2 to 1.6 each take a review's change into the previous release's
routed top as a functional ECO. The patch generator proves a patch of new
registers and gates against the synthesis of the changed RTL and places it
in free sites beside its loads. A timing round on sign-off's parasitics
buffers it, and no start cell moves, changes size or goes. Each new
flip-flop is a sink of its clock tree on a leaf buffer beside it and joins a
scan chain. The cells added are those that sign-off's frozen check counts
against the previous release's top.

- Release 1.2, review R18: five flip-flops (``marking_issued``,
  ``marking_data``, ``mem_mark``, ``stalled`` and bit 125 of ``mem_din``);
  122 cells added (run r18-e6).
- Release 1.3, review R39: the flip-flop ``output_held`` and one more input
  to the count's stop condition; 8 cells added (run r39-e1).
- Release 1.4, review R40: five flip-flops (the two of ``aging_epoch``,
  ``wrapped``, and bits 127:126 of ``mem_din``), the stop of the count during
  a flush (review R49), and the 15-bit subtract and compare of the early
  age; 148 cells added (run r40-e1).
- Release 1.5, review R50 and the register port's two reset crossings: no
  flip-flop. The command fields and the read data lose their resets by ties
  on their reset pins, and the 19 ``BIST_STATUS`` flops take new data inputs
  built from the clear; 137 cells added (run r50-s1).
- Release 1.6, reviews R62 and R63: eight flip-flops, two in ``reg_clk``
  (``open_wait`` and ``xfer_open``) behind ``u_port_core_reset``, whose
  flops release 1.5's layout still held, and six in ``clk`` (the
  synchroniser of ``xfer_open``, and the sequencer's two flops that see
  ``rst_n`` and two that delay the clear). The fail bits of ``BIST_STATUS``
  lose their resets by ties on their reset pins; 47 cells added (run
  r62-s2).

Budgets
-------

Every level is timed on the kit's own cell Liberty, release 0.1.4, at every
corner: in the flow, in the partition's timing views, in our own checks and in
sign-off. The flow platform carries an older copy (0.1.3) whose cells are
faster. The partition's earlier layout (route-4) passed sign-off on it with
+0.095 ns of setup and missed by 0.188 ns on 0.1.4.

IR drop
~~~~~~~

The limit is 2% per rail at 1.25 times the heaviest workload's power, which is
1.6% at the measured power. The drops of the two levels add, so each partition
gets 0.8% and the top 0.8% (9.6 mV each at 1.2 V). BIST on all 18 macros at
once is expected to be the heaviest workload. From the datasheets' typical
power (118.1 uW/MHz for the 1024 x 64 macro and 72.6 uW/MHz for the 256 x 64),
the macros alone draw about 16 x 11.8 + 2 x 7.3 = 204 mW at 100 MHz. This is an
estimate from typical figures only. The sustained event run is checked as well.

Other targets
~~~~~~~~~~~~~

===================================== ===========================================
target                                value
===================================== ===========================================
cells, partition                      about 17,000, signoff ceiling 34,000
cells, top                            about 14,000, signoff ceiling 28,000
latency, uncontended                  at most 17 cycles
interval of a saturated partition     at most 6 cycles
partition utilisation                 52%
channels between partitions           at most 40 um
``clk`` skew over the hierarchy       at most 0.8 ns
hold buffers                          under 10% of the standard-cell area
chain lengths                         within 2% of each other
===================================== ===========================================
