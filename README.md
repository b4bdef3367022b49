# Adige-CLD

Adige-CLD is the corner and line-segment detector behind a 320 x 320 event
sensor, in IHP SG13G2 at 100 MHz. Events enter as 32-bit words, are routed to
one of four identical detector partitions (`adige_part`, placed as `u_part0`
to `u_part3`, each owning an 80-column stripe), tested against a surface of
active events with the eFAST ring rule, and returned in order with a corner
tag. The top (`adige_top`) also grows line segments from the corners in two
256 x 64 macros and releases aged segments to the host. A register port,
an IEEE 1149.1 TAP, full scan and March C- BIST on all 18 SRAMs complete the
block.

![routed top level of release 1.2 (eco4 of r18-e6): four partitions (green), segment macros (blue), logic (yellow)](runs/route_top.png)

Release 1.2, below, is the current release. Release 1.1 is the design of `20415a6`, on which one `make signoff` ran
from a clean checkout with an empty build folder (top-12 in
`runs/top_closure.rst`); commit `e1a2104` adds that run's records, and no
git tags are kept. It differs from release 1.0 (`e19937f`, top-11) by 32 antenna diodes in the
partition's ECO, beside the bank pins of the BIST nets that two banks share,
and by our own strict antenna check in `make signoff`. Both levels are built
at the outline of the locked limits (partition 1609.44 x 1028.16 um, top
4324.32 x 2146.62 um), on the kit's own cell Liberty (release 0.1.4) at
every corner, with the supply entering the top through five TopMetal2 taps
per rail as the specification has it. The partition reaches 51.2%
utilisation with a floorplan drawn from its data flow
(`runs/partition_floorplan.rst`), and each level is closed by ECO rounds on
sign-off's parasitics.

- The partition `adige_part` (eco1, RTL of `209af8a`) ends its whole
  `signoff run` with **SIGNOFF PASS** in that run (29 checks, and `record`
  not applicable since the run writes it) and in a `--release` run on the
  same layout (30 checks): setup +0.016 ns and hold
  +0.033 ns over every mode and corner, DRC, LVS and antennas clean.
- The top `adige_top` (eco2) ends its whole `signoff run` with
  **SIGNOFF PASS** in that run (30 checks, and `record` not applicable):
  setup +0.324 ns and hold +0.050 ns, DRC clean on the slotted supply grid,
  LVS and antennas clean. Its own netlist and DEF equal release 1.0's, on
  which a `--release` run passed; that run was not repeated for 1.1.
- Every own check of `make signoff` passes on the final layouts: the kit's
  antenna deck without credit for small diodes (no gate of the partition
  over 200, three of the top at 200.4 to 200.5, within the 220 that may
  stand), BIST IR drop 0.644% (VDD) and 0.605% (VSS) in the top and 0.578%
  at most in the partitions, clock skew over the hierarchy 0.655 ns at the
  slow corner, flat timing, chains, scan shift, BIST through the TAP, the
  four-state reset and the hand-off files, and the run ends
  `make signoff: PASS`.
- Open (`signoff/pending`): our floorplan check reads the placed partition
  at 46.9% against 52% within three points, while the routed partition
  reaches 51.16%.

Release 1.2 is the design of `b9a6041` (records in the commits after it). It changes the segment unit's aging so that a record that has aged
is released however long the host holds `seg_out` (review R18): RTL
`79375d6` and `0b60c01`, the model, and the bench cases `aging_hold` and
`aging_wait`, which fail on release 1.1's RTL and pass now
(`runs/r18_case.rst`). The change is a functional ECO on release 1.1's
routed top (`runs/eco_r18.rst`): `make signoff` rebuilds release 1.1's
partition and top from committed files (the top from the RTL of `20415a6`,
read out of git), checks them against release 1.1's checksums, and puts the
proved patch into the top as eco3 and eco4, with no start cell moved,
resized or removed. One uninterrupted `make signoff` from a clean clone of
`d166cc3` (the design of `b9a6041`) with an empty build folder (r18-e6)
rebuilt release 1.1's partition and top, ran the ECO and ended
**SIGNOFF PASS adige_part: 29 passed** and **SIGNOFF PASS adige_top: 31
passed** (`frozen`,
`equiv` and `rtl` included, with no undecided point), with every own check
passing, the hand-off views built and checked, and `make signoff: PASS`
after 3 h 25 min. `signoff run --release`
on that build passed at both levels: **SIGNOFF PASS adige_part: 30 passed**
and **SIGNOFF PASS adige_top: 32 passed** (`rebuilt` and `faults` not
applicable, since the project lists neither). The figures below are from
those runs.

| figure | release 1.1 (top-12, `20415a6`) | release 1.2 (r18-e6, `d166cc3`, design of `b9a6041`) |
|---|---|---|
| top cells added, resized, moved, removed by the ECO | n/a | 122, 0, 0, 0 |
| top nets rerouted by the ECO | n/a | 339 |
| top setup, hold (sign-off) | +0.324 ns, +0.050 ns | +0.155 ns, +0.050 ns |
| partition setup, hold (sign-off) | +0.016 ns, +0.033 ns | +0.016 ns, +0.033 ns (partition unchanged) |
| top power, workload (sign-off) | 115.4 mW | 115.5 mW |
| top IR drop, workload (sign-off) | 0.134% (VDD), 0.131% (VSS) | 0.134% (VDD), 0.131% (VSS) |
| BIST IR drop at 1.25 x power (own check) | 0.644% (VDD), 0.605% (VSS) | 0.644% (VDD), 0.605% (VSS) |
| scan chains | 564 to 566 flops | 564 to 571 flops (1.24%) |

The RTL is frozen at `209af8a`: later changes need a reason from a report,
the review table or a failing test. Review R18 is the reason for the change
above.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| event in to tagged event out, uncontended | 17 cycles | 16 | bench workload, `1c89909` |
| cycles between events, one saturated partition | 6 | 5.963 | bench workload, `1c89909` |
| partition outline (die area) | 1,660,000 um2 | 1,654,762 um2, 1609.44 x 1028.16 um (sign-off goal passes) | r18-e6, `d166cc3` |
| top outline (die area) | 9,320,000 um2 | 9,282,672 um2, 4324.32 x 2146.62 um, aspect 2.01 (sign-off goal passes) | r18-e6, `d166cc3` |
| partition setup, all modes and corners, with OCV, Liberty 0.1.4 | 0 ns | +0.016 ns (sign-off) | r18-e6, `d166cc3` |
| partition hold, all modes and corners | 0 ns | +0.033 ns (sign-off) | r18-e6, `d166cc3` |
| partition slew, capacitance, DRC, LVS, antennas | none | none (sign-off); strict antenna deck (own check): no gate over 200 (eight at 216 to 236 on top-11) | top-12, `20415a6` |
| top setup, all modes and corners, with OCV, Liberty 0.1.4 | 0 ns | +0.155 ns (sign-off); flat over both levels passes | r18-e6, `d166cc3` |
| top hold, all modes and corners | 0 ns | +0.050 ns (sign-off) | r18-e6, `d166cc3` |
| top LVS, routing, DRC | none | clean (sign-off), with the supply's TopMetal2 drawn as slotted bars | r18-e6, `d166cc3` |
| top antennas | none | none (sign-off); strict antenna deck (own check): six gate polygons of the top at 200.5 at most, within the 220 that may stand | r18-e6, `d166cc3` |
| top slew, capacitance, fanout, port buffers | none over | none over (sign-off, 37 of 37) | r18-e6, `d166cc3` |
| port skew at the top | 1.2 ns shift, 0.6 ns capture | 0.353 ns at most (sign-off) | r18-e6, `d166cc3` |
| chain lengths | within 2% | 564 to 571 flops (1.24%); scan shift, BIST through the TAP and four-state reset pass on the final netlists | r18-e6, `d166cc3` |
| partition utilisation | 52% within two points | 51.16% after routing | r18-e6, `d166cc3` |
| channels between partitions | at most 40 um | 39.90 (central), 30.24 (vertical) | r18-e6, `d166cc3` |
| core-clock skew over the hierarchy | 0.8 ns | 0.610 early, 0.656 late at slow, 0.424 typical, 0.294 fast | r18-e6, `d166cc3` |
| hold buffers | 10% of cell area | 1.44% over both levels (partition 1.82%, top 0.56%) | r18-e6, `d166cc3` |
| static IR drop, partition share | 0.8% | sign-off's workload run passes; BIST 0.578% (VSS) at 1.25 x its power | r18-e6, `d166cc3` |
| static IR drop, top share | 0.8% | sign-off's workload run passes; BIST 0.644% (VDD) and 0.605% (VSS) at 1.25 x its 432.8 mW on five taps per rail | r18-e6, `d166cc3` |
| supply current density at taps, straps and vias | kit limits | within them (taps at most 162 mA, TopVia2 arrays at most 8%) | r18-e6, `d166cc3` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | passes, 20 merged shapes, 10 wider than 5 um | r18-e6, `d166cc3` |
| clock-tree slew | no SDC limit | the SDCs set no clock slew limit, so no own check runs; sign-off's clock check reads 78 ps at most | r18-e6, `d166cc3` |
| RTL coverage, lines and branches | 90% | 98.9% and 98.8% (partition), 99.3% and 99.3% (top) | sign-off, r18-e6, `d166cc3` |
| no control output unknown after reset (Icarus) | none | none in 5,024 cycles on both final netlists (the RTL's run is in `make ci`) | x-reset-netlist, r18-e6, `d166cc3` |
| cells, partition | 34,000 | 18,709 at synthesis | part-5, `b09e4c4` |

Figures of the whole sign-off runs of both levels are in
`runs/signoff.csv`. Every run is recorded in `runs/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports, registers, outcomes), `design_review.rst`, `integration.rst` (placing the block in a chip) |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | testbench, SRAM simulation models with fault injection, `run.sh` |
| `constraints/` | one SDC per level for the modes func, shift, capture and bist |
| `flow/` | ORFS configurations and hooks for both levels |
| `scripts/` | the functional ECO's patch generator (`eco/`), our own checks: bank map, floorplan and scan targets, scan chains, and in `measure/` flat timing, skew, hold buffers, utilisation, channels, TM2.bR, BIST IR drop, supply currents and the kit's antenna deck without credit for small diodes; the layout picture |
| `tb/netlist/` | scan shift, BIST through the TAP and four-state reset on the final netlists |
| `handoff/` | TAP definition and scan chains for integration, generated from the final netlists (`scripts/tap_registers.py`, `scripts/scan_chains.py`) |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records and pictures |

## Tools

The flow needs the tools of this machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Python 3,
z3 (the proof of the functional ECO's patch),
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which
judges every level. Only a `signoff run` that prints SIGNOFF PASS counts as
signed off.

## Use

- `make ci` is the test command, as `.ci/run` calls it: the bank-map check and
  its bad case, the generated cases against their generator, the four-state
  reset simulation (Icarus) and its bad case, `signoff run --only
  lock,design,bench,coverage` and `--only mutants` on both levels, the partition's flow
  through detailed placement with its checks, `signoff run --early` on that
  database and on the top's synthesised netlist, and the floorplan and scan
  check with its bad case, and the bad cases of our own checks that need no
  layout.
- `make bench` runs the twelve testbench runs (`tb/run.sh`).
- `make part-place top-place` builds both levels through detailed placement,
  `make part-timing top-timing` reports placed timing and `make
  check-floorplan` checks both placed levels.
- `make mutants` runs the mutation check of both levels.
- `make handoff` writes the hand-off views of both levels into
  `build/handoff/` (GDS, abstract, Liberty at three corners, netlists, SPEF,
  one SDC per mode) and checks them against the netlists. `make signoff`
  runs it last.
- `make signoff` builds both levels from RTL to GDS, the partition through
  its ECO round (`make part-eco`, `flow/adige_part/eco.tcl`) and the top
  through release 1.1's layout (`make top-release`: the RTL of `20415a6`
  read out of git, two rounds of `flow/adige_top/eco.tcl`) and the
  functional ECO of the RTL in `rtl/` (`make top-eco`: eco3 and eco4, see
  `runs/eco_r18.rst`), runs `signoff run` on each level, `make
  check-release`, our own checks (`make netlist-checks measure-timing
  measure-physical`) and the hand-off, and names every failure at the end.
  The partition's sign-off run goes on beside the top's flow, and our own
  checks beside the top's sign-off run. For release 1.1, from a clean
  checkout, it took 3 hours 13 minutes on this machine and ended `make
  signoff: PASS` (top-12 in `runs/top_closure.rst`).
- `make check-release` compares the rebuilt partition and the ECO's start
  (eco2) with release 1.1's checksums in `runs/release-1.1.sha256`.

`build/` is made on first use. Stages depend on content checksums of their
inputs, so a kept build folder is reused after a fresh checkout.
