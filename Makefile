ROOT := $(abspath .)
BUILD = $(ROOT)/build
SIGNOFF = signoff run

include flow/flow.mk

.PHONY: all ci bench cases check-cases check-bank-map function function-part function-top \
        mutants early top-early-synth signoff clean

all: part-place top-place

# FUNCTION
bench:
	bash tb/run.sh $(BUILD)/bench

# The committed cases must be what the generator writes now.
check-cases:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -x floorplan_bad.mk tests/cases $(BUILD)/cases
	@echo "cases: PASS"

check-bank-map:
	python3 scripts/check_bank_map.py
	! python3 scripts/check_bank_map.py --mapping plain > /dev/null
	@echo "bank map bad input: FAILS as it should"

function-part:
	$(SIGNOFF) signoff/adige_part.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/part_function

function-top:
	$(SIGNOFF) signoff/adige_top.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/top_function

function: function-part function-top

mutants:
	$(SIGNOFF) signoff/adige_top.toml --only mutants -j 8 --out $(BUILD)/signoff/top_mutants
	$(SIGNOFF) signoff/adige_part.toml --only mutants -j 8 --out $(BUILD)/signoff/part_mutants

# EARLY CONSTRAINT CHECKS
# CI places only the partition, so the top's constraints are judged on its
# synthesised netlist, built on the partition's placed views.
early: part-early top-early

top-early-synth: top-synth
	$(SIGNOFF) signoff/adige_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/adige_top.early

# CONTINUOUS INTEGRATION
ci: check-bank-map check-cases function part-ci part-ci-early check-floorplan-ci top-early-synth

clean:
	rm -rf $(BUILD)/bench $(BUILD)/cases $(BUILD)/signoff
