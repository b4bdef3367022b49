First synthesis and RANK_COLUMNS
================================

Synthesis of both levels in the flow (ORFS, Yosys with ``ABC_AREA = 1``
against the slow Liberty, ``REMOVE_ABC_BUFFERS = 1``), at commit ``75ea08b``.
Counts leave out the buffers that ABC adds, which the flow removes before
placement, and the macros.

=========================== ============= ============ ======================= ========
level                       RANK_COLUMNS  cells        with ABC buffers        flops
=========================== ============= ============ ======================= ========
``adige_part``              20            16,802       18,744 (1,938 buffers)  1,330
``adige_part``              10            14,765       16,684 (1,919 buffers)  1,347
``adige_top`` (own logic)   n/a           14,660       n/a                     3,734
=========================== ============= ============ ======================= ========

The partition's logic area is 204,900 um2 at 20 columns, of which 65,155 um2
are flops. The rank matrices are the largest part (about 9,800 of 15,200
cells in a plain Liberty mapping of the partition alone, outer ring 6,000 and
inner 3,800), then the ring select (2,100) and the four sweeps (288 each).

We keep ``RANK_COLUMNS`` at 20. It gives 16,802 cells, 1.2% under the
17,000 of the estimate, against 14,765 (13% under) at 10 columns. Ten columns
save 2,037 cells but rank in two cycles, so the latency would go from 15 to
16.

Commands: ``make part-synth`` and ``make top-synth``; the 10-column count comes
from the same flow with ``VERILOG_TOP_PARAMS="RANK_COLUMNS 10"`` in a scratch
work folder.
