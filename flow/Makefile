# Freesia-TM flow stages

# Locate the flow and the work folder
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(ROOT)/build/flow

# Pin the thread count
# Results repeat exactly only on the same thread count. Twelve cores are taken because detailed
# routing is slow on fewer.
NUM_CORES = 12

# Default the temporary folder
export TMPDIR ?= /tmp

# Run the flow's stages one at a time
# The flow's makefile is not safe under a job server, so it runs with -j1 even under a parallel make.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route final eco eco-timing eco-view clean

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Choose the databases of the repair
# flow/eco.tcl repairs the final database of the variant ECO_FROM on sign-off's parasitics of it and
# writes the variant ECO_VARIANT. make final runs five rounds (the top Makefile), from base to eco1
# on the extraction of base and on through eco2, eco3 and eco4 to eco, each on the extraction of
# the round before.
ECO_FROM ?= base
ECO_VARIANT ?= eco
SIGNOFF_PARASITICS ?= $(ROOT)/build/signoff/extract/parasitics
ECO_SOURCE ?= $(WORK)/results/ihp-sg13g2/freesia_tm/$(ECO_FROM)/6_final.odb
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/freesia_tm/$(ECO_VARIANT)

# Set the repair's parasitics and limits
# The hold repair keeps HOLD_SETUP_MARGIN of setup slack for the load that extraction will add.
# ECO_ESTIMATE=1 gives the nets that the repair makes or edits the placement estimate and buffers
# the slew and capacitance misses that repair_design leaves (flow/eco_electrical.tcl, runs/025);
# ECO_ESTIMATE=0 is runs/024's recipe, in which new nets have no parasitics. ECO_CAP_MARGIN is
# repair_design's capacitance margin in percent: a new net's placement estimate fell short of its
# routed load (runs/025: two repair buffers at 317 and 329 fF against 300 on the extraction).
# SETUP_REPAIR_TNS is the share of failing endpoints that the setup repair works on: past
# SETUP_REPAIR_ITERATIONS moves it still makes one move at each further endpoint (runs/025: 522
# moves in about 90 minutes at 100%).
ECO_ESTIMATE ?= 1
ECO_CAP_MARGIN ?= 15
SETUP_REPAIR_ITERATIONS ?= 80
SETUP_REPAIR_TNS ?= 0
# HOLD_KEEP_INPUTS=1 keeps the input ports' nets out of the hold repair (flow/repair_modes.tcl).
HOLD_KEEP_INPUTS ?= 1
# ECO_WIRE_RC=1 gives the rounds the signal wire capacitance fitted to sign-off's extraction
# (flow/eco_wire_rc.tcl); ECO_WIRE_RC=0 keeps the platform's.
ECO_WIRE_RC ?= 1
# SETUP_SKIP_BUFFER_REMOVAL=1 keeps the setup repair from removing buffers (flow/repair_modes.tcl).
SETUP_SKIP_BUFFER_REMOVAL ?= 1
CLOCK_ECO_GATE_SLEW ?= 0.23
CLOCK_ECO_GATE_CELL ?= sg13g2_buf_4
# CLOCK_ECO_REMOVE names clock cells (glob patterns) that the round takes out first, and
# CLOCK_ECO_FABRIC_REDO=1 takes out the earlier rounds' fabric delay to pad the fabric again
# (flow/clock_eco_remove.tcl);
# CLOCK_ECO_BALANCE=0 skips the balance of taps and clusters, and CLOCK_ECO_WIRE_SLEW, where set,
# repeats the clock wires whose loads see more slew than that (flow/clock_eco.tcl).
CLOCK_ECO_REMOVE ?=
CLOCK_ECO_FABRIC_REDO ?= 0
CLOCK_ECO_BALANCE ?= 1
CLOCK_ECO_WIRE_SLEW ?=
CLOCK_ECO_WIRE_SPACING ?= 400
# CLOCK_ECO_PHASE=1 pads the test clock's own registers, the phase counter, to the core's mean under
# the test clock (flow/clock_eco.tcl).
CLOCK_ECO_PHASE ?= 0
# ECO_REFRESH=1 reads the extraction again after each repair command (flow/eco_refresh.tcl).
# ECO_SETUP_SLEW, where set, buffers the drivers of failing setup paths above that slew, and
# ECO_HOLD_TRIM=1 makes the hold cells on failing setup paths faster where hold allows
# (flow/eco_mends.tcl). With ECO_REFRESH=1, ECO_SETUP_PASSES bounds the setup repair's passes, each
# judged on the extraction read again (flow/repair_modes.tcl).
ECO_REFRESH ?= 0
ECO_SETUP_PASSES ?= 1
ECO_SETUP_SLEW ?=
ECO_HOLD_TRIM ?= 0
ECO_SETTINGS = ECO_SOURCE=$(abspath $(ECO_SOURCE)) \
	ECO_SPEF_SLOW=$(abspath $(SIGNOFF_PARASITICS))/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(abspath $(SIGNOFF_PARASITICS))/fast_1p32V_m40C.spef \
	ECO_ESTIMATE=$(ECO_ESTIMATE) CAP_MARGIN=$(ECO_CAP_MARGIN) \
	SETUP_REPAIR_ITERATIONS=$(SETUP_REPAIR_ITERATIONS) SETUP_REPAIR_TNS=$(SETUP_REPAIR_TNS) \
	CLOCK_ECO_GATE_SLEW=$(CLOCK_ECO_GATE_SLEW) CLOCK_ECO_GATE_CELL=$(CLOCK_ECO_GATE_CELL) \
	CLOCK_ECO_REMOVE="$(CLOCK_ECO_REMOVE)" CLOCK_ECO_FABRIC_REDO=$(CLOCK_ECO_FABRIC_REDO) CLOCK_ECO_BALANCE=$(CLOCK_ECO_BALANCE) \
	CLOCK_ECO_WIRE_SLEW=$(CLOCK_ECO_WIRE_SLEW) CLOCK_ECO_WIRE_SPACING=$(CLOCK_ECO_WIRE_SPACING) \
	CLOCK_ECO_PHASE=$(CLOCK_ECO_PHASE) \
	ECO_REFRESH=$(ECO_REFRESH) ECO_SETUP_SLEW=$(ECO_SETUP_SLEW) ECO_HOLD_TRIM=$(ECO_HOLD_TRIM) \
	ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) \
	HOLD_KEEP_INPUTS=$(HOLD_KEEP_INPUTS) \
	ECO_WIRE_RC=$(ECO_WIRE_RC) \
	SETUP_SKIP_BUFFER_REMOVAL=$(SETUP_SKIP_BUFFER_REMOVAL) \
	HOLD_SETUP_MARGIN=0.5

# Repair the routed database
# The repair runs in every mode as a flow variant, whose finishing steps then write its final
# database and GDS.
eco:
	test "$(ECO_FROM)" != "$(ECO_VARIANT)"
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_SETTINGS) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# Repair without legalising
# The repair runs as in make eco but stops before legalisation, so that it can be judged on its own.
eco-timing:
	ECO_TIMING_ONLY=1 $(ECO_SETTINGS) \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_timing run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_timing

# Compare the repair session's timing with sign-off's
# The session loads the database of ECO_FROM as make eco does and stops before the repair.
# SIGNOFF_TIMING holds sign-off's timing of that database on SIGNOFF_PARASITICS.
SIGNOFF_TIMING ?= $(dir $(abspath $(SIGNOFF_PARASITICS)))timing
VIEW_LOGS = $(WORK)/logs/ihp-sg13g2/freesia_tm/$(ECO_FROM)_view
eco-view:
	$(ECO_SETTINGS) ECO_VIEW_SIGNOFF=$(abspath $(SIGNOFF_TIMING)) ECO_VIEW_SLACKS=$(VIEW_LOGS)/slacks.tsv \
	$(ORFS) FLOW_VARIANT=$(ECO_FROM)_view run RUN_SCRIPT=$(ROOT)/scripts/compare_views.tcl RUN_LOG_NAME_STEM=compare_views

clean:
	rm -rf $(WORK)
