Testbench against the RTL
=========================

The self-checking testbench (``tb/run.sh``, twelve runs, Verilator) was first
run on the full RTL at commit ``0fa5962``: 11 of 12 runs passed, 6.1 s for all.
The workload run printed::

    FIGURE interval_cycles 5.962
    FIGURE latency_cycles 15

``segments`` with seed 21 failed with 10 errors. Events ``0a847cb6`` and
``0a847cb7`` came back as corners and ``0a8480b4`` to ``0a8480b6`` without the
tag, against the model, while seed 7 on the same stream matched it. Seeds 1 to
40 of that case failed in 29 runs, and 4 of 35 traffic seeds failed the same
way.

Cause. With four stripes saturated and the corner queue full every other
cycle, the order queue backed up and ``time_now`` stayed at the oldest event
in flight (stored time 81). ``u_part2`` meanwhile wrote events with stamp 84.
Its sweep then read such a word, took age 81 - 84 = 125 (modulo 128) as
expired and rewrote two fresh pixels. Whether the sweep reached that word in
the window depended on the clock phases, hence on the seed.

Fix (commit ``810b248``). Each partition sweeps against the newer of
``time_now`` and the last stamp it has written, and reloads it from
``time_now`` at a fill. One stripe's events arrive in order with effective
times that never decrease, so no event waiting in that stripe is older than
the sweep time (review R23).

========================== ================ ================
                           ``0fa5962``      ``810b248``
========================== ================ ================
bench runs passing         11 of 12         12 of 12
segments seeds 1 to 40     11 of 40         40 of 40
traffic seeds              31 of 35         35 of 35
========================== ================ ================

The extra seeds were run from a copy of ``tb/run.sh`` and are not part of the
bench.

RTL freeze
----------

Three RTL changes came after the first routing pass, each called for by a
review row, a failing test or a run:

- the sweep guard in the time base (review R15, ``59f20c2``);
- a break when BIST is left before the macros switch, which the new
  ``bist_abort`` test found against the interface (``3b55822``);
- the event port's register, for the 3.03 ns setup miss at the pins found by
  the routed top (``209af8a``).

The RTL is frozen at ``209af8a``. Later changes need a reason from a report,
the review table or a failing test. On that commit ``tb/run.sh`` passed 12 of
12 runs in 15.2 s::

    FIGURE interval_cycles 5.963
    FIGURE latency_cycles 16

The latency grew by the port register's edge (limit 17). The bench's
``tap``, ``config`` and ``bist_abort`` tests ride on the ``ports`` and
``bist`` runs as comma lists, because sign-off takes at most twelve runs.
Sign-off's coverage check reads 98.3% of lines and 98.2% of branches on the
partition's RTL (``3b55822``); the lines it
misses lie in ``adige_march`` and one case arm of the sweep.
