# Freesia-TM build targets

CONFIG := signoff/freesia_tm.toml
BASE := build/flow/results/ihp-sg13g2/freesia_tm/base
ROUND1 := build/flow/results/ihp-sg13g2/freesia_tm/eco1
ROUND2 := build/flow/results/ihp-sg13g2/freesia_tm/eco2
ROUND3 := build/flow/results/ihp-sg13g2/freesia_tm/eco3
ROUND4 := build/flow/results/ihp-sg13g2/freesia_tm/eco4
RESULTS := build/flow/results/ihp-sg13g2/freesia_tm/eco
EXTRACTED := build/signoff/extract/parasitics
EXTRACTED1 := build/signoff/extract-eco1/parasitics
EXTRACTED2 := build/signoff/extract-eco2/parasitics
EXTRACTED3 := build/signoff/extract-eco3/parasitics
EXTRACTED4 := build/signoff/extract-eco4/parasitics
PARASITICS := build/signoff/freesia_tm/parasitics
FINAL := $(RESULTS)/6_final.odb
SIGNOFF_CORES ?= 8
FLOW := $(MAKE) --no-print-directory -f flow/Makefile
export TMPDIR ?= /tmp

.PHONY: model bench classes mutants coverage fourstate units rates synth floorplan place cts route final eco eco-view eco-timing \
	early check-floorplan ci power-taps scan-chains scan-sim clock-report hold-share hold-share-cases \
	utilisation ir-shift handoff pictures signoff restore-mtimes clean

# Check the buffer protocol models (outside CI, about five minutes)
model:
	bash model/murphi/run.sh

# Run every bench run on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

# Run every bench run with eight classes per direction (about two minutes)
classes:
	bash tests/classes/run.sh 8 build/classes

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

# Measure the receive input rate and the enqueue delays on the whole design (about a minute)
rates:
	bash tests/rates/run.sh build/rates

# Date every tracked file by its last commit, so that a fresh checkout keeps the saved stages in build/
restore-mtimes:
	bash scripts/restore_mtimes.sh

# Flow stages, each saving its database under build/flow
synth floorplan place cts route:
	$(FLOW) $@

# Build the layout of record
# The flow routes the variant base, signoff extracts its parasitics with the kit's rules, and
# flow/eco.tcl repairs it in every mode on them as the variant eco1. signoff extracts eco1 in turn,
# and each further round repairs the last on its own extraction: eco2, eco3, eco4, and last eco,
# which sign-off judges.
final eco: $(FINAL)

# Compare the ECO session's timing view with sign-off's, or run its repair alone without routing
# Both read the variant base and the extraction of make final unless told otherwise.
eco-view eco-timing:
	$(FLOW) $@

# Build each database only where it is missing
# The checks on them depend on the files: the flow's finish stage merges the GDS again on every
# call, which would rewrite it under a running sign-off.
$(BASE)/6_final.odb:
	$(FLOW) final

$(EXTRACTED)/slow_1p08V_125C.spef: $(BASE)/6_final.odb
	signoff run $(CONFIG) -D variant=base --only parasitics --out build/signoff/extract -j $(SIGNOFF_CORES)
	test -f $@

# The first round works on the worst endpoint. The second works on every failing endpoint, which
# took about 90 minutes of repair in runs/025 and left 13 endpoints in the session, where the worst
# tenth left 152 (runs/026). It gives its electrical repair a 25% capacitance margin: two buffers of
# runs/026's second round routed to 309.6 and 301.9 fF against 300, over the 255 fF that a 15%
# margin allowed their estimate, so the estimate fell short of the routed load by 17% or more.
$(ROUND1)/6_final.odb: $(EXTRACTED)/slow_1p08V_125C.spef
	$(FLOW) eco ECO_FROM=base ECO_VARIANT=eco1 SIGNOFF_PARASITICS=$(abspath $(EXTRACTED))

$(EXTRACTED1)/slow_1p08V_125C.spef: $(ROUND1)/6_final.odb
	signoff run $(CONFIG) -D variant=eco1 --only parasitics --out build/signoff/extract-eco1 -j $(SIGNOFF_CORES)
	test -f $@

$(ROUND2)/6_final.odb: $(EXTRACTED1)/slow_1p08V_125C.spef
	$(FLOW) eco ECO_FROM=eco1 ECO_VARIANT=eco2 SIGNOFF_PARASITICS=$(abspath $(EXTRACTED1)) \
		SETUP_REPAIR_TNS=100 ECO_CAP_MARGIN=25

$(EXTRACTED2)/slow_1p08V_125C.spef: $(ROUND2)/6_final.odb
	signoff run $(CONFIG) -D variant=eco2 --only parasitics --out build/signoff/extract-eco2 -j $(SIGNOFF_CORES)
	test -f $@

# The third round mends what the second left (runs/030). It takes out the second round's tap delay
# cells, whose balance by tap means raised clk group 1's latest register from 3.360 to 3.592 ns and
# delayed bank 4's data SRAM clock, and balances no taps again; it repeats the test clock's trunk
# where the router took it round the SRAM rows and pads the fabric again to match; it reads the
# extraction again after each repair command; and it buffers the slow drivers of the failing setup
# paths and makes the hold cells on them faster where hold allows.
$(ROUND3)/6_final.odb: $(EXTRACTED2)/slow_1p08V_125C.spef
	$(FLOW) eco ECO_FROM=eco2 ECO_VARIANT=eco3 SIGNOFF_PARASITICS=$(abspath $(EXTRACTED2)) \
		SETUP_REPAIR_TNS=100 ECO_CAP_MARGIN=25 CLOCK_ECO_REMOVE='clock_eco_tap*_delay64*' CLOCK_ECO_FABRIC_REDO=1 CLOCK_ECO_BALANCE=0 \
		CLOCK_ECO_WIRE_SLEW=0.5 ECO_REFRESH=1 ECO_SETUP_SLEW=0.6 ECO_HOLD_TRIM=1

$(EXTRACTED3)/slow_1p08V_125C.spef: $(ROUND3)/6_final.odb
	signoff run $(CONFIG) -D variant=eco3 --only parasitics --out build/signoff/extract-eco3 -j $(SIGNOFF_CORES)
	test -f $@

# The fourth round mends what the third left (runs/031). The third round's two repeaters on the test
# clock's last trunk wire, 345 um apart on a straight route, cost a buffer stage each: they go, and
# the wire runs about 1.2 mm from the last trunk repeater to the core mux. The fabric is padded again
# to the core's mean under the test clock, and so are the phase counter's registers, which the test
# clock clocked 1 ns ahead of the core. The setup repair runs again where the extraction read again
# shows a miss.
$(ROUND4)/6_final.odb: $(EXTRACTED3)/slow_1p08V_125C.spef
	$(FLOW) eco ECO_FROM=eco3 ECO_VARIANT=eco4 SIGNOFF_PARASITICS=$(abspath $(EXTRACTED3)) \
		SETUP_REPAIR_TNS=100 ECO_CAP_MARGIN=25 CLOCK_ECO_REMOVE='clock_eco_repeat0_*' CLOCK_ECO_FABRIC_REDO=1 CLOCK_ECO_BALANCE=0 \
		CLOCK_ECO_PHASE=1 ECO_REFRESH=1 ECO_SETUP_PASSES=3 ECO_SETUP_SLEW=0.6 ECO_HOLD_TRIM=1

$(EXTRACTED4)/slow_1p08V_125C.spef: $(ROUND4)/6_final.odb
	signoff run $(CONFIG) -D variant=eco4 --only parasitics --out build/signoff/extract-eco4 -j $(SIGNOFF_CORES)
	test -f $@

# The fifth round mends what the fourth left (runs/031). The fourth round's session put the core's
# latest register 0.34 ns earlier under the test clock than the extraction of its result did, and
# padded the fabric to that, so that shift group 0 spread 0.632 ns. With the trunk as routed, the
# fabric's fourth-round delay goes, the fabric is padded again to the core's mean under the test
# clock on the extraction, and the phase counter brought to that mean as well.
$(FINAL): $(EXTRACTED4)/slow_1p08V_125C.spef
	$(FLOW) eco ECO_FROM=eco4 ECO_VARIANT=eco SIGNOFF_PARASITICS=$(abspath $(EXTRACTED4)) \
		SETUP_REPAIR_TNS=100 ECO_CAP_MARGIN=25 CLOCK_ECO_FABRIC_REDO=1 CLOCK_ECO_BALANCE=0 \
		CLOCK_ECO_PHASE=1 ECO_REFRESH=1 ECO_SETUP_PASSES=3 ECO_SETUP_SLEW=0.6 ECO_HOLD_TRIM=1

# Judge constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(BASE)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# The checks that CI runs on every landing
ci: bench classes mutants coverage fourstate early check-floorplan hold-share-cases

# Print the supply taps of the floorplan for signoff/freesia_tm_common.toml
power-taps: floorplan
	POWER_TAPS_DB=$(BASE)/2_floorplan.odb openroad -exit -no_init scripts/power_taps.tcl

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
# The IR map reads the supply pins' voltages of the last signoff run on that database.
pictures: $(FINAL)
	openroad -python -exit scripts/layout_picture.py $(RESULTS)/6_final.odb runs/final.png 1400
	$(PYTHON_EXE) scripts/gds_picture.py $(RESULTS)/6_final.gds runs/routed.png 1400
	openroad -python -exit scripts/clock_picture.py $(RESULTS)/6_final.odb runs/clock_tree.png 1400
	openroad -python -exit scripts/ir_picture.py $(RESULTS)/6_final.odb $(dir $(PARASITICS))ir \
		signoff/freesia_tm_common.toml runs/ir.png 1000

# Measure the hold-buffer share of cell area in every mode
hold-share: $(FINAL)
	openroad -exit -no_init scripts/hold_share.tcl

# Show the hold-share check failing on small databases over its bar
# The cases need no layout. Each must give the verdict that tests/cases/hold/run.sh names.
hold-share-cases:
	bash tests/cases/hold/run.sh build/cases/hold

# Measure utilisation on the final database
utilisation: $(FINAL)
	openroad -exit -no_init scripts/utilisation.tcl

# Judge power and IR drop for the shift workload
ir-shift: $(FINAL)
	signoff run signoff/freesia_tm_shift.toml --only power,ir --out build/signoff/shift -j $(SIGNOFF_CORES)

# Build the hand-off views of the layout of record into build/handoff and read each back
# HANDOFF_VARIANT names the flow variant, and HANDOFF_PARASITICS sign-off's extraction of it; both
# are those of the layout of record unless set. The extraction runs here in a folder of its own,
# because sign-off's rebuilt check compares the committed views with these, so they come first.
# Each Liberty view is written in an OpenROAD session of its own, one corner loaded.
HANDOFF_VARIANT ?= $(notdir $(RESULTS))
HANDOFF_PARASITICS ?= build/signoff/views/parasitics
HANDOFF_RESULTS = build/flow/results/ihp-sg13g2/freesia_tm/$(HANDOFF_VARIANT)
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF = build/handoff
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 4
build/signoff/views/parasitics/slow_1p08V_125C.spef: $(FINAL)
	signoff run $(CONFIG) --only parasitics --out build/signoff/views -j $(SIGNOFF_CORES)
	test -f $@

handoff: $(HANDOFF)/views.done

$(HANDOFF)/views.done: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_PARASITICS)/slow_1p08V_125C.spef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/freesia_tm.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/freesia_tm.v
	HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/freesia_tm.pg.v \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl
	POWER_TAPS_DB=$(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_OPENROAD) scripts/power_taps.tcl > $(HANDOFF)/power_taps.toml
	HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_TAPS=$(HANDOFF)/power_taps.toml HANDOFF_LEF=$(HANDOFF)/freesia_tm.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$$corner.spef \
	    HANDOFF_LIBERTY=$(HANDOFF)/freesia_tm_$$corner.lib $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl || exit 1; \
	  cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF)/freesia_tm_$$corner.spef || exit 1; \
	done
	cp constraints/integration/freesia_tm_*.sdc $(HANDOFF)/
	HANDOFF_LEF=$(HANDOFF)/freesia_tm.lef HANDOFF_NETLIST=$(HANDOFF)/freesia_tm.v HANDOFF_TAPS=$(HANDOFF)/power_taps.toml \
	  $(HANDOFF_OPENROAD) scripts/handoff_check_lef.tcl
	$(PYTHON_EXE) scripts/handoff_check_gds.py $(HANDOFF)/freesia_tm.gds $(HANDOFF)/freesia_tm.lef
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_LIBERTY=$(HANDOFF)/freesia_tm_$$corner.lib HANDOFF_SDC=$(HANDOFF)/freesia_tm_func.sdc \
	    sta -no_splash -exit scripts/handoff_check_liberty.tcl || exit 1; \
	done
	for mode in shift capture; do \
	  HANDOFF_CORNER=slow_1p08V_125C HANDOFF_LIBERTY=$(HANDOFF)/freesia_tm_slow_1p08V_125C.lib \
	    HANDOFF_SDC=$(HANDOFF)/freesia_tm_$$mode.sdc sta -no_splash -exit scripts/handoff_check_liberty.tcl || exit 1; \
	done
	ls -l $(HANDOFF)
	touch $@

# Rebuild the layout of record and its hand-off views, and run the whole sign-off and the project's own checks
# Every step runs even when an earlier one fails, so that one run shows every miss. The views are
# built only when the layout or its extraction is newer. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory ir-shift || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory hold-share || status=1; \
	$(MAKE) --no-print-directory utilisation || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/fourstate build/unit build/rates build/model build/scan
