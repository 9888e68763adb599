# Standalone read of one mode's SDC

source [file join [file dirname [info script]] load.tcl]

# Read the file alone
puts "sdc_check: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "sdc_check: read"

# Look up every pin that the file names
foreach name $::env(VIEWS_PINS) {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "PIN $name missing"
  } elseif {[$pin is_leaf]} {
    puts "PIN $name leaf"
  } else {
    puts "PIN $name hierarchical"
  }
}
puts "sdc_check: done"
