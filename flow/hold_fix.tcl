# Hold repair by delay cells at the endpoints
#
# Sourced by the global-route hook and by the timing ECO.

# A delay cell goes in front of each endpoint that misses the margin, round
# by round, at the endpoint's own cell. The flow's hold repair stalled three
# times on this design, adding a buffer a pass without gain (runs/004), so
# the flow uses this plain loop. An endpoint gets a cell only where its
# setup slack stays above the cell's slow-corner delay with margin to spare.
# The cells are named PREFIX_ROUND_N, their nets PREFIX_ROUND_N_net.
# A point at a macro's pin lies inside the macro, and the legalizer then
# takes the cell to the nearest free row at that height, beside the macro:
# a delay cell for A_DIN[24] of the table 2 SRAM went 289 um to its west
# (run 006's first ECO). Points inside a macro move out across its nearest
# edge, by 1 um, into the pin-edge halo's rows (coordinates in DBU).
proc outside_macro { inst x y } {
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
    return [list $x $y]
  }
  set gap [expr {[[$inst getBlock] getDbUnitsPerMicron]}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 5 * $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 5 * $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list $x $y]
}

proc fix_hold { prefix margin setup_margin rounds } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    # Read every endpoint first: a path end does not survive a netlist edit.
    set targets {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      # Removal checks at asynchronous resets are not delayed here, and nor
      # are output ports, which have no cell of their own to stand beside.
      if {[regexp {/(RESET_B|SET_B)$} $name] || ![string match */* $name]} {
        continue
      }
      lappend targets [list $name [get_property $end slack]]
    }
    # Setup slack only now: asking for it frees the path ends above.
    set checked {}
    foreach target $targets {
      lappend checked [list {*}$target [get_property [sta::find_pin [lindex $target 0]] slack_max]]
    }
    set targets $checked
    set inserted 0
    set skipped 0
    foreach target $targets {
      lassign $target name hold setup
      if {$margin - $hold < 0.15} {
        set cell sg13g2_dlygate4sd1_1
        set cost 0.8
      } else {
        set cell sg13g2_dlygate4sd3_1
        set cost 1.6
      }
      if {$setup < $cost + $setup_margin} {
        incr skipped
        continue
      }
      # Place the cell at the endpoint pin, not at its instance's origin: an
      # SRAM's origin lies up to 760 um from its pins, and a delay cell there
      # drove A_DIN of the table 2 SRAM with 1.92 ns of slew (run 005).
      set pin [sta::find_pin $name]
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found x y
      if {!$found} {
        set place [[$db_pin getInst] getLocation]
        lassign $place x y
      }
      lassign [outside_macro [$db_pin getInst] $x $y] x y
      set cell_name "${prefix}_${round}_$inserted"
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $cell_name -net_name "${cell_name}_net"
      incr inserted
    }
    puts "$prefix: hold round $round: [llength $targets] endpoints under [format %.3f $margin] ns,\
      $inserted delay cells, $skipped left for lack of setup slack"
    if {$inserted == 0} {
      break
    }
  }
}

