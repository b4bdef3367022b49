Review R40: records carried past their wrap by a burst
======================================================

Review R40 found that events taken during a hold of ``ev_out``, or a backlog
that arrives as a burst after a hold of either output, move ``T`` by up to 64
stored ticks while the segment time stands behind them. When the hold ends the
segment time jumps, and a record whose 13-bit age passes 8,192 before the
next visit of the aging sweep reads as young and takes a later corner of its
tile. Release 1.3 therefore bounded ``SEG_AGE`` to 8,192 less 64 stored ticks
and one aging pass, and kept the three cases below as listed misses. Release
1.4 takes ages in 15 bits (plan, section Segment epoch), and the three cases
join the bench.

The cases
---------

Each case makes a record in tile 9,3 and moves ``T`` in jumps, with settles
between them, until the record is one or two stored ticks short of
``SEG_AGE``. ``ev_out`` is then held while the input still takes events at
real-time stamps, four jumps of 15 or 16 stored ticks in all. After the hold
a corner of tile 9,3 follows, which must start a new record, and a flush
releases it.

=========================== ===== ============ =========== =========================
case                        SLICE ``SEG_AGE``  tick        jumps during the hold
=========================== ===== ============ =========== =========================
``hold_input_time``         6     6,848        8 cycles    4 x 15 stored ticks
``hold_input_time_slice3``  3     7,800        50 cycles   4 x 15 stored ticks
``hold_input_time_guard``   6     4,400        8 cycles    16, 16, 16, 15 stored ticks
=========================== ===== ============ =========== =========================

Release 1.3
-----------

The cases were run on release 1.3's design (the tree ``r39`` of ``eco/``,
design of ``0ae7a67``) with its bench, each alone with ``+seed=21``. Each
fails with the merge that R40 describes, the corner added to the old record
instead of starting a new one. The first lines of each run::

   hold_input_time
   ERROR at 890490.0 ns, cycle 89049: seg_out word not expected: tile 9,3 count 2 sums 24 19 290 219 221 ends 11,14 13,5 times 2240 4672
   missing segment 0: tile 9,3 count 1 sums 13 5 169 65 25 ends 13,5 13,5 times 2240 2240
   missing segment 1: tile 9,3 count 1 sums 11 14 121 154 196 ends 11,14 11,14 times 4672 4672

   hold_input_time_slice3
   ERROR at 3906850.0 ns, cycle 390685: seg_out word not expected: tile 9,3 count 2 sums 24 19 290 219 221 ends 11,14 13,5 times 280 360
   ERROR at 4412456.7 ns, cycle 441246: SEGMENTS reads 1 (00000001), expected 2 (00000002) at operation 151 of hold_input_time_slice3

   hold_input_time_guard
   ERROR at 734610.0 ns, cycle 73461: seg_out word not expected: tile 9,3 count 2 sums 24 19 290 219 221 ends 11,14 13,5 times 2240 2368
   ERROR at 1240216.7 ns, cycle 124022: SEGMENTS reads 1 (00000001), expected 2 (00000002) at operation 57 of hold_input_time_guard

In the bench's listed-misses run of release 1.3 (``make bench-misses``, the
three cases in one run) the first two fail the same way, and the watchdog
ends the run before the third starts (``BENCH FAIL (7 errors)``).

The random draw
---------------

``aging_random`` draws episodes from a seeded generator: each sets ``SLICE``,
``SEG_AGE`` (a tenth from 0, 1, 8,190 and 8,191, half near the top of the
range where a burst can pass the wrap) and ``SEG_MIN``, places old records,
moves ``T`` to just short of their age by jumps ahead of real time, paced
jumps and free runs at the shortest tick, and then sends a burst after a hold
of ``ev_out``, of ``seg_out`` or of both, or a chain of jumps, up to the sweep
guard. Corners of every tile follow and must start new records on the old
tiles and join the young ones. The short draw (seed 1, 10 episodes, 2,069
events, about 1.04 million cycles) runs in bench run 7. Each ``SLICE``
occurs once, and only SLICE 4 to 6 reach the wrap within the bench's time.
The long draw has 100 files of the same size (1,000 episodes, 289,641 events,
740 million cycles at release 1.4) with no cap on the age, written by
``model/gen_cases.py --long-draw FOLDER`` and run by ``tb/run.sh BUILD long
FOLDER``.

Both draws were run on the model (which writes them), on release 1.3's RTL,
and on the RTL of the tree ``r40`` both before R49's stop was added and with
it, the design as released:

=================================== ============================== =====================================
draw                                release 1.3 (tree ``r39``)     release 1.4 (tree ``r40``)
=================================== ============================== =====================================
short, bench run 7                  fails                          passes, 11.5 s in run 7
long, 100 files                     96 of 100 fail, 1,960 s        0 of 100 fail, 3,136 s (3,339 s before R49's stop)
=================================== ============================== =====================================

The first failing lines on release 1.3::

   short draw, run 7
   ERROR at 7683790.0 ns, cycle 768379: seg_out word not expected: tile 11,2 count 2 sums 19 16 181 149 146 ends 9,11 10,5 times 7504 304

   long draw, file 000
   ERROR at 10160500.0 ns, cycle 1016050: seg_out word not expected: tile 0,2 count 5 sums 47 50 515 496 524 ends 6,8 15,10 times 5880 6256

Four long-draw files (002, 023, 035 and 067) pass on release 1.3, since
paced bursts and free runs move the segment time gradually and serve as
controls. Short draws of seeds 1 to 8 were also run outside the bench: all
pass on release 1.4 and all fail on release 1.3. The draw does not reach
free runs of ``T`` with events in flight, register writes with records held,
count releases, breaks inside an episode, BIST or resets; the review's
directed cases cover those.

A flush behind a held seg_out
-----------------------------

The review of the change found that a flush waiting behind a held
``seg_out`` let ``T`` count while a corner stood behind it, so that the
segment time jumped about 9,200 ticks in one cycle when the flush ended,
further than the epoch can follow (review R49). On the change without the
stop, ``review_flush_free_run`` as the review wrote it failed with::

   missing segment 3: tile 6,6 count 1 sums 4 4 16 16 16 ends 4,4 4,4 times 2240 2240
   ERROR ... drain timed out: 42 of 42 events back, 3 segments taken since the last reset, 4 expected

With the count stopped during a flush, the case now checks that ``T`` stays
still through the flush and that a second corner joins the record made
behind it. It passes on release 1.4 and fails on the change without the stop
(bench run 15 of the review's layout, seed 42)::

   ERROR at 1918010.0 ns, cycle 191801: seg_out word not expected: tile 6,6 count 1 sums 4 4 16 16 16 ends 4,4 4,4 times 2240 2240
   ERROR at 1932281.2 ns, cycle 193228: SEGMENTS reads 4 (00000004), expected 3 (00000003) at operation 66 of review_flush_free_run

Release 1.4
-----------

The model ages records on the unwrapped time, so it needed no change, and it
predicts every case above. On the RTL of the tree ``r40`` the three cases
pass in bench run 3, the random draw in run 7, and the review's cases in runs
0 and 6. The workload run reads a latency of 16 cycles and an interval of
5.963 cycles as before, and ``ev_in_ready`` is never lowered by the change,
which holds no input.
