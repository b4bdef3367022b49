MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MEASURE_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
MEASURE_SCRIPTS = $(MEASURE_ROOT)/scripts/measure
FLOW_HOME ?= /opt/orfs/flow
STA = sta -no_init -exit -threads 3
OPENROAD = openroad -no_init -exit -threads 3

.PHONY: flat-timing clock-skew hold-buffers flat-timing-bad clock-skew-bad hold-buffers-bad measure measure-bad FORCE
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

measure: flat-timing clock-skew hold-buffers
measure-bad: flat-timing-bad clock-skew-bad hold-buffers-bad

# INPUTS
# Each level is read from one database. Its netlist and parasitics are
# written from it into the build folder. STAGE=4_cts gives pre-route
# estimates from the placed and clocked databases.
STAGE ?= 6_final
MEASURE_BUILD ?= $(MEASURE_ROOT)/build/measure/$(STAGE)
# The partition's final layout is its ECO variant; PART_VARIANT=base reads the flow's.
PART_VARIANT ?= eco1
PART_ODB ?= $(MEASURE_ROOT)/build/flow/adige_part/results/ihp-sg13g2/adige_part/$(PART_VARIANT)/$(STAGE).odb
# The top's final layout is the ECO variant; TOP_VARIANT=base reads the flow's.
TOP_VARIANT ?= eco12
TOP_ODB ?= $(MEASURE_ROOT)/build/flow/adige_top/results/ihp-sg13g2/adige_top/$(TOP_VARIANT)/$(STAGE).odb
TOP_SDC ?= $(MEASURE_ROOT)/constraints/adige_top.sdc
# The cells' Liberty is the kit's own release (revision 0.1.4), as in the
# flow and the sign-off runs.
CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

ODB_adige_part = $(PART_ODB)
ODB_adige_top = $(TOP_ODB)

need = @for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done

# CORNERS
# The kit's extraction rules are nominal only. The slow and fast corners
# scale every capacitance by the spread of the kit's other rule sets, 12%
# up and down, as the sign-off command does.
CORNERS ?= slow typ fast
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
RC_SCALE_slow = 1.12
RC_SCALE_typ = 1.00
RC_SCALE_fast = 0.88
corner_libs = $(CELL_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
              $(foreach macro,$(SRAMS),$(SRAM_LIB_DIR)/$(macro)_$(SRAM_CORNER_$(1)).lib)

# NETLISTS AND PARASITICS
# A level is written again whenever its database changes or another one is
# named, which source.txt records.
$(MEASURE_BUILD)/%/source.txt: FORCE
	$(call need,$(ODB_$*))
	@mkdir -p $(@D)
	@echo "$(abspath $(ODB_$*)) $$(stat -c '%s %Y' $(ODB_$*))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The netlist is written last, so it stands for both files.
$(MEASURE_BUILD)/%/netlist.v: $(MEASURE_BUILD)/%/source.txt
	$(call need,$(call corner_libs,slow))
	MEASURE_ODB=$(ODB_$*) MEASURE_NETLIST=$@ MEASURE_SPEF=$(@D)/nominal.spef \
	  MEASURE_LIBS="$(call corner_libs,slow)" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) $(MEASURE_SCRIPTS)/parasitics.tcl > $(@D)/parasitics.log 2>&1 \
	  || { rm -f $@; tail -5 $(@D)/parasitics.log; exit 1; }
	grep "^PARASITICS" $(@D)/parasitics.log

CORNER_SPEFS = $(foreach level,adige_part adige_top,$(foreach corner,$(CORNERS),$(MEASURE_BUILD)/$(level)/$(corner).spef))
PARASITICS = $(MEASURE_BUILD)/adige_part/netlist.v $(MEASURE_BUILD)/adige_top/netlist.v $(CORNER_SPEFS)

$(CORNER_SPEFS): %.spef: $$(@D)/netlist.v
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_SCALE_$(notdir $*)) PF/' $(@D)/nominal.spef > $@
	grep -q '^\*C_UNIT $(RC_SCALE_$(notdir $*)) PF$$' $@

flat_session = MEASURE_CORNER=$(1) MEASURE_LIBS="$(call corner_libs,$(1))" \
  TOP_NETLIST=$(MEASURE_BUILD)/adige_top/netlist.v PART_NETLIST=$(MEASURE_BUILD)/adige_part/netlist.v \
  TOP_SPEF=$(MEASURE_BUILD)/adige_top/$(1).spef PART_SPEF=$(MEASURE_BUILD)/adige_part/$(1).spef \
  TOP_SDC=$(TOP_SDC)

# FLAT TIMING
# One session for each mode and corner. Setup and hold are judged at every
# corner, since each session times both anyway. A run without its summary
# line fails, whatever the cause.
FLAT_MODES ?= func shift capture bist
FLAT_MARGIN_NS ?= 0
FLAT_DIR ?= $(MEASURE_BUILD)/flat
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),$(FLAT_DIR)/$(mode).$(corner).log))

$(FLAT_DIR)/%.log: FORCE $(PARASITICS)
	$(call need,$(TOP_SDC) $(call corner_libs,$(subst .,,$(suffix $*))))
	@mkdir -p $(@D)
	-SIGNOFF_MODE=$(basename $*) $(call flat_session,$(subst .,,$(suffix $*))) \
	  $(STA) $(MEASURE_SCRIPTS)/flat_timing.tcl > $@ 2>&1

flat-timing: $(FLAT_LOGS)
	@status=0; \
	for log in $^; do \
	  grep -q '^FLAT ' $$log || { echo "no summary in $$log:"; tail -3 $$log; status=1; }; \
	done; \
	grep -h '^FLAT ' $^ | awk -v margin=$(FLAT_MARGIN_NS) \
	  '{ print } $$5 < margin || $$9 < margin { failed = 1 } END { exit failed }' \
	  || { echo "slack below $(FLAT_MARGIN_NS) ns"; status=1; }; \
	if [ $$status = 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; fi; \
	exit $$status

# A margin no design can meet, and a mode that the SDC does not know, which
# leaves its run without a summary.
flat-timing-bad: $(PARASITICS)
	mkdir -p $(MEASURE_BUILD)/bad
	! $(MAKE) -f $(MEASURE_MAKEFILE) flat-timing FLAT_MODES=func CORNERS=slow FLAT_MARGIN_NS=100 \
	  FLAT_DIR=$(MEASURE_BUILD)/bad/flat_margin > $(MEASURE_BUILD)/bad/flat_margin.log 2>&1
	grep -q "^slack below 100 ns" $(MEASURE_BUILD)/bad/flat_margin.log
	! $(MAKE) -f $(MEASURE_MAKEFILE) flat-timing FLAT_MODES=scan CORNERS=slow \
	  FLAT_DIR=$(MEASURE_BUILD)/bad/flat_mode > $(MEASURE_BUILD)/bad/flat_mode.log 2>&1
	grep -q "^no summary in" $(MEASURE_BUILD)/bad/flat_mode.log
	@echo "flat timing bad cases: FAIL as they should"

# CLOCK SKEW
SKEW_MODE ?= func
SKEW_LIMIT_NS ?= 0.8
SKEW_DIR ?= $(MEASURE_BUILD)/skew
SKEW_LOGS = $(foreach corner,$(CORNERS),$(SKEW_DIR)/$(corner).log)

$(SKEW_DIR)/%.log: FORCE $(PARASITICS)
	$(call need,$(TOP_SDC) $(call corner_libs,$*))
	@mkdir -p $(@D)
	-SIGNOFF_MODE=$(SKEW_MODE) MEASURE_SKEW_LIMIT=$(SKEW_LIMIT_NS) MEASURE_SKEW_PINS=$(SKEW_DIR)/$*.pins \
	  $(call flat_session,$*) \
	  $(STA) $(MEASURE_SCRIPTS)/clock_skew.tcl > $@ 2>&1

clock-skew: $(SKEW_LOGS)
	@status=0; \
	for corner in $(CORNERS); do \
	  log=$(SKEW_DIR)/$$corner.log; \
	  grep "^SKEW $$corner " $$log || { echo "no summary in $$log:"; tail -3 $$log; status=1; }; \
	  grep -q "^SKEW $$corner PASS " $$log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "clock skew: PASS"; else echo "clock skew: FAIL"; fi; \
	exit $$status

clock-skew-bad: $(PARASITICS)
	mkdir -p $(MEASURE_BUILD)/bad
	! $(MAKE) -f $(MEASURE_MAKEFILE) clock-skew CORNERS=slow SKEW_LIMIT_NS=0 \
	  SKEW_DIR=$(MEASURE_BUILD)/bad/skew_limit > $(MEASURE_BUILD)/bad/skew_limit.log 2>&1
	grep -q "^SKEW slow FAIL .* limit 0$$" $(MEASURE_BUILD)/bad/skew_limit.log
	@echo "clock skew bad case: FAILS as it should"

# HOLD BUFFERS
HOLD_LIMIT_PCT ?= 10
HOLD_LOG ?= $(MEASURE_BUILD)/hold_buffers.log

hold-buffers:
	$(call need,$(PART_ODB) $(TOP_ODB))
	@mkdir -p $(dir $(HOLD_LOG))
	MEASURE_LEVELS="adige_top:$(TOP_ODB) adige_part:$(PART_ODB)" MEASURE_HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	  $(OPENROAD) $(MEASURE_SCRIPTS)/hold_buffers.tcl > $(HOLD_LOG) 2>&1; \
	  status=$$?; sed -n '/^level/,$$p' $(HOLD_LOG); \
	  grep -q "^HOLD PASS " $(HOLD_LOG) && [ $$status = 0 ]

hold-buffers-bad:
	mkdir -p $(MEASURE_BUILD)/bad
	! $(MAKE) -f $(MEASURE_MAKEFILE) hold-buffers HOLD_LIMIT_PCT=0 \
	  HOLD_LOG=$(MEASURE_BUILD)/bad/hold_limit_run.log > $(MEASURE_BUILD)/bad/hold_limit.log 2>&1
	grep -q "^HOLD FAIL limit 0%" $(MEASURE_BUILD)/bad/hold_limit_run.log
	@echo "hold buffers bad case: FAILS as it should"
