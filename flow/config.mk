# Freesia-TM flow settings

# Design
export DESIGN_NAME = freesia_tm
export DESIGN_NICKNAME = freesia_tm
export PLATFORM = ihp-sg13g2
export FREESIA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FREESIA_FLOW = $(FREESIA_ROOT)/flow

RTL_FILES ?= $(FREESIA_ROOT)/rtl/ftm_pkg.sv $(filter-out %/ftm_pkg.sv,$(wildcard $(FREESIA_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FREESIA_ROOT)/constraints/freesia_tm_flow.sdc

# SRAM views
# The kit's Liberty is taken, because the platform's copies give A_DOUT a max_capacitance of 6.4e-14 pF,
# which stops the resizer (RSZ-0169). The kit states 0.064 pF.
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis
# flow/synth.tcl gives a clock gate to every CLOCK_GATE_MIN_FLOPS or more registers that share an enable.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FREESIA_FLOW)/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The PRE_FLOORPLAN hook sizes the die from the synthesized logic area, this utilisation and the
# growth that scan, the clock trees and repair bring. FLOOR_GROWTH is set so that the routed and
# repaired cells fill 52% of the core.
export FLOOR_UTILISATION = 52
export FLOOR_GROWTH = 1.49
export FLOOR_ASPECT = 3.5
export CORE_MARGIN = 17.5
export FLOOR_LOGIC_BAND = 190
export FLOOR_WEST_REGION = 250
export FLOOR_BANK_CHANNEL = 160
export FLOOR_MACRO_HALO = 20
export PRE_FLOORPLAN_TCL = $(FREESIA_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FREESIA_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(FREESIA_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(FREESIA_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FREESIA_FLOW)/macros.tcl
export TAPCELL_TCL = $(FREESIA_FLOW)/tapcell.tcl
export MACRO_PLACE_HALO = $(FLOOR_MACRO_HALO) $(FLOOR_MACRO_HALO)
export PDN_TCL = $(FREESIA_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FREESIA_FLOW)/post_global_place.tcl
export CHECK_SDC_FILES = $(foreach m,func shift capture,$(FREESIA_ROOT)/constraints/freesia_tm_$(m).sdc)

# Clock tree
# flow/cts.tcl builds every tree before the stock builder runs. The builder is then given only the
# test clock's pin net, which a buffer drives already, so that it adds nothing.
export PRE_CTS_TCL = $(FREESIA_FLOW)/cts.tcl
export CTS_GATE_LOADS = 4
export CTS_GATE_SPAN = 120
export CTS_GATE_LOAD_FF = 28
export CTS_LEAF_LOADS = 8
export CTS_LEAF_SPAN = 80
export CTS_LEVEL_SPANS = 300 900 900
export CTS_TAP_NODES = 400
export CTS_ARM_SPACING = 1200
export CTS_LEAF_CELL = sg13g2_buf_8
export CTS_BRANCH_CELL = sg13g2_buf_16
export CTS_LIFT_NS = 0.1
export CTS_PHASE_LEAD_NS = 0.5
export CTS_ARGS = -clk_nets test_clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FREESIA_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# Repair
# With REPAIR_ALL_MODES = 1 the tree and global-route stages repair in all three modes at once, as
# make eco always does. The test scenes must exist before the wire parasitics are set, so two load
# hooks name the flow's mode and add them.
export REPAIR_ALL_MODES ?= 0
export PLATFORM_TCL = $(FREESIA_FLOW)/functional_mode.tcl
export LAYER_PARASITICS_FILE = $(FREESIA_FLOW)/layer_rc.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# Placement, the tree and global routing repair slew to half the Liberty limit of 2.507 ns. At the
# full limit, runs/028's worst setup path at the slow corner ran through a nor4_1 that placement left
# at 2.3 ns of slew on a long net. The ECO rounds keep their own margins (ECO_SLEW_MARGIN).
export SLEW_MARGIN = 50

# Routing
# The router gets twice its stock 30 congestion iterations, because its overflow still fell only
# slowly after 20.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FREESIA_FLOW)/pre_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
