# Outline and pins of the database

puts "db_facts: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Print the die
set die [$block getDieArea]
puts [format "DIE %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
  [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]

# Print every pin shape of every block terminal
foreach bterm [$block getBTerms] {
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      puts [format "SHAPE %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    }
  }
  if {$shapes == 0} {
    puts "UNPLACED [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  }
}
# Print the cell pins on each signal pin's net, for its antenna areas
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    puts "CONNECTS [$bterm getName] [[$mterm getMaster] getName] [$mterm getName]"
  }
}
puts "db_facts: done"
