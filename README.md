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

![routed top level of release 1.4 (eco8 of r40-e1): four partitions (green), segment macros (blue), logic (yellow)](runs/route_top.png)

Release 1.5 is the current signed-off release: the design of `12c0764`
(tree `r50`), a fourth functional ECO that mends four faults of the top
(the last section below). It is signed off by one `make signoff` (r50-s1)
in the working build on which the ECO was made, and by `signoff run
--release` at both levels; a `make signoff` from a clean clone with an
empty build folder has not run for it (see its section). Release 1.4, the
design of `6d099f6`, was signed off by one clean `make signoff` (r40-e1) and
`--release` at both levels. The picture shows release 1.4's top; release
1.5 adds 137 cells to it (`runs/eco_r50.png`). Release 1.1 is the design of `20415a6`, on which one `make signoff` ran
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

Release 1.3 is the design of `0ae7a67` (records in the commits after it).
It stops the time base's count while `ev_out` is held (review R39), so that
aging no longer needs `ev_out` holds shorter than 8,192 - `SEG_AGE` ticks.
The bench case `aging_output_hold` fails on release 1.2's RTL with the merge
that R39 describes and passes now (`runs/r39_case.rst`). The change is a
second functional ECO, on release 1.2's routed top (`runs/eco_r39.rst`):
one register and one OR gate, proved before they are placed, with no start
cell moved, resized or removed. A review of the change found one more way
for the segment time to jump, through events taken during a hold or a
backlog that arrives as a burst (review R40): aging was exact only
while `SEG_AGE` plus 64 stored ticks plus one aging pass stayed below 8,192
(up to 7,900 at SLICE 2 and a 1 us tick), and the plan and the integration
notes stated that limit of use, and its three failing cases stayed as
listed misses until the change of release 1.4. One uninterrupted `make signoff` from a clean
clone of `0ae7a67` with an empty build folder (r39-e1) rebuilt the frozen
design from `rtl/`, checked release 1.1's and 1.2's checksums (13 of 13
equal, both bad cases failing), ran both ECOs and ended
**SIGNOFF PASS adige_part: 29 passed** and **SIGNOFF PASS adige_top_eco: 31
passed** (`frozen`, `equiv`, `rtl` and the ECO's goals included, with no
undecided point; gatesim ran every bench run, `aging_output_hold` among
them, on the synthesis and the final netlist), with every own check
passing, the hand-off views built and checked, and `make signoff: PASS`
after 4 h 3 min. `signoff run --release` on that build passed at both
levels: **SIGNOFF PASS adige_part: 30 passed** and **SIGNOFF PASS
adige_top_eco: 32 passed** (`record` 21 of 21; `rebuilt` and `faults` not
applicable, since the project lists neither).
`.ci/run` on a clean clone of `0ae7a67`, as root with an empty HOME,
passed in 63 min (top mutants 26 of 30 and the control draw, coverage 99.3%
of lines and branches).

| figure | release 1.2 (r18-e6, `d166cc3`) | release 1.3 (r39-e1, `0ae7a67`) |
|---|---|---|
| top cells added, resized, moved, removed by the ECO | 122, 0, 0, 0 (from release 1.1) | 8, 0, 0, 0 (from release 1.2), and 14 antenna diodes |
| top nets rerouted by the ECO | 339 | 43 |
| top setup, hold (sign-off) | +0.155 ns, +0.050 ns | +0.149 ns, +0.050 ns |
| partition setup, hold (sign-off) | +0.016 ns, +0.033 ns | +0.016 ns, +0.033 ns (partition unchanged) |
| top power, workload (sign-off) | 115.5 mW | 115.5 mW |
| top IR drop, workload (sign-off) | 0.134% (VDD), 0.131% (VSS) | 0.134% (VDD), 0.131% (VSS) |
| BIST IR drop at 1.25 x power (own check) | 0.644% (VDD), 0.605% (VSS) | 0.644% (VDD), 0.605% (VSS) |
| scan chains | 564 to 571 flops (1.24%) | 564 to 572 flops (1.42%) |

Release 1.4 takes the segment unit's ages in 15 bits, so that aging is exact
for every value of `SEG_AGE`, `SLICE` and `TICK_CYCLES` and no limit of use
remains on `SEG_AGE` (review R40). The unit counts the segment time's wraps,
every write stores the count in bits 127:126 of the record, and the age's
upper bits are taken a cycle early from the macro's output, since the data
stage's 13-bit compare leaves no time (plan, section Segment epoch). The
review of the change (rows R49 to R61) found that a flush waiting behind a
held `seg_out` let `T` run ahead (R49), so the count also stops during a
flush, and one older fault of BIST withdrawal stays open (R50, low, a listed
miss). `hold_input_time`, `hold_input_time_slice3` and `hold_input_time_guard`
fail on release 1.3 and pass now, and so do a seeded random draw (bench run
7; a long draw of 100 files passes where 96 fail on release 1.3) and the
review's fourteen cases (`runs/r40_case.rst`). The change is a third
functional ECO, on release 1.3's routed top (`runs/eco_r40.rst`): 5 registers
and 99 gates, proved before they are placed, with no start cell moved,
resized or removed. One uninterrupted `make signoff` from a clean clone of
`9dd62e7` (the design of `6d099f6`; the commits between change documents
and records) with an empty build folder (r40-e1) rebuilt the frozen design
from `rtl/`, checked release 1.1's, 1.2's and 1.3's checksums (every bad
case failing), ran the three ECOs and ended **SIGNOFF PASS adige_part: 29
passed** and **SIGNOFF PASS adige_top_r40: 31 passed** (`frozen`, `equiv`,
`rtl` and the ECO's goals included, with no undecided point; gatesim ran
every bench run, the R40 cases and the random draw among them, on the
synthesis and the final netlist), with every own check passing, the
hand-off views built and checked, and `make signoff: PASS` after 3 h 48
min. eco8's netlist, DEF and database equal those of r40w, the working
build on which the ECO was developed, and `runs/release-1.4.sha256` holds
their checksums. `signoff run --release` on that build passed at both
levels: **SIGNOFF PASS adige_part: 30 passed** and **SIGNOFF PASS
adige_top_r40: 32 passed** (`record` 21 of 21, clone at `e278fdd`, which
adds only r40-e1's figures and checksums; `rebuilt` and `faults` not
applicable, since the project lists neither). The figures below are from
r40-e1.

| figure | release 1.3 (r39-e1, `0ae7a67`) | release 1.4 (r40-e1, `9dd62e7`, design of `6d099f6`) |
|---|---|---|
| top cells added, resized, moved, removed by the ECO | 8, 0, 0, 0 (from release 1.2), and 14 antenna diodes | 148, 0, 0, 0 (from release 1.3), and 21 antenna diodes |
| top nets rerouted by the ECO | 43 | 286 |
| top setup, hold (sign-off) | +0.149 ns, +0.050 ns | +0.289 ns, +0.053 ns |
| top power, workload (sign-off) | 115.5 mW | 115.6 mW |
| top IR drop, workload (sign-off) | 0.134% (VDD), 0.131% (VSS) | 0.134% (VDD), 0.132% (VSS) |
| BIST IR drop at 1.25 x power (own check) | 0.644% (VDD), 0.605% (VSS) | 0.645% (VDD), 0.605% (VSS) |
| scan chains | 564 to 572 flops (1.42%) | 564 to 574 flops (1.77%) |
| hold buffers (own check) | 1.44% | 1.44% |
| core-clock skew over the hierarchy, slow (own check) | 0.658 ns | 0.658 ns |
| RTL coverage of the top, lines and branches | 99.3%, 99.3% (tree `r39`) | 99.3%, 99.3% (tree `r40`) |
| top mutants (all, control) | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 (the same four survivors, none in changed logic) |

The ECO was developed on r40w, a working build that started from r39-e1's
build folder, where `signoff run signoff/adige_top_r40.toml` passed every
check in three parts (`runs/eco_r40.rst`). `.ci/run` on a clean clone of
`7001229`, as root with an empty HOME, passed in about 65 min (top mutants
26 of 30 and the control draw on the tree `r40`, bench 17 of 17 items,
coverage passing). Open in release 1.4: review R50 (low, older than this
change; release 1.5 mends it), the bench's 44.2 s against the sign-off
command's guidance of 40 s, and the placed utilisation row of
`signoff/pending`.

Release 1.5 (design of `12c0764`) mends four faults of the top, in the sequencer and the register
port (`runs/eco_r50.rst`). A BIST request withdrawn during the drain, by
`trst_n` or by `BIST_SEL` 0, now empties the segment records as any exit
from BIST mode does (review R50). `BIST_STATUS` reads 0 from the change of
`BIST_SEL`, so a done read after `start_bist` belongs to the new run.
`reg_rst_n` no longer changes the command that the register file may still
take, and `rst_n` reaches `reg_clk` only through the acknowledge
synchroniser, so the port can no longer lock up or write a register that the
host did not address. Each fault has a test that fails on release 1.4 and
passes now: `review_bist_withdrawn`, `review_bist_withdrawn_leave` and
`review_bist_status` in run 0 of the bench, and `make crossings`, which
sweeps both resets across the handshake with unequal net delays (16 of 16
sweeps fail on release 1.4 and pass now). The bench passes 12 of 12 runs
(67.0 s); its ports test also reads each writable register with the
complement of its value on `reg_wdata`, which the first whole run's mutants
asked for. The change is a functional ECO on release 1.4's routed top: 100
gates and no register, proved before they are placed, with no start cell
moved, resized or removed. It was built on r50w, a working build in which release 1.4's stages were rebuilt from committed files and
matched every checksum of releases 1.1 to 1.4. One `make signoff` at
`12c0764` in r50w (r50-s1, 3 h 21 min, every stage found current by its
content checksums, so only the sign-off steps ran) ended **SIGNOFF PASS
adige_part: 29 passed** and **SIGNOFF PASS adige_top_r50: 31 passed**
(`frozen`, `equiv`, `rtl`, DRC with the kit's extra rules, `levels` and the
ECO's goals included, with no undecided point), with every own check
passing, the hand-off views built and checked, `check-release` passing and
`make signoff: PASS`. `runs/release-1.5.sha256` holds eco10's checksums
from r50w. `signoff run --release` on that build passed at both levels:
**SIGNOFF PASS adige_part: 30 passed** (clone at `12c0764`) and
**SIGNOFF PASS adige_top_r50: 32 passed** (clone at `dbe969e`, which adds
only r50-s1's figures; `record` 21 of 21). The `--release` run leaves out
the kit's extra DRC rules over 10,000 cells, and r50-s1 ran them and passed.
No `make signoff` from a clean clone with an empty build folder has run for
release 1.5: with eco9 and eco10 it takes about five hours, which did not
fit the session beside these runs.

| figure | release 1.4 (r40-e1, `9dd62e7`) | release 1.5 (r50-s1, `12c0764`) |
|---|---|---|
| top cells added, resized, moved, removed by the ECO | 148, 0, 0, 0 (from release 1.3) | 137, 0, 0, 0 (from release 1.4; sign-off's `frozen` passes) |
| top nets rerouted by the ECO | 286 | 325 |
| top setup, hold (sign-off) | +0.289 ns, +0.053 ns | +0.307 ns, +0.056 ns |
| port skew, clock slew (sign-off) | 0.355 ns, 78 ps | 0.359 ns, 78 ps |
| top power, workload (sign-off) | 115.6 mW | 115.6 mW |
| top IR drop, workload (sign-off) | 0.134% (VDD), 0.132% (VSS) | 0.134% (VDD), 0.132% (VSS) |
| RTL coverage of the top, lines and branches | 99.3%, 99.3% (tree `r40`) | 99.3%, 99.3% (tree `r50`) |
| electrical (sign-off) | 37 of 37 | 37 of 37 |
| scan chains (own check) | 564 to 574 flops (1.77%) | 564 to 574 flops (1.77%) |
| scan shift, BIST through the TAP, four-state reset on the netlists | pass | pass |
| partition sign-off | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed (partition unchanged) |
| core-clock skew over the hierarchy, slow (own check) | 0.658 ns | 0.662 ns |
| BIST IR drop at 1.25 x power (own check) | 0.645% (VDD), 0.605% (VSS) | 0.647% (VDD), 0.607% (VSS) |
| top mutants (all, control) | 26 of 30, 20 of 20 | 27 of 30, 20 of 20 (three of release 1.4's four survivors) |

Open in release 1.5: the bench's 42 s in the sign-off command's count
against its guidance of 40 s, the placed utilisation row of
`signoff/pending`, and a weakness found by reading the TAP's status path
and listed in the integration notes (a `BIST_STATUS` capture in the two
`tck` cycles after a clear can read done 1 with the fail bits already 0).

### ECOs, patches and sign-off configurations

The frozen design stays in the repository as release 1.1 left it: `rtl/`,
`model/`, `tb/`, `tests/cases/` and `design.json`, from which make rebuilds
the partition and the top up to eco2, and `signoff/adige_top.toml`, which
describes that frozen top (the flow's make rules also extract every variant
with it).
Each functional ECO keeps its changes in `eco/` as two patches, one of the
RTL and one of the model, bench and cases. Make applies them in order to
copies in `build/eco/`: the tree `r18` carries review R18's patches, `r39`
those of R18 and R39 (release 1.3), `r40` those three (release 1.4) and
`r50` all four (release 1.5). The ECOs' synthesis reads a tree's RTL
(variants `fixed`, `fixed_r39`, `fixed_r40` and `fixed_r50`), and each ECO is
a script on its start's routed database: R18 takes eco2 through eco3 to eco4
(release 1.2), R39 takes eco4 through eco5 to eco6 (release 1.3), R40 takes
eco6 through eco7 to eco8 (release 1.4), and R50's ECO takes eco8 through
eco9 to eco10 (release 1.5).
Each release's top has a sign-off configuration that includes the same
locked limits and names its tree: `signoff/adige_top_eco.toml` for release
1.3 (tree `r39`, `[frozen]` from eco4, at most 40 cells added) and
`signoff/adige_top_r40.toml` for release 1.4 (tree `r40`, `[frozen]` from
eco6, at most 170 cells added) and `signoff/adige_top_r50.toml` for release
1.5 (tree `r50`, `[frozen]` from eco8, at most 140 cells added); each holds
no start cell moved, removed or resized, setup at least +0.1 ns and hold at
least +0.03 ns.
`make check-release` holds the rebuilt partition and eco2 to release 1.1's
checksums, the rebuilt eco4 to release 1.2's, eco6 to release 1.3's and
eco8 to release 1.4's, so the ECOs start from the released layouts. The
bench, coverage and mutants of CI run on the tree `r50`.

The RTL is frozen at `209af8a`: later changes need a reason from a report,
the review table or a failing test. Reviews R18, R39, R40 (with R49, which
the review of R40's change found) and R50, with the register port's two
reset crossings, are the reasons for the changes above.

## Targets

The table gives release 1.5, the signed-off release (r50-s1, `make signoff`
at `12c0764` in the working build r50w; see its section above).

| target | limit | measured | run, commit |
|---|---|---|---|
| event in to tagged event out, uncontended | 17 cycles | 16 | bench workload, `1c89909`; again in r50-s1's sign-off, `12c0764` |
| cycles between events, one saturated partition | 6 | 5.963 | bench workload, `1c89909`; again in r50-s1's sign-off, `12c0764` |
| partition outline (die area) | 1,660,000 um2 | 1,654,762 um2, 1609.44 x 1028.16 um (sign-off goal passes) | r50-s1, `12c0764` |
| top outline (die area) | 9,320,000 um2 | 9,282,672 um2, 4324.32 x 2146.62 um, aspect 2.01 (sign-off goal passes) | r50-s1, `12c0764` |
| partition setup, all modes and corners, with OCV, Liberty 0.1.4 | 0 ns | +0.016 ns (sign-off) | r50-s1, `12c0764` |
| partition hold, all modes and corners | 0 ns | +0.033 ns (sign-off) | r50-s1, `12c0764` |
| partition slew, capacitance, DRC, LVS, antennas | none | none (sign-off, r50-s1); strict antenna deck (own check): no gate over 200 (eight at 216 to 236 on top-11) | top-12, `20415a6` (the partition is unchanged since) |
| top setup, all modes and corners, with OCV, Liberty 0.1.4 | 0 ns | +0.307 ns (sign-off); flat over both levels +0.016 ns | r50-s1, `12c0764` |
| top hold, all modes and corners | 0 ns | +0.056 ns (sign-off); flat over both levels +0.039 ns | r50-s1, `12c0764` |
| top LVS, routing, DRC | none | clean (sign-off, the kit's extra rules included), with the supply's TopMetal2 drawn as slotted bars | r50-s1, `12c0764` |
| top antennas | none | none (sign-off); strict antenna deck (own check): six gate polygons of the top at 200.5 at most, within the 220 that may stand | r50-s1, `12c0764` |
| top slew, capacitance, fanout, port buffers | none over | none over (sign-off, 37 of 37) | r50-s1, `12c0764` |
| port skew at the top | 1.2 ns shift, 0.6 ns capture | 0.359 ns at most (sign-off) | r50-s1, `12c0764` |
| chain lengths | within 2% | 564 to 574 flops (1.77%); scan shift, BIST through the TAP and four-state reset pass on the final netlists | r50-s1, `12c0764` |
| partition utilisation | 52% within two points | 51.16% after routing | r50-s1, `12c0764` |
| channels between partitions | at most 40 um | 39.90 (central), 30.24 (vertical) | r50-s1, `12c0764` |
| core-clock skew over the hierarchy | 0.8 ns | 0.616 early, 0.662 late at slow, 0.417 typical, 0.289 fast | r50-s1, `12c0764` |
| hold buffers | 10% of cell area | 1.44% over both levels (partition 1.82%, top 0.57%) | r50-s1, `12c0764` |
| static IR drop, partition share | 0.8% | sign-off's workload run passes; BIST 0.578% (VSS) at 1.25 x its power | r50-s1, `12c0764` |
| static IR drop, top share | 0.8% | sign-off's workload run 0.134% (VDD), 0.132% (VSS); BIST 0.647% (VDD) and 0.607% (VSS) at 1.25 x its 434.0 mW on five taps per rail | r50-s1, `12c0764` |
| supply current density at taps, straps and vias | kit limits | within them (taps at most 162 mA, TopVia2 arrays at most 8%) | r50-s1, `12c0764` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | passes, 20 merged shapes, 10 wider than 5 um | r50-s1, `12c0764` |
| clock-tree slew | no SDC limit | the SDCs set no clock slew limit, so no own check runs; sign-off's clock check reads 78 ps at most | r50-s1, `12c0764` |
| RTL coverage, lines and branches | 90% | 98.9% and 98.8% (partition), 99.3% and 99.3% (top, tree `r50`) | r50-s1, `12c0764` (sign-off) |
| no control output unknown after reset (Icarus) | none | none in 5,024 cycles on both final netlists (the RTL's run is in `make ci`) | x-reset-netlist, r50-s1, `12c0764` |
| cells, partition | 34,000 | 18,709 at synthesis | part-5, `b09e4c4` |

Figures of the whole sign-off runs of both levels are in
`runs/signoff.csv`. Every run is recorded in `runs/`.

## Layout of the repository

| folder | content |
|---|---|
| `eco/` | the functional ECOs' patches to the frozen RTL (`rtl.patch`) and tests (`tests.patch`), for reviews R18, R39, R40 and R50 |
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports, registers, outcomes), `design_review.rst`, `integration.rst` (placing the block in a chip) |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | testbench, SRAM simulation models with fault injection, `run.sh` |
| `constraints/` | one SDC per level for the modes func, shift, capture and bist |
| `flow/` | ORFS configurations and hooks for both levels |
| `scripts/` | the functional ECO's patch generator and register names (`eco/`), our own checks: bank map, floorplan and scan targets, scan chains, and in `measure/` flat timing, skew, hold buffers, utilisation, channels, TM2.bR, BIST IR drop, supply currents and the kit's antenna deck without credit for small diodes; the layout picture |
| `tb/netlist/` | scan shift, BIST through the TAP and four-state reset on the final netlists |
| `handoff/` | TAP definition and scan chains for integration, generated from the final netlists (`scripts/tap_registers.py`, `scripts/scan_chains.py`) |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records and pictures |

## Tools

The flow needs the tools of this machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Python 3,
GNU patch (the ECO trees), z3 (the proof of the functional ECO's patch),
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which
judges every level. Only a `signoff run` that prints SIGNOFF PASS counts as
signed off.

## Use

- `make ci` is the test command, as `.ci/run` calls it: the bank-map check and
  its bad case, the generated cases of the repository and of the four ECO trees
  against their generators, the four-state reset simulation (Icarus) of the
  released RTL and its bad case, `make crossings`, `signoff run --only
  lock,design,bench,coverage` and `--only mutants` on the partition and on
  the released top (`signoff/adige_top_r50.toml`, tree `r50`), the
  partition's flow through detailed placement with its checks, `signoff run
  --early` on that database and on the released top's synthesised netlist,
  and the floorplan and scan check with its bad case, and the bad cases of
  our own checks that need no layout.
- `make bench` runs the twelve testbench runs of the released design
  (`tb/run.sh` of the tree `r50`). No case is a listed miss.
  `bash build/eco/r50/tb/run.sh BUILD long FOLDER`
  runs the long aging draw that `python3 build/eco/r50/model/gen_cases.py
  --long-draw FOLDER` writes (about an hour at two simulations at a time).
- `make crossings` runs the register port's reset crossings with unequal net
  delays (`tb/crossing/run.sh` of the tree `r50`, Icarus and a Yosys netlist
  of the port), 16 sweeps in about ten seconds.
- `make part-place top-place` builds both levels through detailed placement,
  `make part-timing top-timing` reports placed timing and `make
  check-floorplan` checks both placed levels.
- `make mutants` runs the mutation check of both levels.
- `make handoff` writes the hand-off views of both levels into
  `build/handoff/` (GDS, abstract, Liberty at three corners, netlists, SPEF,
  one SDC per mode) and checks them against the netlists. `make signoff`
  runs it last.
- `make signoff` builds both levels from RTL to GDS, the partition through
  its ECO round (`make part-eco`, `flow/adige_part/eco.tcl`), the top
  through release 1.1's layout (`make top-release`: the frozen RTL in
  `rtl/`, two rounds of `flow/adige_top/eco.tcl`) and the four functional
  ECOs (`make top-eco-r18` to eco4, `make top-eco-r39` to eco6, `make
  top-eco-r40` to eco8, `make top-eco` to eco10, see `runs/eco_r18.rst`,
  `runs/eco_r39.rst`, `runs/eco_r40.rst` and `runs/eco_r50.rst`). It runs `signoff run` on the
  partition and on the released top, `make check-release`, our own checks
  (`make netlist-checks measure-timing measure-physical`) and the hand-off,
  and names every failure at the end. The partition's sign-off run goes on
  beside the top's flow, and our own checks beside the top's sign-off run.
  From a clean checkout it took 3 h 48 min on this machine for release 1.4
  (r40-e1 in `runs/eco_r40.rst`). For release 1.5 it ran in the working
  build r50w with every stage current (r50-s1, 3 h 21 min,
  `runs/eco_r50.rst`), not from a clean checkout.
- `make check-release` compares the rebuilt partition and eco2 with release
  1.1's checksums in `runs/release-1.1.sha256`, the rebuilt eco4 with
  release 1.2's in `runs/release-1.2.sha256` (written from r18-e6's build)
  the rebuilt eco6 with release 1.3's in `runs/release-1.3.sha256`
  (written from r39-e1's build) and the rebuilt eco8 with release 1.4's in
  `runs/release-1.4.sha256` (written from r40-e1's build), each with a bad
  case. `make release-sums-1.5` wrote eco10's checksums from r50w into
  `runs/release-1.5.sha256`, for a later change to start from.

`build/` is made on first use. Stages depend on content checksums of their
inputs, so a kept build folder is reused after a fresh checkout.
