# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built. The constraints are therefore read again with
# ::clock_tree_built set, and timing is repaired after that, not by the stock step.
set ::clock_tree_built 1
source $::env(MOLDING_TPD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
