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

top-3
-----

See the run table in ``README.rst`` of this folder for the figures of top-3
and its sign-off run.
