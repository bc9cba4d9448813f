# Engineering changes on the routed database, ahead of the final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# nets that shadow a port
# A net that keeps a port's name after the port moved to another net is written
# as the same Verilog wire as the port, with two drivers. The clock-tree stage
# renames the nets it leaves behind, and this step catches any other.
set renamed 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && [$port getNet] ne $net} {
        set new_name [string map {[ _ ] {}} $name]_core
        $net rename $new_name
        utl::info FLW 970 "eco: net $name renamed $new_name"
        incr renamed
    }
}
utl::info FLW 971 "eco: $renamed nets renamed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
