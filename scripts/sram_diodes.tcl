# Antenna diodes at the SRAMs: every SRAM input and every gate that an SRAM
# output drives has an sg13g2_antennanp on its net within the flow's radius
# (flow/sram_diodes.tcl). WITH_CLOCK=0 leaves out the SRAM clock inputs,
# which get their diodes at global route, for a placed database.
#
# Environment: DB, the database; WITH_CLOCK, 1 (the default) or 0.

source [file join [file dirname [info script]] .. flow sram_diodes.tcl]
read_db $::env(DB)
set with_clock 1
if {[info exists ::env(WITH_CLOCK)]} {
  set with_clock $::env(WITH_CLOCK)
}
set missing [sram_diodes_check check $with_clock]
if {$missing > 0} {
  puts "sram_diodes: FAIL"
  exit 1
}
puts "sram_diodes: PASS"
