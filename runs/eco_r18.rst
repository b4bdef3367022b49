Functional ECO of review R18 on release 1.1's top
=================================================

Review R18 changes the segment unit's aging (``runs/r18_case.rst`` records
the failing cases and the model). The change is carried into release 1.1's
routed top as a functional ECO: the partition and every start cell of the top
stay as released, and the new logic goes into free sites beside the segment
unit.

The change
----------

The RTL of ``0b60c01`` adds five flip-flops to ``adige_segment`` and a few
gates (the plan's Aging section gives the rule):

=============================== ==================================================
register                        role
=============================== ==================================================
``marking_issued``              an aging visit issued without a release place
``marking_data``                the same visit at its data stage
``mem_din[125]``                the mark bit that such a visit writes
``mem_mark``                    masks the mark write (low macro idle, high macro's
                                lower bits masked)
``stalled``                     a corner waits for a place: the time base's count
                                and ``ev_in`` stop (review R34)
=============================== ==================================================

How the ECO is built
--------------------

``make top-eco`` (``flow/flow.mk``) ran these stages from committed files.
Since release 1.3 they run as ``make top-eco-r18``, with the top up to eco2
built from the frozen RTL in ``rtl/`` and review R18's change applied from
``eco/r18/`` to the tree ``build/eco/r18`` (``eco_r39.rst``); eco4 still
equals release 1.2's checksums.

1. The top up to eco2 from the RTL of ``20415a6``, read out of git. ``make
   check-release`` compares it, and the partition, with release 1.1's
   checksums (``runs/release-1.1.sha256``, from top-12's build folder).
2. The variant ``fixed``: synthesis of the RTL in ``rtl/`` (sign-off's
   ``files.synth``).
3. ``scripts/eco/functional_patch.py`` compares ``fixed`` with eco2's netlist.
   Every register, port and macro output is a free input of a random
   simulation (8,192 patterns, half of them biased towards all-zero or all-one
   states). The sinks whose functions differ are fixed at old nets where one
   new value, or one gate of the old net and a new net, serves all sinks
   downstream (rectification points), and otherwise by copies of the new
   netlist's cones. z3 then proves every sink that the patch reaches and every
   sink of the changed modules equal to the new netlist's. A counterexample
   goes back into the simulation as a pattern, and the patch is made again.
   The same run with one moved pin of the high macro left out must fail its
   proof.
4. ``flow/adige_top/eco_function.tcl`` (variant eco3) puts the patch into
   eco2: new registers as scan flops on the nearest leaf buffer of ``clk``,
   stitched after the last flop of the nearest chain; wide new nets buffered
   in groups of eight; repeaters in the central channel for a new net that
   crosses from the east strip to the ingress; new gates upsized for their
   loads; legalising with every start cell locked; incremental global and
   detailed routing of the touched nets.
5. Sign-off extracts eco3, and ``flow/adige_top/eco_timing.tcl`` (variant
   eco4) repairs it on those parasitics. New cells may be resized and buffers
   added anywhere, and a start cell that a repair resizes is put back.

Runs
----

r18-e1 is one ``make signoff`` from a clean clone of ``162cf54`` with an
empty build folder, started at 01:58. The checkout was fast-forwarded twice
while it ran: to ``870844a`` (the case ``aging_wait``, bench files only)
before the partition's sign-off run began, and to ``cb19abf`` (ECO scripts
only) before the ECO stage. Neither touched a file that an earlier stage had
read.

- The partition, built through its ECO on the kit's own SRAM views, and the
  top up to eco2, built from the RTL of ``20415a6``, equal release 1.1's:
  ``check-release`` read 10 of 10 checksums as OK (database, DEF and netlist
  of the partition's eco1, its abstract and three timing views, and eco2's
  netlist, DEF and database).
- ``signoff run`` of the partition: **SIGNOFF PASS adige_part: 29 passed**
  (``record`` not applicable, the run writes it), setup +0.016 ns and hold
  +0.033 ns, as release 1.1.
- The patch stage stopped on its own bad case: the spoiled copy left the
  first moved pin behind, a diode's, so its proof passed. The spoiled copy
  now leaves a macro pin behind (``11d3596``). ``check-release``'s bad case
  wrote a malformed line, which ``sha256sum`` skips, and now writes a
  well-formed wrong checksum (``11d3596``).
- The top's ECO stages and sign-off run did not run.

The ECO stages were then worked on a copy of top-12's build folder, whose
eco2 is the released one. The patch of the final RTL (``0b60c01``) comes out
at 90 gates and five registers on 28 rectification points, 26 of them one
gate beside the old net, and 62 sinks fed from new cones (the high macro's
61 bit-mask pins and the low macro's enable). Its proof covers 2,922 sinks
after one counterexample.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage and state (run)
     - result
     - note
   * - patch from signatures alone (RTL ``79375d6``)
     - equiv and rtl fail: 111 registers differ (``mem_din``,
       ``release_held``)
     - a rectification point held only on the sampled patterns; z3 found a
       counterexample in 0.2 s
   * - patch with the proof (RTL ``0b60c01``)
     - structure, equiv, rtl and crossings pass; frozen fails only on the new
       flops as clock sinks
     - frozen passes once the five flops stand under ``except``
   * - eco3 of that patch
     - routed with 0 violations and 0 antenna nets; setup -3.665 ns, 240
       endpoints
     - on sign-off's parasitics, through the new select logic
   * - eco4, one-gate rectification (``cb19abf``, r18-e2)
     - setup -1.295 ns, 46 endpoints
     - worst from the age comparator to ``mem_din[125]`` through five new
       gates
   * - eco4, gates at the mean of all their pins
     - setup -2.591 ns
     - worse, not kept
   * - eco4, new gates sized in eco3 (``11d3596``, r18-e3)
     - setup -1.484 ns, 49 endpoints, hold +0.050 ns
     - two new gates of drive 1 and 2 drive 0.12 and 0.20 pF of wire to the
       flop by the macro
   * - eco4, registers by their data logic, buffers on long new nets
       (``08c1362``, r18-e4)
     - the round's last report: setup +0.148 ns, hold +0.050 ns. Sign-off
       (11 checks): structure, equiv, rtl, frozen, crossings, placement,
       routing, antenna, electrical (37 of 37), clocks (44 of 44) and slack
       (84 of 84) pass; setup +0.069 ns, hold +0.050 ns
     - 122 cells added, none resized, moved or removed, 337 nets rerouted.
       Chains, scan shift, BIST through the TAP and the four-state reset
       pass on its netlist. Setup is under the +0.1 ns that the top keeps,
       so eco4 now repairs to a margin of 0.25 ns (``b9a6041``)

The worst paths of the early rounds ran from ``job_data`` through the age
comparator, which arrives at 8.8 ns, and then through the new logic of the
mark write (``mem_din[125]``, ``mem_mark``) and of ``mem_wen``, ``mem_men``
and ``last_valid``, which the change gates with ``marking_data``. The old
comparator kept +0.3 ns of slack, and a few new gates of drive 1 with their
wires took 2 to 5 ns after it. Three changes closed it: the new registers
stand by the logic of their data input (``mem_din[125]`` had stood by its
neighbour bit at the macro, 600 um away), a new gate's net over 300 um gets a
``buf_8`` beside the gate, and eco3 sizes new gates for their loads.

r18-e5 is the second invocation of ``make signoff`` in r18-e1's checkout and
build folder, at ``b9a6041`` (the checkout fast-forwarded from ``cb19abf``;
only ECO scripts, ``handoff/scan_chains.json`` and documents changed). Its
stamps rebuilt the patch, eco3 and eco4 and reused everything before them.
A first start at ``08c1362`` was stopped while eco4 ran, so that eco4 would
take the margin of ``b9a6041``.

- The patch: 90 gates and five registers, 28 rectification points (26 by one
  gate beside the old net), proved on 2,922 sinks after one counterexample;
  the spoiled copy fails its proof.
- eco4's last report: setup +0.167 ns. Sign-off's ``slack`` and ``frozen``
  on eco4, run by hand while the stages went on: setup +0.155 ns, hold
  +0.050 ns; 122 cells added, none resized, moved or removed, 339 nets
  rerouted.
- ``check-release`` passes (10 of 10), and its bad case fails.
- Our own checks on eco4: flat timing over both levels (setup +0.016 ns, the
  partition's, and hold +0.039 ns), clock skew 0.610 and 0.656 ns at the slow
  corner (limit 0.8), hold buffers 1.44% (top 0.56%), chains 564 to 571 flops
  (1.24%), scan shift (28,443 bits), BIST through the TAP (three runs), the
  four-state reset on both netlists, ``handoff-current``, utilisation 51.16%,
  channels 30.24 and 39.90 um, BIST IR drop 0.644% and 0.605% (top) and
  0.393% and 0.578% (partition), supply currents and TM2.bR: all pass.
- The top's sign-off run ended::

      SIGNOFF PASS adige_top: 31 passed; not applicable: rebuilt, faults, record

  with ``frozen`` (placement, clock tree, ports, pins, pin order and outline
  of eco2, the five flops under ``except``), ``equiv`` against the fixed
  synthesis and ``rtl`` against the RTL passing, both ``points.txt`` empty
  (no undecided point); setup +0.155 ns and hold +0.050 ns, port skew
  0.353 ns, clock slew 78 ps, 37 of 37 electrical items, DRC and LVS
  clean, power 115.5 mW (release 1.1: 115.4 mW) and workload IR drop 0.134%
  (VDD) and 0.131% (VSS).
- The hand-off views of both levels pass their checker (74 and 325 ports),
  and the invocation ended ``make signoff: PASS`` after 2 h 33 min.
- The partition's sign-off run: **SIGNOFF PASS adige_part: 29 passed**, and
  a ``--release`` run on the same build (checkout at ``08c1362``): **SIGNOFF
  PASS adige_part: 30 passed**.

r18-e6: one ``make signoff`` from an empty build folder
-------------------------------------------------------

r18-e6 is one uninterrupted ``make signoff`` in a clean clone of
``d166cc3`` (the design of ``b9a6041``; the commits after it change
documents and records only) with ``build/`` linked to an empty folder, on a
newly laid machine, started at 07:46 with nothing built before it. The
checkout was not touched while it ran. Beside it, a second clone of the same
commit, whose ``build/`` is the same folder, ran ``signoff run --release`` of
each level with an ``--out`` of its own once that level's final layout
existed (the partition's at ``-j 6`` after the partition's sign-off run, the
top's at ``-j 6`` once eco4 was written).

- The partition through its ECO, its abstract and three timing views, and
  the top up to eco2 from the RTL of ``20415a6``, read out of git:
  ``check-release`` read 10 of 10 checksums of release 1.1 as OK, and its
  bad case failed.
- The patch came out as in r18-e5: 28 rectification points, 62 sinks left
  to whole cones, 2,922 sinks proved by z3 after one counterexample, and
  the spoiled copy failed its proof; eco3 and eco4 followed.
- ``signoff run`` of the partition: **SIGNOFF PASS adige_part: 29 passed**,
  setup +0.016 ns and hold +0.033 ns, every figure equal to r18-e5's.
- ``signoff run --release`` of the partition on that build: **SIGNOFF PASS
  adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults**
  (40 min), with ``record`` at 20 of 20 figures.
- ``signoff run`` of the top: **SIGNOFF PASS adige_top: 31 passed; not
  applicable: rebuilt, faults, record**, with every figure that it wrote to
  ``runs/signoff.csv`` equal to r18-e5's (the file came out unchanged). Its
  DRC ran the kit's extra rules as well (116 min); the ``--release`` runs
  leave those out for a design of over 10,000 cells, and say so.
- ``signoff run --release`` of the top on that build: **SIGNOFF PASS
  adige_top: 32 passed; not applicable: rebuilt, faults** (48 min), with
  ``frozen`` (cells added 122, resized 0, moved 0, removed 0, nets rerouted
  339; the five flops under ``except`` as clock-tree sinks), ``equiv`` (207
  outputs, 3,821 registers and 812 macro inputs proved equal to the fixed
  synthesis) and ``rtl`` (207 outputs, 3,835 registers and 812 macro inputs
  proved equal to the RTL), both ``points.txt`` empty; ``levels`` read the
  partition's whole run, and ``record`` matched 21 of 21 figures: setup
  +0.155 ns, hold +0.050 ns, power 115.51 mW, cell area 478,036 um2.
- Own checks on the final layouts, all PASS: chains (16 of 16, 564 to 571
  flops, 1.24%), scan shift (28,443 bits), BIST through the TAP (three
  runs), the four-state reset on both netlists (5,024 cycles),
  ``handoff-current``, flat timing, clock skew, hold buffers, utilisation
  51.16%, channels 30.24 to 39.90 um, TM2.bR, BIST IR drop 0.644% (VDD) and
  0.605% (VSS) at the top and 0.393% and 0.578% in the partition, supply
  currents, and the strict antenna deck (six gate polygons of the top at
  200.5 at most); each bad case failed as it should.
- The hand-off views of both levels pass their checker (74 and 325 ports)
  and its six broken copies fail, and the invocation ended ``make signoff:
  PASS`` after 3 h 25 min (``real 205m5s``; 15 cores, the two
  ``--release`` runs beside it from 08:44 and 09:11).

.. image:: eco_r18.png

The top's eco4 of r18-e6 (``scripts/layout_png.py`` with its fourth
argument, the ECO's ``eco_cells.txt``): partitions green, segment macros
blue, cell density yellow, and the ECO's instances as magenta squares. The
list holds 134 instances, 12 of them antenna diodes; ``frozen`` counts 122
added cells. Most stand in the segment unit's area of the east strip, a
few by the macros' pins; the repeaters of the new net to the ingress stand
in the central channel, and its gate at the ingress in the west strip.

The runs' last lines (from ``build/signoff_adige_part.log``,
``build/signoff_adige_top.log`` and the two ``--release`` logs), and the
end of the invocation::

    SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adige_top: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS adige_top: 32 passed; not applicable: rebuilt, faults
    check-release: PASS, the partition and the ECO's start equal release 1.1's (a changed sum fails)
    make signoff: PASS

The ``frozen`` check of both top runs::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 5 changes
    cells_added 122, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 339

Open
----

- Review R39 (a hold of ``ev_out`` with the count running) stays open; the
  plan keeps its bound.
- The mutation runs of r18-e5 and r18-e6 drew one mutant in the new logic
  (``mem_mark`` stuck at 1 at the high macro's bit mask), and the bench
  caught it.
