# Keep the port buffers through timing repair
#
# Sourced before each timing repair. The repair removes buffers where that
# gains slack, and in run 005 it took the buffers of 18 scan ports, which
# sign-off wants between each switching port and the logic. Every buffer on
# a port's net is marked dont_touch.
proc keep_port_buffers { } {
  set block [ord::get_db_block]
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
      }
    }
  }
  puts "port_buffers: $kept port buffers kept from repair"
}
keep_port_buffers
