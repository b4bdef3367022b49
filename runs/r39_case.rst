Review R39: an aged record behind a held ev_out
===============================================

Review R39 found that a hold of ``ev_out`` with events in flight keeps the
segment time at the oldest of them while ``T`` counts on, and that the segment
time then jumps to ``T`` when the hold ends. At SLICE 6 the sweep guard lets
that jump reach 4,096 ticks, so a record with ``SEG_AGE`` above about 4,100 can
pass its 13-bit wrap unseen, and a later corner of its tile is merged into it.
Release 1.2 therefore bounded ``ev_out`` holds to 8,192 - ``SEG_AGE`` ticks.
The fix stops the count while ``ev_out`` is held (plan, section Aging). We
added the generated case ``aging_output_hold`` to show the old behaviour in
the released words.

The case
--------

One corner makes a record in tile 9,3. ``T`` then moves in jumps, with
settles between them, until the record is 6,656 ticks old. ``ev_out`` is held
and a burst of six events at a quiet pixel is sent, longer than the two
places of the output register, so the rest of the burst stays in the order
queue and the segment time stays at its time. ``TICK_CYCLES`` is written
during the hold, and the case declares only the run after the hold as the
free run of ``T``. A corner of tile 9,3 follows inside the window.

=============================== ======================================
setting                         value
=============================== ======================================
``SLICE``                       6 (window 1,024 ticks, stored tick 64)
``SEG_AGE``                     6,848
``SEG_MIN``                     1
``TICK_CYCLES`` during the hold 8, and 0 before and after
hold of ``ev_out``              13,800 cycles
free run of ``T`` after it      46 to 129 ticks
=============================== ======================================

Times are sensor ticks counted without wrap, as the model keeps them.

============================================ ================= ============================================
step                                         ``T``             age of the record of tile 9,3
============================================ ================= ============================================
corner in tile 9,3                           2,240             0
``ev_out`` held, burst sent                  8,896             6,656, young
end of the hold, released design             8,896 + 46 to 129 at most 6,785, young
end of the hold, had ``T`` counted through   about 10,650      8,410, read as 218 modulo 8,192
corner of tile 9,3                           9,846 (1,654)     7,606, aged
============================================ ================= ============================================

The corner at 9,846 lies 821 to 904 ticks ahead of ``T`` as released, and
about 800 ticks behind a ``T`` that had counted through the hold, so it is
inside the window either way and no break hides the merge. The model
expects the record of tile 9,3 released as aged, then a new record with the
corner, released by the flush.

Release 1.2
-----------

The case was run on release 1.2's design (the RTL of ``b9a6041``, the tree
``r18`` of ``eco/``) with the bench of this change, ``+test=aging_output_hold
+seed=21``. It fails with the merge that R39 describes::

   ERROR at 863010.0 ns, cycle 86301: seg_out word not expected: tile 9,3 count 2 sums 24 19 290 219 221 ends 11,14 13,5 times 2240 2457
   missing segment 0: tile 9,3 count 1 sums 13 5 169 65 25 ends 13,5 13,5 times 2240 2240
   missing segment 1: tile 9,3 count 1 sums 11 14 121 154 196 ends 11,14 11,14 times 1654 1654
   ERROR at 1368696.7 ns, cycle 136870: SEGMENTS reads 1 (00000001), expected 2 (00000002) at operation 62 of aging_output_hold
   ERROR at 1369256.7 ns, cycle 136926: TIME reads 2457 (00000999), expected 1654 (00000676) at operation 64 of aging_output_hold
   BENCH FAIL (6 errors)

The corner was merged into the old record (count 2, start 2,240), and
``TIME`` shows that ``T`` ran 803 ticks further than the released design
lets it. A first version of the case held a single event, which sits in
the output register alone and leaves the order queue empty. The segment
time then follows ``T`` through the hold, the sweep releases the record in
time, and release 1.2 failed that version only on the time of the new
record (start 2,457 against 1,654). The burst of six makes the case show
the merge itself.

The case runs in the bench run ``+test=segments,aging_hold,aging_wait,aging_output_hold +seed=21``.
