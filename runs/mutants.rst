Mutants
=======

``signoff run signoff/adige_top.toml --only mutants`` and the same for
``adige_part``, on the bench of commit ``322f1bc`` ("after" below), and again
in CI on commit ``f9b7167`` (last column, after the sweep waits for the first
fill). A hang counts as caught. The bar is 26 of 30 mutants over all modules
and 14 of 20 in control logic.

============== ========== ============ ============ ==================
level          draw       before       after        CI, ``f9b7167``
============== ========== ============ ============ ==================
``adige_top``  all        21 of 30     26 of 30     26 of 30
``adige_top``  control    20 of 20     20 of 20     20 of 20
``adige_part`` all        26 of 30     29 of 30     28 of 30
``adige_part`` control    16 of 20     15 of 20     16 of 20
============== ========== ============ ============ ==================

The first top run (at ``0fa5962``) left nine survivors. One, a clock gate's
test enable stuck at 0, is now set aside because ``[[inserted]]`` holds
``scan_en`` at 0. Four were answered with new generated stimulus: the time
decision exactly 16 stored ticks behind the base, a window column that must
not be live, a fill that skips addresses, and a late event held in the input
register while the base moves.

The four top survivors left change no port, by the reasoning below. None was
proved by the tool, so they count against the bar, which the top meets with no
margin.

- ``adige_control.sv``: the constant of the fill condition in the start state.
  ``fill_for_break`` is reset to 0 and the start state is entered only from
  reset, so the mutated compare never changes it.
- ``adige_reg_port.sv``: ``reg_req && !ack_seen`` stuck at 1 for ``xfer_we``.
  The value differs only while no request is staged, and both versions load it
  on the edge that raises the request.
- ``adige_reset_sync.sv``: the ``reg_clk`` copy of ``rst_n`` released one edge
  early. ``reg_ack`` can then rise one ``reg_clk`` cycle earlier after
  ``rst_n``, which the interface note leaves free.
- ``adige_part_sweep.sv``: a sweep write-back with an empty byte mask. It
  changes no bit of the surface.

Sweep race
----------

The partition's one survivor in the control draw that a test could reach was
the sweep's record of an event write between its read and its write-back
(``event_addr == address`` stuck at 0 in bank 1's sweep). A survivor of the
all draw loses the same record in bank 3 (``(state == READ) && granted``
stuck at 1, which clears ``taken`` in every cycle). In both, an event byte
written inside the window is rewritten as expired, which only a later ring
that needs the byte can show.

The sweep's timing is fixed from reset, so the generator now aims at the
window from the event port (case ``sweep_race``). Cycles below are ``clk``
edges after the release of ``rst_n``. The fill after reset ends in cycle 980,
and the first event is taken at edge 986 and is a break. The sweeps of
``u_part0`` run four cycles a word over words 0 to 132 until the break's
refill (cycles 1514 to 2474), and then go on from word 133. An owned event
taken at edge E starts its slot in cycle E + 2. Its own bank is read in steps
0 to 3 and is free in step 4, and its byte is written in step 5. A sweep that
waits at the event's word from step 0 therefore reads it one cycle before the
event's write and writes it back two cycles after. The generator plays the
four sweeps through each slot, picks the gap and the pixel so that this
happens in bank 1 and then in bank 3, adds the arcs of a corner around each
pixel and asserts in the model that the corner is lost without the pixel.

============ ============= ====== ====== ===== ====== ====== ========== =========
event (x, y) bank, address gap    taken  slot  sweep  event  write-back corner at
                                                read   write
============ ============= ====== ====== ===== ====== ====== ========== =========
(9, 45)      1, 135        1494   2481   2483  2487   2488   2490       (6, 45)
(25, 55)     3, 165        124    2606   2608  2612   2613   2615       (22, 55)
============ ============= ====== ====== ===== ====== ====== ========== =========

Both events are owned by ``u_part0`` and sent at t = 2000 with polarity 1, and
each gap counts idle cycles after the event before it. The case waits for no
result before these events, so their timing does not depend on the latency.
The length of the break (its flush and refill) and the first cycle of
``ev_in_ready`` after it (2479) were not derived by hand. They were read from
a scratch copy of the bench that prints the state of ``u_part0``'s sweeps,
and the same copy showed both writes above landing while the sweep held the
word. The committed bench does not look inside the design.

The case rides on the review run as ``+test=review,sweep_race +seed=5``, so the
bench keeps twelve runs. We applied each mutation by hand to a scratch copy of
the RTL, in the one bank's sweep as the draw does, and ran that run on it:

============================ ===================== ==============================================
RTL                          ``review,sweep_race`` failure
============================ ===================== ==============================================
scratch, bank 1 record lost  BENCH FAIL, 2 errors  (6, 45) returned without the corner tag
scratch, bank 3 record lost  BENCH FAIL, 2 errors  (22, 55) returned without the corner tag
``1c89909``                  BENCH PASS
============================ ===================== ==============================================

``CORNERS`` then also read 1 against 2. The review case alone passes on both
scratch copies. On ``1c89909`` all twelve runs of ``tb/run.sh`` passed in
21.7 s (latency 16, interval 5.963). ``signoff run signoff/adige_part.toml
--only lock,design,bench,coverage`` on the same tree passed, with 98.9% of
lines and 98.8% of branches of the partition's RTL covered, and so did the
same groups of ``signoff/adige_top.toml``.

``signoff run signoff/adige_part.toml --only mutants -j 4`` was run on the tree
of ``f9b7167`` and again on ``1c89909``, and the same for ``adige_top`` on
``1c89909`` only, whose bench has the same runs:

============== ========== ================= =================
level          draw       ``f9b7167``       ``1c89909``
============== ========== ================= =================
``adige_part`` all        28 of 30          29 of 30
``adige_part`` control    15 of 20          16 of 20
``adige_top``  all        not run           26 of 30
``adige_top``  control    not run           20 of 20
============== ========== ================= =================

The partition's run of ``1c89909`` caught both sweep survivors in
``review,sweep_race``. The top's run left the four survivors listed above.
Our run of ``f9b7167`` gave 15 of 20 in control where CI gave 16 of 20 on the
same commit, and we did not look into the difference. The partition's
survivors left are four in ``adige_march`` (bit 2 of ``address - 1'b1``
inverted at its input or stuck at 0 at its output, ``element != 3'd5`` stuck at
1, ``bist_ren`` not reset) and ``func_idle`` stuck at 1 in ``adige_part``. None
of them was worked on here.

The case's times hold for this stream alone. A change to the fill, the break
or the dispatch moves them, and the case then passes without reaching the
window, which only the mutation check shows.

Release 1.5 (tree ``r50``, ``runs/eco_r50.rst``). The first whole top run on
``7647355`` left a new survivor in the control draw: ``write`` stuck at 1 as
the condition of the register file's write case, in the logic of ``arc``,
which turns a read of ``ARC`` into a write. The bench read ``ARC`` only with
0 on ``reg_wdata`` and wrote it again before any use. ``12c0764`` adds a check
to the ports test that reads each writable register twice with the
complement of its value on ``reg_wdata``. In r50-s1 (``make signoff`` at
``12c0764``) the top's mutants check caught 27 of 30 in the whole draw (one
of them by a hung workload run) and 20 of 20 in the control draw (one
equivalent). The three survivors of the whole draw are three of release 1.4's four:
the start state's fill constant of ``fill_for_break``, the clk copy of the
reset synchroniser released early, and the sweep's empty byte mask.

Release 1.6 (tree ``r62``, ``runs/eco_r62.rst``). CI's run on ``a27ec76``
(``.ci/run`` on a clean clone) caught 27 of 30 in the whole draw (one set
aside) and 20 of 20 in the control draw (one equivalent). Two survivors are
release 1.5's (the fill constant of ``fill_for_break`` and the sweep's empty
byte mask). The third is new: ``u_port_core_reset.meta`` stuck at 1, which
makes ``xfer_open`` rise on the third ``reg_clk`` edge after the release
instead of the fourth. The bench never asserts ``rst_n`` during a transfer
at a slow ``reg_clk``, and the crossing sweeps (``read_reset_slow`` with
reads and writes, on that mutant written by hand into the tree) pass too.
By reading: a capture of a stale acknowledge on the third edge after
``rst_n`` needs the acknowledge to fall within one ``clk`` period (the bound
of the crossing's delays) before the first edge, and ``rst_n`` lasts at
least four ``clk`` periods, so the release comes after the first edge and
three edges from it already fall after the third. The fourth edge is
margin, and no transfer within the interface's limits tells the two apart.
This rests on that reading, not on a proof, and the survivor stays listed.
