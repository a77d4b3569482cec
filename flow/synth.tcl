source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, every module kept
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete {t:$print}
opt -purge

# flop names follow their registers, for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# flops and logic
# LVT maps everything; SLVT comes only from repair's threshold swaps, which
# keeps its share low.
set synth_dont_use [concat $lib_dont_use_args -dont_use *_ASAP7_75t_SL]
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$synth_dont_use
opt
setundef -zero
abc {*}$abc_args -dont_use *_ASAP7_75t_SL

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
