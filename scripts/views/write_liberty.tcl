# Timing model at one corner

source [file join [file dirname [info script]] load.tcl]

# Constrain without port drivers
puts "write_liberty: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
views_read_parasitics

# Write the model
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name dirc_pid $::env(VIEWS_OUT)
puts "write_liberty: wrote $::env(VIEWS_OUT)"
