Review R18: an aged record held past its wrap
=============================================

Review R18 replaces the bound on the hold of ``seg_out`` by a rule: a record
that has aged is released once ``seg_out`` takes it, whatever the hold and
however far ``T`` moves meanwhile. A record has aged when the segment time has
run more than ``SEG_AGE`` ticks past its update time, counted without wrap. We
added the generated case ``aging_hold`` to show the old behaviour in the
released words, and changed the reference model to the new rule.

The case
--------

Four records age while ``seg_out`` is held. Two of them fill the release path
and the sweep stops on a third. ``T`` then runs free until a fifth record, still
young when the sweep stopped, is more than 8,192 ticks old. After the hold a
corner of that record's tile follows. The settings keep the case short:

=============================== ======================================
setting                         value
=============================== ======================================
``SLICE``                       6 (window 1,024 ticks, stored tick 64)
``SEG_AGE``                     6,848
``SEG_MIN``                     1
``TICK_CYCLES`` during the hold 8, and 0 before and after
hold of ``seg_out``             16,712 cycles
free run of ``T``               13,312 cycles, 1,664 ticks
=============================== ======================================

``SEG_AGE`` plus one aging pass (256 ticks at 8 cycles a tick) and one
correction (1,024 ticks) is 8,128, below 8,192. The hold spans 1,664 ticks of
``T``, more than the 1,344 ticks of 8,192 - ``SEG_AGE``. Times below are
sensor ticks counted without wrap from the case's first break at 2,176.

=========================================== ================= ======================================
step                                        ``T``             ages
=========================================== ================= ======================================
one corner each in tiles 1,2 6,5 10,9 14,13 2,240
one corner in tile 5,11                     2,368
last settle                                 9,024             6,784 and 6,656, none aged
``seg_out`` held, event at a quiet pixel    9,152             6,912 (aged) and 6,784 (young)
``T`` runs free                             10,812 to 10,870  tile 5,11 passes 8,192 at 10,560
corner of tile 5,11                         10,880 (2,688)    tile 5,11 at 8,512, 320 modulo 8,192
=========================================== ================= ======================================

The event after the hold lies inside the window of the free-running ``T``, and
every stamp stays within 30 stored ticks of the last settle, so neither the
window nor the sweep guard makes a break. The flush is written without a drain
before it, so a merged record shows as an unexpected word before a drain times
out.

The new rule releases the record of tile 5,11 on its own when the first event
after the hold arrives, and the corner then starts a new record. Read modulo
8,192, the same record looks young at the corner and takes it in:

=============== ============================================ ============================================
tile 5,11       ages without wrap (model of this change)     ages modulo 8,192 (model of ``20415a6``)
=============== ============================================ ============================================
released        count 1, times 2,368 2,368, aged             count 2, times 2,368 2,688, at the flush
                count 1, times 2,688 2,688, at the flush
=============== ============================================ ============================================

The four other records leave with the same words under both rules. The model
of ``20415a6`` does not generate the case at all: its check that an aged record
keeps its fate until the sweep reaches it stops at the first event after the
hold (``aged record of tile 1,2 would change before its sweep``), because those
ages have wrapped too. The comparison above was made with that check turned
into a message and the three asserts on tile 5,11 left out.

The model counts the free run in full. An event after a free run used to take
its advance as a signed 13-bit difference from the last known ``T``, which a
run of more than 4,095 ticks would have turned negative. The advance is now the
least drift plus the event's offset from it. Every other case regenerates
unchanged (``make check-cases``: ``cases: PASS``).

On the released RTL
-------------------

Run on 2026-12-27 with ``bash tb/run.sh build/bench``, the RTL of
``20415a6`` and the model, case and bench of ``4b229bc`` (whose ``rtl/`` is
identical to that of ``20415a6``). The case rides on run 7,
``+test=segments,aging_hold +seed=21``, because sign-off takes twelve runs at
most. Its first error::

    ERROR at 1645250.0 ns, cycle 164525: seg_out word not expected: tile 5,11 count 2 sums 19 18 241 116 212 ends 4,14 15,4 times 2368 2688

The drains then time out on the two records of tile 5,11, ``SEGMENTS`` reads 5
against 6, and the run ends ``BENCH FAIL (5 errors)``. The four other records
and every event tag match. ``bash tb/run.sh build/bench 7`` repeats the same
line, and seeds 1 to 6 of ``+test=aging_hold`` alone fail with the same word.

=========================================== ======== ==================
run                                         time (s) result
=========================================== ======== ==================
``+test=traffic +seed=1``                   1.4      BENCH PASS
``+test=traffic +seed=2``                   0.9      BENCH PASS
``+test=ports,tap,config +seed=3``          2.2      BENCH PASS
``+test=resets +seed=4``                    0.7      BENCH PASS
``+test=review,sweep_race +seed=5``         2.8      BENCH PASS
``+test=timebase +seed=6``                  4.1      BENCH PASS
``+test=segments +seed=7``                  0.8      BENCH PASS
``+test=segments,aging_hold +seed=21``      3.6      BENCH FAIL (5 errors)
``+test=bist,bist_abort +seed=8``           4.3      BENCH PASS
``+test=bist_fault +seed=9 ...``            0.4      BENCH PASS
``+test=workload +seed=10``                 0.1      BENCH PASS
``+test=traffic +seed=11``                  0.9      BENCH PASS
total                                       22.1     1 of 12 failed
=========================================== ======== ==================

In run 7 the ``segments`` case passed before ``aging_hold`` started. Without
the new case the same bench took 15.5 s. On the released RTL ``aging_hold``
runs 189,456 cycles, about 100,000 of them in the two drain time-outs.

Open
----

- The case has not run on an RTL with the new rule.
- Sign-off reads its runs from ``design.json``, which still lists run 7 as
  ``segments`` alone, so sign-off does not run the case yet.
- The model cannot follow a free run of ``T`` more than 64 stored ticks past
  the last settle, although the sweep guard follows ``T`` while nothing is in
  flight. The hold of review R18 itself (7 ms at ``TICK_CYCLES`` 100 and
  ``SLICE`` 2) therefore cannot be generated, and the case uses ``SLICE`` 6.

A corner waiting for a release place
====================================

The change of ``79375d6`` lets the aging sweep go on during a hold of
``seg_out``, but the segment time stays at the time of a corner that waits in
the corner queue for a release place. If ``T`` runs free meanwhile, the segment
time jumps after the hold by more than the 13-bit wrap, and a record that was
young when the corner arrived can then read young again although it has aged.
In ``0b60c01`` a corner that waits for a place stops the free-running count and
holds ``ev_in_ready`` low, so ``T`` does not move until the corner is applied.
The generated case ``aging_wait`` shows the difference at the top's ports.

The case
--------

Two records age while ``seg_out`` is held and take both places of the release
path. A corner of a third tile then waits in the corner queue, and
``TICK_CYCLES`` is set with the input idle. A fourth record, young when the
corner arrived, is followed after the hold by a corner of its tile. The
stimulus declares only the free run after the hold, which the model takes as
46 to 129 ticks.

=============================== ==========================================
setting                         value
=============================== ==========================================
``SLICE``                       6 (window 1,024 ticks, stored tick 64)
``SEG_AGE``                     6,848
``SEG_MIN``                     1
``TICK_CYCLES``                 8 during the hold, 0 before and after it
hold of ``seg_out``             16,800 cycles
``TICK_CYCLES`` at 8            14,000 cycles, 13,000 of them in the hold
=============================== ==========================================

Times are sensor ticks counted without wrap from the case's first break at
2,176, with the 13-bit value in parentheses where the bench prints it.

=========================================== ================= ==========================================
step                                        ``T``             tile 7,13
=========================================== ================= ==========================================
one corner each in tiles 3,4 and 12,6       2,240
one corner in tile 7,13                     2,368
last settle                                 9,024
``seg_out`` held, event at a quiet pixel    9,152             6,784, young (3,4 and 12,6 aged at 6,912)
corner of tile 14,1 waits                   9,152             6,784
end of the hold, free run (``0b60c01``)     9,210             6,842
free run through the wait (``79375d6``)     10,905 (2,713)    8,537, read as 345
corner of tile 7,13                         10,102 (1,910)    7,734, aged
=========================================== ================= ==========================================

On ``0b60c01`` the last corner is 892 ticks ahead of ``T``, so ``T`` moves to
it, the record of tile 7,13 is released on its own and the corner starts a new
record. On ``79375d6`` the same corner is 803 ticks late, inside the window, so
there is no break. Its effective time is 2,713, the record reads 345 ticks old
and the corner is added to it. The flush again comes without a drain before it.

A scratch copy of the bench with a monitor on ``u_segment.stalled`` and
``u_ingress.time_base`` (not committed) showed the stall on ``0b60c01``. It
rose at cycle 74,238 and fell at 87,967, three cycles after the hold ended.
``TICK_CYCLES`` reached the core 166 cycles into it, ``ev_in_ready`` stayed low
throughout, and ``T`` stayed at 960 (9,152). After the stall ``T`` ran 58 ticks
to 1,018 (9,210), inside the declared 46 to 129.

On the RTL of 79375d6
---------------------

Run on 2026-12-27 with ``bash tb/run.sh BUILD 7`` in a scratch folder that
holds ``rtl/`` of ``79375d6`` and ``tb/`` and ``tests/cases/`` of ``d865e41``.
The case rides on run 7, ``+test=segments,aging_hold,aging_wait +seed=21``.
Its first error::

    ERROR at 2548870.0 ns, cycle 254887: seg_out word not expected: tile 7,13 count 2 sums 8 24 32 96 296 ends 4,10 4,14 times 2368 2713

The drains then time out on the two records of tile 7,13, ``SEGMENTS`` reads 4
against 5, ``TIME`` reads 2,713 against 1,910, and the run ends
``BENCH FAIL (6 errors)`` in 4.3 s. ``BREAKS`` matches, so no break was taken.
``segments`` and ``aging_hold`` pass in the same run. ``+test=aging_wait`` alone
fails with the same word at seeds 1 to 6 and 21 (the later time reads 2,714 at
some seeds).

On the RTL of 0b60c01
---------------------

Run on 2026-12-27 with ``bash tb/run.sh build/bench`` at ``d865e41`` (``rtl/``
of ``0b60c01``). The case ends ``case aging_wait done in 90248 cycles: 66
events and 5 segments checked``, and ``+test=aging_wait`` alone passes at seeds
1 to 6 and 21. ``make check-cases`` ends ``cases: PASS``.

=========================================== ======== ==========
run                                         time (s) result
=========================================== ======== ==========
``+test=traffic +seed=1``                   0.9      BENCH PASS
``+test=traffic +seed=2``                   0.9      BENCH PASS
``+test=ports,tap,config +seed=3``          1.9      BENCH PASS
``+test=resets +seed=4``                    0.8      BENCH PASS
``+test=review,sweep_race +seed=5``         2.6      BENCH PASS
``+test=timebase +seed=6``                  3.7      BENCH PASS
``+test=segments +seed=7``                  0.7      BENCH PASS
``+test=segments,aging_hold,aging_wait``    2.3      BENCH PASS
``+test=bist,bist_abort +seed=8``           4.2      BENCH PASS
``+test=bist_fault +seed=9 ...``            0.5      BENCH PASS
``+test=workload +seed=10``                 0.1      BENCH PASS
``+test=traffic +seed=11``                  0.9      BENCH PASS
total                                       19.5     0 of 12 failed
=========================================== ======== ==========

The workload figures are unchanged (interval 5.963 cycles, latency 16).

Open
----

- The interface note's list of when the count stops (Time base) and the plan's
  Aging subsection do not yet name the wait for a release place.
- The declared free run rests on the bench's own pacing: the hold is timed
  from the ``READY`` operation, and the upper bound assumes that the
  operations before the long wait, with the last ``TICK_CYCLES`` write, take
  no more than about 600 cycles beyond their two waits. They took about 70 in
  this run.
- Sign-off was not run. It reads run 7 from ``design.json``, which now lists
  ``segments,aging_hold,aging_wait``.
