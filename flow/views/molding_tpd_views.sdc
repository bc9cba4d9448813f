# functional constraints without input drivers
# write_timing_model counts an input's driving cell into every arc from it,
# while the chip times the block with its own drivers. The functional
# constraints are read as they stand, with set_driving_cell skipped, so that
# any other change to them reaches the views.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. molding_tpd.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
