# Freesia-TM build targets

CONFIG := signoff/freesia_tm.toml
RESULTS := build/flow/results/ihp-sg13g2/freesia_tm/base
PARASITICS := build/signoff/freesia_tm/parasitics
FINAL := $(RESULTS)/6_final.odb
SIGNOFF_CORES ?= 8
FLOW := $(MAKE) --no-print-directory -f flow/Makefile
export TMPDIR ?= /tmp

.PHONY: model bench mutants coverage fourstate units synth floorplan place cts route final eco eco-view eco-timing \
	early check-floorplan ci power-taps scan-chains scan-sim clock-report hold-share \
	utilisation ir-shift handoff pictures signoff restore-mtimes clean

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

# Date every tracked file by its last commit, so that a fresh checkout keeps the saved stages in build/
restore-mtimes:
	bash scripts/restore_mtimes.sh

# Flow stages, each saving its database under build/flow
synth floorplan place cts route final:
	$(FLOW) $@

# Repair the final database in every mode, as the flow variant eco
# It reads the parasitics that signoff extracted from the final layout, so signoff runs first.
eco: $(FINAL)
	$(FLOW) eco

# Compare the ECO session's timing view with sign-off's, or run its repair alone without routing
eco-view eco-timing:
	$(FLOW) $@

# Build the final database only where it is missing
# The checks on it depend on the file: the flow's finish stage merges the GDS again on every call,
# which would rewrite it under a running sign-off.
$(FINAL):
	$(FLOW) final

# Judge constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# The checks that CI runs on every landing
ci: bench mutants coverage fourstate early check-floorplan

# Print the supply taps of the floorplan for signoff/freesia_tm_common.toml
power-taps: floorplan
	POWER_TAPS_DB=$(RESULTS)/2_floorplan.odb openroad -exit -no_init scripts/power_taps.tcl

# Describe and check the scan chains of the final database
scan-chains: $(FINAL)
	mkdir -p build/scan
	SCAN_ODB=$(RESULTS)/6_final.odb SCAN_DOC=build/scan/chains.rst openroad -exit -no_init scripts/scan_chains.tcl

# Shift a flush and a random pattern through every chain of the final netlist
scan-sim: scan-chains
	bash tests/scan/run.sh $(RESULTS)/6_final.v build/scan/chains.rst build/scan/sim

# Measure skew and insertion per domain and shift group in every mode
# It reads the parasitics that signoff extracted from the final layout, so signoff runs first.
clock-report: $(FINAL)
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF_SLOW=$(PARASITICS)/slow_1p08V_125C.spef \
	CLOCK_SPEF_FAST=$(PARASITICS)/fast_1p32V_m40C.spef openroad -exit -no_init scripts/clock_report.tcl

# Draw the final layout for runs/: units by colour from the database, routing layers from the GDS
pictures: $(FINAL)
	openroad -python -exit scripts/layout_picture.py $(RESULTS)/6_final.odb runs/final.png 1400
	$(PYTHON_EXE) scripts/gds_picture.py $(RESULTS)/6_final.gds runs/routed.png 1400

# Measure the hold-buffer share of cell area in every mode
hold-share: $(FINAL)
	openroad -exit -no_init scripts/hold_share.tcl

# Measure utilisation on the final database
utilisation: $(FINAL)
	openroad -exit -no_init scripts/utilisation.tcl

# Judge power and IR drop for the shift workload
ir-shift: $(FINAL)
	signoff run signoff/freesia_tm_shift.toml --only power,ir --out build/signoff/shift -j $(SIGNOFF_CORES)

# Collect the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: $(FINAL)
	$(FLOW) abstract
	mkdir -p build/handoff
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc build/handoff/
	cp $(RESULTS)/freesia_tm*.lef $(RESULTS)/freesia_tm*.lib build/handoff/
	cp build/signoff/freesia_tm/parasitics/*.spef build/handoff/

# Rebuild to GDS and run the whole sign-off and the project's own checks
# Every step runs even when an earlier one fails, so that one run shows every miss.
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory ir-shift || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory hold-share || status=1; \
	$(MAKE) --no-print-directory utilisation || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/fourstate build/unit build/model build/scan
