# Closing round of the ECO on sign-off's extraction of the timing round's
# database (make eco_close)
#
# The timing round routes every signal net again, so a net near a limit on
# the extraction that it repaired against can cross it on the new wiring:
# in run 025, u_table3.read_data[43] drove 310.1 fF (limit 300 fF at the
# slow corner) and the clock pin of u_lane0.a_t0[15], which hangs 410 um
# from its sg13g2_buf_16 trunk driver, read 151.9 ps at the typical corner
# (limit 150 ps). This round changes only what misses or nearly misses on
# sign-off's own extraction, and routes only the nets whose pins changed,
# with every other wire held (flow/eco_held.tcl), so that the rest of the
# extraction stays as sign-off read it:
#
# - each driver over its capacitance or slew limit at any corner takes the
#   next stronger cell of its family, in place (flow/drive_sizing.tcl);
# - each register clock pin at 0.145 ns or more at the typical corner gets an
#   sg13g2_buf_4 of its own beside it, fed from its net, so that it sees
#   a short net; the register's clock arrives later by that buffer's delay,
#   and a hold miss that this makes gets a delay cell (flow/hold_fix.tcl).
#
# Environment: DIRC_ECO_SOURCE, the results folder of the timing round;
# DIRC_ECO_SPEF_DIR, sign-off's extraction of its database.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DIRC_ECO_SOURCE)/6_final.odb
read_sdc $::env(DIRC_ECO_SOURCE)/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]

set spef_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach name [sta::get_scenes] {
  if {![dict exists $spef_files $name]} {
    utl::error FLW 960 "no sign-off extraction for corner $name"
  }
  read_spef -corner $name $::env(DIRC_ECO_SPEF_DIR)/[dict get $spef_files $name].spef
}
report_slack "timing round, sign-off's extraction"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
array set before {}
foreach net [$block getNets] {
  if {[is_signal $net]} {
    set before([$net getName]) [net_signature $net]
  }
}

# The fill cells alone come out (remove_fillers takes the decap cells too),
# and the global route follows every edit from here on.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

source [file join [file dirname [info script]] drive_sizing.tcl]
size_limit_violators $::env(REPORTS_DIR)/eco_close_limits.rpt 3

# A register clock pin's slew at the typical corner, where sign-off holds
# it to 0.15 ns, as report_slews gives it (two decimals of a ns). The pin's
# slew at the slow corner bounds it from above, so only pins over the limit
# there are read at the typical one.
proc typical_slew { pin } {
  sta::redirect_string_begin
  report_slews -corner typ $pin
  set text [sta::redirect_string_end]
  set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
  if {[llength $values] == 0} {
    utl::error FLW 962 "no typical slew read for [get_full_name $pin]: $text"
  }
  set worst 0.0
  foreach {match value} $values {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Buffer each register clock pin that reads limit_ns or more at the typical
# corner.
proc buffer_typical_clock_pins { limit_ns master prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set read 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] < $limit_ns - 0.005} {
      continue
    }
    incr read
    set slew [typical_slew $pin]
    if {$slew < $limit_ns} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      utl::error FLW 961 "no database pin for [get_full_name $pin]"
    }
    lassign [$term getAvgXY] found x y
    insert_buffer -buffer_cell $master -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "${prefix}_$index" -net_name "${prefix}_${index}_net"
    [$term getNet] setSigType CLOCK
    puts [format "eco_close: %s at %.2f ns typical gets %s_%d" [get_full_name $pin] $slew $prefix $index]
    incr index
  }
  puts "eco_close: $read clock pins over [expr {$limit_ns - 0.005}] ns at the slow corner read at\
    the typical one, $index buffered"
}
# 0.15 ns as read there is 0.145 ns or more
buffer_typical_clock_pins 0.15 sg13g2_buf_4 eco_close_clkbuf
report_slack "after the edits, new nets without wires"
# A buffered register captures later by the buffer's delay, so any hold
# miss that this makes gets the timing round's delay cells (margin 0, so
# that no endpoint that already meets hold is touched).
source [file join [file dirname [info script]] hold_fix.tcl]
fix_hold eco_close_hold 0.0 0.1 3
report_slack "after hold cells"
# an antenna diode beside each SRAM pin that an edit has given a new net
# (flow/sram_diodes.tcl)
source [file join [file dirname [info script]] sram_diodes.tcl]
sram_diodes eco_close 1

# Legalize the new and resized cells with every other cell locked but the
# decap cells, which have no signal pin (run 022: with those locked too,
# two buffers sized up found no site).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]
      && ![string match "sg13g2_decap_*" [dict get $masters $name]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
sram_diodes_check eco_close 1

# Route the nets whose pins changed or moved, every other wire held
set changed {}
set kept {}
foreach net [$block getNets] {
  if {![is_signal $net]} {
    continue
  }
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      lappend kept $name
    }
    continue
  }
  lappend changed $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_close: [llength $changed] nets changed, their wiring removed"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
source [file join [file dirname [info script]] eco_held.tcl]
file mkdir $::env(OBJECTS_DIR)
held_write_wires $kept $::env(OBJECTS_DIR)/eco_kept_before.txt

proc route_changed { names dir } {
  if {[llength $names] == 0} {
    puts "eco_close: no net to route"
    return
  }
  set left [held_route $names $dir 3]
  if {$left > 0} {
    puts "eco_close: the held route left $left violations, which the detailed route mends"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -droute_end_iter 64 -verbose 1
  }
}
route_changed $changed $::env(OBJECTS_DIR)/eco_held

# Antenna rounds, the nets that a diode joins routed in the same way
set round 0
while {$round < 3 && [check_antennas]} {
  incr round
  array unset signatures
  foreach net [$block getNets] {
    if {[is_signal $net]} {
      set signatures([$net getName]) [net_signature $net]
    }
  }
  repair_antennas
  set joined {}
  foreach net [$block getNets] {
    if {[is_signal $net] && (![info exists signatures([$net getName])]
        || $signatures([$net getName]) ne [net_signature $net])} {
      lappend joined [$net getName]
    }
  }
  puts "eco_close: antenna round $round, diodes on [llength $joined] nets"
  if {[llength $joined] == 0} {
    break
  }
  route_changed $joined $::env(OBJECTS_DIR)/eco_held_antenna_$round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

held_write_wires $kept $::env(OBJECTS_DIR)/eco_kept_after.txt
puts "eco_close: [held_changed_wires $::env(OBJECTS_DIR)/eco_kept_before.txt \
  $::env(OBJECTS_DIR)/eco_kept_after.txt] of [llength $kept] kept nets rerouted"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before any extraction, which drops the router's
# minimum-area patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
