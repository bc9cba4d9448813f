# The eight SRAMs are removed, which takes about 13 points off the utilization.
read_db $::env(REMOVE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
write_db $::env(REMOVE_OUT_ODB)
