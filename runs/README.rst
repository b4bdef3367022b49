Runs
====

Every run that decided something, newest last. Slack is the worst setup slack
at slow_1p08V_125C in ``func`` and ``bist``, with 5% OCV and 3% uncertainty,
from placement parasitics up to global route and extracted after routing.
Hold is the worst hold slack at the fast corner.

======== ================== ======================================= ======== ======== ========= ======== ====== ===================== =======================
run      commit             level, stage reached                    WNS (ns) TNS (ns) hold (ns) overflow DRC    cell area um2 (cells) record
======== ================== ======================================= ======== ======== ========= ======== ====== ===================== =======================
synth-1  ``75ea08b``        part, synthesis                         n/a      n/a      n/a       n/a      n/a    204,900 (16,802)      ``first_synthesis.rst``
place-1  before ``75ea08b`` top, placed                             -0.84    -2.32    n/a       n/a      n/a    373,605 (19,921)      ``placement.rst``
place-2  ``75ea08b``        part, placed                            +0.23    0.00     n/a       n/a      n/a    258,554 (21,180)      ``placement.rst``
place-2  ``75ea08b``        top, placed                             -0.02    -0.03    n/a       n/a      n/a    374,147 (19,863)      ``placement.rst``
bench-1  ``0fa5962``        bench, 12 runs                          n/a      n/a      n/a       n/a      n/a    n/a                   ``bench.rst``
bench-2  ``810b248``        bench, 12 runs                          n/a      n/a      n/a       n/a      n/a    n/a                   ``bench.rst``
bench-3  ``1c89909``        bench, 12 runs, with sweep_race         n/a      n/a      n/a       n/a      n/a    n/a                   ``mutants.rst``
route-1  ``3c76bd3``        part, clock tree                        +0.05    0.00     +0.03     n/a      n/a    n/a                   ``route_part.rst``
route-1  ``3c76bd3``        part, global route                      +0.04    0.00     -0.007    2        n/a    n/a                   ``route_part.rst``
route-1  ``3c76bd3``        part, GDS, route stopped after 3 passes -1.25    -14.73   0.00      n/a      17,656 286,314 (22,229)      ``route_part.rst``
route-1  ``3c76bd3``        top, clock tree                         -4.12    n/a      -0.58     n/a      n/a    n/a                   ``route_top.rst``
route-1  ``3c76bd3``        top, global route failed                n/a      n/a      n/a       170,285  n/a    n/a                   ``route_top.rst``
height   ``3c76bd3`` RTL    part, 276 rows, global route            n/a      n/a      n/a       stopped  n/a    n/a                   ``partition_height.rst``
height   ``3c76bd3`` RTL    part, 292 rows, global route            +0.37    0.00     n/a       0        n/a    274,000               ``partition_height.rst``
height   ``3c76bd3`` RTL    part, 308 rows, global route            +0.24    0.00     n/a       0        n/a    272,851               ``partition_height.rst``
route-2  ``c371575``        part, global route                      +0.36    0.00     n/a       0        n/a    275,194               ``partition_height.rst``
route-2  ``c371575``        part, GDS, sign-off                     +0.387   0.00     +0.018    n/a      0      n/a                   ``partition_height.rst``
route-4  ``156b678``        part, GDS, SIGNOFF PASS (30 checks)     +0.095   0.00     +0.013    0        0      275,742               ``partition_height.rst``
fp-1     ``671833a``        top, routed, flow report                -1.00    -2.03    -0.02     0        0      444,452               ``floorplan_top.rst``
fp-2     ``671833a``        top, routed, flow report                -6.01    -208.12  -0.00     0        0      n/a                   ``floorplan_top.rst``
top-1    ``3b55822``        top, GDS, flow report                   -3.03    -7.54    n/a       0        0      n/a                   ``route_top2.rst``
top-2    ``209af8a``        top, GDS, flow report                   +0.44    0.00     6 misses  0        0      n/a                   ``route_top2.rst``
top-3    ``8a84aa6``        top, GDS, sign-off                      -0.119   -0.38    -0.058    0        n/a    n/a                   ``route_top2.rst``
top-4    ``cf860d9`` draft  top, stopped in detailed route          n/a      n/a      n/a       0        n/a    n/a                   ``route_top3.rst``
top-5    ``cf860d9``        top, GDS, sign-off slack                +0.311   0.00     -0.196    0        0      n/a                   ``route_top3.rst``
eco-7    ``cf860d9`` draft  top, ECO one round, sign-off slack      -1.817   -68.02   +0.026    n/a      0      n/a                   ``route_top3.rst``
eco-9    ``4773872``        top, ECO round 1 (eco1), sign-off       +0.431   0.00     +0.031    n/a      0      n/a                   ``route_top3.rst``
eco-10   ``4773872``        top, ECO round 2 (eco2), sign-off       +0.429   0.00     +0.048    n/a      0      470,387 (23,831)      ``route_top3.rst``
top-6    ``f5d3d51``        top, GDS, sign-off slack in the ECO     +0.356   0.00     -0.027    0        0      n/a                   ``route_top4.rst``
eco-15   ``f5d3d51``        top, ECO round 1 (eco1), sign-off       +0.439   0.00     +0.059    n/a      0      n/a                   ``route_top4.rst``
eco-16   ``f5d3d51``        top, eco2, SIGNOFF PASS (30 checks)     +0.444   0.00     +0.051    n/a      0      473,767 (23,993)      ``route_top4.rst``
eco-17   ``31e22e1`` draft  top, ECO with diodes, stopped           n/a      n/a      n/a       n/a      n/a    n/a                   ``route_top4.rst``
fp-base  ``bab8f04``        part, 266 rows, global route stopped    n/a      n/a      n/a       6,558    n/a    281,208 (21,802)      ``partition_floorplan.rst``
fp-1a    ``d004ffd``        part, region, global placement failed   n/a      n/a      n/a       n/a      n/a    n/a                   ``partition_floorplan.rst``
fp-1b    ``5d0adad``        part, region, global placement failed   n/a      n/a      n/a       n/a      n/a    n/a                   ``partition_floorplan.rst``
fp-2     ``e5fe51d``        part, anchors, global route             +0.07    0.00     +0.08     0        n/a    276,676 (21,401)      ``partition_floorplan.rst``
fp-3     ``4f2f7af``        part, anchors, global route             +0.03    0.00     +0.08     0        n/a    277,139 (21,378)      ``partition_floorplan.rst``
fp-4     ``3bc3297``        part, anchors, global route             +0.02    0.00     +0.08     0        n/a    276,979 (21,432)      ``partition_floorplan.rst``
fp-5     ``10a7037``        part, GDS, sign-off five groups         +0.068   0.00     +0.031    0        n/a    277,150 (21,380)      ``partition_floorplan.rst``
fp-6     ``e269f09``        part, global route stopped              n/a      n/a      n/a       3,843    n/a    276,716 (21,362)      ``partition_floorplan.rst``
set-1    ``9378a06``        part, 266 rows, global route stopped    +0.01    0.00     n/a       549      n/a    281,208 (21,802)      ``partition_settings.rst``
set-2    ``3ab4cdb``        part, 266 rows, global route stopped    +0.49    0.00     n/a       324      n/a    281,575 (21,811)      ``partition_settings.rst``
set-3    ``1e255e0``        part, 266 rows, global route stopped    -0.02    -0.02    n/a       17       n/a    276,916 (21,394)      ``partition_settings.rst``
set-4    ``910c81d``        part, 266 rows, GDS, sign-off slack     -2.069   -70.41   +0.048    0        0      277,743 (21,453)      ``partition_settings.rst``
rtl-0    ``3cc7158``        part, 266 rows, global route stopped    n/a      n/a      n/a       8,432    n/a    281,208 (21,802)      ``partition_rtlkeys.rst``
rtl-1    ``cc88a2c``        part, 266 rows, global route            +0.03    0.00     +0.08     0        n/a    300,639 (22,331)      ``partition_rtlkeys.rst``
rtl-2    ``f51ab45``        part, 266 rows, global route            +0.28    0.00     +0.08     0        n/a    300,947 (22,341)      ``partition_rtlkeys.rst``
supply-1 ``fbf7489``        top, placed, BIST IR drop               n/a      n/a      n/a       n/a      n/a    n/a                   ``supply.rst``
supply-2 ``4a708e4``        top, placed, BIST IR drop               n/a      n/a      n/a       n/a      n/a    n/a                   ``supply.rst``
part-5   ``b09e4c4``        part, 266 rows, global route            +0.21    0.00     +0.08     0        n/a    n/a                   ``route_outline.rst``
part-5   ``b09e4c4``        part, GDS, sign-off, stopped, slack met n/a      n/a      n/a       n/a      n/a    n/a                   ``route_outline.rst``
pe-1     ``7bcb6fa``        part, eco1, SIGNOFF PASS (29 checks)    +0.015   0.00     +0.033    n/a      0      277,197 (21,384)      ``route_outline.rst``
top-7    ``8d6c0d1``        top, 2146.62 um, GDS, flow report       -1.62    -33.95   n/a       0        0      n/a                   ``route_outline.rst``
eco-18   ``5c21824``        top, ECO round 1 (eco1), sign-off       -1.531   -15.49   -0.012    n/a      n/a    n/a                   ``route_outline.rst``
eco-19   ``5c21824``        top, eco2, sign-off, FAIL               -1.388   -13.08   +0.051    n/a      26     477,367 (24,271)      ``route_outline.rst``
grid-1   ``5c21824`` draft  top, strap-pin grid, global route       n/a      n/a      n/a       0        n/a    n/a                   ``route_outline.rst``
supply-3 ``b845efe``        top, placed, BIST IR drop               n/a      n/a      n/a       n/a      n/a    n/a                   ``supply.rst``
supply-4 ``c29010c``        top, placed, BIST IR drop               n/a      n/a      n/a       n/a      n/a    n/a                   ``supply.rst``
top-9    ``88517f8``        top, ingress columns, global route      -0.32    n/a      +0.08     0        n/a    n/a                   ``top_closure.rst``
top-10   ``12d3716``        top, eco2, SIGNOFF PASS (30 checks)     +0.127   0.00     +0.051    0        0      476,059 (24,209)      ``top_closure.rst``
top-11   ``e19937f``        part, make signoff, SIGNOFF PASS        +0.015   0.00     +0.033    0        0      277,197 (21,384)      ``top_closure.rst``
top-11   ``e19937f``        top, make signoff, SIGNOFF PASS         +0.324   0.00     +0.050    0        0      476,285 (24,232)      ``top_closure.rst``
top-12   ``20415a6``        part, make signoff, SIGNOFF PASS        +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``top_closure.rst``
top-12   ``20415a6``        top, make signoff, SIGNOFF PASS         +0.324   0.00     +0.050    0        0      476,285 (24,232)      ``top_closure.rst``
r18-1    ``20415a6``        bench, aging_hold fails (release RTL)   n/a      n/a      n/a       n/a      n/a    n/a                   ``r18_case.rst``
r18-2    ``79375d6``        bench, aging_wait fails                 n/a      n/a      n/a       n/a      n/a    n/a                   ``r18_case.rst``
r18-3    ``0b60c01``        bench, 12 runs pass                     n/a      n/a      n/a       n/a      n/a    n/a                   ``r18_case.rst``
r18-e1   ``162cf54``        part, make signoff, SIGNOFF PASS        +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r18.rst``
r18-e1   ``162cf54``        top, eco2 equal to release 1.1          n/a      n/a      n/a       n/a      n/a    n/a                   ``eco_r18.rst``
r18-e2   ``cb19abf``        top, eco4, sign-off parasitics          -1.295   n/a      n/a       n/a      0      n/a                   ``eco_r18.rst``
r18-e3   ``11d3596``        top, eco4, sign-off parasitics          -1.484   -9.54    +0.050    n/a      0      n/a                   ``eco_r18.rst``
r18-e4   ``08c1362``        top, eco4, sign-off (11 checks)         +0.069   0.00     +0.050    n/a      0      478,036               ``eco_r18.rst``
r18-e5   ``b9a6041``        part, make signoff, SIGNOFF PASS        +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r18.rst``
r18-e5   ``b9a6041``        top, make signoff, SIGNOFF PASS         +0.155   0.00     +0.050    0        0      478,036 (24,366)      ``eco_r18.rst``
r18-e6   ``d166cc3``        part, make signoff, SIGNOFF PASS        +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r18.rst``
r18-e6   ``d166cc3``        top, make signoff, SIGNOFF PASS         +0.155   0.00     +0.050    0        0      478,036 (24,366)      ``eco_r18.rst``
r18-e6   ``d166cc3``        part, --release, SIGNOFF PASS           +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r18.rst``
r18-e6   ``d166cc3``        top, --release, SIGNOFF PASS            +0.155   0.00     +0.050    0        0      478,036 (24,366)      ``eco_r18.rst``
r39w     ``721af51``        top, eco6, sign-off (21 checks)         +0.149   0.00     +0.050    n/a      0      478,283               ``eco_r39.rst``
r39-e1   ``0ae7a67``        part, make signoff, SIGNOFF PASS        +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r39.rst``
r39-e1   ``0ae7a67``        top, make signoff, SIGNOFF PASS         +0.149   0.00     +0.050    0        0      478,283 (24,388)      ``eco_r39.rst``
r39-e1   ``0ae7a67``        part, --release, SIGNOFF PASS           +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r39.rst``
r39-e1   ``3c24cbb``        top, --release, SIGNOFF PASS            +0.149   0.00     +0.050    0        0      478,283 (24,388)      ``eco_r39.rst``
r40w     ``a4ee2bd``        top, eco7 of the first R40 patch        -1.702   n/a      -0.139    n/a      n/a    n/a                   ``eco_r40.rst``
r40w     ``6d099f6``        top, eco8, sign-off in three parts      +0.289   0.00     +0.053    n/a      0      480,560               ``eco_r40.rst``
r40-e1   ``9dd62e7``        part, make signoff, SIGNOFF PASS        +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r40.rst``
r40-e1   ``9dd62e7``        top, make signoff, SIGNOFF PASS         +0.289   0.00     +0.053    0        0      480,562 (24,557)      ``eco_r40.rst``
r40-e1   ``9dd62e7``        part, --release, SIGNOFF PASS           +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r40.rst``
r40-e1   ``e278fdd``        top, --release, SIGNOFF PASS            +0.289   0.00     +0.053    0        0      480,562 (24,557)      ``eco_r40.rst``
r50w     ``25cbbb6``        part, sign-off, SIGNOFF PASS            +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r50.rst``
r50w     ``7647355``        top, eco9, flow report before timing    -2.143   -39.44   +0.043    n/a      n/a    n/a                   ``eco_r50.rst``
r50w     ``7647355``        top, eco10, sign-off timing part        +0.307   0.00     +0.056    n/a      n/a    n/a                   ``eco_r50.rst``
r50-s1   ``12c0764``        part, make signoff, SIGNOFF PASS        +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r50.rst``
r50-s1   ``12c0764``        top, make signoff, SIGNOFF PASS         +0.307   0.00     +0.056    0        0      482,293 (24,708)      ``eco_r50.rst``
r50-s1   ``12c0764``        part, --release, SIGNOFF PASS           +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r50.rst``
r50-s1   ``dbe969e``        top, --release, SIGNOFF PASS            +0.307   0.00     +0.056    0        0      482,293 (24,708)      ``eco_r50.rst``
r62w     ``a27ec76``        top, eco11, flow report before timing   -0.554   n/a      +0.043    n/a      n/a    n/a                   ``eco_r62.rst``
r62w     ``a27ec76``        top, eco12, timing round's start        +0.307   0.00     +0.056    n/a      n/a    n/a                   ``eco_r62.rst``
r62-s1   ``a27ec76``        part, make signoff, SIGNOFF PASS        +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r62.rst``
r62-s1   ``a27ec76``        top, make signoff, frozen failed        n/a      n/a      n/a       n/a      n/a    n/a                   ``eco_r62.rst``
r62-s2   ``4d9af8e``        top, sign-off, SIGNOFF PASS             +0.307   0.00     +0.056    0        0      483,236 (24,758)      ``eco_r62.rst``
r62-h1   ``d8ae998``        both, hand-off views, PASS              n/a      n/a      n/a       n/a      n/a    n/a                   ``eco_r62.rst``
r62-r1   ``9269e7e``        part, --release, SIGNOFF PASS           +0.016   0.00     +0.033    0        0      277,371 (21,416)      ``eco_r62.rst``
r62-r1   ``9269e7e``        top, --release, SIGNOFF PASS            +0.307   0.00     +0.056    0        0      483,236 (24,758)      ``eco_r62.rst``
r62-c1   ``9269e7e``        both, make signoff stopped: no rule     n/a      n/a      n/a       n/a      n/a    n/a                   ``eco_r62.rst``
r62-c2   ``3e613b2``        both, rebuilt, eco12 equal to release   n/a      n/a      n/a       n/a      n/a    n/a                   ``eco_r62.rst``
======== ================== ======================================= ======== ======== ========= ======== ====== ===================== =======================

Cell counts in parentheses leave out buffers from ABC, and the placed figures
count every placed cell but fill. Layout pictures of the placed levels are
``adige_part_place.png`` and ``adige_top_place.png``, drawn by
``scripts/layout_png.py`` (banks blue, partitions green, cell density yellow,
signal pins red), and ``route_part.png`` shows the routed partition at the
locked outline (eco1 of pe-1).

The whole sign-off run of the partition on route-1 (``signoff run
signoff/adige_part.toml``) ended SIGNOFF OPEN: 21 checks passed, and the
misses stand in ``signoff/pending``. On route-4, with the RTL and testbench of
``209af8a``, it ended::

    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole sign-off run of the top on eco2 of eco-16 (``signoff run
signoff/adige_top.toml -j 8 --record`` on ``31e22e1``) ended::

    SIGNOFF PASS adige_top: 30 passed; not applicable: frozen, rebuilt, faults, record

At the locked outline the partition's run on eco1 of pe-1 (``signoff run
signoff/adige_part.toml -j 5 --record`` on ``5c21824``) ended::

    SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the top's on eco2 of eco-19 (``signoff run signoff/adige_top.toml -j 8
--record`` on ``5c21824``) ended::

    SIGNOFF FAIL adige_top (not signed off): 25 passed; failed: antenna, drc, slack, clocks, levels

(``route_outline.rst``; levels passed on its own once the partition's run
had ended). The top of top-10, with the ingress columns, the channel clock
groups and the slotted supply grid (``signoff run signoff/adige_top.toml
-j 8 --record``, checkout at ``d1a2e48``), ended::

    SIGNOFF PASS adige_top: 30 passed; not applicable: frozen, rebuilt, faults, record

(``top_closure.rst``). One ``make signoff`` from a clean checkout (top-11,
design of ``e19937f``, release 1.0) ended with both levels signed off::

    SIGNOFF PASS adige_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS adige_top: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff: PASS

and ``signoff run --release`` passed at both levels (``top_closure.rst``).
With 32 antenna diodes beside the banks' shared BIST pins in the partition's
ECO, one ``make signoff`` from a clean checkout of ``20415a6`` (top-12,
release 1.1) ended::

    SIGNOFF PASS adige_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adige_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: PASS

with our own strict antenna check passing (``top_closure.rst``).
``route_top.png`` shows the top of release 1.4, eco8 of r40-e1 (partitions
green, segment macros blue, supply taps purple, cell density yellow), and
``eco_r39.png``, ``eco_r40.png``, ``eco_r50.png`` and ``eco_r62.png`` mark the
cells of those ECOs (``eco_r39.rst``, ``eco_r40.rst``, ``eco_r50.rst``,
``eco_r62.rst``). From top-3 on, hold is the worst hold slack
of sign-off over every mode and corner; top-3's -0.058 ns is func, and the
scan modes missed by up to 2.67 ns.
