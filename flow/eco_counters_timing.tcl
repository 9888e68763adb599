# Timing round of the counter-write ECO on sign-off's extraction of its
# routed database: the new logic's drivers sized, the resized cells
# legalized with every other cell locked, and only the nets whose pins
# changed routed again.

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

set db [ord::get_db]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]

# Sign-off's extraction, one SPEF for each corner. The counter ECO's route
# took the changed nets around the kept wiring, and nets of about 50 um
# between new cells came out with 100 fF: its placement estimates read
# +0.279 ns where sign-off read -2.21 ns (run 022).
set spef_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach name [sta::get_scenes] {
  if {![dict exists $spef_files $name]} {
    utl::error FLW 970 "no sign-off extraction for corner $name"
  }
  read_spef -corner $name $::env(DIRC_ECO_SPEF_DIR)/[dict get $spef_files $name].spef
}
report_slack "counter ECO, sign-off's extraction"

# Release 1.2's cells, from its DEF, so that a start cell that this round
# resizes and legalization moves is listed for the frozen placement check
set start_cells [dict create]
set def [open $::env(DIRC_ECO_START_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_cells $name 1
  }
}
close $def
puts "eco: [dict size $start_cells] cells in release 1.2"

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
array set before {}
foreach net [$block getNets] {
  if {[is_signal $net]} {
    set before([$net getName]) [net_signature $net]
  }
}

# Take out the fill cells alone (remove_fillers takes the decap cells too),
# and let the global route follow every edit from here on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# Size only: new buffers would need new sites among the kept cells, and the
# misses come from drivers of one or two drive strengths on long wires. The
# margin leaves room for the kept nets that the router moves beside the
# rerouted ones: at 0.1 ns, a K-bank path repaired to +0.104 ns read
# -0.740 ns after the route (run 022); at 0.2 ns the sizing ends at
# +0.051 ns. Pin swaps are left out: with the global route following the
# edits, a resized driver of a new net stopped a repair at 0.3 ns
# (RSZ-0074), and sizing before the global route follows the edits crashed
# in the router's callback on the first pin swap.
repair_timing -setup -setup_margin 0.2 -max_iterations 400 -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -verbose
report_slack "after sizing, sign-off's extraction"

# Legalize the resized cells with every other cell locked but the decap
# cells, which have no signal pin and which sign-off's frozen check does not
# count: with those locked too, two buffers sized up found no site
# (DPL-0036, run 022).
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
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]
      && [dict exists $start_cells $name]} {
    lappend moved $name
  }
}
puts "eco: $resized cells resized, [llength $moved] start cells moved"

# The counter ECO's lists, with the start cells moved here
file copy -force $::env(DIRC_ECO_SOURCE)/removed_cells.txt $::env(RESULTS_DIR)/removed_cells.txt
set file [open $::env(DIRC_ECO_SOURCE)/moved_cells.txt]
set all_moved [split [string trim [read $file]] "\n"]
close $file
set file [open $::env(RESULTS_DIR)/moved_cells.txt w]
puts $file [join [lsort -unique [concat $all_moved $moved]] "\n"]
close $file

# Route the nets whose pins changed. A fresh detailed route of an ECO
# database reads several hundred spacing faults on Metal1 and Metal2 in
# kept wiring that its own route had left clean and that sign-off's DRC
# passes (688 on run 022's c3 with nothing changed); from its fourth pass on
# it clears them by routing every net in their windows again, so that each
# round moved about 300 kept nets and a K-bank path of release 1.2's lost
# 0.84 ns (run 022). So the changed nets are routed in a scratch session
# with every other wire held (flow/eco_held.tcl), and the held nets that
# its faults name join them in the next pass. The round's own detailed
# route runs only where that leaves faults.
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
puts "eco: [llength $changed] nets changed, their wiring removed"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
source [file join [file dirname [info script]] eco_held.tcl]
file mkdir $::env(OBJECTS_DIR)
held_write_wires $kept $::env(OBJECTS_DIR)/eco_kept_before.txt

# Route nets in the scratch session, and in this one what it leaves
proc route_changed { names dir } {
  set left [held_route $names $dir 3]
  if {$left > 0} {
    puts "eco: the held route left $left violations, which the detailed route mends"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -droute_end_iter 64 -verbose 1
  }
}
route_changed $changed $::env(OBJECTS_DIR)/eco_held

# Antenna rounds as flow/antenna_rounds.tcl, with the nets that a diode
# joins routed in the same way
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
  puts "eco: antenna round $round, diodes on [llength $joined] nets"
  if {[llength $joined] == 0} {
    break
  }
  route_changed $joined $::env(OBJECTS_DIR)/eco_held_antenna_$round
}
puts "eco: $round rounds of antenna repair"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

held_write_wires $kept $::env(OBJECTS_DIR)/eco_kept_after.txt
puts "eco: [held_changed_wires $::env(OBJECTS_DIR)/eco_kept_before.txt \
  $::env(OBJECTS_DIR)/eco_kept_after.txt] of [llength $kept] kept nets rerouted by the round's route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before any extraction, which drops the router's
# minimum-area patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_eco.spef
report_slack "after the timing round, own extraction"
