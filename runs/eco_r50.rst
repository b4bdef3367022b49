Functional ECO of review R50 and the register port's reset crossings
=====================================================================

Release 1.4 had four faults in the top's sequencer and register port. A BIST
request withdrawn during the drain left the segment records to the next
break, which released them (review R50). ``BIST_STATUS`` kept the last
result while a new request drained. ``reg_rst_n`` cleared the register
port's command fields while the register file could still take them, so a
write of ``SEG_AGE`` could land in ``ARC`` or start a flush. ``rst_n``
cleared the acknowledge synchroniser asynchronously into ``reg_clk`` flops
that it does not reset, which could lock the port. The mends go into
release 1.4's routed top (eco8) as a fourth functional ECO, and the
partition and every start cell of the top stay as released.

The change
----------

``eco/r50/rtl.patch`` changes three modules and the top's wiring:

- ``adige_control``: a request withdrawn in ``CTRL_BIST_DRAIN`` waits for
  every dispatched event to finish and then raises ``clear_request`` with
  the forced break, through ``CTRL_FILL``, as any exit from BIST mode does.
  ``BIST_STATUS`` is cleared in every cycle in which the request stands
  outside ``CTRL_BIST_RUN``.
- ``adige_reg_port``: ``xfer_we``, ``xfer_addr`` and ``xfer_wdata`` have no
  reset and load only with a new request. ``u_ack_sync`` takes the port's
  reset alone, and ``u_port_core_reset`` is gone, so ``rst_n`` reaches
  ``reg_clk`` only as the acknowledge that the core reset clears.
- ``adige_reg_file``: ``xfer_rdata`` has no reset.

An acknowledge already in the synchroniser when ``rst_n`` is asserted is
still taken, by the third ``reg_clk`` edge, for a transfer made before the
reset. No synchronised design can do better, since the port learns of
``rst_n`` no sooner than of the acknowledge. The interface note states that
bound. A first version read a synchronised copy of the core reset beside the
acknowledge. It had the same bound and added two registers, so it was
dropped.

``eco/r50/tests.patch`` adds ``review_bist_withdrawn_leave`` and
``review_bist_status`` to run 0 beside ``review_bist_withdrawn``, which
leaves the listed misses, and ``tb/crossing``, which sweeps ``reg_rst_n``
and ``rst_n`` across the handshake with unequal net delays. Two existing
checks followed the changed rules: the resets case admits an acknowledge by
the third ``reg_clk`` edge after ``rst_n`` as made before the reset, and
``bist_abort`` checks that BIST mode lasts until the drain has ended
(``STATUS`` 2 with ``ev_out`` held) before it releases ``ev_out``. A later
commit of the tests patch adds a check to the ports test, after the first
whole run's mutants (below): each writable register is read twice with the
complement of its value on ``reg_wdata`` and must read its value both times.

=================================== ======================= =======================
run                                 release 1.4's RTL        the mended tree r50
=================================== ======================= =======================
bench, 12 runs                      run 0 fails (10 errors)  12 of 12 pass, 67.0 s
``review_bist_status``              4 errors                 passes
``tb/crossing``, 16 sweeps          16 fail                  16 pass
=================================== ======================= =======================

How the ECO is built
--------------------

The stages are R40's (``eco_r40.rst``), from eco8, with the patch scope
``u_control``, ``u_reg_port`` and ``u_reg_file``. Synthesis names a
register by its net and its cell type, and the mends drop the reset of 73
registers and the enable of the 19 of ``BIST_STATUS``. Left so, the patch
added 19 registers beside the old ``BIST_STATUS`` flops. ``scripts/eco/
register_names.py`` gives those 92 registers of ``fixed_r50`` their names
in eco8 first. The patch then ties their reset pins off and rebuilds their
data inputs, and adds no register. ``xfer_wdata[31:16]`` stay without a
start name, since eco8 has no such flops and nothing reads them.

The patch
---------

Run in r50w, the working build of this session (release 1.4's stages
rebuilt from committed files, every checksum of releases 1.1 to 1.4
equal)::

   proof: 776 sinks equal to the new netlist's (z3), after 11 counterexamples
   sinks compared 8752, changed 88
   rectification points 26, sinks left to whole cones 58
   new registers 0
   new gates 100

The changed sinks are 58 reset pins (``xfer_rdata``, ``xfer_wdata``,
``xfer_addr``, ``xfer_we`` and the two of ``u_ack_sync``), the data inputs
of the 19 ``BIST_STATUS`` flops and of the sequencer's state, wait count,
``clear_request``, ``force_break`` and ``fill_for_break``. The generator
builds each ``BIST_STATUS`` input anew, about four gates each, which is why
the patch came out at 100 gates against our first estimate of 60 and a goal
of at most 80. The goal was raised to 140 before the timing round ran.

eco9 adds 16 buffers on new nets over a fanout of 8, one on a start net, one
repeater in the central channel and 10 buffers on new nets over 300 um. Its
flow report read -2.14 ns before the timing round: the ingress's
``_3539_`` (``sg13g2_nand4_1``, the partitions' quiet count) drove a new
load across the east strip at 6.6 ns of slew. eco10 puts buffers beside
that gate and two more weak drivers, and one hold buffer.
``u_port_core_reset`` and the gate that joined the two resets are left in
place without loads.

Runs
----

Sign-off on r50w's eco10 (``signoff run signoff/adige_top_r50.toml``,
``--only frozen,parasitics,slack,clocks,electrical``)::

    PASS  frozen       6 of 6 items passed, 53 s
    PASS  electrical   37 of 37 items passed, 74 s
    PASS  slack        84 of 84 items passed, 75 s
    PASS  clocks       44 of 44 items passed, 147 s
    figures: period_ns=10 setup_slack_ns=0.30749 hold_slack_ns=0.056435

- ``frozen``: cells_added 137, cells_removed 0, cells_resized 0, cells_moved
  0, nets_rerouted 325.
- setup +0.307 ns (func and bist, slow), hold +0.056 ns (fast), port skew
  0.359 ns, clock slew 78 ps.

The partition is unchanged. Its whole run on r50w ended ``SIGNOFF PASS
adige_part: 29 passed`` (setup +0.016 ns, hold +0.033 ns).

Our netlist checks on eco10 (``make netlist-checks``) pass, each bad case
failing: chains 564 to 574 flops (1.77%), scan shift (28,713 bits), BIST
through the TAP (3 runs, done after about 10,920 cycles), the four-state
reset (5,024 cycles), and ``handoff-current``, which finds both hand-off
files equal to what the generators write from eco10.

The first whole ``signoff run signoff/adige_top_r50.toml`` on r50w's eco10
(at ``7647355``) ended with the session before DRC with the kit's extra
rules, ``levels``, ``goals`` and ``record`` had ended; every check that had
ended passed. Its mutants check passed its two items with 27 of 30 caught
in the whole draw (one set aside) and 19 of 20 in the control draw (one
equivalent). Three survivors of the whole draw are release 1.4's (the start
state's fill constant of ``fill_for_break``, the clk copy of the reset
synchroniser released early, and the sweep's empty byte mask,
``mutants.rst``). The control draw's survivor was new: ``write`` stuck at 1
as the condition of the register file's write case, in the logic of
``arc``, which turns a read of ``ARC`` into a write of the read command's
data. The bench read ``ARC`` only with 0 on ``reg_wdata`` and wrote it again
before any use, so no run saw it. Commit ``12c0764`` adds the check named
above to the ports test (bench run 2). It fails on that mutant written by
hand into the tree's RTL (``ARC reads 00000000 during reads with ffff7b9c on
reg_wdata``) and passes on tree r50 (run 2, 2.1 s). The change touches only
the tests patch, so no stage of the layout was built again.

r50-s1: one ``make signoff`` at ``12c0764`` in r50w, from 03:45 to 07:06
(3 h 21 min). Every stage of r50w was found current, since the content
checksums of all 25 stages equal those of the committed inputs, so it built
only the tree r50 again and ran every sign-off step::

    SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adige_top_r50: 31 passed; not applicable: rebuilt, faults, record
    check-release: PASS, the partition and the tops of releases 1.1, 1.2, 1.3 and 1.4 equal the released ones (a changed sum fails)
    handoff: PASS
    make signoff: PASS

- Top: frozen (cells added 137, removed, resized and moved 0, nets
  rerouted 325), goals 9 of 9, setup +0.307 ns, hold +0.056 ns, port skew
  0.359 ns at most, clock slew 77.8 ps, power 115.6 mW (workload, typical),
  IR drop 0.134% (VDD) and 0.132% (VSS), coverage 99.3% of lines and
  branches, bench 17 of 17 (42 s in the command's own count), gatesim 24 of
  24, DRC with the kit's extra rules (3 of 3), LVS, antennas, ``equiv`` and
  ``rtl`` with no undecided point, ``levels``.
- Mutants: 27 of 30 in the whole draw (26 caught and one, ``push`` of
  ``u_part1``'s queue stuck at 0, that hung the workload run), one set
  aside, and the same three survivors as release 1.4. The control draw
  caught 20 of 20 (one equivalent); the survivor in ``arc``'s logic is now
  caught by the ports test.
- Partition: setup +0.016 ns, hold +0.033 ns, unchanged.
- Our own checks on eco10: chains 564 to 574 flops (1.77%), scan shift
  (28,713 bits), BIST through the TAP (3 runs), four-state reset (5,024
  cycles), flat timing (setup +0.016 ns, hold +0.039 ns), clock skew over
  the hierarchy (0.662 ns late at slow, 0.417 typical, 0.289 fast), hold
  buffers 1.44%, utilisation 51.16%, channels 30.24 to 39.90 um, TM2.bR,
  BIST IR drop 0.647% (VDD) and 0.607% (VSS) at 1.25x of 434.0 mW, supply
  currents, the strict antenna deck (six gates at 200.5 at most), the
  hand-off files of both levels; each bad case fails.

``runs/release-1.5.sha256`` holds eco10's netlist, DEF and database from
r50w. Then ``signoff run --release`` ran on that build from a clean clone
(the partition at ``12c0764``, the top at ``dbe969e``, which adds only
r50-s1's figures to ``runs/signoff.csv``)::

    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF PASS adige_top_r50: 32 passed; not applicable: rebuilt, faults

The top's ``--release`` run passed ``record`` (21 of 21) and ``levels``. It
leaves out the kit's extra DRC rules for a release of over 10,000 cells;
r50-s1's plain run ran them and passed.

Not done: a ``make signoff`` from a clean clone with an empty build folder,
which takes about five hours with eco9 and eco10 and did not fit the
session beside the runs above. r50w's stages were rebuilt from committed
files in the previous session (eco2, eco4, eco6 and eco8 equal releases 1.1
to 1.4 checksum for checksum), and r50-s1 found every stage current.

.. image:: eco_r50.png

The top's eco10 (``scripts/layout_png.py`` with eco10's ``eco_cells.txt``
as its fourth argument): partitions green, segment macros blue, cell
density yellow, and the ECO's 151 instances (antenna diodes included) as
magenta squares, at the west edge of the east strip and along the central
channel.
