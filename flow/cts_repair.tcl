# Timing repair after the clock tree

# Read the constraints again on the built tree, because the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(DIRC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
