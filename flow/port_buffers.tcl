# Port buffers
#
# Sign-off wants a buffer or pad between each switching port and the logic.
# Timing repair removes buffers where that gains slack, and in run 005 it
# took those of 18 scan ports. Marking the port buffers dont_touch ahead of
# the repair after the clock tree stopped the flow's hold repair (RSZ-3009:
# insert_buffer failed on the input port trk_data[7], whose only load was a
# kept buffer). So the flow buffers bare ports again after each repair
# (buffer_bare_ports), and only the timing ECO, whose hold repair inserts
# its own delay cells, keeps them from its repair (keep_port_buffers).

# A buffer between each port and the logic, which sign-off asks for: repair
# in run 005 removed those of 18 scan ports. Each new buffer stands at its
# port.
proc buffer_bare_ports { prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getName] in {core_clk cfg_clk}} {
      continue
    }
    # Antenna diodes load no logic; a delay cell is a buffer too.
    set bare 0
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {$master ne "sg13g2_antennanp" && ![string match "sg13g2_buf_*" $master]
          && ![string match "sg13g2_dlygate*" $master]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set args {}
    if {$found} {
      set args [list -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    }
    # An output port's buffer drives the port alone: one that took the whole
    # net stood at the port and drove the logic's other loads across the
    # core (464 fF against 300 fF, run 006's first ECO).
    if {[$bterm getIoType] eq "OUTPUT"} {
      set args [concat $args [list -load_pins [list [sta::find_pin [$bterm getName]]]]]
    } else {
      set args [concat $args [list -net [get_nets [$net getName]]]]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 \
      -buffer_name "${prefix}_$added" -net_name "${prefix}_${added}_net" {*}$args
    incr added
  }
  puts "port_buffers: $added ports buffered ($prefix)"
}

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
