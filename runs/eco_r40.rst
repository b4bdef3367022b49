Functional ECO of review R40 on release 1.3's top
=================================================

Review R40 takes segment ages in 15 bits (plan, section Segment epoch), and
``runs/r40_case.rst`` records the cases that fail on release 1.3. The change
is carried into release 1.3's routed top (eco6) as a third functional ECO:
the partition and every start cell of the top stay as released.

The change
----------

``eco/r40/rtl.patch`` changes the segment unit, the record type, the
segment macro's wrapper, which now also gives the macro's output before its
capture register (``dout_early``), and the ingress, whose count also stops
while a flush is pending (review R49, found by the review of this change):

=============================== ==================================================
register                        role
=============================== ==================================================
``aging_epoch[1:0]``            bits 14:13 of the segment time, stepped when the
                                held segment time reads lower than the cycle before
``wrapped``                     the record's age has bits 14:13 set, taken a cycle
                                early from the high macro's output
``mem_din[127:126]``            the epoch that every write stores in the record
=============================== ==================================================

The ingress gains no register: ``flushing`` joins the count's stop condition
beside ``stalled`` and ``output_held``.

A first version took the 15-bit age in the data stage. Its patch joined the
old aged test behind the 13-bit compare, which leaves 0.27 ns at the slow
corner in release 1.3, and eco7 of that version read -1.70 ns on sign-off's
parasitics. Taking bits 14:13 a cycle early from the macro's output, where the
capture register has 4.2 ns of slack, moves the new logic off that path. The
next version still tapped the aged test for the epoch bits of ``mem_din``, and
the tap slowed the start gate ``u_segment/_2839_`` (0.110 to 0.132 pF). Every
write now stores the epoch, since it matters only in a record that a corner
leaves, and the new bits no longer read the aged test.

How the ECO is built
--------------------

The stages are R39's (``runs/eco_r39.rst``), from eco6:

1. The variant ``fixed_r40``: synthesis of the tree ``r40`` (the frozen RTL
   with the patches of R18, R39 and R40).
2. ``scripts/eco/functional_patch.py`` compares it with eco6's netlist and
   proves the patch on every sink that it reaches and every sink of the
   segment unit, both segment macros and the ingress. The spoiled copy
   leaves the high macro's ``A_DIN[62]`` on its old net and must fail its
   proof.
3. ``flow/adige_top/eco_function.tcl`` (variant eco7) places and routes the
   patch, and sign-off extracts it.
4. ``flow/adige_top/eco_timing.tcl`` (variant eco8) repairs it on those
   parasitics.

Three options of the patch generator and two of the timing round are new,
each off unless the ECO's make rule sets it, so that R18's and R39's stages
write what they wrote before. On r40w, eco3's and eco5's patches and reports
written by the generator of this change equal the ones in the build byte for
byte, and eco4 and eco6, built again from eco3 and eco5 with this change's
timing script, equal release 1.2's and release 1.3's checksums:

- ``--gate-places nets``: a rectification gate stands at the old net's
  driver, and every other new gate at the mean place of all pins on its nets.
  Placed at the mean of their loads, as before, the cone stood by the macro
  1.1 mm from the old compare that feeds it, and eco7 read -9.9 ns before
  routing.
- ``--rectify-at earliest``: of the rectification points that fix equally
  many sinks, the one of the lowest logic level. The early ``wrapped`` then
  joins the aged test beside the mark (R18's ``eco3_gate_20``) instead of
  behind the compare.
- ``--registers-per-chain 2``: the five new registers go to the three
  nearest chain ends, two at most each. All on chain 15, which already held
  572 flops, the lengths would spread by 2.30% against the 2% limit.
- ``ECO_SPLIT_NEW_LOADS``: new loads on a start net within the margin go
  behind a buffer beside its driver, and new loads on a macro's output go
  behind one beside the pin whatever the slack. The early age reads 15 pins
  of the high macro, which allow 64 fF, and without the buffers sign-off's
  ``electrical`` check found them at up to 157 fF.
- ``ECO_BUFFER_SLOW_DRIVERS``: a start gate of drive 1 or 2 on a path within
  the margin whose net holds more than 45 fF gets a buffer beside it that
  takes its loads. New wires beside the long start nets of the segment unit
  add coupling to them, and ``repair_timing`` refuses to buffer a routed start
  net (RSZ-0075).

The patch
---------

Run in r40w, the working build of the commits after ``a4ee2bd`` (a copy of
r39-e1's build folder, whose eco6 equals release 1.3's checksums)::

   proof: 3621 sinks equal to the new netlist's (z3), after 0 counterexamples
   sinks compared 8756, changed 142
   rectification points 2, sinks left to whole cones 2
     eco3_gate_20/Y: 121 sinks, by sg13g2_or2_1 with the old net
     eco3_repeater_1/X: 19 sinks, by sg13g2_or2_1 with the old net
   new registers 5
   chain scan_out[15]: new registers after u_ingress/output_held$_DFF_PN0_, before scan_out_buffer_15/A
   chain scan_out[14]: new registers after u_seg_lo/dout[51]$_DFF_P_, before scan_out_buffer_14/A
   chain scan_out[13]: new registers after u_seg_lo/dout[45]$_DFF_P_, before scan_out_buffer_13/A
   new gates 99

Of the 142 changed sinks, 120 are in the segment unit (most of them data bits
of ``mem_din``, whose write choice takes the aged test), 19 in the ingress
(the time base's prescaler and base register, whose enables take the stop
condition), and two are the high macro's ``A_DIN[63:62]``. The first
rectification point is R18's gate of the mark in the aged test, the second
the end of R18's repeater chain that carries ``stalled`` to the ingress.
eco7 adds 5 buffers on new nets over 300 um and 19 antenna diodes. eco8 adds
5 buffers beside the chain-end registers that now drive the new scan nets, 15
beside macro pins, 17 beside slow start drivers, 2 hold buffers and 2
antenna diodes.

Runs
----

r40-e1 is release 1.4's sign-off: one uninterrupted ``make signoff`` in a
clean clone of ``9dd62e7`` (the design of ``6d099f6``; the commits between
change only documents and records) with an empty build folder, 3 h 48 min on
this machine, with the partition's ``--release`` run beside the top's
sign-off. It rebuilt the frozen design from ``rtl/``, and ``make
check-release`` found the partition and eco2 equal to release 1.1, eco4 to
release 1.2 and eco6 to release 1.3 (every bad case failing). It then ran
the three ECOs; eco8's netlist, DEF and database equal r40w's byte for byte,
and ``runs/release-1.4.sha256`` (``make release-sums-1.4``) holds their
checksums from this build. It ended::

    SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adige_top_r40: 31 passed; not applicable: rebuilt, faults, record
    check-release: PASS, the partition and the tops of releases 1.1, 1.2 and 1.3 equal the released ones (a changed sum fails)
    handoff: PASS
    make signoff: PASS

- ``frozen``: cells_added 148, cells_removed 0, cells_resized 0, cells_moved
  0, nets_rerouted 286; placement, clock tree, ports, pins, pin order and
  outline unchanged but for the five new registers that ``except`` names.
- ``equiv`` (final netlist against the synthesis of the tree ``r40``) and
  ``rtl`` (against its RTL): every output, register, clock, reset and macro
  input proved, and both ``points.txt`` empty.
- ``goals`` 9 of 9: latency 16 cycles (at most 17), interval 5.963 cycles (at
  most 6), die area, cells moved, removed and resized 0, cells added 148 (at
  most 170), setup +0.289 ns (at least +0.1), hold +0.053 ns (at least
  +0.03).
- ``slack``: setup +0.289 ns (func and bist, slow), hold +0.053 ns (shift,
  fast); port skew 0.355 ns at most; clock slew 78 ps at most;
  ``electrical`` 37 of 37; ``drc`` with the kit's extra rules, 0 markers
  (6,324 s); ``lvs``; ``power`` 115.58 mW on the workload; ``ir`` 0.134%
  (VDD) and 0.132% (VSS).
- ``bench`` 17 of 17, ``coverage`` 99.343% of lines and 99.278% of branches,
  ``mutants`` 26 of 30 (the four survivors of release 1.3) and the control
  draw 20 of 20, ``gatesim`` 24 of 24: every bench run, ``hold_input_time``,
  ``_slice3``, ``_guard``, the review's cases and the random draw
  ``aging_random`` among them, passes on the synthesis and on the final
  netlist from three random starts and all ones.
- Our own checks on eco8: chains 564 to 574 (1.77%), scan shift (28,713
  bits), BIST through the TAP (3 runs), four-state reset on both final
  netlists (5,024 cycles), flat timing, skew over the hierarchy 0.658 ns late
  at slow, hold buffers 1.44%, utilisation 51.16%, channels 30.24 to 39.90
  um, TM2.bR, BIST IR drop 0.645% (VDD) and 0.605% (VSS), supply currents,
  the strict antenna deck (six gates at 200.5 at most): each PASS, each bad
  case failing. The hand-off views of both levels were written and checked
  (74 and 325 ports).

``signoff run --release`` on that build passed at both levels: ``SIGNOFF PASS
adige_part: 30 passed`` (clone at ``9dd62e7``, record 20 of 20, 41 min) and
``SIGNOFF PASS adige_top_r40: 32 passed`` (clone at ``e278fdd``, which adds
only r40-e1's rows of ``runs/signoff.csv`` and ``runs/release-1.4.sha256``;
record 21 of 21, goals 9 of 9, 58 min; ``rebuilt`` and ``faults`` not
applicable, since the project lists neither). The ``--release`` runs leave
out the kit's extra DRC rules for over 10,000 cells; r40-e1's ``make
signoff`` ran them and passed.

r40w is a working build: a copy of r39-e1's build folder with every stage up
to eco6 kept, so make ran only the R40 stages.

``signoff run signoff/adige_top_r40.toml`` on r40w's eco8 ran in three
parts, each from the commit of its time (the layout and the tree's RTL
equal throughout):

- Every check but the function group, 25 passed: ``frozen`` with
  cells_added 148, cells_removed 0, cells_resized 0, cells_moved 0 and
  nets_rerouted 286 (the 21 antenna diodes are not counted); ``equiv`` and
  ``rtl`` with no undecided point; ``slack`` setup +0.289 ns and hold
  +0.053 ns; ``electrical`` 37 of 37; ``drc`` with the kit's extra rules
  (5,088 s); ``lvs``; ``power`` 115.58 mW; ``ir`` 0.134% (VDD) and 0.132%
  (VSS). ``goals`` passes the ECO's seven goals and names the two locked
  goals of the bench's figures, which a run without the bench does not
  measure (``SIGNOFF FAIL adige_top_r40 ... failed: goals``).
- ``--only lock,design,bench,coverage``: 4 passed; the workload run reads a
  latency of 16 cycles and an interval of 5.963 cycles, and coverage 99.343%
  of lines and 99.278% of branches.
- ``--only mutants``: 26 of 30 caught (86.667%, at least 85) and the control
  draw 20 of 20, with release 1.3's four survivors; no mutant of the draw
  falls in the changed lines. ``--only gatesim``: 24 of 24, every bench run
  on the synthesis and the final netlist from three random starts and all
  ones.

``make handoff`` with the first part's run as the top's sign-off writes the
views but its checker refuses them, since that run's verdict is FAIL (the
two goals of the bench's figures), so release 1.4's hand-off views are the
ones of r40-e1 above.

Before the macro pins got their buffers, the first part failed
``electrical`` (15 pins of the high macro at up to 157 fF against 64 fF), and
that version was replaced.

Each version was judged on the timing round's report and, from the third on,
on an extraction of eco8 by sign-off (func mode, slow corner):

=========================================================== =============== ==============
version                                                     eco8 setup      read on
=========================================================== =============== ==============
15-bit age in the data stage, gates at their loads          -6.748 ns       eco7's parasitics
the same, gates on their nets                               -1.588 ns       eco7's parasitics
``wrapped`` a cycle early, earliest rectification point     +0.032 ns       eco7's parasitics
every write stores the epoch                                +0.064 ns       eco8's extraction
buffers beside 17 slow start drivers                        +0.284 ns       eco8's extraction
=========================================================== =============== ==============

The last version, with the stop of R49 and the buffers at the macro pins, reads
+0.289 ns on eco8's extraction. It adds 148 cells and 21 antenna diodes, and
the scan chains hold 564 to 574 flops (1.77%).

.. image:: eco_r40.png

The top's eco8 (``scripts/layout_png.py`` with eco8's ``eco_cells.txt`` as its
fourth argument): partitions green, segment macros blue, cell density yellow,
and the ECO's instances as magenta squares.
The cone stands in the east strip between the old compare and the aged
test's fanout.
