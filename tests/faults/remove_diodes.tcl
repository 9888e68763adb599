# Damaged copy of a placed database for the SRAM diode check: the diodes on
# the net of the first SRAM input that has one are taken out.
#
# Environment: GOOD_ODB, BAD_ODB.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set diode [$other getInst]
      if {[[$diode getMaster] getType] eq "CORE_ANTENNACELL"} {
        puts "remove_diodes: [$diode getName] on [$net getName] at [$inst getName]/[[$term getMTerm] getName]"
        odb::dbInst_destroy $diode
        incr removed
      }
    }
    if {$removed > 0} {
      break
    }
  }
  if {$removed > 0} {
    break
  }
}
if {$removed == 0} {
  puts "remove_diodes: no SRAM input with a diode"
  exit 1
}
write_db $::env(BAD_ODB)
