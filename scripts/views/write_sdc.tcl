# Standalone SDC of one mode

# Load every corner, so that the register that each budget counts from lies
# nearest the mean clock arrival at all of them.
source [file join [file dirname [info script]] load.tcl]
views_read_parasitics

# Read the mode with the budgets of the built tree
set ::clock_tree_built 1
puts "write_sdc: reading $::env(VIEWS_MODE_SDC)"
read_sdc $::env(VIEWS_MODE_SDC)

# Write it resolved
write_sdc -no_timestamp -digits 6 $::env(VIEWS_OUT)
puts "write_sdc: wrote $::env(VIEWS_OUT)"
