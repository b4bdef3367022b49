Runs
====

Every run that decided something, newest last. Slack is the worst setup slack
at slow_1p08V_125C in ``func`` and ``bist`` (equal in every row so far), from
placement parasitics, with 5% OCV and 3% uncertainty. Hold, overflow and DRC
need the clock tree and routing, which no run has reached yet.

========================= ============ ===================== ======== ======== ====== ======== ===== ==================== ===========================
run                       commit       level, stage reached  WNS (ns) TNS (ns) hold   overflow DRC   cell area (um2)      record
========================= ============ ===================== ======== ======== ====== ======== ===== ==================== ===========================
synth-1                   ``75ea08b``  part, synthesis       n/a      n/a      n/a    n/a      n/a   204,900 (16,802)     ``first_synthesis.rst``
place-1                   before       top, placed           -0.84    -2.32    n/a    n/a      n/a   373,605 (19,921)     ``placement.rst``
                          ``75ea08b``
place-2                   ``75ea08b``  part, placed          +0.23    0.00     n/a    n/a      n/a   258,554 (21,180)     ``placement.rst``
place-2                   ``75ea08b``  top, placed           -0.02    -0.03    n/a    n/a      n/a   374,147 (19,863)     ``placement.rst``
bench-1                   ``0fa5962``  bench, 12 runs        n/a      n/a      n/a    n/a      n/a   n/a                  ``bench.rst``
bench-2                   ``810b248``  bench, 12 runs        n/a      n/a      n/a    n/a      n/a   n/a                  ``bench.rst``
========================= ============ ===================== ======== ======== ====== ======== ===== ==================== ===========================

Cell counts in parentheses leave out buffers from ABC, and the placed figures
count every placed cell but fill. Layout pictures of the placed levels are
``adige_part_place.png`` and ``adige_top_place.png``, drawn by
``scripts/layout_png.py`` (banks blue, partitions green, cell density yellow,
signal pins red).
