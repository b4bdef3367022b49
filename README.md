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

![routed top of release 1.6 (eco12): four partitions (green), segment macros (blue), logic (yellow), the cells of the last ECO (magenta)](runs/eco_r62.png)

## Release

Release 1.6 is the design of `a27ec76` (tree `r62`). The partition is
built from `rtl/` and closed by one ECO round on sign-off's parasitics. The
top is release 1.1's layout, built from the frozen RTL in `rtl/`, taken
through five functional ECOs whose RTL and test changes are the patches in
`eco/`, applied in order (reviews R18, R39, R40, R50 with the register
port's reset crossings, and R62 with R63). Each ECO is proved against a new
synthesis of its tree before it is placed, adds cells only, and is followed
by a timing round on sign-off's parasitics. Both levels are built at the
outline of the locked limits (partition 1609.44 x 1028.16 um, top 4324.32 x
2146.62 um), on the kit's own cell Liberty (release 0.1.4) at every corner,
with the supply entering the top through five TopMetal2 taps per rail.

Its sign-off, in the working build r62w, whose stages up
to eco10 are release 1.5's (every content checksum equal to the committed
inputs, eco10 equal to `runs/release-1.5.sha256`):

- r62-s1, one `make signoff` at `a27ec76`: **SIGNOFF PASS adige_part: 29
  passed** (the partition is unchanged), `check-release` and every own
  check passing. The top's run in it failed `frozen` alone, on the eight new
  flip-flops as changes of the clock tree, before the configuration listed
  them under `frozen.except`. That run was stopped, so r62-s1 ended `make
  signoff: FAIL: adige_top handoff`.
- r62-s2, the top's whole `signoff run signoff/adige_top_r62.toml -j 8
  --record` at `4d9af8e`, which adds that list: **SIGNOFF PASS adige_top_r62: 31 passed** (`frozen` with 47 cells added and none moved, resized or removed, 129 nets rerouted; `equiv`, `rtl`, `crossings`, DRC with the kit's extra rules, LVS, antennas, `levels` and the ECO's nine goals included), so release 1.6 is the signed-off release.
- r62-h1, `make handoff` at `d8ae998` from r62-s1's partition run and
  r62-s2's top run: the hand-off views of both levels pass their checker
  (74 and 325 ports), and its six broken copies fail.
- r62-r1, `signoff run --release` on the same build from a clean clone of
  `9269e7e`, which changes only documents and moves the plan's text out of
  the crossing bench's patch: **SIGNOFF PASS adige_part: 30 passed** and
  **SIGNOFF PASS adige_top_r62: 32 passed** (`lock`, `record` 21 of 21,
  `levels` and the nine goals included). The `--release` runs leave out the
  kit's extra DRC rules for a release of over 10,000 cells; r62-s2 ran them
  and passed.
- r62-c1, a `make signoff` of `9269e7e` from a clean clone with an empty
  build folder, built the partition and its views and then stopped: make
  had no rule for the netlist that an ECO's synthesis writes, which the
  working builds held from earlier runs. `3e613b2` adds the rule, and `make
  ci` now checks that make finds a rule for every file from an empty build
  folder (`make check-rebuild-graph`).
- r62-c2, the same clone and folder at `3e613b2`: make built the top from
  release 1.1's synthesis through the five ECOs, `check-release` passed
  (releases 1.1 to 1.5), and eco12's netlist, DEF and database equal
  `runs/release-1.6.sha256`, the layout that r62-s1, r62-s2 and r62-r1
  judged. `.ci/run` passed on a clean clone of `3e613b2` (root, empty
  HOME).

Release 1.6 mends two faults of release 1.5's top (review rows R62 and R63,
`runs/eco_r62.rst`):

- A register read acknowledged soon after a short `rst_n` could return a mix
  of the values before and after the reset at `reg_clk` below about 17 MHz.
  The register file now makes no transfer after `rst_n` until the port has
  counted four `reg_clk` edges from the release, so a read acknowledged by
  the third `reg_clk` edge after `rst_n` is asserted returns the value
  before the reset and any later one the value after it.
- A capture of `BIST_STATUS` just after `rst_n` could read done with its fail
  bits already cleared, that is a passed BIST. Every clear now reaches the
  TAP as done falling first, so no capture reads done with fewer fail bits
  than the result (the interface note, BIST, gives what a capture during a
  clear reads).

`make crossings` sweeps both: `read_reset_slow` (rst_n across a read of
`ARC` at `reg_clk` 100, 60 and 40 ns, 17 phases against `clk`, unequal net
delays) and `status_reset` (rst_n at every `tck` cycle of a `BIST_STATUS`
scan after a BIST with one failing macro, six phases, unequal delays on the
19 status nets). Both fail on release 1.5's RTL and pass on tree `r62`.

Earlier releases, each signed off by `make signoff` and `signoff run
--release` at both levels:

| release | design | change | record |
|---|---|---|---|
| 1.1 | `20415a6` | the frozen design, partition and top (eco2) | `runs/top_closure.rst` |
| 1.2 | `b9a6041` | segment aging while `seg_out` is held (R18), eco3 and eco4 | `runs/eco_r18.rst` |
| 1.3 | `0ae7a67` | the time base stops while `ev_out` is held (R39), eco5 and eco6 | `runs/eco_r39.rst` |
| 1.4 | `6d099f6` | segment ages in 15 bits (R40, R49), eco7 and eco8 | `runs/eco_r40.rst` |
| 1.5 | `12c0764` | BIST withdrawal (R50), `BIST_STATUS` after a new request, the register port's reset crossings, eco9 and eco10 | `runs/eco_r50.rst` |
| 1.6 | `a27ec76` | R62 and R63, eco11 and eco12 | `runs/eco_r62.rst` |

`make check-release` holds the rebuilt partition and eco2 to release 1.1's
checksums and the rebuilt eco4, eco6, eco8 and eco10 to those of releases
1.2 to 1.5 (`runs/release-*.sha256`), so each ECO starts from the released
layout.

## Targets

The figures are release 1.6's: the partition and our own checks from r62-s1
(`a27ec76`), the top's sign-off figures from r62-s2 (`4d9af8e`), both in the
working build r62w. The bench figures are the sign-off bench's on tree `r62`.

| target | limit | measured | run, commit |
|---|---|---|---|
| event in to tagged event out, uncontended | 17 cycles | 16 | r62-s2's bench, `4d9af8e` |
| cycles between events, one saturated partition | 6 | 5.963 | r62-s2's bench, `4d9af8e` |
| partition outline (die area) | 1,660,000 um2 | 1,654,762 um2, 1609.44 x 1028.16 um | r62-s1, `a27ec76` |
| top outline (die area) | 9,320,000 um2 | 9,282,672 um2, 4324.32 x 2146.62 um, aspect 2.01 | r62-s2, `4d9af8e` |
| partition setup, all modes and corners, with OCV, Liberty 0.1.4 | 0 ns | +0.016 ns (sign-off) | r62-s1, `a27ec76` |
| partition hold, all modes and corners | 0 ns | +0.033 ns (sign-off) | r62-s1, `a27ec76` |
| partition slew, capacitance, DRC, LVS, antennas | none | none (sign-off) | r62-s1, `a27ec76` |
| top setup, all modes and corners, with OCV, Liberty 0.1.4 | 0 ns | +0.307 ns (sign-off); flat over both levels +0.016 ns | r62-s2, `4d9af8e`; flat: r62-s1 |
| top hold, all modes and corners | 0 ns | +0.056 ns (sign-off); flat over both levels +0.039 ns | r62-s2, `4d9af8e`; flat: r62-s1 |
| top LVS, routing, DRC | none | clean (sign-off, the kit's extra rules included), with the supply's TopMetal2 drawn as slotted bars | r62-s2, `4d9af8e` |
| top antennas | none | none (sign-off); strict antenna deck (own check): six gate polygons at 200.5 at most, within the 220 that may stand | r62-s2; own check r62-s1 |
| top slew, capacitance, fanout, port buffers | none over | none over (sign-off, 37 of 37) | r62-s2, `4d9af8e` |
| port skew at the top | 1.2 ns shift, 0.6 ns capture | 0.360 ns at most (sign-off) | r62-s2, `4d9af8e` |
| chain lengths | within 2% | 564 to 574 flops (1.77%); scan shift, BIST through the TAP and four-state reset pass on the final netlists | r62-s1, `a27ec76` |
| partition utilisation | 52% within two points | 51.16% after routing | r62-s1, `a27ec76` |
| channels between partitions | at most 40 um | 39.90 (central), 30.24 (vertical) | r62-s1, `a27ec76` |
| core-clock skew over the hierarchy | 0.8 ns | 0.617 early, 0.662 late at slow, 0.417 typical, 0.290 fast | r62-s1, `a27ec76` |
| hold buffers | 10% of cell area | 1.44% over both levels (partition 1.82%, top 0.56%) | r62-s1, `a27ec76` |
| static IR drop, partition share | 0.8% | sign-off's workload run passes; BIST 0.578% (VSS) at 1.25 x its power | r62-s1, `a27ec76` |
| static IR drop, top share | 0.8% | sign-off's workload run 0.134% (power 115.6 mW); BIST 0.572% (VDD) and 0.608% (VSS) at 1.25 x its 432.6 mW on five taps per rail | r62-s2; BIST: r62-s1 |
| supply current density at taps, straps and vias | kit limits | within them (taps at most 162 mA, TopVia2 arrays at most 8%) | r62-s1, `a27ec76` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | passes, 20 merged shapes, 10 wider than 5 um | r62-s1, `a27ec76` |
| clock-tree slew | no SDC limit | the SDCs set no clock slew limit, so no own check runs; sign-off's clock check reads 78 ps at most | r62-s2, `4d9af8e` |
| RTL coverage, lines and branches | 90% | 98.9% and 98.8% (partition), 99.4% and 99.1% (top, tree `r62`) | r62-s1, r62-s2 |
| no control output unknown after reset (Icarus) | none | none in 5,024 cycles on both final netlists (the RTL's run is in `make ci`) | r62-s1, `a27ec76` |
| cells, partition | 34,000 | 18,709 at synthesis | r62-s1, `a27ec76` |

Figures of the whole sign-off runs of both levels are in
`runs/signoff.csv`. Every run is recorded in `runs/`.

## Open items

- No `make signoff` of release 1.6 has ended from a clean clone with an
  empty build folder (the last that ended was release 1.4's r40-e1). The
  layout rebuilt from an empty folder (r62-c2) equals the one signed off in
  r62w, but sign-off, our own checks and the hand-off ran only in r62w.
- `signoff/pending` keeps the placed utilisation of the partition: our
  floorplan check reads the placed partition at 46.9% against 52% within
  three points, while the routed partition reaches 51.16%.
- The bench takes about 42 s in the sign-off command's count, against its
  guidance of 40 s.
- Three mutants of the top survive (`runs/mutants.rst`): two of release 1.5,
  and `u_port_core_reset.meta` stuck at 1, which leaves the register file
  closed for three `reg_clk` edges after `rst_n` instead of four. By our
  reading the fourth edge is margin that no transfer within the interface's
  limits can tell apart, which is not proved.

## Layout of the repository

| folder | content |
|---|---|
| `eco/` | the functional ECOs' patches to the frozen RTL (`rtl.patch`) and tests (`tests.patch`), for reviews R18, R39, R40, R50 and R62 |
| `doc/` | `plan.rst` (the specification of release 1.6, the released design; make copies it into each ECO tree), `interface.rst` (ports, registers, outcomes), `design_review.rst`, `integration.rst` (placing the block in a chip) |
| `rtl/` | SystemVerilog of the frozen design: `common/` wrappers, `part/` the partition, `top/` the top |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | testbench, SRAM simulation models with fault injection, `run.sh` |
| `constraints/` | one SDC per level for the modes func, shift, capture and bist |
| `flow/` | ORFS configurations and hooks for both levels, the ECO rounds and the functional ECOs (`flow.mk`) |
| `scripts/` | the functional ECO's patch generator and register names (`eco/`), our own checks: bank map, floorplan and scan targets, scan chains, and in `measure/` flat timing, skew, hold buffers, utilisation, channels, TM2.bR, BIST IR drop, supply currents and the kit's antenna deck without credit for small diodes; the layout picture |
| `tb/netlist/` | scan shift, BIST through the TAP and four-state reset on the final netlists |
| `handoff/` | TAP definition and scan chains for integration, generated from the final netlists (`scripts/tap_registers.py`, `scripts/scan_chains.py`) |
| `signoff/` | sign-off configurations (`adige_part.toml`, `adige_top.toml` for the frozen top and its extraction, and one per functional ECO, `adige_top_r62.toml` for release 1.6), locked limits, pending list |
| `runs/` | run table, run records, pictures and release checksums |

## Tools

The flow needs the tools of this machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus
Verilog, Python 3, GNU patch (the ECO trees), z3 (the proof of the
functional ECO's patch), the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges every level. Only a `signoff run` that
prints SIGNOFF PASS counts as signed off.

## Use

- `make ci` is the test command, as `.ci/run` calls it: the bank-map check and
  its bad case, the generated cases of the repository and of the five ECO
  trees against their generators, the four-state reset simulation (Icarus) of
  the released RTL and its bad case, `make crossings`, `signoff run --only
  lock,design,bench,coverage` and `--only mutants` on the partition and on
  the released top (`signoff/adige_top_r62.toml`, tree `r62`), the
  partition's flow through detailed placement with its checks, `signoff run
  --early` on that database and on the released top's synthesised netlist,
  the floorplan and scan check with its bad case, the bad cases of our
  own checks that need no layout, and `make check-rebuild-graph`: in a copy
  of the committed files with an empty build folder, `make -n` must find a
  rule for every file on the way to the partition, its views and every
  released top (a copy without the rule of the ECOs' synthesis netlist
  fails).
- `make bench` runs the twelve testbench runs of the released design
  (`tb/run.sh` of the tree `r62`). No case is a listed miss.
  `bash build/eco/r62/tb/run.sh BUILD long FOLDER` runs the long aging draw
  that `python3 build/eco/r62/model/gen_cases.py --long-draw FOLDER` writes
  (about an hour at two simulations at a time).
- `make crossings` runs the register port's and the TAP's reset crossings
  with unequal net delays (`tb/crossing/run.sh` of the tree `r62`, Icarus
  and a Yosys netlist of the port), 28 sweeps in about 30 s.
- `make part-place top-place` builds both levels through detailed placement,
  `make part-timing top-timing` reports placed timing and `make
  check-floorplan` checks both placed levels.
- `make mutants` runs the mutation check of both levels.
- `make handoff` writes the hand-off views of both levels into
  `build/handoff/` (GDS, abstract, Liberty at three corners, netlists, SPEF,
  one SDC per mode) and checks them against the netlists. `make signoff`
  runs it last.
- `make signoff` builds both levels from RTL to GDS: the partition through
  its ECO round (`make part-eco`), the top through release 1.1's layout
  (`make top-release`, two rounds of `flow/adige_top/eco.tcl`) and the five
  functional ECOs (`make top-eco-r18` to eco4, `top-eco-r39` to eco6,
  `top-eco-r40` to eco8, `top-eco-r50` to eco10 and `top-eco` to eco12). It
  runs `signoff run` on the partition and on the released top, `make
  check-release`, our own checks (`make netlist-checks measure-timing
  measure-physical`) and the hand-off, and names every failure at the end.
  The partition's sign-off run goes on beside the top's flow, and our own
  checks beside the top's sign-off run. Build the partition first in a make
  of its own (`make part-final part-views`), as `make signoff` does.
- `make release-sums-1.6` writes eco12's checksums into
  `runs/release-1.6.sha256`, for a later change to start from.

`build/` is made on first use. Stages depend on content checksums of their
inputs, so a kept build folder is reused after a fresh checkout.
