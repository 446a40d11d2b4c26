# ==============================================================================
# synth.tcl : yosys synthesis of nsu with clock gating
# ==============================================================================
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Coarse and fine synthesis, flat
# ------------------------------------------------------------------------------
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

# Stop here on a register array that should have been a macro
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# A synchronous reset that wins over the enable is folded into the data and
# the enable, because clockgate takes only registers whose reset waits for the
# enable. The test enable is tied low here, and scan insertion connects it to
# scan_en so that gated registers shift.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_SDFF_PP?_} x \
  -cell {$_SDFFCE_PP?P_} x -cell {$_DFF_PN?_} x -cell {$_DFF_PP?_} x
opt_merge
opt_clean
clockgate -pos $::env(NSU_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(NSU_CLOCK_GATE_MIN_FLOPS)

# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------
# Flops take the name of the register they hold, so that equivalence and the
# scan scripts find them by their RTL name.
splitnets
renames -wire t:*DFF*

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
