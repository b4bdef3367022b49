HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/scripts/handoff
OPENROAD = openroad -no_init -exit -threads 2
PYTHON_EXE ?= python3

.PHONY: handoff handoff-bad adige_part adige_top FORCE
.SECONDARY:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := handoff

# INPUTS
# The final layouts are the ones that sign-off passed. Netlists and
# parasitics are sign-off's own, written from that layout, and so are the
# database that the views and SDCs come from and the names they use.
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build/handoff
PART_RESULTS ?= $(HANDOFF_ROOT)/build/flow/adige_part/results/ihp-sg13g2/adige_part/eco1
TOP_VARIANT ?= eco12
TOP_RESULTS ?= $(HANDOFF_ROOT)/build/flow/adige_top/results/ihp-sg13g2/adige_top/$(TOP_VARIANT)
PART_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/adige_part
TOP_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/adige_top
CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

RESULTS_adige_part = $(PART_RESULTS)
RESULTS_adige_top = $(TOP_RESULTS)
SIGNOFF_adige_part = $(PART_SIGNOFF)
SIGNOFF_adige_top = $(TOP_SIGNOFF)
SRAM_adige_part = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_adige_top = RM_IHPSG13_1P_256x64_c2_bm_bist

# complete LOG, WORD: the session printed its last line, and every net of
# the parasitics was found
complete = @grep "^HANDOFF $(2)" $(1) && ! grep -m3 "not found" $(1)

need = @for file in $(1); do test -s $$file || { echo "handoff: FAIL, missing input $$file"; exit 1; }; done

# CORNERS
# Sign-off's three corners, each with its parasitics. The SRAMs have no
# -40 C view, so their -55 C one stands in at the fast corner.
CORNERS = slow typ fast
RC_slow = slow_1p08V_125C
RC_typ = typ_1p20V_25C
RC_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C

# corner_libs LEVEL, CORNER: the top reads the partition's hand-off view
corner_libs = $(CELL_LIB_DIR)/sg13g2_stdcell_$(RC_$(2)).lib $(SRAM_LIB_DIR)/$(SRAM_$(1))_$(SRAM_CORNER_$(2)).lib \
              $(if $(filter adige_top,$(1)),$(HANDOFF_BUILD)/adige_part/adige_part_$(2).lib)

# session LEVEL: the variables that every OpenROAD session of a level reads
session = HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(SIGNOFF_$(1))/layout/final.odb \
          HANDOFF_CORNERS="$(CORNERS)" HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).sdc \
          $(foreach corner,$(CORNERS),HANDOFF_LIBS_$(corner)="$(call corner_libs,$(1),$(corner))" \
            HANDOFF_SPEF_$(corner)=$(SIGNOFF_$(1))/parasitics/$(RC_$(corner)).spef)

MODES = func shift capture bist
level_files = $(addprefix $(HANDOFF_BUILD)/$(1)/$(1),.gds .lef .v .pg.v $(foreach corner,$(CORNERS),_$(corner).lib) \
                $(foreach corner,$(CORNERS),_$(RC_$(corner)).spef) $(foreach mode,$(MODES),_$(mode).sdc))

adige_part: $(call level_files,adige_part)
adige_top: $(call level_files,adige_top)

# Each level's files, then the checker on both against their netlists
handoff: adige_part adige_top $(foreach level,adige_part adige_top,$(HANDOFF_BUILD)/$(level)/$(level)_pins.rst)
	@$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_handoff.py $(foreach level,adige_part adige_top,\
	  --level $(level) $(HANDOFF_BUILD)/$(level) $(SIGNOFF_$(level))/report.json)

# LAYOUT, NETLISTS AND PARASITICS
# The GDS is the one that sign-off's [files] named, fill cells included.
# The checker compares its checksum with sign-off's report.
$(HANDOFF_BUILD)/%.gds: FORCE
	$(call need,$(RESULTS_$(notdir $*))/6_final.gds)
	@mkdir -p $(@D)
	@cmp -s $(RESULTS_$(notdir $*))/6_final.gds $@ || cp $(RESULTS_$(notdir $*))/6_final.gds $@

$(HANDOFF_BUILD)/%.v: FORCE
	$(call need,$(SIGNOFF_$(notdir $*))/layout/final.v)
	@mkdir -p $(@D)
	@cmp -s $(SIGNOFF_$(notdir $*))/layout/final.v $@ || cp $(SIGNOFF_$(notdir $*))/layout/final.v $@

$(HANDOFF_BUILD)/%.pg.v: FORCE
	$(call need,$(SIGNOFF_$(notdir $*))/layout/final.pg.v)
	@mkdir -p $(@D)
	@cmp -s $(SIGNOFF_$(notdir $*))/layout/final.pg.v $@ || cp $(SIGNOFF_$(notdir $*))/layout/final.pg.v $@

define corner_rules
$(HANDOFF_BUILD)/$(1)/$(1)_$(RC_$(2)).spef: FORCE
	$$(call need,$(SIGNOFF_$(1))/parasitics/$(RC_$(2)).spef)
	@mkdir -p $$(@D)
	@cmp -s $(SIGNOFF_$(1))/parasitics/$(RC_$(2)).spef $$@ || cp $(SIGNOFF_$(1))/parasitics/$(RC_$(2)).spef $$@

# One corner a session. The slow session also writes the abstract.
$(HANDOFF_BUILD)/$(1)/$(1)_$(2).lib: $(HANDOFF_BUILD)/$(1)/work/view.sdc $(HANDOFF_SCRIPTS)/views.tcl \
                                     $(HANDOFF_BUILD)/$(1)/$(1)_$(RC_$(2)).spef $(call corner_libs,$(1),$(2))
	HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(SIGNOFF_$(1))/layout/final.odb HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS="$(call corner_libs,$(1),$(2))" HANDOFF_SPEF=$(SIGNOFF_$(1))/parasitics/$(RC_$(2)).spef \
	  HANDOFF_SDC=$$< HANDOFF_LIB_OUT=$$@ $(if $(filter slow,$(2)),HANDOFF_LEF_OUT=$(HANDOFF_BUILD)/$(1)/$(1).lef) \
	  $(OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_BUILD)/$(1)/work/view_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_BUILD)/$(1)/work/view_$(2).log; exit 1; }
	$$(call complete,$(HANDOFF_BUILD)/$(1)/work/view_$(2).log,VIEW)
endef
$(foreach level,adige_part adige_top,$(foreach corner,$(CORNERS),$(eval $(call corner_rules,$(level),$(corner)))))

$(HANDOFF_BUILD)/%.lef: $(HANDOFF_BUILD)/%_slow.lib
	test -s $@

# Outline, pins by edge and layer, supply pins and obstructions, as the
# integration note's tables
$(HANDOFF_BUILD)/%_pins.rst: $(HANDOFF_BUILD)/%.lef $(HANDOFF_SCRIPTS)/pin_table.py
	python3 $(HANDOFF_SCRIPTS)/pin_table.py $< --macro $(notdir $*) > $@

# CONSTRAINTS
# One SDC for each mode, written from the final database, so that every
# object it names is the netlist's own.
define level_rules
$(HANDOFF_BUILD)/$(1)/$(1)_%.sdc: $(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_SCRIPTS)/constraints.tcl \
                                  $(SIGNOFF_$(1))/layout/final.odb $(foreach corner,$(CORNERS),$(call corner_libs,$(1),$(corner)))
	@mkdir -p $$(@D)/work
	$(call session,$(1)) HANDOFF_MODE=$$* HANDOFF_OUT=$$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPTS)/constraints.tcl > $$(@D)/work/sdc_$$*.log 2>&1 \
	  || { tail -5 $$(@D)/work/sdc_$$*.log; exit 1; }
	$$(call complete,$$(@D)/work/sdc_$$*.log,SDC)

$(HANDOFF_BUILD)/$(1)/work/view.sdc: $(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_SCRIPTS)/constraints.tcl \
                                     $(SIGNOFF_$(1))/layout/final.odb $(foreach corner,$(CORNERS),$(call corner_libs,$(1),$(corner)))
	@mkdir -p $$(@D)
	$(call session,$(1)) HANDOFF_MODE=view HANDOFF_OUT=$$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPTS)/constraints.tcl > $$(@D)/sdc_view.log 2>&1 \
	  || { tail -5 $$(@D)/sdc_view.log; exit 1; }
	$$(call complete,$$(@D)/sdc_view.log,SDC)
	! grep -q set_driving_cell $$@
endef
$(foreach level,adige_part adige_top,$(eval $(call level_rules,$(level))))

# BAD CASES
# A small level, case_block, that passes as written. Each copy breaks one
# thing and must fail on it with the message named.
CASE = $(HANDOFF_ROOT)/tests/cases/handoff
CASE_BUILD = $(HANDOFF_BUILD)/cases
CASE_CHECK = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_handoff.py --level case_block
CASE_BREAKS = \
  "lef_pin|sed -i '/PIN q\[1\]/,/END q\[1\]/d' case_block.lef|case_block.lef lacks 1 ports" \
  "spef_design|sed -i 's/^\*DESIGN .*/*DESIGN \"adige_part\"/' case_block_typ_1p20V_25C.spef|DESIGN is adige_part" \
  "sdc_missing|rm case_block_capture.sdc|case_block_capture.sdc does not exist" \
  "sdc_port|sed -i 's/{d}/{d_in}/' case_block_func.sdc|has 1 ports that the netlist has not" \
  "sdc_pin|sed -i 's/q_reg_0\/CLK/q_reg_2\/CLK/' case_block_bist.sdc|pins of no instance of the netlist" \
  "gds_other|sed -i 's/\"0e0f/\"1e0f/' report.json|is not a GDS that sign-off read"

handoff-bad:
	@rm -rf $(CASE_BUILD) && mkdir -p $(CASE_BUILD)/good
	@cd $(CASE_BUILD)/good && cp $(CASE)/case_block.v $(CASE)/case_block.pg.v $(CASE)/case_block.lef . \
	  && cp $(CASE)/signoff_report.json report.json \
	  && $(PYTHON_EXE) $(CASE)/case_gds.py case_block.gds \
	  && for corner in $(CORNERS); do cp $(CASE)/case_block.lib case_block_$$corner.lib; done \
	  && for corner in $(foreach corner,$(CORNERS),$(RC_$(corner))); do cp $(CASE)/case_block.spef case_block_$$corner.spef; done \
	  && for mode in $(MODES); do cp $(CASE)/case_block.sdc case_block_$$mode.sdc; done
	@$(CASE_CHECK) $(CASE_BUILD)/good $(CASE_BUILD)/good/report.json > $(CASE_BUILD)/good.log \
	  || { cat $(CASE_BUILD)/good.log; echo "handoff-bad: FAIL, the good case does not pass"; exit 1; }
	@count=0; for entry in $(CASE_BREAKS); do \
	  name=$${entry%%|*}; rest=$${entry#*|}; command=$${rest%%|*}; message=$${rest#*|}; \
	  cp -r $(CASE_BUILD)/good $(CASE_BUILD)/$$name; \
	  (cd $(CASE_BUILD)/$$name && eval "$$command") || exit 1; \
	  if $(CASE_CHECK) $(CASE_BUILD)/$$name $(CASE_BUILD)/$$name/report.json > $(CASE_BUILD)/$$name.log \
	     || ! grep -q "^error: .*$$message" $(CASE_BUILD)/$$name.log; then \
	    cat $(CASE_BUILD)/$$name.log; echo "handoff-bad: FAIL, $$name is not rejected for '$$message'"; exit 1; \
	  fi; \
	  echo "  $$name: $$(grep -m1 '^error' $(CASE_BUILD)/$$name.log | cut -c8-)"; \
	  count=$$((count + 1)); \
	done; \
	echo "handoff-bad: PASS, the good case passes and each of $$count broken copies fails"
