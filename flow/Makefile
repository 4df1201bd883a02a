# Freesia-TM flow stages

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(ROOT)/build/flow
# Pin the thread count so that runs repeat exactly
NUM_CORES = 8
export TMPDIR ?= /tmp

# Run the flow's stages one at a time, even under a parallel make
# Its makefile is not safe under a job server: a floorplan run inside
# make -j3 stopped after its first step with no message.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route final abstract clean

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

# Write the block's LEF abstract and Liberty view
# The flow loads one corner at a time, so each timing view is written in a session of its own.
abstract: final
	$(ORFS) generate_abstract CORNERS=fast
	$(ORFS) generate_abstract CORNERS=slow

clean:
	rm -rf $(WORK)
