# Freesia-TM flow stages

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(ROOT)/build/flow
# Pin the thread count so that runs repeat exactly
# 12 of the machine's 15 cores: detailed routing took 97 minutes on 8 (runs/014).
NUM_CORES = 12
export TMPDIR ?= /tmp

# Run the flow's stages one at a time, even under a parallel make
# Its makefile is not safe under a job server: a floorplan run inside
# make -j3 stopped after its first step with no message.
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

# Repair the routed database in every mode, as a flow variant
# flow/eco.tcl reads the final database of the variant ECO_FROM and sign-off's parasitics of it,
# and writes the filled database of the variant ECO_VARIANT. The flow's finishing steps then write
# its final database and GDS. The top Makefile's final target extracts base and runs this. A
# second round repairs the first's result on its own parasitics:
#   make -f flow/Makefile eco ECO_FROM=eco ECO_VARIANT=eco2 SIGNOFF_PARASITICS=build/signoff/freesia_tm/parasitics
# The hold repair keeps HOLD_SETUP_MARGIN of setup slack: up to runs/024 it timed its new cells
# without wire parasitics, and on runs/018 chains of up to eight delay cells at input ports, each
# with 30 to 58 fF of extracted load, cost the functional setup 1.5 ns that the session had not
# seen. New and edited nets now get the placement estimate (flow/eco.tcl).
ECO_FROM ?= base
ECO_VARIANT ?= eco
SIGNOFF_PARASITICS ?= $(ROOT)/build/signoff/extract/parasitics
ECO_SOURCE ?= $(WORK)/results/ihp-sg13g2/freesia_tm/$(ECO_FROM)/6_final.odb
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/freesia_tm/$(ECO_VARIANT)
ECO_SETTINGS = ECO_SOURCE=$(abspath $(ECO_SOURCE)) \
	ECO_SPEF_SLOW=$(abspath $(SIGNOFF_PARASITICS))/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(abspath $(SIGNOFF_PARASITICS))/fast_1p32V_m40C.spef \
	SETUP_REPAIR_ITERATIONS=80 HOLD_SETUP_MARGIN=0.5
eco:
	test "$(ECO_FROM)" != "$(ECO_VARIANT)"
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_SETTINGS) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# Repair as make eco does, but stop before legalisation, to judge the repair on its own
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
