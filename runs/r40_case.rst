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

Release 1.4
-----------

The model ages records on the unwrapped time, so it needed no change, and it
predicts all three cases as before. On the RTL of the tree ``r40`` the three
cases pass in one bench run (``+test=hold_input_time,hold_input_time_slice3,
hold_input_time_guard +seed=21``, 4.9 s), and the whole bench passes, 13 of
13 runs in 27.0 s, with the workload run's latency at 16 cycles and its
interval at 5.963 cycles as before.
