# ORFS RUNS
ADIGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = $(ADIGE_ROOT)/build/flow
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
OPENROAD = openroad -no_init -exit
# Runs repeat exactly at a fixed thread count, so the count is pinned.
FLOW_THREADS ?= 8

# The flow's steps run one after another even under make -j.
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ADIGE_ROOT)/flow/$(1)/config.mk \
       WORK_HOME=$(FLOW_BUILD)/$(1) \
       ADIGE_ROOT=$(ADIGE_ROOT) \
       NUM_CORES=$(FLOW_THREADS)
results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

COMMON_HOOKS = $(addprefix $(ADIGE_ROOT)/flow/common/,strict_sdc.tcl scan_replace.tcl clock_port.tcl \
                 checks.tcl after_pdn.tcl after_global_place.tcl after_detail_place.tcl tracks.tcl fastroute.tcl)
PART_RESULTS = $(call results,adige_part)
# The partition's final layout is its ECO variant (ECO below).
PART_FINAL = $(FLOW_BUILD)/adige_part/results/ihp-sg13g2/adige_part/eco1
TOP_RESULTS = $(call results,adige_top)
PART_VIEWS = $(FLOW_BUILD)/adige_part/views

# SRAM VIEWS
# The kit's own Liberty, LEF and GDS of both macros.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# CONTENT STAMPS
# A stage depends on a checksum of its committed inputs, not on their dates. The
# stamp is rewritten only when the checksum changes, so a fresh checkout reuses
# a kept build folder and a changed file still reruns its stage.
STAMPS = $(FLOW_BUILD)/stamps
.PHONY: FORCE
FORCE:

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@cat $(sort $(STAMP_FILES_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# ECO TREES
# A functional ECO leaves the frozen design's RTL, model, bench and cases as
# they are and keeps its changes as patches in eco/, one of the RTL and one
# of the tests. Each tree is a copy of them in build/eco with the patches
# applied in order, and the ECO's synthesis, bench and sign-off read it. r62
# holds the design as released.
ECO_TREES = $(ADIGE_ROOT)/build/eco
ECO_RELEASE = r62
ECO_TREE_SOURCES = $(addprefix $(ADIGE_ROOT)/,design.json doc/plan.rst \
                     $(shell cd $(ADIGE_ROOT) && find rtl model tb tests/cases -type f -not -name '*.pyc' | sort))
ECO_RTL_PATCHES_r18 = r18/rtl
ECO_RTL_PATCHES_r39 = r18/rtl r39/rtl
ECO_RTL_PATCHES_r40 = r18/rtl r39/rtl r40/rtl
ECO_RTL_PATCHES_r50 = r18/rtl r39/rtl r40/rtl r50/rtl
ECO_RTL_PATCHES_r62 = $(ECO_RTL_PATCHES_r50) r62/rtl
ECO_PATCHES_r18 = r18/rtl r18/tests
ECO_PATCHES_r39 = r18/rtl r18/tests r39/rtl r39/tests
ECO_PATCHES_r40 = r18/rtl r18/tests r39/rtl r39/tests r40/rtl r40/tests
ECO_PATCHES_r50 = $(ECO_PATCHES_r40) r50/rtl r50/tests
ECO_PATCHES_r62 = $(ECO_PATCHES_r50) r62/rtl r62/tests
STAMP_FILES_eco-r18 = $(ECO_TREE_SOURCES) $(ADIGE_ROOT)/scripts/eco/design_tree.py \
                      $(addprefix $(ADIGE_ROOT)/eco/,$(addsuffix .patch,$(ECO_PATCHES_r18)))
STAMP_FILES_eco-r39 = $(ECO_TREE_SOURCES) $(ADIGE_ROOT)/scripts/eco/design_tree.py \
                      $(addprefix $(ADIGE_ROOT)/eco/,$(addsuffix .patch,$(ECO_PATCHES_r39)))
STAMP_FILES_eco-r40 = $(ECO_TREE_SOURCES) $(ADIGE_ROOT)/scripts/eco/design_tree.py \
                      $(addprefix $(ADIGE_ROOT)/eco/,$(addsuffix .patch,$(ECO_PATCHES_r40)))
STAMP_FILES_eco-r50 = $(ECO_TREE_SOURCES) $(ADIGE_ROOT)/scripts/eco/design_tree.py \
                      $(addprefix $(ADIGE_ROOT)/eco/,$(addsuffix .patch,$(ECO_PATCHES_r50)))
STAMP_FILES_eco-r62 = $(ECO_TREE_SOURCES) $(ADIGE_ROOT)/scripts/eco/design_tree.py \
                      $(addprefix $(ADIGE_ROOT)/eco/,$(addsuffix .patch,$(ECO_PATCHES_r62)))

define eco_tree
$(ECO_TREES)/$(1)/tree.done: $(STAMPS)/eco-$(1).sum
	rm -rf $$(@D) && mkdir -p $$(@D)/doc $$(@D)/tests
	cd $(ADIGE_ROOT) && cp -r rtl model tb design.json $$(@D)/ && cp -r tests/cases $$(@D)/tests/ && cp doc/plan.rst $$(@D)/doc/
	for name in $(ECO_PATCHES_$(1)); do \
	  patch -p1 -s -d $$(@D) --no-backup-if-mismatch < $(ADIGE_ROOT)/eco/$$$$name.patch || exit 1; \
	done
	cd $(ADIGE_ROOT) && python3 scripts/eco/design_tree.py --tree build/eco/$(1) --design $$(@D)/design.json
	touch $$@
endef
$(foreach tree,r18 r39 r40 r50 r62,$(eval $(call eco_tree,$(tree))))

.PHONY: eco-trees
eco-trees: $(addprefix $(ECO_TREES)/,$(addsuffix /tree.done,r18 r39 r40 r50 r62))

# PARTITION
PART_RTL = $(wildcard $(ADIGE_ROOT)/rtl/common/*.sv $(ADIGE_ROOT)/rtl/part/*.sv)
PART_SETTINGS = $(ADIGE_ROOT)/flow/adige_part/config.mk $(ADIGE_ROOT)/constraints/adige_part.sdc

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-final part-views part-timing part-early
part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-place: $(PART_RESULTS)/3_place.odb
part-cts: $(PART_RESULTS)/4_cts.odb
part-grt: $(PART_RESULTS)/5_1_grt.odb
part-route: $(PART_RESULTS)/5_route.odb
part-final: $(PART_FINAL)/6_final.gds
part-views: $(PART_VIEWS)/views.done

STAMP_FILES_part-synth = $(PART_RTL) $(PART_SETTINGS)
STAMP_FILES_part-floorplan = $(COMMON_HOOKS) $(addprefix $(ADIGE_ROOT)/flow/adige_part/,macros.tcl capture_flops.tcl pdn.tcl)
STAMP_FILES_part-place = $(addprefix $(ADIGE_ROOT)/flow/adige_part/,scan_chains.tcl pins.tcl anchors.tcl after_global_place.tcl)
STAMP_FILES_part-cts = $(ADIGE_ROOT)/flow/common/after_cts.tcl
STAMP_FILES_part-grt = $(ADIGE_ROOT)/flow/common/route_layers.tcl $(ADIGE_ROOT)/flow/common/after_global_route.tcl
STAMP_FILES_part-views = $(ADIGE_ROOT)/flow/adige_part/views.tcl

$(PART_RESULTS)/1_synth.odb: $(STAMPS)/part-synth.sum
	$(call orfs,adige_part) clean_synth synth

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(STAMPS)/part-floorplan.sum
	$(call orfs,adige_part) do-floorplan

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/2_floorplan.odb $(STAMPS)/part-place.sum
	$(call orfs,adige_part) do-place

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(STAMPS)/part-cts.sum
	$(call orfs,adige_part) do-cts

# Global routing is judged on its own (overflow and slack) before the long
# detailed route starts.
$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb $(STAMPS)/part-grt.sum
	$(call orfs,adige_part) do-5_1_grt

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_1_grt.odb
	$(call orfs,adige_part) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/5_route.odb
	$(call orfs,adige_part) do-finish do-gds

# ECO
# Sign-off extracts the routed base variant, and flow/adige_part/eco.tcl
# upsizes the drivers near a slew or capacitance limit on those parasitics
# into the variant eco1, the partition's final layout.
PART_RC = $(ADIGE_ROOT)/build/signoff/part_rc_base/parasitics
STAMP_FILES_part-eco = $(ADIGE_ROOT)/flow/adige_part/eco.tcl $(ADIGE_ROOT)/flow/common/eco_procs.tcl
.PHONY: part-eco
part-eco: $(PART_FINAL)/6_final.gds

$(PART_RC)/slow_1p08V_125C.spef: $(PART_RESULTS)/6_final.gds
	cd $(ADIGE_ROOT) && signoff run signoff/adige_part.toml -D variant=base --only parasitics --out build/signoff/part_rc_base
	test -s $@ && test -s $(@D)/fast_1p32V_m40C.spef

$(PART_FINAL)/6_1_fill.odb: $(PART_RC)/slow_1p08V_125C.spef $(STAMPS)/part-eco.sum
	$(call orfs,adige_part) FLOW_VARIANT=eco1 RUN_SCRIPT=$(ADIGE_ROOT)/flow/adige_part/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_1_fill.sdc \
	  ECO_SPEF_DIR=$(PART_RC) ECO_DRIVE_BUFFER=sg13g2_buf_8 ECO_LIMIT_MARGIN=0.1 run
	test -s $@

$(PART_FINAL)/6_final.gds: $(PART_FINAL)/6_1_fill.odb
	$(call orfs,adige_part) FLOW_VARIANT=eco1 do-6_report do-gds
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc

# Abstract and timing views for the top, each corner in a session of its own.
# They come from the partition's final layout once it exists, else from the
# placed one. A view is replaced only when its content changes, so that the
# top, which depends on the views' dates, is not rebuilt for an ECO that
# leaves the boundary as it was.
PART_VIEW_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C \
                    fast:fast_1p32V_m40C:fast_1p32V_m55C
PART_ROUTED = $(wildcard $(PART_FINAL)/6_final.gds)
PART_VIEW_ODB = $(if $(PART_ROUTED),$(PART_FINAL)/6_final.odb,$(PART_RESULTS)/3_place.odb)
PART_VIEW_FILES = adige_part.lef adige_part_slow.lib adige_part_typ.lib adige_part_fast.lib

$(PART_VIEWS)/views.done: $(if $(PART_ROUTED),$(PART_FINAL)/6_final.gds,$(PART_RESULTS)/3_place.odb) \
                          $(STAMPS)/part-views.sum
	rm -rf $(PART_VIEWS)/new && mkdir -p $(PART_VIEWS)/new
	for entry in $(PART_VIEW_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  VIEW_CORNER=$$1 VIEW_ODB=$(PART_VIEW_ODB) VIEW_DIR=$(PART_VIEWS)/new \
	  VIEW_LIBS="$(CELL_LIBS)/sg13g2_stdcell_$$2.lib $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$$3.lib" \
	  ADIGE_ROOT=$(ADIGE_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -threads 4 $(ADIGE_ROOT)/flow/adige_part/views.tcl || exit 1; \
	done
	for file in $(PART_VIEW_FILES); do \
	  test -s $(PART_VIEWS)/new/$$file || { echo "missing view $$file"; exit 1; }; \
	  cmp -s $(PART_VIEWS)/new/$$file $(PART_VIEWS)/$$file || cp $(PART_VIEWS)/new/$$file $(PART_VIEWS)/$$file; \
	done
	touch $@

$(addprefix $(PART_VIEWS)/,$(PART_VIEW_FILES)): $(PART_VIEWS)/views.done ;

part-timing: $(PART_RESULTS)/3_place.odb
	for mode in func bist; do \
	  SIGNOFF_MODE=$$mode TIMING_ODB=$< TIMING_SDC=$(ADIGE_ROOT)/constraints/adige_part.sdc \
	  TIMING_LIBS="$(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib" \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -threads 4 $(ADIGE_ROOT)/flow/common/placed_timing.tcl \
	    > $(FLOW_BUILD)/adige_part/timing_$$mode.log || exit 1; \
	  grep -A2 "^mode" $(FLOW_BUILD)/adige_part/timing_$$mode.log; \
	done

part-early: $(PART_RESULTS)/3_place.odb
	cd $(ADIGE_ROOT) && signoff run signoff/adige_part.toml --early $<

# CI: synthesis to detailed placement, with the flow's own checks on the
# constraints, macros and supplies, then the early sign-off run and the
# floorplan targets on the placed database. The keep-outs are judged on the
# legal placement: global placement leaves a few cells overlapping the
# banks' halos (one to two per bank with the anchored registers), which
# legalising moves out.
PART_PLACED = $(PART_RESULTS)/3_5_place_dp.odb

.PHONY: part-ci part-ci-early check-floorplan-ci
part-ci: $(PART_RESULTS)/1_synth.odb
	$(call orfs,adige_part) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp

part-ci-early: part-ci
	cd $(ADIGE_ROOT) && signoff run signoff/adige_part.toml --early $(PART_PLACED)

check-floorplan-ci: part-ci
	cd $(ADIGE_ROOT) && FLOORPLAN_ODB=$(PART_PLACED) FLOORPLAN_SETTINGS=flow/adige_part/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl
	cd $(ADIGE_ROOT) && ! FLOORPLAN_ODB=$(PART_PLACED) FLOORPLAN_SETTINGS=tests/cases/floorplan_bad.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/adige_part/floorplan_bad.log
	@echo "floorplan check: the bad case fails as it should"

# TOP
# The top's layout up to eco2 is release 1.1's, built from the frozen RTL in
# rtl/. The functional ECOs (eco3 to eco10) then take it to the RTL of the
# trees r18, r39, r40 and r50.
TOP_RTL = $(wildcard $(ADIGE_ROOT)/rtl/common/*.sv $(ADIGE_ROOT)/rtl/top/*.sv)
TOP_SETTINGS = $(ADIGE_ROOT)/flow/adige_top/config.mk $(ADIGE_ROOT)/constraints/adige_top.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-timing top-early
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

STAMP_FILES_top-synth = $(TOP_RTL) $(TOP_SETTINGS)
STAMP_FILES_top-floorplan = $(COMMON_HOOKS) $(addprefix $(ADIGE_ROOT)/flow/adige_top/,macros.tcl pdn.tcl supply.tcl)
STAMP_FILES_top-place = $(addprefix $(ADIGE_ROOT)/flow/adige_top/,pins.tcl scan_chains.tcl after_global_place.tcl ingress_repair.tcl)
STAMP_FILES_top-cts = $(ADIGE_ROOT)/flow/common/after_cts.tcl \
                      $(addprefix $(ADIGE_ROOT)/flow/adige_top/,before_cts.tcl clock_trunk.tcl after_cts.tcl clock_spread.tcl \
                        clock_fanout.tcl)
STAMP_FILES_top-grt = $(ADIGE_ROOT)/flow/common/route_layers.tcl $(ADIGE_ROOT)/flow/common/after_global_route.tcl \
                      $(addprefix $(ADIGE_ROOT)/flow/adige_top/,before_global_route.tcl partition_antennas.tcl)

$(TOP_RESULTS)/1_synth.odb: $(STAMPS)/top-synth.sum $(PART_VIEWS)/adige_part.lef
	$(call orfs,adige_top) clean_synth synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMPS)/top-floorplan.sum
	$(call orfs,adige_top) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/top-place.sum
	$(call orfs,adige_top) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top-cts.sum
	$(call orfs,adige_top) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top-grt.sum
	$(call orfs,adige_top) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call orfs,adige_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The partition's own GDS is merged in, so the top waits for the routed partition.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(PART_FINAL)/6_final.gds
	$(call orfs,adige_top) do-finish do-gds

# ECO
# Sign-off extracts the routed base variant, and eco.tcl repairs it on those
# parasitics into the variant eco1 (round 1, every move). Sign-off extracts
# that, and round 2 resizes on those parasitics into eco2, the final layout.
TOP_VARIANTS = $(FLOW_BUILD)/adige_top/results/ihp-sg13g2/adige_top
STAMP_FILES_top-eco = $(ADIGE_ROOT)/flow/adige_top/eco.tcl $(ADIGE_ROOT)/flow/adige_top/clock_fanout.tcl \
                      $(ADIGE_ROOT)/flow/common/eco_procs.tcl
.PHONY: top-release
top-release: $(TOP_VARIANTS)/eco2/6_final.gds

# One round of each: sign-off's parasitics of the variant before it, the
# round, and the flow's report and GDS. ECO_PORT_BUFFER stays empty: the
# chain stitching buffers each scan_out port, and with the buffers put in
# here the incremental global route left two to three of the new nets
# without guides (eco-12 to eco-14). ECO_LIMIT_MARGIN is the share of a
# capacitance or slew limit that round 2 keeps free. Make uses a pattern rule
# only once in a chain, so each variant's rules are written out.
define eco_round
$(ADIGE_ROOT)/build/signoff/top_rc_$(2)/parasitics/slow_1p08V_125C.spef: $(TOP_VARIANTS)/$(2)/6_final.gds
	cd $(ADIGE_ROOT) && signoff run signoff/adige_top.toml -D variant=$(2) --only parasitics --out build/signoff/top_rc_$(2)
	test -s $$@ && test -s $$(@D)/fast_1p32V_m40C.spef

$(TOP_VARIANTS)/eco$(1)/6_1_fill.odb: $(ADIGE_ROOT)/build/signoff/top_rc_$(2)/parasitics/slow_1p08V_125C.spef \
                                      $(STAMPS)/top-eco.sum
	$$(call orfs,adige_top) FLOW_VARIANT=eco$(1) RUN_SCRIPT=$(ADIGE_ROOT)/flow/adige_top/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_ROUND=$(1) ECO_START_ODB=../$(2)/6_final.odb ECO_START_SDC=../$(2)/6_1_fill.sdc \
	  ECO_SPEF_DIR=$(ADIGE_ROOT)/build/signoff/top_rc_$(2)/parasitics ECO_DRIVE_BUFFER=sg13g2_buf_8 \
	  ECO_MIN_BUFFER=sg13g2_buf_4 ECO_PORT_BUFFER= ECO_LIMIT_MARGIN=0.1 run
	test -s $$@

$(TOP_VARIANTS)/eco$(1)/6_final.gds: $(TOP_VARIANTS)/eco$(1)/6_1_fill.odb $(PART_FINAL)/6_final.gds
	$$(call orfs,adige_top) FLOW_VARIANT=eco$(1) do-6_report do-gds
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc
endef
$(eval $(call eco_round,1,base))
$(eval $(call eco_round,2,eco1))

# FUNCTIONAL ECOS
# Each ECO's tree is synthesised on its own (variants fixed, fixed_r39,
# fixed_r40 and fixed_r50).
# scripts/eco/functional_patch.py compares that netlist with the start's
# and writes the patch, which eco_function.tcl puts into the start: new
# cells in free sites, start cells locked, touched nets routed again.
# Sign-off extracts the patched layout, and eco_timing.tcl repairs it on
# those parasitics, touching only the cells that the patch added. Review R18
# takes eco2 through eco3 to eco4 (release 1.2), review R39 takes eco4
# through eco5 to eco6 (release 1.3), review R40 takes eco6 through eco7 to
# eco8 (release 1.4), and review R50 with the register port's reset crossings
# takes eco8 through eco9 to eco10, the final layout (release 1.5).
STAMP_FILES_top-patch = $(ADIGE_ROOT)/scripts/eco/functional_patch.py
STAMP_FILES_top-eco-patch = $(ADIGE_ROOT)/flow/adige_top/eco_function.tcl $(ADIGE_ROOT)/flow/common/eco_procs.tcl
STAMP_FILES_top-eco-timing = $(ADIGE_ROOT)/flow/adige_top/eco_timing.tcl
ECO_LIBS = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_BLOCK_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(PART_VIEWS)/adige_part_typ.lib
TOP_FIXED = $(TOP_VARIANTS)/fixed_r62
TOP_FINAL = $(TOP_VARIANTS)/eco12

.PHONY: top-fixed top-eco top-eco-r18 top-eco-r39 top-eco-r40 top-eco-r50
top-fixed: $(TOP_FIXED)/1_synth.odb
top-eco-r18: $(TOP_VARIANTS)/eco4/6_final.gds
top-eco-r39: $(TOP_VARIANTS)/eco6/6_final.gds
top-eco-r40: $(TOP_VARIANTS)/eco8/6_final.gds
top-eco-r50: $(TOP_VARIANTS)/eco10/6_final.gds
top-eco: $(TOP_FINAL)/6_final.gds

# functional_eco TREE, SYNTHESIS, START, PATCHED, REPAIRED, PATCH OPTIONS
# The synthesis depends on the content of the frozen RTL and the RTL
# patches, not on the tree's date, so a change to the tests alone keeps it. The patch
# is proved equal to the new synthesis on every sink that it reaches and
# every sink of the changed modules; the same run with one moved pin left
# out must fail its proof.
define functional_eco
STAMP_FILES_top-$(2) = $$(TOP_RTL) $$(TOP_SETTINGS) $$(addprefix $(ADIGE_ROOT)/eco/,$$(addsuffix .patch,$$(ECO_RTL_PATCHES_$(1))))

$(TOP_VARIANTS)/$(2)/1_synth.odb: $(STAMPS)/top-$(2).sum $(PART_VIEWS)/adige_part.lef | $(ECO_TREES)/$(1)/tree.done
	$$(call orfs,adige_top) FLOW_VARIANT=$(2) TOP_RTL_ROOT=$(ECO_TREES)/$(1) clean_synth synth

# The synthesis writes the netlist that the patch and the register names read.
$(TOP_VARIANTS)/$(2)/1_2_yosys.v: $(TOP_VARIANTS)/$(2)/1_synth.odb ;

PATCH_ARGS_$(4) = --old $(TOP_VARIANTS)/$(3)/6_final.v --old-def $(TOP_VARIANTS)/$(3)/6_final.def \
                  --new $$(or $$(PATCH_NEW_$(4)),$(TOP_VARIANTS)/$(2)/1_2_yosys.v) --liberty $(ECO_LIBS) \
                  --lib-blocks $(ECO_BLOCK_LIBS) \
                  --top adige_top --prefix $(4) $(6)

# The patch replaces patch.tcl only when its content changes, so that a change of the
# generator that leaves an earlier ECO's patch as it was does not lay that ECO out again.
$(TOP_VARIANTS)/$(4)/patch.done: $(TOP_VARIANTS)/$(3)/6_final.gds $(TOP_VARIANTS)/$(2)/1_synth.odb $(STAMPS)/top-patch.sum \
                                 $$(PATCH_NEW_$(4))
	mkdir -p $$(@D)/spoiled
	python3 $(ADIGE_ROOT)/scripts/eco/functional_patch.py $$(PATCH_ARGS_$(4)) --tcl $$(@D)/patch.tcl.new \
	  --report $$(@D)/patch.txt
	! python3 $(ADIGE_ROOT)/scripts/eco/functional_patch.py $$(PATCH_ARGS_$(4)) --spoil --tcl $$(@D)/spoiled/patch.tcl \
	  --report $$(@D)/spoiled/patch.txt 2> $$(@D)/spoiled/error.txt
	grep -q "counterexample, as it should" $$(@D)/spoiled/error.txt
	@echo "functional patch $(4): proved, and the spoiled patch fails its proof"
	cmp -s $$(@D)/patch.tcl.new $$(@D)/patch.tcl && rm $$(@D)/patch.tcl.new || mv $$(@D)/patch.tcl.new $$(@D)/patch.tcl
	touch $$@

$(TOP_VARIANTS)/$(4)/patch.tcl: $(TOP_VARIANTS)/$(4)/patch.done ;

$(TOP_VARIANTS)/$(4)/6_1_fill.odb: $(TOP_VARIANTS)/$(4)/patch.tcl $(STAMPS)/top-eco-patch.sum
	$$(call orfs,adige_top) FLOW_VARIANT=$(4) RUN_SCRIPT=$(ADIGE_ROOT)/flow/adige_top/eco_function.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_START_ODB=../$(3)/6_final.odb ECO_START_SDC=../$(3)/6_1_fill.sdc \
	  ECO_PATCH_TCL=$(TOP_VARIANTS)/$(4)/patch.tcl ECO_PREFIX=$(4) run
	test -s $$@

$(TOP_VARIANTS)/$(4)/6_final.gds: $(TOP_VARIANTS)/$(4)/6_1_fill.odb $(PART_FINAL)/6_final.gds
	$$(call orfs,adige_top) FLOW_VARIANT=$(4) do-6_report do-gds
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc

$(ADIGE_ROOT)/build/signoff/top_rc_$(4)/parasitics/slow_1p08V_125C.spef: $(TOP_VARIANTS)/$(4)/6_final.gds
	cd $(ADIGE_ROOT) && signoff run signoff/adige_top.toml -D variant=$(4) --only parasitics --out build/signoff/top_rc_$(4)
	test -s $$@ && test -s $$(@D)/fast_1p32V_m40C.spef

$(TOP_VARIANTS)/$(5)/6_1_fill.odb: $(ADIGE_ROOT)/build/signoff/top_rc_$(4)/parasitics/slow_1p08V_125C.spef \
                                   $(STAMPS)/top-eco-timing.sum
	$$(call orfs,adige_top) FLOW_VARIANT=$(5) RUN_SCRIPT=$(ADIGE_ROOT)/flow/adige_top/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_START_ODB=../$(4)/6_final.odb ECO_START_SDC=../$(4)/6_1_fill.sdc \
	  ECO_SPEF_DIR=$(ADIGE_ROOT)/build/signoff/top_rc_$(4)/parasitics ECO_NEW_CELLS=$(TOP_VARIANTS)/$(4)/eco_cells.txt \
	  $$(ECO_TIMING_ARGS_$(5)) run
	test -s $$@

$(TOP_VARIANTS)/$(5)/6_final.gds: $(TOP_VARIANTS)/$(5)/6_1_fill.odb $(PART_FINAL)/6_final.gds
	$$(call orfs,adige_top) FLOW_VARIANT=$(5) do-6_report do-gds
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc
endef
# R40's patch stands beside the segment unit's slowest paths, so its timing
# round moves new loads of their nets, and the weak start gates that drive
# their long nets, behind buffers.
ECO_TIMING_ARGS_eco8 = ECO_SPLIT_NEW_LOADS=1 ECO_BUFFER_SLOW_DRIVERS=1
$(eval $(call functional_eco,r18,fixed,eco2,eco3,eco4))
$(eval $(call functional_eco,r39,fixed_r39,eco4,eco5,eco6,--scope u_ingress/))
$(eval $(call functional_eco,r40,fixed_r40,eco6,eco7,eco8,--scope u_segment/ u_seg_lo/ u_seg_hi/ u_ingress/ --gate-places nets --rectify-at earliest --registers-per-chain 2))

# The mends of R50's ECO drop the reset of the register port's command fields
# and of the register file's read data, and the enable of BIST_STATUS, and
# those of R62 and R63 the reset of BIST_STATUS's fail bits. Synthesis names
# a register by its net and cell type, so those registers take their names
# in the start before the patch, which then rewires their reset and data pins
# instead of adding new registers.
STAMP_FILES_top-names = $(ADIGE_ROOT)/scripts/eco/register_names.py

# register_names SYNTHESIS, START, SCOPE[, NETLIST]
define register_names
$(TOP_VARIANTS)/$(1)/1_2_yosys_named.v: $(TOP_VARIANTS)/$(2)/6_final.gds $(TOP_VARIANTS)/$(1)/$(or $(4),1_2_yosys.v) \
                                        $(TOP_VARIANTS)/$(1)/1_synth.odb $(STAMPS)/top-names.sum
	python3 $(ADIGE_ROOT)/scripts/eco/register_names.py --old $(TOP_VARIANTS)/$(2)/6_final.v \
	  --new $(TOP_VARIANTS)/$(1)/$(or $(4),1_2_yosys.v) --liberty $(ECO_LIBS) $(ECO_BLOCK_LIBS) \
	  --scope $(3) --out $$@.new --report $(TOP_VARIANTS)/$(1)/register_names.txt
	mv $$@.new $$@
endef
$(eval $(call register_names,fixed_r50,eco8,u_control/ u_reg_port/ u_reg_file/))
PATCH_NEW_eco9 = $(TOP_VARIANTS)/fixed_r50/1_2_yosys_named.v

$(eval $(call functional_eco,r50,fixed_r50,eco8,eco9,eco10,--scope u_control/ u_reg_port/ u_reg_file/ --gate-places nets --rectify-at earliest))

# R62's ECO holds the register file after rst_n until the port has counted
# four reg_clk edges, with two new reg_clk registers behind the port's core
# reset synchroniser, which the start keeps from release 1.1. R63's clears
# BIST_STATUS's fail bits two cycles after done and changes the TAP's capture.
# Its six clk registers join three chains, two each, but not the longest
# chain (574 flops), so that the lengths stay within 2%.
# With R63's change the sequencer falls below the size whose hierarchy
# synthesis keeps, so its cells come out at the top as u_control.NAME, where
# the start has them in the module u_control. The patch matches registers by
# name, so the sequencer's names are first written as the start's hierarchy
# gives them.
$(TOP_VARIANTS)/fixed_r62/1_2_yosys_control.v: $(TOP_VARIANTS)/fixed_r62/1_synth.odb
	sed -e 's/\\u_control\./\\u_control\//g' $(@D)/1_2_yosys.v > $@.new
	! grep -q 'u_control\.' $@.new
	mv $@.new $@

$(eval $(call register_names,fixed_r62,eco10,u_control/ u_reg_port/ u_reg_file/,1_2_yosys_control.v))
PATCH_NEW_eco11 = $(TOP_VARIANTS)/fixed_r62/1_2_yosys_named.v

$(eval $(call functional_eco,r62,fixed_r62,eco10,eco11,eco12,--scope u_control/ u_reg_port/ u_reg_file/ u_tap/ u_port_core_reset/ --gate-places nets --rectify-at earliest --registers-per-chain 2 --full-chains 'scan_out[15]'))

top-timing: $(TOP_RESULTS)/3_place.odb
	for mode in func bist; do \
	  SIGNOFF_MODE=$$mode TIMING_ODB=$< TIMING_SDC=$(ADIGE_ROOT)/constraints/adige_top.sdc \
	  TIMING_LIBS="$(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(PART_VIEWS)/adige_part_slow.lib" \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -threads 4 $(ADIGE_ROOT)/flow/common/placed_timing.tcl \
	    > $(FLOW_BUILD)/adige_top/timing_$$mode.log || exit 1; \
	  grep -A2 "^mode" $(FLOW_BUILD)/adige_top/timing_$$mode.log; \
	done

top-early: $(TOP_RESULTS)/3_place.odb
	cd $(ADIGE_ROOT) && signoff run signoff/adige_top.toml --early $<

# FLOORPLAN TARGETS
# Each level's placed database against its settings, and the bad case, which
# must fail.
.PHONY: check-floorplan
check-floorplan: $(PART_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	cd $(ADIGE_ROOT) && FLOORPLAN_ODB=$(PART_RESULTS)/3_place.odb FLOORPLAN_SETTINGS=flow/adige_part/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl
	cd $(ADIGE_ROOT) && FLOORPLAN_ODB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_BLOCK_ODB=$(PART_RESULTS)/3_place.odb \
	  FLOORPLAN_SETTINGS=flow/adige_top/config.mk $(OPENROAD) scripts/check_floorplan.tcl
	cd $(ADIGE_ROOT) && ! FLOORPLAN_ODB=$(PART_RESULTS)/3_place.odb FLOORPLAN_SETTINGS=tests/cases/floorplan_bad.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/adige_part/floorplan_bad.log
	@echo "floorplan check: the bad case fails as it should"
