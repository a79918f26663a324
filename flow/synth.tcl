source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# LIBRARY SUBSET
foreach pattern $::env(PSF_SYNTH_DONT_USE) {
  lappend lib_dont_use_args -dont_use $pattern
}
set abc_args [list -script $abc_script {*}$lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]

# READ
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# CLOCK CELLS
# The RTL clock gate is a latch model for simulation. Each instance becomes a kit cell under
# the instance's own name, so that the constraints and the scan scripts can find its pins
# after flattening.
techmap -map $::env(PSF_CELL_MAP) t:psf_clock_gate
hierarchy -top $::env(DESIGN_NAME)
select -assert-none t:psf_clock_gate

# COARSE
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
select -assert-none t:\$dlatch t:\$_DLATCH_*

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Flops are named after the register bit they hold, which keeps equivalence points readable.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# CHECKS AND REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
select -assert-none t:*DLL* t:*DHL*

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
