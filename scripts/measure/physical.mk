# PATHS
PHYSICAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
PHYSICAL_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
PHYSICAL_BUILD ?= $(PHYSICAL_ROOT)/build/measure/physical
PHYSICAL_CASES = $(PHYSICAL_ROOT)/tests/cases/physical
PHYSICAL_OPENROAD = openroad -no_init -exit -threads 3
PHYSICAL_PYTHON ?= $(or $(PYTHON_EXE),python3)
PHYSICAL_LEFS = $(PHYSICAL_KIT)/lef/sg13g2_tech.lef $(PHYSICAL_KIT)/lef/sg13g2_stdcell.lef

# Every input defaults to the final results. Before routing, point them at an
# earlier stage, for example UTILISATION_DB=.../4_cts.odb, and leave the
# SPEF variables empty so that parasitics are estimated.
PHYSICAL_PART ?= $(PHYSICAL_ROOT)/build/flow/adige_part/results/ihp-sg13g2/adige_part/eco1
# The top's final layout is the ECO variant; TOP_VARIANT=base reads the flow's.
TOP_VARIANT ?= eco12
PHYSICAL_TOP ?= $(PHYSICAL_ROOT)/build/flow/adige_top/results/ihp-sg13g2/adige_top/$(TOP_VARIANT)
UTILISATION_DB ?= $(PHYSICAL_PART)/6_final.odb
CHANNELS_DB ?= $(PHYSICAL_TOP)/6_final.odb
TM2_GDS ?= $(PHYSICAL_TOP)/6_final.gds
TM2_TOP ?= adige_top
TM2_DB ?= $(PHYSICAL_TOP)/6_final.odb
IR_PART_DB ?= $(PHYSICAL_PART)/6_final.odb
IR_PART_SDC ?= $(PHYSICAL_PART)/6_final.sdc
IR_PART_SPEF ?= $(PHYSICAL_PART)/6_final.spef
IR_TOP_DB ?= $(PHYSICAL_TOP)/6_final.odb
IR_TOP_SDC ?= $(PHYSICAL_TOP)/6_final.sdc
IR_TOP_SPEF ?= $(PHYSICAL_TOP)/6_final.spef
IR_PART_VIEW ?= $(PHYSICAL_ROOT)/build/flow/adige_part/views/adige_part_typ.lib
ANTENNA_GDS ?= $(PHYSICAL_TOP)/6_final.gds
ANTENNA_TOP ?= adige_top
ANTENNA_THREADS ?= 4
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: physical utilisation utilisation-bad channels channels-bad tm2-spacing tm2-spacing-db tm2-spacing-bad \
        ir-second ir-second-bad supply-em supply-em-bad antenna-strict antenna-strict-bad physical-bad

physical: utilisation channels tm2-spacing ir-second supply-em antenna-strict
physical-bad: utilisation-bad channels-bad tm2-spacing-bad ir-second-bad supply-em-bad antenna-strict-bad

$(PHYSICAL_BUILD):
	mkdir -p $@

# UTILISATION
utilisation: | $(PHYSICAL_BUILD)
	cd $(PHYSICAL_ROOT) && MEASURE_DB=$(UTILISATION_DB) $(PHYSICAL_OPENROAD) scripts/measure/utilisation.tcl \
	  > $(PHYSICAL_BUILD)/utilisation.log; status=$$?; grep "^utilisation:" $(PHYSICAL_BUILD)/utilisation.log; exit $$status

utilisation-bad: | $(PHYSICAL_BUILD)
	cd $(PHYSICAL_ROOT) && ! MEASURE_DB=$(PHYSICAL_CASES)/utilisation_bad.def MEASURE_LEFS="$(PHYSICAL_LEFS)" \
	  $(PHYSICAL_OPENROAD) scripts/measure/utilisation.tcl > $(PHYSICAL_BUILD)/utilisation_bad.log
	grep "^utilisation: FAIL" $(PHYSICAL_BUILD)/utilisation_bad.log
	@echo "utilisation bad case: FAILS as it should"

# CHANNELS
channels: | $(PHYSICAL_BUILD)
	cd $(PHYSICAL_ROOT) && MEASURE_DB=$(CHANNELS_DB) $(PHYSICAL_OPENROAD) scripts/measure/channels.tcl \
	  > $(PHYSICAL_BUILD)/channels.log; status=$$?; grep "channel" $(PHYSICAL_BUILD)/channels.log; exit $$status

# The stub partition is 100 x 50 um. Its four copies leave a 60 um channel
# and an abutment, each of which must fail.
channels-bad: | $(PHYSICAL_BUILD)
	cd $(PHYSICAL_ROOT) && ! MEASURE_DB=$(PHYSICAL_CASES)/channels_bad.def \
	  MEASURE_LEFS="$(PHYSICAL_KIT)/lef/sg13g2_tech.lef $(PHYSICAL_CASES)/partition_stub.lef" \
	  $(PHYSICAL_OPENROAD) scripts/measure/channels.tcl > $(PHYSICAL_BUILD)/channels_bad.log
	grep "^channels: FAIL" $(PHYSICAL_BUILD)/channels_bad.log
	@echo "channels bad case: FAILS as it should"

# TOPMETAL2 SPACING
tm2-spacing: | $(PHYSICAL_BUILD)
	$(PHYSICAL_PYTHON) $(PHYSICAL_ROOT)/scripts/measure/tm2_spacing.py $(TM2_GDS) --top $(TM2_TOP) \
	  --markers $(PHYSICAL_BUILD)/tm2_spacing.lyrdb

# Before the GDS exists, the supply wires and pins of a database stand in.
tm2-spacing-db: | $(PHYSICAL_BUILD)
	cd $(PHYSICAL_ROOT) && MEASURE_DB=$(TM2_DB) MEASURE_BOXES=$(PHYSICAL_BUILD)/tm2_boxes.txt \
	  $(PHYSICAL_OPENROAD) scripts/measure/tm2_shapes.tcl > $(PHYSICAL_BUILD)/tm2_shapes.log
	$(PHYSICAL_PYTHON) $(PHYSICAL_ROOT)/scripts/measure/tm2_spacing.py $(PHYSICAL_BUILD)/tm2_boxes.txt

tm2-spacing-bad: | $(PHYSICAL_BUILD)
	$(PHYSICAL_PYTHON) $(PHYSICAL_CASES)/tm2_lines.py $(PHYSICAL_BUILD)/tm2_cases
	$(PHYSICAL_PYTHON) $(PHYSICAL_ROOT)/scripts/measure/tm2_spacing.py $(PHYSICAL_BUILD)/tm2_cases/tm2_good.gds
	! $(PHYSICAL_PYTHON) $(PHYSICAL_ROOT)/scripts/measure/tm2_spacing.py $(PHYSICAL_BUILD)/tm2_cases/tm2_bad.gds \
	  > $(PHYSICAL_BUILD)/tm2_bad.log
	grep "^tm2-spacing: FAIL.*closest 4.00 um" $(PHYSICAL_BUILD)/tm2_bad.log
	@echo "tm2-spacing bad case: FAILS as it should"

# BIST ACTIVITY
# The bench's BIST run (+test=bist +seed=8) under a wrapper that counts the
# SRAM enables.
PHYSICAL_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# The design as released is the ECO tree (flow/flow.mk, ECO TREES).
PHYSICAL_DESIGN ?= $(PHYSICAL_ROOT)/build/eco/r62
PHYSICAL_RTL = $(PHYSICAL_DESIGN)/rtl/top/adige_top_pkg.sv \
              $(filter-out %/adige_top_pkg.sv,$(sort $(wildcard $(PHYSICAL_DESIGN)/rtl/common/*.sv $(PHYSICAL_DESIGN)/rtl/part/*.sv $(PHYSICAL_DESIGN)/rtl/top/*.sv)))
PHYSICAL_BENCH = $(PHYSICAL_CELLS)/sg13g2_udp.v $(PHYSICAL_CELLS)/sg13g2_stdcell.v $(sort $(wildcard $(PHYSICAL_DESIGN)/tb/models/*.v)) \
                $(PHYSICAL_DESIGN)/tb/adige_tb.sv $(PHYSICAL_ROOT)/scripts/measure/bist_activity.sv
PHYSICAL_ACTIVITY = $(PHYSICAL_BUILD)/bist_activity.txt

$(PHYSICAL_ACTIVITY): $(PHYSICAL_RTL) $(PHYSICAL_BENCH) | $(PHYSICAL_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --build-jobs 3 \
	  --top-module bist_activity -Mdir $(PHYSICAL_BUILD)/activity -o bist_activity \
	  $(PHYSICAL_RTL) $(PHYSICAL_BENCH) > $(PHYSICAL_BUILD)/activity_build.log 2>&1
	cd $(PHYSICAL_DESIGN) && $(PHYSICAL_BUILD)/activity/bist_activity +test=bist +seed=8 +period_ns=10 > $@.new
	grep -q "^ACTIVITY end" $@.new
	mv $@.new $@

# IR DROP IN BIST
# The partition runs first and writes its power, which the top spreads over
# each partition's supply pins.
IR_PART = MEASURE_DB=$(IR_PART_DB) IR_SDC=$(IR_PART_SDC) IR_SPEF=$(IR_PART_SPEF) IR_WORK=$(PHYSICAL_BUILD)/ir \
          IR_LIBS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"
IR_TOP = MEASURE_DB=$(IR_TOP_DB) IR_SDC=$(IR_TOP_SDC) IR_SPEF=$(IR_TOP_SPEF) IR_WORK=$(PHYSICAL_BUILD)/ir \
         IR_LIBS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(IR_PART_VIEW)"

ir-second: $(PHYSICAL_ACTIVITY)
	cd $(PHYSICAL_ROOT) && status=0; \
	rm -f $(PHYSICAL_BUILD)/ir/partition_power.txt; \
	$(IR_PART) IR_ACTIVITY=$(PHYSICAL_ACTIVITY) IR_POWER_OUT=$(PHYSICAL_BUILD)/ir/partition_power.txt \
	  $(PHYSICAL_OPENROAD) scripts/measure/ir_second.tcl > $(PHYSICAL_BUILD)/ir_part.log || status=1; \
	grep "^ir-second:" $(PHYSICAL_BUILD)/ir_part.log; \
	$(IR_TOP) IR_ACTIVITY=$(PHYSICAL_ACTIVITY) IR_PARTITION_POWER=$(PHYSICAL_BUILD)/ir/partition_power.txt \
	  $(PHYSICAL_OPENROAD) scripts/measure/ir_second.tcl > $(PHYSICAL_BUILD)/ir_top.log || status=1; \
	grep "^ir-second:" $(PHYSICAL_BUILD)/ir_top.log; \
	exit $$status

# A cut-off activity record must stop the partition's run, and partitions of
# 2 W each must break the top's limit on any grid the top can have.
ir-second-bad: $(PHYSICAL_ACTIVITY)
	cd $(PHYSICAL_ROOT) && ! $(IR_PART) IR_ACTIVITY=$(PHYSICAL_CASES)/bist_activity_truncated.txt \
	  $(PHYSICAL_OPENROAD) scripts/measure/ir_second.tcl > $(PHYSICAL_BUILD)/ir_truncated.log
	grep "^ir-second: FAIL, .* holds no complete BIST window" $(PHYSICAL_BUILD)/ir_truncated.log
	cd $(PHYSICAL_ROOT) && ! $(IR_TOP) IR_ACTIVITY=$(PHYSICAL_ACTIVITY) IR_PARTITION_POWER=$(PHYSICAL_CASES)/partition_power_heavy.txt \
	  $(PHYSICAL_OPENROAD) scripts/measure/ir_second.tcl > $(PHYSICAL_BUILD)/ir_heavy.log
	grep "^ir-second: FAIL, adige_top .* at 1.25x: VDD" $(PHYSICAL_BUILD)/ir_heavy.log
	@echo "ir-second bad cases: FAIL as they should"

# SUPPLY ELECTROMIGRATION
# The top's grid analysis again, with the current of every resistor, after
# ir-second has written the partition's power. Taps, TopMetal2 and the
# TopVia2 arrays are held to the kit's DCCURRENTDENSITY at 1.25 times the
# power.
SUPPLY_EM = MEASURE_DB=$(IR_TOP_DB) EM_WORK=$(PHYSICAL_BUILD)/em FLOW_HOME=$(FLOW_HOME)

supply-em: $(PHYSICAL_ACTIVITY)
	cd $(PHYSICAL_ROOT) && $(IR_TOP) IR_WORK=$(PHYSICAL_BUILD)/em IR_EM=1 \
	  IR_ACTIVITY=$(PHYSICAL_ACTIVITY) IR_PARTITION_POWER=$(PHYSICAL_BUILD)/ir/partition_power.txt \
	  $(PHYSICAL_OPENROAD) scripts/measure/ir_second.tcl > $(PHYSICAL_BUILD)/em_ir.log; \
	test -s $(PHYSICAL_BUILD)/em/adige_top.VDD.em.csv && test -s $(PHYSICAL_BUILD)/em/adige_top.VSS.em.csv
	cd $(PHYSICAL_ROOT) && $(SUPPLY_EM) $(PHYSICAL_OPENROAD) scripts/measure/supply_em.tcl > $(PHYSICAL_BUILD)/supply_em.log; \
	status=$$?; grep "^supply-em:" $(PHYSICAL_BUILD)/supply_em.log; exit $$status

# The same currents 40 times over must break the limits.
supply-em-bad: supply-em
	mkdir -p $(PHYSICAL_BUILD)/em_bad
	for net in VDD VSS; do \
	  awk -F, 'BEGIN { OFS = "," } NR == 1 { print; next } { $$7 = 40 * $$7; print }' \
	    $(PHYSICAL_BUILD)/em/adige_top.$$net.em.csv > $(PHYSICAL_BUILD)/em_bad/adige_top.$$net.em.csv; \
	done
	cd $(PHYSICAL_ROOT) && ! MEASURE_DB=$(IR_TOP_DB) EM_WORK=$(PHYSICAL_BUILD)/em_bad FLOW_HOME=$(FLOW_HOME) \
	  $(PHYSICAL_OPENROAD) scripts/measure/supply_em.tcl > $(PHYSICAL_BUILD)/supply_em_bad.log
	grep "^supply-em: FAIL, .* [1-9][0-9]* over" $(PHYSICAL_BUILD)/supply_em_bad.log
	@echo "supply-em bad case: FAILS as it should"

# STRICT ANTENNA RATIOS
# The kit's antenna deck credits any diffusion on a net, however small and
# however high the metal that joins it. A copy without that credit reads the
# top's final GDS, the partition's cells included (markers name the cell and
# its own coordinates). About 20 minutes at four threads.
# The deck is written afresh for each run, from the kit's present deck.
ANTENNA_DECK = $(PHYSICAL_BUILD)/antenna_strict.drc
antenna_deck = $(PHYSICAL_PYTHON) $(PHYSICAL_ROOT)/scripts/measure/antenna_strict.py deck \
  $(ANTENNA_KIT_DECKS)/antenna.drc $(ANTENNA_DECK) --rules $(ANTENNA_KIT_DECKS)

antenna-strict: | $(PHYSICAL_BUILD)
	$(antenna_deck)
	rm -f $(PHYSICAL_BUILD)/antenna_strict.lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) -rd threads=$(ANTENNA_THREADS) \
	  -rd report=$(PHYSICAL_BUILD)/antenna_strict.lyrdb > $(PHYSICAL_BUILD)/antenna_strict.log 2>&1 \
	  || { tail -5 $(PHYSICAL_BUILD)/antenna_strict.log; echo "antenna-strict: FAIL, the deck stopped"; exit 1; }
	$(PHYSICAL_PYTHON) $(PHYSICAL_ROOT)/scripts/measure/antenna_strict.py judge $(PHYSICAL_BUILD)/antenna_strict.lyrdb \
	  --label $(ANTENNA_TOP)

# A gate at 208 within the allowance and one protected by a diode pass; a
# gate at 383 without a diode fails.
antenna-strict-bad: | $(PHYSICAL_BUILD)
	$(antenna_deck)
	$(PHYSICAL_PYTHON) $(PHYSICAL_CASES)/antenna_gates.py $(PHYSICAL_BUILD)/antenna_cases
	for case in good bad; do \
	  rm -f $(PHYSICAL_BUILD)/antenna_cases/$$case.lyrdb; \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$(PHYSICAL_BUILD)/antenna_cases/antenna_$$case.gds -rd topcell=antenna_$$case \
	    -rd threads=2 -rd report=$(PHYSICAL_BUILD)/antenna_cases/$$case.lyrdb \
	    > $(PHYSICAL_BUILD)/antenna_cases/$$case.log 2>&1 || { echo "the deck stopped on the $$case case"; exit 1; }; \
	done
	$(PHYSICAL_PYTHON) $(PHYSICAL_ROOT)/scripts/measure/antenna_strict.py judge \
	  $(PHYSICAL_BUILD)/antenna_cases/good.lyrdb --label antenna_good
	! $(PHYSICAL_PYTHON) $(PHYSICAL_ROOT)/scripts/measure/antenna_strict.py judge \
	  $(PHYSICAL_BUILD)/antenna_cases/bad.lyrdb --label antenna_bad > $(PHYSICAL_BUILD)/antenna_cases/bad.verdict
	grep "^antenna-strict: FAIL, antenna_bad: 1 gate polygons over 200 (worst 382.6)" \
	  $(PHYSICAL_BUILD)/antenna_cases/bad.verdict
	@echo "antenna-strict bad case: FAILS as it should"

