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

The partition's one survivor in the control draw that a test could reach (the
sweep's record of an event write between its read and write-back) needs an
event to hit the 3 to 9 cycles between the sweep's read and write-back of the
same word, which the bench cannot aim at from the ports. It stays a known
weakness.
