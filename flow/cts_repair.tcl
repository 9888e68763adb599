# Timing repair after the clock tree

# Read the constraints again on the built tree, because the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(DIRC_SDC_FILE)

# Drop setup checks from the test controls and reset pins in the flow's own
# mode. With scan_en and test_mode free they would be timed at 120 MHz into
# every scan enable and, through the reset bypass, every asynchronous reset.
# Sign-off times them in mode shift at 25 MHz and by case analysis in mode
# func; hold stays checked here, so shift paths still get hold repair.
set_false_path -setup -from [get_ports {scan_en test_mode core_rst_n cfg_rst_n}]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
