# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = adige_top
export DESIGN_NICKNAME = adige_top
# The partition is resolved from its Liberty view, so neither its RTL nor the
# banks' wrapper is read here. The layout up to eco2 is built from the RTL
# of release 1.1, which flow.mk reads out of git into TOP_RTL_ROOT.
TOP_RTL_ROOT ?= $(ADIGE_ROOT)
export VERILOG_FILES = $(filter-out %/adige_sram_1024x64.sv,$(sort $(wildcard $(TOP_RTL_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(TOP_RTL_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(ADIGE_ROOT)/constraints/adige_top.sdc
export ADIGE_MODE = flow
export ADIGE_ROOT
export PLATFORM_TCL = $(ADIGE_ROOT)/flow/common/strict_sdc.tcl

# MACROS
# The partition comes as the abstract of its placed database, one Liberty
# view per corner. The segment macros' views are the kit's own.
SEGMENT = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_VIEWS = $(ADIGE_ROOT)/build/flow/adige_part/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SEGMENT).lef $(PART_VIEWS)/adige_part.lef
PART_GDS = $(ADIGE_ROOT)/build/flow/adige_part/results/ihp-sg13g2/adige_part/eco1/6_final.gds
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SEGMENT).gds $(wildcard $(PART_GDS))
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SEGMENT)_slow_1p08V_125C.lib $(PART_VIEWS)/adige_part_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SEGMENT)_slow_1p08V_125C.lib $(PART_VIEWS)/adige_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SEGMENT)_fast_1p32V_m55C.lib $(PART_VIEWS)/adige_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SEGMENT)_typ_1p20V_25C.lib $(PART_VIEWS)/adige_part_typ.lib

# CORNERS
# The cells' Liberty is the kit's own release (revision 0.1.4), at every
# corner, in place of the platform's older copy.
CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
# Sign-off extracts the slow corner with maximum RC, about 11% above the
# flow's nominal extraction, and read 0.44 ns less setup slack on a
# wire-heavy path of top-3. The repairs aim above both with these margins.
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.08

# SYNTHESIS
# The hierarchy of the larger modules is kept, so that their cells carry the
# module's name and the ingress can be held in the west strip.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# FLOORPLAN
# Height: two partitions of 1028.16 um, the central channel (39.90 um, 95
# Metal3 tracks, so that the upper partitions' pins stay on the 0.42 um grid)
# and 25.20 um between each partition row and the die edge, 2146.62 um. The
# core keeps 562 rows of 3.78 um from 11.34 um up. Width: the west strip
# (150.24 um to the core edge), two partitions of 1609.44 um, the vertical
# channel (30.24 um) and the east strip (904.80 um), 4324.32 um with the core
# margins. Aspect ratio 2.01, 9,282,700 um2.
# The east strip holds the 784.48 um segment macros against its north and
# south edges, 20 um inside the core, with 20 um on the east. The 100.32 um
# left on its west side, beside the far pair, carries the register port and
# the test pins down to the strip's logic.
export DIE_AREA = 0 0 4324.32 2146.62
export CORE_AREA = 10.08 11.34 4314.24 2135.70
export WEST_STRIP = 150.24
export CHANNEL_X = 30.24
export CHANNEL_Y = 39.90
export EDGE_MARGIN = 25.20
export SEGMENT_MARGIN = 20.0
export MACRO_HALO = 10
export INGRESS_COLUMN = 20
export REMOVE_ABC_BUFFERS = 1
export SCAN_EXCLUDED_CLOCKS = tck
export POST_FLOORPLAN_TCL = $(ADIGE_ROOT)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ADIGE_ROOT)/flow/adige_top/macros.tcl
export PDN_TCL = $(ADIGE_ROOT)/flow/adige_top/pdn.tcl
export POST_PDN_TCL = $(ADIGE_ROOT)/flow/adige_top/supply.tcl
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
# clk runs on a trunk of our own (clock_trunk.tcl) with branches to the
# partitions' clock pins, and the tree builder only builds the register trees
# below it. CTS_ARGS replaces the stage's own flags, so the cluster size of 8
# (Liberty's fanout limit) and the buffer distance are repeated here, and the
# trunk adds -clk_nets. Each register tree is then delayed by buffers to
# meet the partitions' insertion delay, at most CLOCK_DELAY_LIMIT of them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 150
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 300
export CLOCK_CHANNEL_BUFFER = sg13g2_buf_8
export CLOCK_DELAY_CELLS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export CLOCK_DELAY_LIMIT = 24
# reg_clk is delayed to the top's clk flops by at most this many trunk
# buffers before its root (after_cts.tcl).
export REG_CLK_TRUNK_LIMIT = 64
export PRE_CTS_TCL = $(ADIGE_ROOT)/flow/adige_top/before_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ADIGE_ROOT)/flow/adige_top/after_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ADIGE_ROOT)/flow/adige_top/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ADIGE_ROOT)/flow/common/after_global_route.tcl
# With the segment macros at the strip's edges the only overflow left is at
# the west mouth of the central channel, which took 21 to 23 rounds to clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
# As on the partition, diodes are added only after detailed routing, in at
# most two rounds.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO ON THE ROUTED TOP (eco.tcl, variant eco)
# The routed base variant and sign-off's parasitics of it are the inputs; the
# margins are small because the parasitics are sign-off's own.
export ECO_START_ODB ?= ../base/6_final.odb
export ECO_START_SDC ?= ../base/6_final.sdc
export ECO_SPEF_DIR ?= $(ADIGE_ROOT)/build/signoff/top_eco_rc/parasitics
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
export ECO_ANTENNA_ROUNDS = 3

# FUNCTIONAL ECO (eco_function.tcl, variant eco3)
# A new net that reaches more than ECO_REPEATER_DISTANCE um across gets
# repeaters in the central channel, about ECO_REPEATER_STEP um apart.
export ECO_REPEATER_DISTANCE = 1000
export ECO_REPEATER_STEP = 700
export ECO_REPEATER_BUFFER = sg13g2_buf_4
# Names of the cells and nets that a functional ECO adds begin with its
# variant, so that a second ECO on the first one's layout adds no name twice.
export ECO_PREFIX ?= eco3
