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

![routed top level: four partitions (green), segment macros (blue), logic (yellow)](runs/route_top.png)

Both levels are routed to GDS and each whole `signoff run` ends **SIGNOFF
PASS**: the partition `adige_part` (30 checks, route-4 layout, RTL of
`209af8a`) and the top `adige_top` (30 checks, eco2 layout of `f5d3d51`,
run with `--record` on `31e22e1`). The top is routed on the partition's
views and closed by a scripted ECO stage in two rounds on sign-off's own
parasitics; its chains end in a buffer at each `scan_out`
(`runs/route_top4.rst`). Three of our own checks miss and are listed in
`signoff/pending`: partition utilisation (39.5% against 52%), flat timing on
the kit's newer cell Liberty (revision 0.1.4: -0.188 ns setup inside the
partitions; with the revision that the flow and sign-off read, every mode and
corner passes), and one gate at an antenna ratio of 236 in the strict antenna
deck (220 may stand). The RTL is frozen at `209af8a`: later changes need a
reason from a report, the review table or a failing test.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| event in to tagged event out, uncontended | 17 cycles | 16 | bench workload, `209af8a` |
| cycles between events, one saturated partition | 6 | 5.963 | bench workload, `209af8a` |
| partition setup, all modes and corners, with OCV | 0 ns | +0.095 ns (sign-off) | route-4, `156b678` |
| partition hold, all modes and corners | 0 ns | +0.013 ns (sign-off) | route-4, `156b678` |
| partition DRC, LVS, antennas, router markers | none | none (sign-off) | route-4, `156b678` |
| top setup, all modes and corners, with OCV | 0 ns | +0.444 ns (sign-off, partitions by their Liberty views); flat over both levels +0.095 ns; on the kit's Liberty 0.1.4 -0.188 ns inside the partitions, **missed** by our own check | eco2, `f5d3d51` |
| top hold, all modes and corners | 0 ns | +0.051 ns (sign-off); flat +0.018 ns; on the kit's Liberty 0.1.4 -0.004 ns (func and bist, fast), **missed** by our own check | eco2, `f5d3d51` |
| top LVS, antennas, routing, DRC | none | none (sign-off); strict antenna deck: one gate at 236, **missed** (220 may stand) | eco2, `f5d3d51` |
| top slew, capacitance, fanout, port buffers | none over | none over, a buffer at every port (sign-off) | eco2, `f5d3d51` |
| chain lengths | within 2% | 564 to 566 flops (0.35%); scan shift, BIST through the TAP and four-state reset pass on the final netlists | eco2, `f5d3d51` |
| partition utilisation | 52% | 39.5% after routing, **missed**: a lower strip did not route | route-4, `156b678` |
| channels between partitions | 40 um | 39.90 (central), 30.24 (vertical) | eco2, `f5d3d51` |
| core-clock skew over the hierarchy | 0.8 ns | 0.533 ns slow, 0.390 typical, 0.283 fast, over 8,993 flop and latch clock pins | eco2, `f5d3d51` |
| hold buffers | 10% of cell area | 1.28% over both levels (partition 1.65%, top 0.41%) | eco2, `f5d3d51` |
| static IR drop, partition share | 0.8% | sign-off's workload run passes; BIST 0.430% at 1.25 x its power | route-4, `156b678` |
| static IR drop, top share | 0.8% | sign-off's workload run passes; BIST 0.483% (VSS) at 1.25 x its power with every TopMetal2 strap a supply pin; with five taps per rail as the plan gives, 0.805% (VDD) and 1.093% (VSS) on the placed top, **missed** (review R25) | eco2, `f5d3d51`; supply-2, `4a708e4` |
| clock-tree slew | no SDC limit | the SDCs set no clock slew limit, so no own check runs; sign-off's clock check holds clock pins to 150 ps at typical | eco2, `f5d3d51` |
| RTL coverage, lines and branches | 90% | 98.3% and 98.2% (partition's RTL, sign-off) | `3b55822` |
| no control output unknown after reset (Icarus) | none | none in 5,024 cycles, RTL and both final netlists | x-reset, `209af8a`; eco2 of `f5d3d51` |
| cells, partition | 34,000 | 18,709 at synthesis | route-4, `156b678` |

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
| `scripts/` | our own checks: bank map, floorplan and scan targets, scan chains, and in `measure/` flat timing, skew, hold buffers, utilisation, channels, TM2.bR, BIST IR drop and supply currents; the layout picture |
| `tb/netlist/` | scan shift, BIST through the TAP and four-state reset on the final netlists |
| `handoff/` | TAP definition and scan chains for integration, generated from the final netlists (`scripts/tap_registers.py`, `scripts/scan_chains.py`) |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records and pictures |

## Tools

The flow needs the tools of this machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Python 3,
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which
judges every level. Only a `signoff run` that prints SIGNOFF PASS counts as
signed off.

## Use

- `make ci` is the test command, as `.ci/run` calls it: the bank-map check and
  its bad case, the generated cases against their generator, the four-state
  reset simulation (Icarus) and its bad case, `signoff run --only
  lock,design,bench,coverage` and `--only mutants` on both levels, the partition's flow
  through global placement with its checks, `signoff run --early` on that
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
- `make signoff` builds both levels from RTL to GDS, the top through its
  ECO stage (`make top-eco`: two rounds of `flow/adige_top/eco.tcl` on
  sign-off's parasitics), runs `signoff run` on each, then our own checks
  (`make netlist-checks measure-timing measure-physical`), and names every
  failure at the end. It takes about four hours. The listed misses make it
  end in FAIL: `utilisation` (measure-physical) and `flat-timing-kit`
  (measure-timing, flat timing on the kit's cell Liberty 0.1.4).

`build/` is made on first use. Stages depend on content checksums of their
inputs, so a kept build folder is reused after a fresh checkout.
