Functional ECO of review R39 on release 1.2's top
=================================================

Review R39 stops the time base's count while ``ev_out`` is held
(``runs/r39_case.rst`` records the failing case). The change is carried into
release 1.2's routed top (eco4) as a second functional ECO: the partition
and every start cell of the top stay as released.

The change
----------

``eco/r39/rtl.patch`` adds one flip-flop to ``adige_ingress`` and one input
to the count's stop condition:

=============================== ==================================================
register                        role
=============================== ==================================================
``output_held``                 ``ev_out_valid`` high and ``ev_out_ready`` low in
                                the cycle before: the count stops
=============================== ==================================================

How the ECO is built
--------------------

The ECO is in the form that the specification gives for one. ``rtl/`` holds
the frozen RTL of release 1.1, and make rebuilds the partition and the top
up to eco2 from it. ``make check-release`` holds them to release 1.1's
checksums, and eco4, rebuilt from them with review R18's patches, to
release 1.2's (``runs/release-1.2.sha256``, written from r18-e6's build).
Make then applies both reviews' patches to the tree ``build/eco/r39`` and
runs the stages of ``runs/eco_r18.rst`` again from eco4:

1. The variant ``fixed_r39``: synthesis of the tree's RTL (sign-off's
   ``files.synth`` in ``signoff/adige_top_eco.toml``).
2. ``scripts/eco/functional_patch.py`` compares it with eco4's netlist and
   proves the patch on every sink that it reaches and every sink of the
   ingress (``--scope u_ingress/``). The spoiled copy leaves the moved pin
   of the R18 gate in the ingress behind and must fail its proof.
3. ``flow/adige_top/eco_function.tcl`` (variant eco5, names beginning with
   ``eco5_``) places and routes the patch.
4. Sign-off extracts eco5, and ``flow/adige_top/eco_timing.tcl`` (variant
   eco6) repairs it on those parasitics.

Two changes to the patch generator were needed for a start that is itself
an ECO, and neither changes release 1.2's eco4:

- The last register of chain 15 is one of R18's, and eco4's timing round
  upsized it to ``sg13g2_sdfrbpq_2``. The chain's end is now found through a
  scan flop of any drive.
- R18's ECO put a buffer (``eco3_long_5``) between that register and the
  port buffer, and the buffer drives functional loads too. Stitching the new
  register in before the first buffer moved those loads to ``output_held``,
  and the proof found it (``u_segment/marking_data`` read ``output_held``
  instead of ``marking_issued``, 30 counterexamples). New registers now go in
  before the buffer that drives the port.

The patch
---------

Run in r39w (a build of ``721af51`` that starts from r18-e6's eco4, which
equals release 1.2's checksums)::

   proof: 750 sinks equal to the new netlist's (z3), after 0 counterexamples
   sinks compared 8746, changed 21
   rectification points 1, sinks left to whole cones 0
     eco3_repeater_5/X: 21 sinks, by sg13g2_or2_1 with the old net
   new registers 1
     register u_ingress/output_held$_DFF_PN0_ (sg13g2_sdfrbpq_1) at 3943.2 1088.6, clock from clkbuf_leaf_213_clk_head_east
   chain scan_out[15]: new registers after u_segment/marking_issued$_DFFE_PN0P_, before scan_out_buffer_15/A
   new gates 1
        1 sg13g2_or2_1

The 21 changed sinks are the time base's prescaler and the low bits of the
base register, whose enables take the count's stop condition. The one
rectification point is the end of R18's repeater chain that carries
``stalled`` across the central channel to the ingress, so the OR gate sits
at the ingress and ``output_held`` sits at the east end beside the merge's
existing gate of ``ev_out_valid`` and not ``ev_out_ready`` (``u_merge/_618_``),
which drives its D input. ``eco_function.tcl`` added five repeaters in the
central channel for the new net from the east strip to the ingress, one
buffer beside the flop, and 14 antenna diodes.

Runs
----

r39w is a working build of ``721af51``: a copy of r18-e6's build folder,
whose eco4 equals release 1.2's checksums, with the stamps of every stage up
to eco4 written anew so that make ran only the R39 stages (synthesis of
``fixed_r39``, the patch, eco5, its extraction and eco6). Beside it, the
working build of the checkout rebuilt the top from the frozen ``rtl/`` and
review R18's patches: its eco2 equals release 1.1's checksums and its eco4
release 1.2's, and ``make check-release`` passed there with both bad cases
failing.

- eco5 on placement parasitics read -0.603 ns of setup, and eco6 started on
  sign-off's parasitics of eco5 at +0.161 ns setup and +0.056 ns hold. Its
  setup round towards a margin of 0.25 ns stopped without a move
  (``RSZ-0074``), and eco6 ends at +0.161 ns and +0.050 ns with no cell
  changed.
- ``signoff run signoff/adige_top_eco.toml`` on r39w's eco6, with every
  check but the function group, ``size``, ``structure``, ``crossings`` and
  ``record`` (those four ran apart and passed): 21 checks pass. ``frozen``
  passes with cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0
  and nets_rerouted 43 (the 14 antenna diodes are not counted), ``equiv``
  and ``rtl`` pass with both ``points.txt`` empty, and ``slack`` reads setup
  +0.149 ns and hold +0.050 ns, 0.012 ns below eco6's own setup figure.
  ``drc`` (with the kit's extra rules), ``lvs``, ``ir`` and ``power``
  (115.52 mW) pass. ``goals`` passes the ECO's seven goals and fails the
  two locked goals on the bench's figures, which a run without the bench
  does not measure.

.. image:: eco_r39.png

The top's eco6 (``scripts/layout_png.py`` with eco5's ``eco_cells.txt`` as
its fourth argument): partitions green, segment macros blue, cell density
yellow, and the ECO's 22 instances as magenta squares (14 of them antenna
diodes). The flop and its buffer stand in the east strip beside the merge,
the five repeaters in the central channel, and the OR gate at the ingress
in the west strip. r39-e1's eco6 equals r39w's in netlist, DEF and
database, so the picture serves both.

r39-e1 is one ``make signoff`` from a clean clone of ``0ae7a67`` with build/
linked to an empty folder, started at 14:04 and ended after 4 h 3 min
(``exit 0 after 243 min``), with the working builds and a local run of CI
beside it for the first hours.

- ``check-release`` read 13 of 13 checksums as OK: release 1.1's partition
  (database, DEF, netlist, abstract and three timing views) and top (eco2),
  both rebuilt from ``rtl/`` with no read of git history, and release 1.2's
  eco4, rebuilt with review R18's patches. Each file's bad case, one sum
  changed, failed.
- The R18 patch came out as before (2,922 sinks after one counterexample),
  and the R39 patch as in r39w (750 sinks, the spoiled copy failing). The
  rebuilt eco6 equals r39w's in netlist, DEF and database.
- Sign-off of the partition and of the released top::

     SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS adige_top_eco: 31 passed; not applicable: rebuilt, faults, record

  ``frozen``: cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0,
  nets_rerouted 43, and every kept item 0 changes. ``equiv``: 3,822 of
  3,822 registers and 207 of 207 outputs equal to the synthesis of the
  tree ``r39``; ``rtl``: 3,836 registers and 207 outputs equal to its RTL;
  both ``points.txt`` are empty. ``goals``: 9 of 9, the ECO's seven among
  them. ``slack``: setup +0.149 ns, hold +0.050 ns. ``gatesim`` ran every
  bench run, ``aging_output_hold`` and the review's cases among them, on
  the synthesis and on the final netlist from three random starts and all
  ones (24 of 24). ``power`` 115.52 mW, workload IR drop 0.134% (VDD) and
  0.131% (VSS), DRC with the kit's extra rules, LVS and antennas clean.
- Own checks: chains 564 to 572 flops (1.42%), scan shift of 28,536 bits,
  BIST through the TAP in three runs, the four-state reset on both final
  netlists, flat timing, clock skew 0.658 ns at the slow corner, hold
  buffers 1.44%, utilisation 51.16%, channels 30.24 to 39.90 um, TM2.bR,
  BIST IR drop 0.644% (VDD) and 0.605% (VSS), supply currents and the
  strict antenna deck, each with its bad case failing. The hand-off views
  of both levels pass their checker, and the run ended ``make signoff:
  PASS``.
- ``signoff run --release`` on that build, from a second clone (the
  partition at ``0ae7a67``, the top at ``3c24cbb``, which adds only the
  figures that r39-e1 wrote to ``runs/signoff.csv``)::

     SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS adige_top_eco: 32 passed; not applicable: rebuilt, faults

  The top's ``record`` compared 21 of 21 figures. The ``--release`` runs
  leave out the kit's extra DRC rules for a design of over 10,000 cells;
  the plain runs of r39-e1 ran them and passed.
