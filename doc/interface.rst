Adige-CLD interface
===================

This note gives everything that is seen at the ports of ``adige_top`` and of the
partition ``adige_part``: signals, words, registers, the TAP, and the outcome
wherever two requests meet on one address or resource. The reasons behind the
numbers are in the plan.

All three clocks are asynchronous to each other. ``clk`` runs at 100 MHz.
``reg_clk`` runs at up to 25 MHz and ``tck`` at up to 20 MHz, and either can
be slower. Every reset is active low, asserted asynchronously and released
synchronously inside the block, except ``trst_n``, which acts on the TAP
directly both ways as IEEE 1149.1 asks. The first rising edge of ``tck`` after
``trst_n`` is released already samples ``tms``. Every output of the top comes
from a flop of the top.

Top ports
---------

========================= ===== ===== ======= ==========================================
port                      dir   width clock   function
========================= ===== ===== ======= ==========================================
``clk``                   in    1             core clock
``rst_n``                 in    1     async   core reset
``ev_in_valid``           in    1     clk     event word offered
``ev_in_data``            in    32    clk     event word
``ev_in_ready``           out   1     clk     event word taken when valid and ready
``ev_out_valid``          out   1     clk     tagged event offered
``ev_out_data``           out   34    clk     tagged event word
``ev_out_ready``          in    1     clk     tagged event taken when valid and ready
``seg_out_valid``         out   1     clk     released segment offered
``seg_out_data``          out   136   clk     segment word
``seg_out_ready``         in    1     clk     segment taken when valid and ready
``reg_clk``               in    1             register port clock
``reg_rst_n``             in    1     async   register port reset
``reg_req``               in    1     reg_clk request, four-phase
``reg_we``                in    1     reg_clk write when high, read when low
``reg_addr``              in    8     reg_clk register number
``reg_wdata``             in    32    reg_clk write data
``reg_ack``               out   1     reg_clk acknowledge, four-phase
``reg_rdata``             out   32    reg_clk read data, valid while ``reg_ack`` is high
``tck``                   in    1             TAP clock
``trst_n``                in    1     async   TAP reset
``tms``                   in    1     tck     TAP mode select, sampled on the rising edge
``tdi``                   in    1     tck     TAP data in, sampled on the rising edge
``tdo``                   out   1     tck     TAP data out, changes on the falling edge
``scan_en``               in    1     clk     scan shift enable
``scan_in``               in    16    clk     chain inputs
``scan_out``              out   16    clk     chain outputs
========================= ===== ===== ======= ==========================================

The valid/ready ports follow the usual rule: a word is transferred at a rising
edge of ``clk`` where valid and ready are both high, and a valid word stays
unchanged until it is taken. ``ev_in_ready`` and the two output valids do not
depend combinationally on any input. ``ev_in_ready`` is low in the cycle after
each transfer at ``ev_in``, so the block takes at most one event word every
two cycles.

Event word
~~~~~~~~~~

====== ============ ====================================================
bits   field        meaning
====== ============ ====================================================
8:0    ``x``        column, 0 to 319
17:9   ``y``        row, 0 to 319
18     ``p``        polarity
31:19  ``t``        sensor timestamp in ticks, wrapping modulo 8192
====== ============ ====================================================

A word with ``x`` or ``y`` above 319 is invalid. It is returned in order, with
the invalid tag, and changes no state of the block other than the event count.

Tagged event word
~~~~~~~~~~~~~~~~~

====== ============ ====================================================
bits   field        meaning
====== ============ ====================================================
31:0   event        the event word exactly as received
32     ``invalid``  coordinates out of range
33     ``corner``   the event is a corner (always 0 when invalid)
====== ============ ====================================================

Every accepted event comes out exactly once, in the order of acceptance.

Segment word
~~~~~~~~~~~~

The sensor is tiled in 16 x 16 tiles of 20 x 20 pixels. Tile ``(tx, ty)``
covers ``x`` from ``20 tx`` to ``20 tx + 19`` and ``y`` from ``20 ty`` to
``20 ty + 19``. A corner at ``(x, y)`` has tile coordinates ``u = x - 20 tx``
and ``v = y - 20 ty``, each 0 to 19. A record accumulates the corners of one
tile.

======== =============== ==========================================================
bits     field           meaning
======== =============== ==========================================================
6:0      ``count``       number of corners, 1 to 127
18:7     ``sum_u``       sum of ``u``
30:19    ``sum_v``       sum of ``v``
46:31    ``sum_uu``      sum of ``u * u``
62:47    ``sum_uv``      sum of ``u * v``
78:63    ``sum_vv``      sum of ``v * v``
83:79    ``first_u``     end point with the smallest ``(u, v)``, ``u`` compared first
88:84    ``first_v``
93:89    ``last_u``      end point with the largest ``(u, v)``, ``u`` compared first
98:94    ``last_v``
111:99   ``start_t``     timestamp of the record's first corner
124:112  ``update_t``    timestamp of the record's latest corner
127:125                  zero
131:128  ``tx``          tile column
135:132  ``ty``          tile row
======== =============== ==========================================================

Bits 127:0 are the record as stored, bits 63:0 in ``u_seg_lo`` and 127:64 in
``u_seg_hi`` at address ``16 ty + tx``. Timestamps here are full 13-bit
effective times (see Time base).

A record is released to ``seg_out`` in three cases:

- Count. A corner that brings ``count`` to 127 releases the record including
  that corner, and the tile starts empty.
- Aging. A record whose ``update_t`` is more than ``SEG_AGE`` ticks older than
  the segment time is released if its count is at least ``SEG_MIN``, and
  otherwise dropped. In both cases the tile starts empty. The same rule is
  applied when a corner reaches an aged record, before the corner is added.
- Flush. Writing 1 to ``CTRL.FLUSH`` releases every record whose count is at
  least ``SEG_MIN`` and empties all tiles.

Ages are exact for every value of ``SEG_AGE``, ``SLICE`` and
``TICK_CYCLES``, whatever the holds of either output and however the stamps
run ahead of real time within the sweep guard. The record keeps two more
bits of its update time for that (bits 127:126 as stored), and the aging
sweep visits every record once in 2,048 cycles.

Released records queue behind a full ``seg_out``. No corner is ever lost: a
full corner queue holds ``ev_out``, which in turn holds ``ev_in``. When the
release path is full and a corner waits for it, ``ev_in_ready`` stays low and
``T`` does not count until ``seg_out`` takes a record. A record that has aged
is released once ``seg_out`` takes it, however long ``seg_out`` is held. The content
of every released record depends only on the event stream and the registers.
The order in which aged and flushed records leave is free. Count releases leave
in corner order.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The host sets ``reg_we``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until it
sees ``reg_ack`` high. The block then lowers nothing until the host lowers
``reg_req``, after which ``reg_ack`` falls. After a read, ``reg_rdata`` holds
the value while ``reg_ack`` is high. It reads zero after a write and while
``reg_ack`` is low. A new request may be raised once ``reg_ack`` is low. The
registers live in the ``clk`` domain, so a transfer takes about ten
``reg_clk`` cycles.

========= =============== ====== ============ ===============================================
number    name            access reset        content
========= =============== ====== ============ ===============================================
0x00      ``ID``          RO     0xAD1C0001   block identifier
0x01      ``CTRL``        RW     0            bit 0 ``FLUSH``: write 1 to flush the segment records, reads 0
0x02      ``TICK_CYCLES`` RW     0            bits 15:0, ``clk`` cycles per sensor tick; 0 stops the free-running count
0x03      ``SLICE``       RW     2            bits 2:0, stored timestamp is ``t[SLICE+6:SLICE]``; writes above 6 store 6
0x04      ``ARC``         RW     0x8463       bits 3:0 and 7:4, shortest and longest inner arc; 11:8 and 15:12, outer
0x05      ``SEG_AGE``     RW     2048         bits 12:0, aging threshold in sensor ticks
0x06      ``SEG_MIN``     RW     2            bits 6:0, smallest count released by aging or flush
0x07      ``TIME``        RO                  bits 12:0, the time base's current time
0x08      ``EVENTS``      RO     0            bits 31:0, events returned on ``ev_out``, wrapping
0x09      ``CORNERS``     RO     0            bits 31:0, events returned with the corner tag, wrapping
0x0A      ``SEGMENTS``    RO     0            bits 31:0, records released on ``seg_out``, wrapping
0x0B      ``BREAKS``      RO     0            bits 31:0, time breaks, wrapping
0x0C      ``STATUS``      RO                  bit 0 surface fill in progress, bit 1 BIST mode, bit 2 flush in progress, a time break's release included
========= =============== ====== ============ ===============================================

Other numbers read zero, and writes to them or to read-only registers are
ignored. Unused bits read zero. The arc bounds take effect for events accepted
after the write. A write to ``SLICE`` that changes its value makes the next
event a time break, so the stored surface is never read with two slices. A
flush takes in the corners of every event returned before ``reg_ack`` rises
for its write and of at most the next two events, and no later corner.
``SEG_AGE`` and ``SEG_MIN`` are written only while no record is held: after a
flush, with no event sent since. Written otherwise, they can change whether a
record that has already aged is released.

Counters count at the port: ``EVENTS`` and ``CORNERS`` when ``ev_out`` takes a
word, ``SEGMENTS`` when ``seg_out`` takes one.

Reset behaviour
---------------

=============== ======= =====================================================================
reset           minimum what it does alone
=============== ======= =====================================================================
``rst_n``       4 clk   clears the core, the register file, the time base, queues, partitions
                        and segment records; ``ev_in_ready``, ``ev_out_valid`` and
                        ``seg_out_valid`` are low while it is asserted and until the surface
                        fill after it has ended
``reg_rst_n``   4 reg   clears the register-port interface; ``reg_ack`` is low while it is
                clk     asserted; the registers keep their values
``trst_n``      1 tck   puts the TAP in Test-Logic-Reset, clears ``SCAN_SEL`` and ``BIST_SEL``;
                        a BIST in progress is abandoned and the block leaves BIST mode;
                        ``BIST_STATUS`` is not cleared
=============== ======= =====================================================================

A minimum length is the shortest assertion for which the outcome above is
guaranteed. It counts cycles of the clock named while that clock runs. The
other clocks must run through each reset.

- A ``reg_req`` raised while ``rst_n`` is asserted waits. The transfer is made
  on the register file after reset, once ``rst_n`` is released and ``reg_clk``
  has risen four times since, and only then is it acknowledged. A transfer
  whose ``reg_ack`` has not risen by the third rising edge of ``reg_clk`` after
  ``rst_n`` is asserted is made in the same way after the release and
  acknowledged once, so a write lands in the reset register file and a read
  returns the value after reset. One acknowledged by that edge was made before
  the reset, which then clears what it wrote, and a read returns the value
  before the reset. Either way the transfer is made once after the release at
  most.
- ``reg_rst_n`` during a transfer ends it without an acknowledge. A write in
  flight may or may not have been applied. The host repeats it.
- An event accepted before ``rst_n`` is asserted is lost, and so is a segment
  not yet taken.
- After ``rst_n`` is released the block fills the surface (about 970 cycles),
  and the first event after reset is a time break.
- ``trst_n`` or ``rst_n`` during BIST ends BIST mode as below.

Time base
---------

The top keeps the current time ``T``, 13 bits in sensor ticks. When
``TICK_CYCLES`` is not zero, ``T`` advances by one every ``TICK_CYCLES``
cycles, except while an event waits at ``ev_in`` (valid high, not yet taken)
or has been taken but not yet compared with ``T``, while a time break is in
progress, while a corner waits for ``seg_out`` (see Segment records), while
a flush is in progress (``STATUS`` bit 2), and while ``ev_out`` is held: the
count does not advance in a cycle that follows one with ``ev_out_valid`` high
and ``ev_out_ready`` low. The count restarts whenever an event
moves ``T``. ``T`` never steps back outside a time break.

Each event is compared with ``T`` in sensor ticks, ``D = t - T`` taken as a
signed 13-bit number, against the window ``W = 16 * 2^SLICE`` (16 stored
ticks):

================== =================================================================
case               outcome
================== =================================================================
``0 <= D <= W``    ``T`` becomes ``t``; the event's effective time is ``t``
``-W <= D < 0``    a late event: its effective time is ``T``, and ``T`` is unchanged
otherwise          a time break
first after reset  a time break
first after a      a time break
``SLICE`` change
first after BIST   a time break
sweep guard        a time break, see below
================== =================================================================

A time break waits until every earlier event has finished in every partition
and every earlier corner has been applied, releases the segment records as a
flush does, sets ``T`` to ``t``, refills the whole surface with pixels expired
against ``T``, and then takes the event with effective time ``t``.
``ev_in_ready`` is low meanwhile. The break costs about 1,000 cycles, and the
latency limit does not apply to it. Effective times therefore never decrease
between two breaks.

The stored timestamp of an event is its effective time ``e[SLICE+6:SLICE]``.
Its ring test uses that stamp as the present. Outside the sweep guard below,
the tags depend only on the event stream and the registers when
``TICK_CYCLES`` is 0. With the count running they depend also on the idle
time between events at ``ev_in`` and on how long ``ev_out`` is held or a
corner waits for ``seg_out`` meanwhile, since the count stops then. Back-pressure
never makes an event that waits at ``ev_in`` late.

The time sent to the partitions (``time_now``) is ``T`` in stored ticks when
no event is in flight, and otherwise the effective time of the oldest event in
flight. Each partition sweeps against the newer of ``time_now`` and the last
stamp it has written, so the sweep never passes an event that is waiting in
that stripe and never takes a byte written ahead of ``time_now`` as expired.
The segment time used for aging is ``T``, held the same way behind every
corner not yet applied.

Sweep guard
~~~~~~~~~~~

Every 3,400 cycles the top samples ``time_now`` and keeps the last five
samples. The oldest of them is the guard time ``G``, so between breaks ``G``
is at least ``time_now`` of 17,000 cycles earlier and at most ``time_now`` of
13,600 cycles earlier. The guard adds two time breaks:

- An event whose effective stamp would be 64 or more stored ticks ahead of
  ``G`` is a time break.
- Once the stored stamp of ``T`` is 64 or more ahead of ``G``, the next event
  is a time break whatever its stamp, even if ``G`` has caught up by then.

A time break sets all five samples to the stored stamp of the break event and
restarts the 3,400-cycle count, and ``rst_n`` clears both. ``G`` is therefore
the stamp of the last break for at least 13,600 cycles after it. Whether an
event is a guard break depends on the cycle timing of the stream and on how
long events stayed in flight. A stream in which neither ``T`` nor any
effective stamp gets 64 stored ticks ahead of ``time_now`` of 17,000 cycles
earlier never meets the guard.

Corner rule
-----------

The ring pixels are the 16 of the radius-3 circle and the 20 of the radius-4
circle, clockwise from the pixel straight above the event (``y`` grows
downwards):

- inner: (0,-3) (1,-3) (2,-2) (3,-1) (3,0) (3,1) (2,2) (1,3) (0,3) (-1,3)
  (-2,2) (-3,1) (-3,0) (-3,-1) (-2,-2) (-1,-3)
- outer: (0,-4) (1,-4) (2,-3) (3,-2) (4,-1) (4,0) (4,1) (3,2) (2,3) (1,4)
  (0,4) (-1,4) (-2,3) (-3,2) (-4,1) (-4,0) (-4,-1) (-3,-2) (-2,-3) (-1,-4)

The age of a ring pixel is the event's stamp minus the pixel's stamp, modulo
128. A pixel is live when its age is below 64 and its polarity equals the
event's. Pixels outside rows 0 to 319 or outside the partition's local columns
0 to 87 are not live, nor are pixels of columns outside 0 to 319 on the sensor.
The rank of a pixel is the number of other pixels of its ring whose age is less
than or equal to its own, counting every pixel of the ring, with a pixel that
is not live taken as age 64. An arc of length ``L`` is ``L`` circularly
adjacent ring pixels. It qualifies when every pixel in it is live and has rank
below ``L``. The event is a corner when an inner arc qualifies whose length
lies from ``ARC[3:0]`` to ``ARC[7:4]``, and an outer arc whose length lies
from ``ARC[11:8]`` to ``ARC[15:12]``. The hardware evaluates inner lengths 3
to 6 and outer lengths 4 to 8 only, so the bounds select within those, and a
minimum above the maximum makes no event a corner. The event's own pixel is written
after its test, so it is seen by every later event and never by its own.

TAP
---

An IEEE 1149.1 TAP controller with a 4-bit instruction register. Capture-IR
loads ``0101``. Test-Logic-Reset selects ``IDCODE``. The data registers shift
least significant bit first.

=========== ====== ======= =========================================================
instruction code   length  data register
=========== ====== ======= =========================================================
IDCODE      0001   32      0x1AD1C001, captured in Capture-DR
SCAN_SEL    0010   1       test mode bit, applied on Update-DR; 1 holds the block
                           in the scan modes
BIST_SEL    0011   1       BIST request, applied on Update-DR; 1 runs BIST
BIST_STATUS 0100   19      captured: bit 0 done, bits 18:1 fail per macro
BYPASS      1111   1       captures 0
others             1       as BYPASS
=========== ====== ======= =========================================================

The fail bits of ``BIST_STATUS`` are, from bit 1: ``u_part0`` banks 0 to 3,
``u_part1`` banks 0 to 3, ``u_part2`` banks 0 to 3, ``u_part3`` banks 0 to 3,
``u_seg_lo``, ``u_seg_hi``.

BIST
~~~~

BIST starts when ``BIST_SEL`` changes from 0 to 1. It stops taking events.
Events already accepted finish and are returned, and pending corners are
applied. Records already released and queued behind ``seg_out`` leave on
``seg_out`` before the macros switch. Once this drain and any surface fill in
progress have ended, every engine switches its macros to the BIST port, with
both ports idle for a cycle before and after the change, and runs March C- on
every word: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0), with
all-zero and all-one words. ``done`` rises when all 18 macros have finished,
about 10,250 ``clk`` cycles after the macros switch, and a fail bit is set for
every macro that returned a wrong word.

The result stays in ``BIST_STATUS`` until the next BIST or ``rst_n`` clears
it, and a capture made while it is cleared reads either the result or 0,
except after a BIST abandoned with fail bits set, where it can read part of
them, with done 0. The next BIST clears it when ``BIST_SEL`` changes from 0
to 1, and done then reads 0 until the new run has finished, so a done read
after the change always belongs to the new run. A BIST abandoned before done by ``trst_n`` or
``BIST_SEL`` 0 leaves done at 0 and the fail bits found so far.

Leaving BIST mode (``BIST_SEL`` set to 0, ``trst_n``, or ``rst_n``) switches
the macros back with the same idle cycles, refills every surface, empties
every segment record, and only then takes events again. The first event after
BIST mode is a time break. A request withdrawn before ``STATUS`` bit 1 rises
has no effect beyond the clear of ``BIST_STATUS``. After ``rst_n`` the block stays in functional mode even if
``BIST_SEL`` is still 1, and BIST runs again only after ``BIST_SEL`` has been
set to 0 and then to 1.

Scan
~~~~

With ``SCAN_SEL`` at 1 and ``scan_en`` at 1 every chain shifts one bit per
``clk`` cycle from ``scan_in[k]`` to ``scan_out[k]``. The chain lengths and
order are given in the hand-off files.

Partition ports
---------------

``adige_part`` is placed four times. Every port is registered inside the
partition.

======================= ===== ===== ===================================================
port                    dir   width function
======================= ===== ===== ===================================================
``clk``                 in    1     core clock
``rst_n``               in    1     reset from the top's synchroniser
``ev_in_valid``         in    1     an event for this partition
``ev_in_x``             in    7     local column ``x - 80 p + 4``, 0 to 87
``ev_in_y``             in    9     row
``ev_in_pol``           in    1     polarity
``ev_in_stamp``         in    7     stored effective timestamp
``ev_in_copy``          in    1     write-only copy of a neighbour's event, no result
``ev_in_credit``        out   1     one input queue entry freed
``ev_in_idle``          out   1     input queue and slot pipeline empty, and a result can follow up to four cycles later
``res_out_valid``       out   1     result of the oldest owned event
``res_out_corner``      out   1     its corner flag
``res_out_credit``      in    1     one result buffer entry freed in the top
``cfg_arc``             in    16    arc bounds, as register ``ARC``
``time_now``            in    7     sweep time in stored ticks, carrying the fill's time from the cycle of ``time_fill`` until ``time_fill_busy`` falls
``time_fill``           in    1     one-cycle request to refill the surface
``time_fill_busy``      out   1     refill in progress
``bist_en``             in    1     BIST mode
``bist_done``           out   1     March C- finished on all four banks
``bist_fail``           out   4     a bank returned a wrong word
``test_mode``           in    1     scan modes
``scan_en``             in    1     scan shift
``scan_in``             in    4     chain segment inputs
``scan_out``            out   4     chain segment outputs, from a lockup latch
======================= ===== ===== ===================================================

The partition holds four input queue entries and four result credits after
reset. The top sends an event only with a credit for it, and a partition
starts an owned event only with a result credit. Results come in the order of
the owned events. ``time_fill`` and the change of ``bist_en`` are given only
while ``ev_in_idle`` is high. After ``rst_n`` the partition takes its first
event only after a ``time_fill`` has ended.
