# Port budgets count from the registers' mean clock arrival, which is known
# only once the tree is built, so the SDC is read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(RSS_FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
