# Deliberate test bug: turns one table SRAM away from its channel

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set turned 0
foreach inst [$block getInsts] {
  if {[string match "u_table1*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    incr turned
  }
}
if {$turned != 1} {
  puts "rotate_macro: expected one SRAM under u_table1, found $turned"
  exit 1
}
puts "rotate_macro: turned one SRAM, writing $::env(BAD_ODB)"
write_db $::env(BAD_ODB)
