# Synthesis with clock gating

# Read the design and libraries
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep equal flip-flops apart
# opt_merge joins flip-flops of the same next state, clock and reset whatever their names, and the
# check against the RTL then finds no partner for the one that went, so they are kept until mapping
# ends. The initialisation pass's per-bank request words may still merge, because keeping them would
# take the logic past the size limit.
setattr -set keep_apart 1 {t:$aldff} {t:$dff} %u {a:keep} %d {ftm_init*/c:$driver$request*} %d
setattr -set keep 1 {a:keep_apart}

# Run the coarse and fine passes flat
# Flattened names join the instance path with a period, as the constraints expect.
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate the clocks of enabled registers
# Each set of at least eight flops that share a clock and an enable gets one sg13g2_slgcp_1 in place
# of their enable multiplexers. Its test enable SCE is tied low here and joined to scan_en by the scan script.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Release the flip-flops kept apart
# The clean-up after ABC then removes those that nothing reads.
setattr -unset keep {a:keep_apart}
setattr -unset keep_apart {a:keep_apart}

# Map the logic
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
