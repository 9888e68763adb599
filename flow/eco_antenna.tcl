# Antenna rounds on the timing ECO's routed database
#
# Runs the antenna rounds that the ECO itself now runs (flow/antenna_rounds.tcl)
# on a database that the ECO wrote with one round only: run 006 kept three
# antenna violations. Reads and writes 6_1_fill.odb of the ECO run, whose
# final report and GDS steps then run again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

remove_fillers
source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
antenna_rounds 3 $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
