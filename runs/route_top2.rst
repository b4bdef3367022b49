Routing the top to GDS
======================

Three runs took ``adige_top`` from synthesis to GDS with ``make top-final``
on the floorplan and clock trunk of ``floorplan_top.rst``, the routed
partition of route-4 and its views, and the supply pins on every TopMetal2
strap (review R24). Timing below is the flow's final report (OpenSTA, slow
corner for setup and fast for hold, one extracted SPEF) unless it says
sign-off.

top-1: the time decision at the pins
------------------------------------

top-1 ran on the RTL of ``3b55822`` (the sweep guard of R15 and the BIST-abort
break). Global routing ended with no overflow and -2.98 ns, the final report
with -3.03 ns and 3 setup misses. A session on the globally routed database
(placement parasitics) listed the worst endpoints::

    u_ingress/in_use_base$_DFFE_PN0P_/D     12.76   15.86   -3.11 (VIOLATED)
    u_ingress/in_break$_DFFE_PN0P_/D        12.90   15.62   -2.72 (VIOLATED)
    u_ingress/base_catch_up$_DFF_PN0_/D     13.06   14.95   -1.89 (VIOLATED)

All three start at ``ev_in_data``. The ingress took its time decision in the
cycle of the transfer, straight from the pins, and the input budget of the
specification leaves 5.5 ns of the period. The sweep guard put a 7-bit
subtraction beside that logic and made a 1.0 ns miss (floorplan-1) a 3 ns
one. ``209af8a`` registers the event word at the pins first (one more edge
of latency, 16 against the limit of 17).

top-2: the port register
------------------------

On ``209af8a`` global routing read -0.24 ns with +0.01 ns of hold, and the
final report::

    worst slack max 0.44
    max slew violation count 7
    setup violation count 0
    hold violation count 6

The slew misses are the segment macros' ``A_BIST_BM`` pins (0.53 ns against
0.38 ns) and the input of one partition antenna diode, and two nets kept
antenna misses after the router's two repair rounds. The sign-off run then
stopped at its first netlist checks::

    ERROR: Cannot add cell `\clk_branch_u_part0_1' because a signal with the
    same name was already created

The trunk script named each buffer after the net that it drives, which a
Verilog netlist does not allow. ``8a84aa6`` names the buffers with ``_buf``
and top-3 rebuilt the top from the clock tree.

top-3: names apart, sign-off
----------------------------

top-3 (``8a84aa6``) rebuilt the top from the clock tree. The final report::

    worst slack max 0.32
    max slew violation count 7
    setup violation count 0
    hold violation count 5

and the router left 2 nets over the antenna ratio. ``signoff run
signoff/adige_top.toml`` on it (``build/signoff/adige_top``) gave, at the time
of writing:

=========== ====== ===========================================================
check       result figure
=========== ====== ===========================================================
structure   FAIL   16 unread inputs, ``reg_wdata[31:16]``; listed under
                   ``[[allow]]`` after this run, not run again
crossings   FAIL   183 crossings with no ``[[crossing]]`` entry
antenna     FAIL   2 nets (worst ``queue_head[26]``, 587.36 against 200)
slack       FAIL   setup -0.119 ns at 7 endpoints (func, slow); hold -0.058 ns
                   (func), -2.67 ns (shift, register port handshake)
electrical  FAIL   3 slew, 3 capacitance and 1 fanout pins at the slow corner
lvs         ERROR  no record that ``adige_part`` is clean while it ran
=========== ====== ===========================================================

lock, design, size, equiv, placement, grid, routing, power, bench, macros,
coverage, gatesim, parasitics, corners, IR drop, constrained, clocks,
exceptions, sdc, rtl and mutants passed. DRC and the remaining checks had not
ended when this record was written. Every miss has its row in
``signoff/pending``.

Our own checks on top-3 and route-4 (``make netlist-checks``, ``make -k -f
scripts/measure/timing.mk measure``, ``make measure-physical``):

================================ ===========================================
check                            result
================================ ===========================================
chains                           PASS, 16 chains of 564 to 566 flops
scan shift, netlists             PASS, 3 patterns, 27,978 bits
BIST through the TAP, netlists   PASS, clean, ``u_part2`` bank 1 and
                                 ``u_seg_hi`` faults read out
four-state reset, netlists       PASS, 5,024 cycles
flat timing                      FAIL, setup -0.334 ns (func, slow), hold
                                 -0.101 ns (func), -2.72 ns (shift)
core-clock skew                  FAIL, 1.150 ns at slow, 0.784 typical,
                                 0.548 fast
hold buffers                     PASS, 1.19% of the cell area
utilisation                      39.48%, a miss against 52% (pending)
channels                         PASS, 30.24 to 39.90 um
TM2.bR                           PASS, 65 TopMetal2 shapes, none wider than
                                 5 um
IR drop in BIST                  PASS, partition 0.430%, top 0.402% at 1.25 x
================================ ===========================================

Each check's bad case failed as it should. The flat hold misses in shift
and capture lie on the register port's handshake from ``reg_clk`` to
``clk``, where the ``reg_clk`` tree arrives about 3 ns before ``clk``'s; the
skew miss at the slow corner comes from balancing the trunk on the mean of
the two corners. Both, the crossings entries and the two antennas are the
next work.
