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

.PHONY: synth floorplan place cts route final clean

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

clean:
	rm -rf $(WORK)
