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

![top level after placement](runs/adige_top_place.png)

The design is **not signed off**. Both levels are placed. The partition has
been taken through clock tree, global route, a detailed route stopped after
three passes, and GDS, and a whole `signoff run` on it ends SIGNOFF OPEN with
its misses in `signoff/pending`. The top stops at global route, where the
segment macros block vertical routing across the east strip.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| event in to tagged event out, uncontended | 17 cycles | 15 | bench workload, `810b248` |
| cycles between events, one saturated partition | 6 | 5.962 | bench workload, `810b248` |
| setup at slow_1p08V_125C with OCV, all modes | 0 ns | partition -1.89 (sign-off, unfinished route; +0.04 at global route), top -4.12 after the clock tree | route-1, `3c76bd3` |
| hold at slow and fast, all modes | 0 ns | partition met in sign-off, top -0.58 after the clock tree | route-1, `3c76bd3` |
| chain lengths | within 2% | 559 to 561 flops (placed, unverified by shift simulation) | place-2, `75ea08b` |
| partition utilisation | 52% | 56.6% after routing (51.1% placed, before the tree) | route-1, `3c76bd3` |
| channels between partitions | 40 um | 40 (central), 30.24 (vertical) | place-2, `75ea08b` |
| core-clock skew over the hierarchy | 0.8 ns | not run | |
| hold buffers | 10% of cell area | partition: 137 buffers, area share not measured yet | route-1, `3c76bd3` |
| static IR drop at 1.25 x heaviest workload | 2% per rail | not run | |
| mutants caught, top and partition | 26 of 30, 14 of 20 | top 26 and 20, partition 29 and 15 | mutants, `322f1bc` |
| no control output unknown after reset (Icarus) | none | none in 5,024 cycles (RTL only) | x-reset, `3c76bd3` |
| cells, partition | 34,000 | 16,802 at first synthesis | synth-1, `75ea08b` |
| cells, top's own logic | 28,000 | 14,660 at first synthesis | synth-1, `75ea08b` |

Placed slack uses placement parasitics and ideal clocks, so it is an estimate
and not sign-off timing. The partition's sign-off figures come from an
unfinished detailed route (17,656 router markers), so they are not yet a fair
reading of the design. Every run is recorded in `runs/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports, registers, outcomes), `design_review.rst` |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | testbench, SRAM simulation models with fault injection, `run.sh` |
| `constraints/` | one SDC per level for the modes func, shift, capture and bist |
| `flow/` | ORFS configurations and hooks for both levels |
| `scripts/` | our own checks (bank map, floorplan and scan targets) and the layout picture |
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
  lock,design,bench` and `--only mutants` on both levels, the partition's flow
  through global placement with its checks, `signoff run --early` on that
  database and on the top's synthesised netlist, and the floorplan and scan
  check with its bad case.
- `make bench` runs the twelve testbench runs (`tb/run.sh`).
- `make part-place top-place` builds both levels through detailed placement,
  `make part-timing top-timing` reports placed timing and `make
  check-floorplan` checks both placed levels.
- `make mutants` runs the mutation check of both levels.

`build/` is made on first use. Stages depend on content checksums of their
inputs, so a kept build folder is reused after a fresh checkout.
