# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = adige_part
export DESIGN_NICKNAME = adige_part
export VERILOG_FILES = $(sort $(wildcard $(ADIGE_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ADIGE_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(ADIGE_ROOT)/constraints/adige_part.sdc
export ADIGE_MODE = flow
export ADIGE_ROOT
export PLATFORM_TCL = $(ADIGE_ROOT)/flow/common/strict_sdc.tcl

# MACROS
# The banks' views are the kit's own.
BANK = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(BANK).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(BANK).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(BANK)_typ_1p20V_25C.lib

# CORNERS
# Synthesis maps against the slow corner, where the design is signed off for setup.
# The cells' Liberty is the kit's own release (revision 0.1.4), at every
# corner, in place of the platform's older copy.
CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.08
# Sign-off's slow corner reads maximum RC, and the kit's cell Liberty 0.1.4
# is slower than the platform's copy. Setup is repaired to 0.15 ns, since the
# data-flow floorplan left +0.03 ns at global route (fp-5).
export SETUP_SLACK_MARGIN = 0.15

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# FLOORPLAN
# Core width: two banks of 784.48 um with a 20 um gap, on the 0.48 um site
# grid (1589.28 um). Core height: 266 rows (1005.48 um), for the locked die
# area of at most 1,660,000 um2 (52% utilisation within two points). The
# strip between the bank rows is then 332.56 um high. The die height stays on
# the top's 0.42 um pin grid.
export DIE_AREA = 0 0 1609.44 1028.16
export CORE_AREA = 10.08 11.34 1599.36 1016.82
export BANK_HALO = 10
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(ADIGE_ROOT)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ADIGE_ROOT)/flow/adige_part/macros.tcl
export POST_MACRO_PLACE_TCL = $(ADIGE_ROOT)/flow/adige_part/capture_flops.tcl
export PDN_TCL = $(ADIGE_ROOT)/flow/adige_part/pdn.tcl
export POST_PDN_TCL = $(ADIGE_ROOT)/flow/common/after_pdn.tcl
export MAKE_TRACKS = $(ADIGE_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(ADIGE_ROOT)/flow/common/fastroute.tcl

# PLACEMENT
# Global placement draws the window and the rank matrices to registers fixed
# around the centre of the banks' data pins (anchors.tcl). They are released
# again before legalisation.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ADIGE_ROOT)/flow/adige_part/anchors.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ADIGE_ROOT)/flow/adige_part/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(ADIGE_ROOT)/flow/adige_part/pins.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(ADIGE_ROOT)/flow/adige_part/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ADIGE_ROOT)/flow/common/after_detail_place.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock too, so the leaves take at
# most eight sinks. Timing is repaired in POST_CTS_TCL, once the port delays
# follow the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ADIGE_ROOT)/flow/common/after_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ADIGE_ROOT)/flow/common/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(ADIGE_ROOT)/flow/common/after_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISHING
# Decap cells break M1.b in the kit's deck, so only plain fill is placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
