ROOT := $(abspath .)
BUILD = $(ROOT)/build
SIGNOFF = signoff run

include flow/flow.mk

.PHONY: all ci bench crossings cases check-cases check-bank-map function function-parallel function-part function-top \
        mutants early top-early-synth x-reset signoff clean

all: part-place top-place

# FUNCTION
# The bench, coverage and mutants run on the design as released, the ECO
# tree $(ECO_RELEASE) (flow/flow.mk, ECO TREES).
RELEASE_TREE = $(ECO_TREES)/$(ECO_RELEASE)

bench: $(RELEASE_TREE)/tree.done
	bash $(RELEASE_TREE)/tb/run.sh $(BUILD)/bench

# The register port's reset crossings, simulated with unequal net delays.
crossings: $(RELEASE_TREE)/tree.done
	bash $(RELEASE_TREE)/tb/crossing/run.sh $(RELEASE_TREE) $(BUILD)/crossings

# The committed cases, and each tree's, must be what its generator writes now.
check-cases: eco-trees
	for root in $(ROOT) $(ECO_TREES)/r18 $(ECO_TREES)/r39 $(ECO_TREES)/r40 $(ECO_TREES)/r50 $(ECO_TREES)/r62; do \
	  rm -rf $(BUILD)/cases && \
	  python3 $$root/model/gen_cases.py --out $(BUILD)/cases > /dev/null && \
	  diff -r -x floorplan_bad.mk -x physical -x scan_chains -x handoff $$root/tests/cases $(BUILD)/cases || exit 1; \
	done
	@echo "cases: PASS"

check-bank-map:
	python3 scripts/check_bank_map.py
	! python3 scripts/check_bank_map.py --mapping plain > /dev/null
	@echo "bank map bad input: FAILS as it should"

# Coverage runs from RTL freeze on.
function-part:
	$(SIGNOFF) signoff/adige_part.toml --only lock,design,bench,coverage -j 4 --out $(BUILD)/signoff/part_function

function-top: $(RELEASE_TREE)/tree.done
	$(SIGNOFF) signoff/adige_top_r62.toml --only lock,design,bench,coverage -j 4 --out $(BUILD)/signoff/top_function

function: function-part function-top

function-parallel:
	$(MAKE) -j 2 function-part function-top

mutants: $(RELEASE_TREE)/tree.done
	$(SIGNOFF) signoff/adige_top_r62.toml --only mutants -j 8 --out $(BUILD)/signoff/top_mutants
	$(SIGNOFF) signoff/adige_part.toml --only mutants -j 8 --out $(BUILD)/signoff/part_mutants

# FOUR-STATE RESET SIMULATION
# The one kit cell of the RTL is copied whole into the build folder. Its
# specify block must stay, because the $setuphold lines there drive the cell's
# delayed clock and gate nets, which Icarus turns into copies of the ports.
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
X_RESET = $(BUILD)/x_reset
# The tree's files, listed from rtl/ because the patches add none.
RTL_FILES = $(addprefix $(RELEASE_TREE)/,rtl/top/adige_top_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/part/*.sv)) \
              $(filter-out rtl/top/adige_top_pkg.sv,$(sort $(wildcard rtl/top/*.sv))))

x-reset: $(RELEASE_TREE)/tree.done
	mkdir -p $(X_RESET)
	awk '/^module sg13g2_slgcp_1 /{on=1} on{print} on && /^endmodule/{on=0}' \
	  $(CELL_MODELS)/sg13g2_stdcell.v > $(X_RESET)/cells.v
	grep -q "^module sg13g2_slgcp_1" $(X_RESET)/cells.v
	grep -q "delayed_CLK, delayed_GATE" $(X_RESET)/cells.v
	iverilog -g2012 -DFUNCTIONAL -o $(X_RESET)/sim -s x_reset_tb $(RTL_FILES) tb/models/*.v \
	  $(CELL_MODELS)/sg13g2_udp.v $(X_RESET)/cells.v tb/x_reset_tb.sv 2> $(X_RESET)/build.log
	vvp -n $(X_RESET)/sim | tee $(X_RESET)/run.log | tail -2
	grep -q "^X-RESET PASS" $(X_RESET)/run.log
	! vvp -n $(X_RESET)/sim +skip_reset | grep -q "^X-RESET PASS"
	@echo "x-reset without reset: FAILS as it should"

# EARLY CONSTRAINT CHECKS
# CI places only the partition, so the top's constraints are judged on the
# synthesis of the released RTL (the variant fixed_r62), built on the
# partition's placed views.
early: part-early top-early

top-early-synth: top-fixed
	$(SIGNOFF) signoff/adige_top_r62.toml --early $(TOP_FIXED)/1_2_yosys.v --out $(BUILD)/signoff/adige_top.early

# OWN MEASUREMENTS
# Each group keeps its own make file and runs as a sub-make, so that its
# variables stay apart from the flow's. Every check also runs its bad case.
.PHONY: netlist-checks measure-timing measure-physical handoff own-checks own-checks-bad-cases

netlist-checks:
	$(MAKE) -k -f tb/netlist/netlist.mk netlist-checks

measure-timing:
	$(MAKE) -k -f scripts/measure/timing.mk measure measure-bad

measure-physical:
	$(MAKE) -k -f scripts/measure/physical.mk physical physical-bad

# Views, netlists, parasitics and mode SDCs of both levels for integration,
# from the layouts and the runs of sign-off, and the checker's bad cases.
handoff:
	$(MAKE) -f scripts/handoff/handoff.mk handoff handoff-bad

# Release 1.1's partition (database, netlist, abstract and timing views)
# and top (eco2: database, netlist and DEF), and the tops of release 1.2
# (eco4), 1.3 (eco6), 1.4 (eco8) and 1.5 (eco10), rebuilt here from committed files, must
# equal the released ones. Each file of checksums is written by its target here, in the build folder of
# the run that the README names, and each check has a bad case with one
# checksum changed.
RELEASE_1_1_FILES = flow/adige_part/results/ihp-sg13g2/adige_part/eco1/6_final.odb \
                    flow/adige_part/results/ihp-sg13g2/adige_part/eco1/6_final.def \
                    flow/adige_part/results/ihp-sg13g2/adige_part/eco1/6_final.v \
                    $(addprefix flow/adige_part/views/,adige_part.lef adige_part_slow.lib adige_part_typ.lib adige_part_fast.lib) \
                    $(addprefix flow/adige_top/results/ihp-sg13g2/adige_top/eco2/,6_final.v 6_final.def 6_final.odb)
RELEASE_1_2_FILES = $(addprefix flow/adige_top/results/ihp-sg13g2/adige_top/eco4/,6_final.v 6_final.def 6_final.odb)
RELEASE_1_3_FILES = $(addprefix flow/adige_top/results/ihp-sg13g2/adige_top/eco6/,6_final.v 6_final.def 6_final.odb)
RELEASE_1_4_FILES = $(addprefix flow/adige_top/results/ihp-sg13g2/adige_top/eco8/,6_final.v 6_final.def 6_final.odb)
RELEASE_1_5_FILES = $(addprefix flow/adige_top/results/ihp-sg13g2/adige_top/eco10/,6_final.v 6_final.def 6_final.odb)
RELEASE_1_6_FILES = $(addprefix flow/adige_top/results/ihp-sg13g2/adige_top/eco12/,6_final.v 6_final.def 6_final.odb)

.PHONY: release-sums-1.1 release-sums-1.2 release-sums-1.3 release-sums-1.4 release-sums-1.5 release-sums-1.6 check-release
release-sums-1.1:
	cd $(BUILD) && sha256sum $(RELEASE_1_1_FILES) > $(ROOT)/runs/release-1.1.sha256

release-sums-1.2:
	cd $(BUILD) && sha256sum $(RELEASE_1_2_FILES) > $(ROOT)/runs/release-1.2.sha256

release-sums-1.3:
	cd $(BUILD) && sha256sum $(RELEASE_1_3_FILES) > $(ROOT)/runs/release-1.3.sha256

release-sums-1.4:
	cd $(BUILD) && sha256sum $(RELEASE_1_4_FILES) > $(ROOT)/runs/release-1.4.sha256

release-sums-1.5:
	cd $(BUILD) && sha256sum $(RELEASE_1_5_FILES) > $(ROOT)/runs/release-1.5.sha256

# Release 1.6's top (eco12), for a later change to start from; check-release
# does not read it, since make signoff of release 1.6 builds eco12 itself.
release-sums-1.6:
	cd $(BUILD) && sha256sum $(RELEASE_1_6_FILES) > $(ROOT)/runs/release-1.6.sha256

check-release:
	for release in 1.1 1.2 1.3 1.4 1.5; do \
	  (cd $(BUILD) && sha256sum -c $(ROOT)/runs/release-$$release.sha256) || exit 1; \
	  sed -E '1{s/^0/1/;t;s/^./0/}' $(ROOT)/runs/release-$$release.sha256 > $(BUILD)/release-$$release-bad.sha256; \
	  (cd $(BUILD) && ! sha256sum -c --quiet release-$$release-bad.sha256) || exit 1; \
	  echo "check-release: release $$release's bad case fails as it should"; \
	done
	@echo "check-release: PASS, the partition and the tops of releases 1.1 to 1.5 equal the released ones (a changed sum fails)"

# The bad cases that need no layout, for CI.
own-checks-bad-cases:
	$(MAKE) -f tb/netlist/netlist.mk check-chains-bad
	$(MAKE) -f scripts/measure/physical.mk utilisation-bad channels-bad tm2-spacing-bad antenna-strict-bad
	$(MAKE) -f scripts/handoff/handoff.mk handoff-bad

# SIGN-OFF
# Every level from RTL to GDS (the top through release 1.1's layout and its
# functional ECOs), the command on the partition and on the released top
# (adige_top_r62.toml), then our own checks and the hand-off files. The
# partition's run goes on beside the top's flow, the top's run
# starts once the partition's has ended (its levels check reads that run),
# and our own checks go on beside the top's run; the hand-off files take
# both runs' parasitics. Each level's run writes its figures to
# runs/signoff.csv (--record). Each step leaves its exit status in
# build/steps/, so a failing step does not stop the rest, and the summary
# names every failure.
OWN_CHECKS = netlist-checks measure-timing measure-physical
STEPS = $(BUILD)/steps
SIGNOFF_STEPS = $(STEPS)/adige_part $(STEPS)/adige_top $(addprefix $(STEPS)/,$(OWN_CHECKS) handoff check-release)

$(STEPS)/adige_part: part-final part-views
	@mkdir -p $(STEPS)
	$(SIGNOFF) signoff/adige_part.toml -j 8 --record --out $(BUILD)/signoff/adige_part > $(BUILD)/signoff_adige_part.log 2>&1; \
	  echo $$? > $@

$(STEPS)/adige_top: top-eco $(STEPS)/adige_part
	@mkdir -p $(STEPS)
	$(SIGNOFF) signoff/adige_top_r62.toml -j 8 --record --out $(BUILD)/signoff/adige_top > $(BUILD)/signoff_adige_top.log 2>&1; \
	  echo $$? > $@

$(addprefix $(STEPS)/,$(OWN_CHECKS)): $(STEPS)/%: top-eco part-final
	@mkdir -p $(STEPS)
	$(MAKE) --no-print-directory -j1 $* > $(BUILD)/$*.log 2>&1; echo $$? > $@

$(STEPS)/check-release: top-eco-r18 top-eco-r39 top-eco-r40 top-eco-r50 part-final part-views
	@mkdir -p $(STEPS)
	$(MAKE) --no-print-directory -j1 check-release > $(BUILD)/check-release.log 2>&1; echo $$? > $@

$(STEPS)/handoff: $(STEPS)/adige_part $(STEPS)/adige_top
	@mkdir -p $(STEPS)
	$(MAKE) --no-print-directory -j1 handoff > $(BUILD)/handoff.log 2>&1; echo $$? > $@

# The partition is finished first, in a make of its own: its views come from
# the routed partition only if that exists when make reads this file.
signoff:
	@rm -rf $(STEPS)
	@$(MAKE) --no-print-directory part-final part-views
	@$(MAKE) --no-print-directory -j 3 $(SIGNOFF_STEPS)
	@failed=""; \
	for level in adige_part adige_top; do \
	  tail -1 $(BUILD)/signoff_$$level.log; \
	  [ "$$(cat $(STEPS)/$$level)" = 0 ] || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS) handoff check-release; do \
	  grep -E ": (PASS|FAIL)" $(BUILD)/$$check.log | tail -20; \
	  [ "$$(cat $(STEPS)/$$check)" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

# CONTINUOUS INTEGRATION
ci: check-bank-map check-cases x-reset crossings function-parallel mutants part-ci part-ci-early check-floorplan-ci top-early-synth \
    own-checks-bad-cases check-rebuild-graph

# REBUILD GRAPH
# make must rebuild every layout from committed files. In a copy of the
# committed files with an empty build folder, make -n must find a rule for
# every file on the way to the final partition, its views, the released top
# and the tops that check-release holds to their checksums. The bad case is
# the same copy without the rule that names the netlist written by an ECO's
# synthesis, and must fail for want of a rule.
GRAPH = $(BUILD)/graph
GRAPH_TARGETS = part-final part-views top-eco top-eco-r18 top-eco-r39 top-eco-r40 top-eco-r50
GRAPH_BAD_RULE = ^$$(TOP_VARIANTS)/$$(2)/1_2_yosys.v: 

.PHONY: check-rebuild-graph
check-rebuild-graph:
	rm -rf $(GRAPH) && mkdir -p $(GRAPH)
	for copy in good bad; do \
	  mkdir -p $(GRAPH)/$$copy/build && git ls-files -z | rsync -a --from0 --files-from=- ./ $(GRAPH)/$$copy/ || exit 1; \
	done
	grep -v -e '$(GRAPH_BAD_RULE)' flow/flow.mk > $(GRAPH)/bad/flow/flow.mk
	! cmp -s flow/flow.mk $(GRAPH)/bad/flow/flow.mk
	$(MAKE) --no-print-directory -n -C $(GRAPH)/good $(GRAPH_TARGETS) > $(GRAPH)/good.log 2>&1 \
	  || { grep -m3 -e '\*\*\*' $(GRAPH)/good.log; echo "check-rebuild-graph: FAIL"; exit 1; }
	! $(MAKE) --no-print-directory -n -C $(GRAPH)/bad $(GRAPH_TARGETS) > $(GRAPH)/bad.log 2>&1
	grep -q "No rule to make target" $(GRAPH)/bad.log
	@echo "check-rebuild-graph: PASS, make finds a rule for every file from an empty build folder ($(GRAPH_TARGETS)), and the copy without the rule of the ECOs' synthesis netlist fails"

clean:
	rm -rf $(BUILD)/bench $(BUILD)/cases $(BUILD)/signoff
