source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# arrays to registers, before any optimization
# Yosys keeps unpacked arrays as memories, and its memory optimizations may
# regroup their words, so that a flop named after a word and bit holds another
# element than the RTL's register of that name. Mapping them first keeps the
# RTL's layout, and equivalence with the RTL then matches each register by name.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# generic synthesis, flat
# Yosys folds a register that addresses a constant table into the table's read
# port, which leaves a register after the table under another name. The speed
# grade registers the lane decode's syndrome so that the table starts at a
# register, and keeps it there with SYNTH_NORDFF.
set memory_options {}
if {[info exists ::env(SYNTH_NORDFF)] && $::env(SYNTH_NORDFF)} {
    set memory_options -nordff
}
synth -flatten {*}$memory_options -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print
opt -purge

# registers keep their names
# Each flop is named after the register bit it drives, so that equivalence
# matches the netlist's registers with the RTL's by name.
splitnets
yosys rename -wire t:*DFF*

# flops and latches
set std_lib [lindex $::env(LIB_FILES) 0]
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $std_lib {*}$dont_use
opt
setundef -zero

# logic, mapped for delay
# ABC's area script maps for delay against the clock period; the stock speed
# script gave slower logic on this kit.
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_area.script -liberty $std_lib {*}$dont_use \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# constants
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
set stat_libs {}
foreach lib $::env(LIB_FILES) {
    lappend stat_libs -liberty $lib
}
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
