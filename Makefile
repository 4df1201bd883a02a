# Freesia-TM build targets

CONFIG := signoff/freesia_tm.toml
RESULTS := build/flow/results/ihp-sg13g2/freesia_tm/base
SIGNOFF_CORES ?= 8
FLOW := $(MAKE) --no-print-directory -f flow/Makefile
export TMPDIR ?= /tmp

.PHONY: model bench mutants coverage fourstate units synth floorplan place cts route final \
	early check-floorplan ci signoff clean

# Check the buffer protocol models (outside CI, about five minutes)
model:
	bash model/murphi/run.sh

# Run every bench run on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

# Draw mutants and run the bench on each
mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

# Measure line and branch coverage of the bench
coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

# Check that no control output is unknown after reset
fourstate:
	bash tests/fourstate/run.sh build/fourstate

# Run the unit benches
units:
	bash tests/unit/bank/run.sh build/unit/bank
	bash tests/unit/queue_mgr/run.sh build/unit/queue_mgr
	bash tests/unit/tx_lane/run.sh build/unit/tx_lane
	bash tests/unit/control/run.sh build/unit/control
	bash tests/unit/rx_lane/run.sh build/unit/rx_lane

# Flow stages, each saving its database under build/flow
synth floorplan place cts route final:
	$(FLOW) $@

# Judge constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# The checks that CI runs on every landing
ci: bench mutants fourstate early check-floorplan

# Rebuild to GDS and run the whole sign-off
signoff: final fourstate
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/signoff build/flow build/fourstate build/unit build/model
