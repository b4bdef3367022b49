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
(``STATUS`` 2 with ``ev_out`` held) before it releases ``ev_out``.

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

The whole ``signoff run signoff/adige_top_r50.toml`` on r50w's eco10 was
started next and had not ended when this record was written. Every check
that had ended passed: lock, design, size, structure, antenna, placement,
frozen, crossings (13 of 13), lvs (11 of 11), grid, routing, coverage,
equiv and rtl (both ``points.txt`` empty, so every point proved), bench (17
of 17), parasitics, electrical, slack, corners, constrained, clocks,
exceptions, sdc, macros, gatesim (24 of 24), power, ir and mutants. The
mutants check passed its two items, with 27 of 30 caught in the whole draw
(one set aside) and 19 of 20 in the control draw (one equivalent). Still
running then: drc with the kit's extra rules, levels, goals and record.

Survivors: three in the whole draw are release 1.4's (the start state's fill
constant of ``fill_for_break``, the clk copy of the reset synchroniser
released early, and the sweep's empty byte mask, ``mutants.rst``). The
control draw's survivor is new: ``write`` stuck at 1 as the condition of
the register file's write case, in the logic of ``arc``. A read of ``ARC``
would then write the read command's data into ``ARC``. The bench reads
``ARC`` only with data that leaves it unchanged, so no run sees it. It needs
a better test, which this session did not write.

Our timing checks on eco10 pass: flat timing (setup +0.016 ns, hold +0.039
ns), clock skew over the hierarchy (0.662 ns late at slow), hold buffers
(1.44%). Our physical checks pass: utilisation 51.16%, channels 30.24 to
39.90 um, TM2.bR, BIST IR drop 0.647% (VDD) and 0.607% (VSS) at 1.25x of
434.0 mW, supply currents, and the strict antenna deck (six gates of the top
at 200.5 at most). Each bad case fails.

Not done in this session: the end of the top's whole run (DRC above all),
the hand-off views, and a ``make signoff`` from a clean clone. Release 1.5
is therefore not signed off.

.. image:: eco_r50.png

The top's eco10 (``scripts/layout_png.py`` with eco10's ``eco_cells.txt``
as its fourth argument): partitions green, segment macros blue, cell
density yellow, and the ECO's 151 instances (antenna diodes included) as
magenta squares, at the west edge of the east strip and along the central
channel.
