Functional ECO of reviews R62 and R63
=====================================

Release 1.5 had two faults in the top's reset crossings. A read acknowledged
soon after a short ``rst_n`` could return a value that no register held, at
``reg_clk`` below about 17 MHz (R62). A capture of ``BIST_STATUS`` in the
``tck`` cycle after ``rst_n`` could read done with the fail bits already
cleared, that is a failed BIST read as passed (R63). The mends go into
release 1.5's routed top (eco10) as a fifth functional ECO. The partition and
every start cell of the top stay as released.

Cause and change
----------------

R62. ``rst_n`` clears the register file's acknowledge and request
synchroniser while the port still holds ``xfer_req``. The port may still
carry the acknowledge in ``u_ack_sync`` until the third ``reg_clk`` edge
after the assertion and take ``xfer_rdata`` on it. After the release the
file saw the request again, made the read once more and rewrote
``xfer_rdata`` at a ``clk`` edge that, below about 17 MHz, could meet that
``reg_clk`` edge. ``eco/r62/rtl.patch`` brings back ``u_port_core_reset``
(``rst_n`` synchronised into ``reg_clk``, whose two flops release 1.5's
layout still holds without loads) and adds two ``reg_clk`` flops behind it
in the port (``open_wait``, ``xfer_open``). ``xfer_open`` rises on the
fourth ``reg_clk`` edge after the release at the earliest, and the register
file stages no transfer until it has seen it through ``u_open_sync``. By
then the port has taken any acknowledge from before the reset and dropped
its request, so the file never makes that transfer again and never writes
``xfer_rdata`` while the port may take it. A read acknowledged by the third
``reg_clk`` edge after ``rst_n`` returns the value before the reset, and any
later one the value after it, as the interface note now states.

R63. Each bit of ``BIST_STATUS`` reaches ``tck`` through its own two flops
and done through one more, so when ``rst_n`` cleared the status the fail
bits reached the capture one ``tck`` cycle before done fell. The patch
clears the fail bits two ``clk`` cycles after done for every clear. For
``rst_n`` they lose their reset (ties on the reset pins) and see it through
two flops that sample it (``reset_seen``), and a new request's clear reaches
them through two more (``clear_seen``). Two cycles exceed the spread of the
crossing's net delays, which the constraints bound by one ``clk`` period, so
wherever the TAP's second stage still holds done, the fail bits are the
result's. The TAP captures 0 while done has fallen at its second stage but
not at its third.

``eco/r62/tests.patch`` adds two sweeps to ``tb/crossing``. Up to
``d8ae998`` it also carried the plan's text of R62 and R63, which
``9269e7e`` moved into ``doc/plan.rst`` itself:

- ``read_reset_slow``: ``rst_n`` (4 ``clk`` cycles) across a read of ``ARC``
  written 0x7BDE, and across a write of 0x7BDE, at ``reg_clk`` 100, 60 and
  40 ns, 17 phases against ``clk``, unequal delays of 0.6 to 2.4 ns on every
  crossing net. Each point must give one acknowledge. A transfer
  acknowledged by the third ``reg_clk`` edge after ``rst_n`` is asserted was
  made before the reset, so a read returns 0x7BDE and a written ``ARC``
  reads 0x8463 afterwards, and any later one the other way round.
- ``status_reset``: the real sequencer and TAP, a BIST with the fail bit of
  ``u_part2`` bank 1 (0x00401), then ``rst_n`` at each ``tck`` cycle of a
  ``BIST_STATUS`` scan from Run-Test/Idle to the last shift, at eight places
  in the cycle, six phases of ``tck`` against ``clk``, delays of 0 to 10 ns
  on the 19 status nets. Each capture must read 0x00401 or 0.

================================ ============================== ======================
sweep                            release 1.5's RTL (tree r50)    tree r62
================================ ============================== ======================
read sweep, 100 ns               1,011 of 3,264 points fail      3,264 pass
read sweep, 60 ns                62 of 2,074 fail                2,074 pass
read sweep, 40 ns                passes (1,519)                  1,519 pass
write sweep, 100 ns              1,551 of 3,264 fail             3,264 pass
write sweep, 60 ns               517 of 2,074 fail               2,074 pass
write sweep, 40 ns               63 of 1,519 fail                1,519 pass
``status_reset``, 6 sweeps       6 fail (7 to 9 points each)     1,200 points pass
the 16 earlier sweeps            pass                            pass
================================ ============================== ======================

On release 1.5 the read sweep finds mixed values (0x73D6, 0xD8DB, 0xC852)
and also reads acknowledged by the second ``reg_clk`` edge after ``rst_n``
that return the reset value, since the file made them again before the port
took the data, and writes made again after the release, which land in the
reset register file although they were acknowledged before the reset. The
write sweep was added after the first whole run (``4d9af8e``). The status
sweep reads 0x00001 wherever ``rst_n`` falls late
in the cycle before Select-DR-Scan or in the one entering it.

How the ECO is built
--------------------

The stages are R50's (``eco_r50.rst``), from eco10, with the patch scope
``u_control``, ``u_reg_port``, ``u_reg_file``, ``u_tap`` and
``u_port_core_reset``. Three things were new to the patch generator
(``scripts/eco/functional_patch.py``):

- Registers of ``reg_clk``. A new register takes the clock of its port in
  the new synthesis, from the nearest leaf of that tree, and a register of
  another clock than ``clk`` joins a chain where it leaves that clock's
  flops, between the last of them and the lockup latch. ``open_wait`` and
  ``xfer_open`` go after ``u_port_core_reset.synced``, before
  ``scan_lockup_0_1``.
- A register whose data is a constant stands by the driver of its reset.
- A chain must not end on a synchroniser's first stage, and ``--full-chains``
  keeps new registers off the longest chain (``scan_out[15]``, 574 flops).

The four earlier patches, generated again with the changed generator, are
byte for byte the ones in the layout, so the stage that writes a patch now
replaces ``patch.tcl`` only when its content changes, and the earlier ECOs
are not laid out again.

With R63's change the sequencer falls below the size whose hierarchy
synthesis keeps, so ``fixed_r62`` has its cells at the top as
``u_control.NAME``. The flow writes those names as ``u_control/NAME``,
the start's hierarchy, before ``register_names.py`` gives the fail bits of
``BIST_STATUS``, the port's command fields and the file's read data their
start names (``flow/flow.mk``, functional ECOs).

The patch
---------

Run in the working build of this session, whose stages up to eco10 are
release 1.5's (r50w, every content checksum equal to the committed
inputs)::

   proof: 725 sinks equal to the new netlist's (z3), after 0 counterexamples
   new registers 8
   new gates 32

The 81 changed sinks are the data and reset pins of the 18 fail bits of
``BIST_STATUS``, the data inputs of the TAP's 19 shift bits (the capture)
and of the register file's ``staged`` and command fields, which load on the
same condition. ``u_port_core_reset``'s output has loads again. The eight new registers are the
two ``reg_clk`` flops of the port (clocked from ``clkbuf_4_1__f_reg_clk``),
``u_open_sync`` in the register file, and ``reset_seen`` and ``clear_seen``
in the sequencer. Six ``clk`` registers join chains 14, 13 and 11, two each,
a synchroniser's second stage last.

eco11 places the 40 cells, two buffers on new nets over a fanout of 8 and
five beside gates whose new nets exceed 300 um, upsizes ten new cells for
their loads and routes 105 nets again, and the antenna repair adds three
diodes, 50 cells in all. On sign-off's
parasitics of eco11 the timing round (eco12) reads setup +0.307 ns and hold
+0.056 ns, finds nothing to repair and leaves the layout as it is.

Runs
----

Every run went on r62w, the working build of this session. Its stages up to
eco10 are release 1.5's: the content checksums of all stages equal those
of the committed inputs, and ``check-release`` holds eco10 to
``release-1.5.sha256``.

Before the layout, on tree r62: ``make crossings`` 25 of 25 sweeps (28 of
28 once the write sweep was added), ``make x-reset`` passing with its bad
case failing, and ``signoff run signoff/adige_top_r62.toml --only
lock,design,bench,coverage``, 4 passed (bench 17 of 17, latency 16,
interval 5.963).

r62-s1: one ``make signoff`` at ``a27ec76``, from 18:29. Every stage of r62w
was current, so it ran the sign-off steps only::

    SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: FAIL: adige_top handoff

- The partition (unchanged): setup +0.016 ns, hold +0.033 ns, coverage
  98.9% of lines and 98.8% of branches.
- ``check-release``: the partition, eco2, eco4, eco6, eco8 and eco10 equal
  the checksums of releases 1.1 to 1.5, and each bad case fails.
- Our netlist checks on eco12: chains 564 to 574 flops (1.77%, 9,061 scan
  flops), ``handoff-current``, scan shift (16 chains, 28,689 bits), BIST
  through the TAP (3 runs, 0x00001, 0x00401, 0x40001), the four-state reset
  (5,024 cycles), each with its bad case failing.
- Our timing checks: flat timing over both levels +0.016 ns setup (func and
  bist, slow) and +0.039 ns hold (fast), clock skew 0.617 ns early and
  0.662 ns late at slow (0.417 typical, 0.290 fast), hold buffers 1.44%
  (top 0.56%, partition 1.82%).
- Our physical checks: utilisation 51.16%, channels 30.24 to 39.90 um,
  TM2.bR, BIST IR drop 0.572% (VDD) and 0.608% (VSS) at 1.25 x 432.6 mW in
  the top and 0.578% at most in the partition, supply currents (taps at most
  162 mA, TopVia2 arrays at most 8%), strict antenna deck (six gates of the
  top at 200.5 at most).
- The top's run failed ``frozen`` on ``clock_tree`` alone: ``8 changes:
  u_control.clear_seen[0]$_DFF_PN0_ (added), ...``, the eight new
  registers, which release 1.4's configuration had listed under
  ``frozen.except`` for its own and ours had not. Every other check that had
  ended passed (lock, design, size, structure, antenna, lvs, routing). The
  run was stopped so that the corrected one had the machine, and the
  hand-off then refused the top for want of its sign-off verdict.

``4d9af8e`` lists the eight registers under ``frozen.except`` with the
reason, and ``signoff run --only frozen`` then passed 7 of 7 (``clock_tree:
frozen.except allows 8 changes``).

r62-s2: the top's whole ``signoff run signoff/adige_top_r62.toml -j 8
--record`` at ``4d9af8e``, from 20:03::

    PASS  frozen       7 of 7 items passed (clock_tree: frozen.except allows 8 changes)
    PASS  crossings    13 of 13 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (27 of 30 and 20 of 20)

It ended at 22:30 (DRC with the kit's extra rules took 2 h 26 min)::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS adige_top_r62: 31 passed; not applicable: rebuilt, faults, record

Figures: setup +0.307 ns, hold +0.056 ns, port skew 0.360 ns, clock slew
78 ps, power 115.6 mW, IR drop 0.134%, coverage 99.4% of lines and 99.1% of
branches, mutants 27 of 30 and 20 of 20, cells added 47 (none moved,
resized or removed), nets rerouted 129. The hand-off views, ``--release`` at
either level and ``release-sums-1.6`` ran in the next session (below).

.. image:: eco_r62.png

The top's eco12 (``scripts/layout_png.py`` with eco12's ``eco_cells.txt``
marked magenta): the new cells stand by the sequencer, the register file and
the port in the east strip.

Hand-off, checksums and release runs
------------------------------------

These ran in the session after r62-s2, on the same build r62w.

r62-h1: ``make handoff TOP_SIGNOFF=build/signoff/adige_top_b`` at
``d8ae998``, from r62-s1's partition run and r62-s2's top run (4 min 45 s)::

    handoff adige_part: PASS, 14 files, 74 ports in every view, GDS as sign-off read it
    handoff adige_top: PASS, 14 files, 325 ports in every view, GDS as sign-off read it
    handoff-bad: PASS, the good case passes and each of 6 broken copies fails

``make release-sums-1.6`` at ``d8ae998`` wrote ``runs/release-1.6.sha256``
(eco12's netlist, DEF and database) from r62w.

r62-r1: ``signoff run --release`` on r62w from a clean clone of ``9269e7e``
in ``/work``, each with its own ``--out``. ``9269e7e`` changes only
documents and the crossing bench's patch, which no longer carries the
plan's text, so the tree r62 built from it holds the RTL, model, benches
and cases of ``4d9af8e``::

    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS adige_top_r62: 32 passed; not applicable: rebuilt, faults

The partition's run took 46 min, the top's 75 min. The top passed
``record`` (21 of 21), ``lock``, ``levels`` and its nine goals, with setup
+0.307 ns, hold +0.056 ns, power 115.63 mW, coverage 99.35% of lines and
99.12% of branches, mutants 27 of 30 (the three survivors of r62-s2) and
20 of 20, and ``frozen`` with 47 cells added and none moved, resized or
removed. Its bench note read 53 s in all, against 41 s in r62-s2, with the
partition's run and a layout rebuild on the machine beside it. The
``--release`` runs leave out the kit's extra DRC rules for a release of
over 10,000 cells; r62-s2 ran them and passed.

A first pair of ``--release`` runs, from a clone outside ``/work``, passed
every other check but read ``lock`` as not applicable, since the locked
limits were not where the command looks for them from that clone; the pair
above replaces it.

A ``make signoff`` of ``9269e7e`` in a clean clone with an empty build
folder (r62-c1) built the partition, its ECO round and its views, and then
stopped before the top::

    make[1]: *** No rule to make target '.../adige_top/fixed_r50/1_2_yosys.v',
    needed by '.../adige_top/fixed_r50/1_2_yosys_named.v'.  Stop.

The register names of releases 1.5 and 1.6 read the netlist that an ECO's
synthesis writes beside ``1_synth.odb``, and no rule named that file. The
working builds r50w and r62w held it from earlier runs, so neither r50-s1
nor r62-s1 met the fault, and no ``make signoff`` from an empty build had
run since release 1.4's r40-e1. ``3e613b2`` gives each ECO's synthesis a
rule for that netlist and adds ``make check-rebuild-graph`` to ``make ci``:
``make -n`` for the partition, its views and every released top in a copy
of the committed files with an empty build folder, which fails on the copy
without the new rule.

r62-c2: the same clone brought to ``3e613b2`` and the same build folder,
``make part-final part-views``, then ``make top-eco top-eco-r18 top-eco-r39
top-eco-r40 top-eco-r50`` and ``make check-release`` (2 h 53 min in all,
beside CI's run). The partition's stages, built in r62-c1 from the same
files, were current; the top was built from release 1.1's synthesis through
eco2 and the five functional ECOs to eco12::

    check-release: PASS, the partition and the tops of releases 1.1 to 1.5 equal the released ones (a changed sum fails)

    flow/adige_top/results/ihp-sg13g2/adige_top/eco12/6_final.v: OK
    flow/adige_top/results/ihp-sg13g2/adige_top/eco12/6_final.def: OK
    flow/adige_top/results/ihp-sg13g2/adige_top/eco12/6_final.odb: OK

So make rebuilds release 1.6's top from committed files, equal checksum
for checksum to the eco12 that r62-s1, r62-s2 and r62-r1 judged
(``runs/release-1.6.sha256``). The sign-off runs, our own checks and the
hand-off did not run on this build.

``.ci/run`` on a clean clone of ``3e613b2`` (root, empty HOME) passed in
79 min, ``make check-rebuild-graph`` included, with top mutants 27 of 30
(the three survivors above) and control 20 of 20.
