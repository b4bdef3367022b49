Ranking keys registered beside the comparators, at 266 rows
============================================================

The locked die area holds the partition to 266 rows (1609.44 x 1028.16 um,
``3cc7158``), which leaves a logic strip of 332.56 um. At that height the
RTL of ``209af8a`` does not route. The window's 36 keys of 7 bits fed a row
and a column of the two comparator matrices straight from the window's value
registers, and on the baseline's clock-tree database those nets came to
255,667 um of half-perimeter with their buffers, crossing the strip from
east to west.

Each ranking unit now registers its keys (``held_key``, one 7-bit register
per pixel) behind a clock gate of its own. ``key_load`` loads them at the
edge after the window's last step, one edge before the next event can
overwrite the window, and the rank registers, ``arc_valid`` and the result
follow one cycle later. The window's value registers then drive one flop per
bit, and the comparators read registers that the placer puts among them.

Runs
----

All three runs went from synthesis through global routing at 4 threads, with
the floorplan and settings of ``3cc7158``:

- baseline: the RTL of ``209af8a`` at 266 rows (``3cc7158``)
- rtl-1: the registered keys (``cc88a2c``)
- rtl-2: the same netlist with the key flops named ``held_key`` (``f51ab45``).
  Synthesis had named them after ``column_key``, the comparator operand that
  aliases them when one pass ranks the ring. The netlists differ only in
  names, and the two runs show how far placement alone moves the figures.

The baseline's global route was still overflowing after 20 rounds (6,558 in
the round-20 congestion report, 8,432 in round 40), and we stopped it in
round 48. In round 40 the overflowing gcells (white) fill the middle of the
strip and spread over the two eastern banks, where little capacity is left.

.. image:: partition_rtlkeys_baseline.png

rtl-2 routed with no overflow after three rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           51743         31194           60.29%             0 /  0 /  0
    Metal3           91361         64715           70.83%             0 /  0 /  0
    Metal4          126871         29817           23.50%             0 /  0 /  0
    Metal5          154041         73691           47.84%             0 /  0 /  0
    Total           424016        199417           47.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1871532 um
    [INFO FLW-0009] Clock clk slack 0.280
    worst slack max 0.28
    worst slack min 0.08

rtl-1 routed after five rounds with 70.64% on Metal3 and 47.42% on Metal5
and 1,864,353 um of wire. The map shows the use of each gcell of rtl-2, the
fuller direction over Metal2 to Metal5 (green half full, yellow 80%, red
full). The strip is used from end to end, and the fullest gcells are in its
middle.

.. image:: partition_rtlkeys_congestion.png

.. image:: partition_rtlkeys_layout.png

============================================= ============== ============== ============== ==============
figure                                        baseline       rtl-1          rtl-2          route-2, 292
                                                                                           rows
============================================= ============== ============== ============== ==============
cells at synthesis (with the 4 banks)         18,713         19,192         19,192         n/a
flops at synthesis                            1,331          1,584          1,584          n/a
placed cell area (um2)                        258,870        273,713        273,953        n/a
placed utilisation                            47.7%          50.5%          50.5%          n/a
placed half-perimeter (um)                    1,461,955      1,245,206      1,252,706      n/a
window keys to comparators, half-perimeter    255,667        25,061 and     22,127 and     n/a
with buffers (um)                                            173,842        173,486
placed setup slack, func and bist (ns)        +0.01          +0.81          +0.54          n/a
hold buffers, tree and global route           247 and n/a    311 and 62     294 and 1      245 and n/a
global route rounds, overflow                 stopped at 48  5, 0           3, 0           0
                                              (8,432 at 40)
global route wire (um)                        n/a            1,864,353      1,871,532      1,687,809
setup and hold slack at global route (ns)     n/a            +0.03, +0.08   +0.28, +0.08   +0.36, n/a
cell area at global route (um2), cells        281,208 at     300,639        300,947        275,194
                                              the tree       (22,331)       (22,341)
utilisation at global route                   51.9% at the   55.5%          55.5%          39.4%
                                              tree
============================================= ============== ============== ============== ==============

Slack at global route is the flow's own, over the slow and fast corners on
global-route parasitics. Placed slack is ``make part-timing`` (slow corner,
placement parasitics). The key nets are
the window's value registers to their loads (the baseline, on its clock-tree
database), and for rtl-1 and rtl-2 also the key registers to the
comparators. Utilisation is ``scripts/measure/utilisation.tcl`` over the
core less the banks. The pictures are drawn by ``scripts/congestion_png.py``
(from the database's gcell usage, or from the router's congestion report for
the stopped run) and ``scripts/layout_png.py``.

Paths at global route
---------------------

The window's value registers to the key registers keep over 8 ns
(``u_outer_rank.held_key[117]``, +8.19 ns in rtl-2), and the keys to the rank
registers +0.58 ns (``u_inner_rank.rank[37]``; rtl-1 +0.86 ns on
``u_outer_rank.rank[88]``). The worst path of rtl-2 is the slot's address
path (``u_queue.count[0]`` to ``access_addr[38]``, +0.28 ns). In rtl-1 it was
the bank data select of the window (``window_rotation[4]`` through eight
placement buffers to ``u_window.g_outer[13].value[4]``, +0.03 ns), which
rtl-2 meets with more than 0.58 ns. The path that missed by 0.188 ns on the
cell Liberty 0.1.4 in route-4 (``u_window.g_outer[7].value[6]`` to
``u_outer_rank.rank[23]``) is now split in two.

Cell area
---------

The change adds 253 flops (252 key bits and ``key_load``) and two clock
gates. Against the baseline at the clock tree, rtl-2 has 18,857 um2 more
cells:

============================== =========== =========== ===========
cells at the tree (um2)        baseline    rtl-2       change
============================== =========== =========== ===========
flops                          84,524      100,590     +16,067
clock buffers                  17,504      20,797      +3,293
tie cells                      10,284      12,113      +1,829
hold buffers                   4,033       4,801       +767
clock gates                    216         278         +62
placement buffers              22,658      18,654      -4,004
other logic                    141,990     142,833     +844
total                          281,208     300,065     +18,857
============================== =========== =========== ===========

Every flop without a reset has a tie cell of its own at its reset pin, so
each key bit costs a tie cell as well.

Bench
-----

``make bench`` passed all twelve runs on ``cc88a2c`` and on ``f51ab45``. The workload run gives
``latency_cycles 17`` (16 before) and ``interval_cycles 5.963`` (unchanged).
``signoff run signoff/adige_part.toml --only bench,coverage`` passed both
groups (lines 98.07%, 356 of 363, and branches 98.17%, 161 of 164). The
four-state reset simulation (``make x-reset``) passed on ``f51ab45``.

With ``RANK_COLUMNS`` set to 10 and to 15 in a scratch copy, every tagged
word matched the model, and two runs failed only on the latency limit
(``test=review`` and ``test=timebase``: 18 cycles against 17). The workload
run then reads 18 cycles.

Open
----

- Utilisation at global route is 55.5%, above the 52% target and its two
  points. The baseline reached 51.9% at the clock tree but did not route.
- The partition was not routed in detail and not signed off, so the setup
  margin on the cell Liberty 0.1.4 after extraction is not known.
- ``RANK_COLUMNS`` from 10 to 19 now gives 18 cycles, over the limit of 17.
- The top, the partition's views and the scan chain hand-off were not
  rebuilt. Each partition's chains grow by 253 flops.
- Mutation, gate-level simulation and equivalence were not run.

Outcome
-------

The change was not adopted, and the RTL stays at ``209af8a``. The data-flow
floorplan routed the unchanged RTL at the same outline at 51.1%
(``partition_floorplan.rst``), within the target, while the registered keys
took utilisation to 55.5% and used the spare cycle of latency. The RTL
commits of this record (``cc88a2c``, ``f51ab45``) stay in the history through
the merge of their branch, with none of their changes.

