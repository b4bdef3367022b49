# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = adige_top
export DESIGN_NICKNAME = adige_top
# The partition is resolved from its Liberty view, so neither its RTL nor the
# banks' wrapper is read here.
export VERILOG_FILES = $(filter-out %/adige_sram_1024x64.sv,$(sort $(wildcard $(ADIGE_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(ADIGE_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(ADIGE_ROOT)/constraints/adige_top.sdc
export ADIGE_MODE = flow
export ADIGE_ROOT
export PLATFORM_TCL = $(ADIGE_ROOT)/flow/common/strict_sdc.tcl

# MACROS
# The partition comes as the abstract of its placed database, one Liberty
# view per corner. The segment macros' Liberty comes from the copies that
# flow.mk makes, with the A_DOUT capacitance limit mended.
SEGMENT = RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LIBS = $(ADIGE_ROOT)/build/flow/lib
PART_VIEWS = $(ADIGE_ROOT)/build/flow/adige_part/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SEGMENT).lef $(PART_VIEWS)/adige_part.lef
PART_GDS = $(ADIGE_ROOT)/build/flow/adige_part/results/ihp-sg13g2/adige_part/base/6_final.gds
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SEGMENT).gds $(wildcard $(PART_GDS))
export ADDITIONAL_LIBS = $(MACRO_LIBS)/$(SEGMENT)_slow_1p08V_125C.lib $(PART_VIEWS)/adige_part_slow.lib
export ADDITIONAL_SLOW_LIBS = $(MACRO_LIBS)/$(SEGMENT)_slow_1p08V_125C.lib $(PART_VIEWS)/adige_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(MACRO_LIBS)/$(SEGMENT)_fast_1p32V_m55C.lib $(PART_VIEWS)/adige_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(MACRO_LIBS)/$(SEGMENT)_typ_1p20V_25C.lib $(PART_VIEWS)/adige_part_typ.lib

# CORNERS
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.03

# SYNTHESIS
# The hierarchy of the larger modules is kept, so that their cells carry the
# module's name and the ingress can be held in the west strip.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# FLOORPLAN
# Height: two partitions of 1005.48 um, the central channel (40 um) and
# 25.20 um between each partition row and the die edge, 2101.36 um. Width:
# the west strip (150.24 um to the core edge), two partitions of 1609.44 um,
# the vertical channel (30.24 um) and the east strip (824.64 um, the 784.48 um
# segment macros and 20 um each side), 4244.16 um with the core margins.
# Aspect ratio 2.02.
export DIE_AREA = 0 0 4244.16 2101.36
export CORE_AREA = 10.08 11.34 4234.08 2086.56
export WEST_STRIP = 150.24
export CHANNEL_X = 30.24
export CHANNEL_Y = 40.00
export EDGE_MARGIN = 25.20
export SEGMENT_GAP = 120.0
export MACRO_HALO = 10
export REMOVE_ABC_BUFFERS = 1
export SCAN_EXCLUDED_CLOCKS = tck
export POST_FLOORPLAN_TCL = $(ADIGE_ROOT)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ADIGE_ROOT)/flow/adige_top/macros.tcl
export PDN_TCL = $(ADIGE_ROOT)/flow/adige_top/pdn.tcl
export POST_PDN_TCL = $(ADIGE_ROOT)/flow/adige_top/taps.tcl
export MAKE_TRACKS = $(ADIGE_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(ADIGE_ROOT)/flow/common/fastroute.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(ADIGE_ROOT)/flow/adige_top/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.50
# Timing-driven global placement stops with RSZ-2008 (wire step options
# empty) on nets into the ingress region, so the top is placed without it.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(ADIGE_ROOT)/flow/adige_top/after_global_place.tcl
# Repair buffers the long nets along straight lines over the partitions, and
# the legaliser must carry them out to the channels and strips.
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 600}
export PRE_DETAIL_PLACE_TCL = $(ADIGE_ROOT)/flow/adige_top/ingress_repair.tcl
export POST_DETAIL_PLACE_TCL = $(ADIGE_ROOT)/flow/common/after_detail_place.tcl

# CLOCK TREE
# The partitions' clock pins are macro sinks with the insertion delay of
# their views (max_clock_tree_path). Balanced against it, the tree builder
# strung about 400 delay buffers and left 7.75 ns of setup skew, so the
# insertion delay is left out (3.8 ns of skew, partly repaired). CTS_ARGS
# replaces the stage's own flags, so the cluster size and buffer distance are
# repeated. Buffers every 300 um keep the register tree, which spans the die,
# to 11 or 12 levels (21 or 22 at 100 um).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 300 -no_insertion_delay
export PRE_CTS_TCL = $(ADIGE_ROOT)/flow/adige_top/before_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ADIGE_ROOT)/flow/common/after_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ADIGE_ROOT)/flow/adige_top/before_global_route.tcl
# The top's rounds take about a minute each, and 50 of them left its
# overflow over the segment macros unchanged, so it gets ten.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 10 -verbose
# As on the partition, diodes are added only after detailed routing, in at
# most two rounds.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
