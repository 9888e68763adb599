# Pin placement

global pin_block pin_dbu die_left die_right die_bottom die_top

set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set die [$pin_block getDieArea]
set die_left [expr {double([$die xMin]) / $pin_dbu}]
set die_bottom [expr {double([$die yMin]) / $pin_dbu}]
set die_right [expr {double([$die xMax]) / $pin_dbu}]
set die_top [expr {double([$die yMax]) / $pin_dbu}]

# list ports by name pattern, bus bits in index order
proc ports_matching {pattern} {
  global pin_block
  set names {}
  foreach bterm [$pin_block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# snap a coordinate to the nearest track of a layer
proc on_track {layer axis value} {
  global pin_block pin_dbu die_left die_right die_bottom die_top
  set grid [$pin_block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $pin_dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($pin_dbu)}]
}

# Place a list of pins centred on one point of an edge, in list order, at a
# pitch in tracks. A horizontal layer serves the west and east edges.
proc place_row {names edge layer centre pitch} {
  global die_left die_right die_bottom
  set step [expr {$pitch * ($edge in {west east} ? 0.42 : 0.48)}]
  set first [expr {$centre - ([llength $names] - 1) * $step / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    if {$edge eq "west"} {
      set location [list $die_left [on_track $layer y $along]]
      set size {1.0 0.2}
    } elseif {$edge eq "east"} {
      set location [list $die_right [on_track $layer y $along]]
      set size {1.0 0.2}
    } else {
      set location [list [on_track $layer x $along] $die_bottom]
      set size {0.2 1.0}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# core_clk at the middle of the west edge
set middle [expr {($die_bottom + $die_top) / 2.0}]
place_pin -pin_name core_clk -layer Metal3 -location [list $die_left [on_track Metal3 y $middle]] \
  -pin_size {1.0 0.2} -force_to_die_boundary

# hit and track buses on the west edge, half above and half below the clock
set west_pins [concat [ports_matching hit_valid] [ports_matching hit_data*] [ports_matching core_rst_n] \
  [ports_matching trk_valid] [ports_matching trk_data*]]
set west_pitch 8
set half [expr {[llength $west_pins] / 2}]
set west_step [expr {$west_pitch * 0.42}]
place_row [lrange $west_pins 0 [expr {$half - 1}]] west Metal3 \
  [expr {$middle + ($half + 1) * $west_step / 2.0}] $west_pitch
place_row [lrange $west_pins $half end] west Metal3 \
  [expr {$middle - ([llength $west_pins] - $half + 1) * $west_step / 2.0}] $west_pitch

# PID word on the east edge
set east_pins [concat [ports_matching pid_valid] [ports_matching pid_data*]]
place_row $east_pins east Metal3 $middle 8

# Register port, test ports and cfg_clk on the south edge, under the central
# column between the two macro columns, where the register-port logic sits.
set west_column 0.0
set east_column 1e12
foreach inst [$pin_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $::env(DIRC_TABLE_SRAM)} {
    set west_column [expr {max($west_column, double([$box xMax]) / $pin_dbu)}]
  } else {
    set east_column [expr {min($east_column, double([$box xMin]) / $pin_dbu)}]
  }
}
set south_pins [concat [ports_matching reg_req] [ports_matching reg_we] [ports_matching reg_addr*] \
  [ports_matching reg_wdata*] [ports_matching cfg_rst_n] [ports_matching cfg_clk] \
  [ports_matching reg_ack] [ports_matching reg_rdata*] [ports_matching scan_en] \
  [ports_matching test_mode] [ports_matching scan_in*] [ports_matching scan_out*]]
set south_pitch [expr {max(2, min(8, int(0.8 * ($east_column - $west_column) / [llength $south_pins] / 0.48)))}]
place_row $south_pins south Metal2 [expr {($west_column + $east_column) / 2.0}] $south_pitch

# stop on a port left out
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 920 "port [$bterm getName] has no place"
  }
}
puts [format "pins: %d west, %d east, %d south at a pitch of %d tracks" \
  [expr {[llength $west_pins] + 1}] [llength $east_pins] [llength $south_pins] $south_pitch]
