# Counter-write ECO on release 1.2's database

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
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_common.tcl]

# Time on placement estimates: the new nets have no extraction until they
# are routed, and the resizer stops when it estimates after reading a SPEF.
estimate_parasitics -placement
report_slack "release 1.2, placement estimates"

# Record the start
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

# Take out the fill cells alone. remove_fillers would take the decap cells
# too, since their masters are spacers as well. Unless every net is routed
# again, the incremental global route follows every edit from here on.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill cells removed"
source [file join [file dirname [info script]] global_route.tcl]
# The routed wiring stays, and the global route follows every edit from here
# on, so that only the changed nets get new guides, on the flow's reserves.
global_route -start_incremental

# Index the registers by their RTL names, without the suffix that synthesis
# appends after a dollar sign and without the database's escapes. A few carry names that the flow gave them
# (_300912_ for a counter bit); those are found by the net that their Q
# drives, which keeps the RTL name.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*dfrbp*" [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]]
  if {[dict exists $registers $name]} {
    utl::error FLW 960 "two registers are named $name"
  }
  dict set registers $name $inst
}
proc find_register { name } {
  if {[dict exists $::registers $name]} {
    return [dict get $::registers $name]
  }
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match "sg13g2_*dfrbp*" [[[$term getInst] getMaster] getName]]
          && [[$term getMTerm] getName] eq "Q"} {
        return [$term getInst]
      }
    }
  }
  utl::error FLW 961 "register $name is not in the database"
}
puts "eco: [dict size $registers] registers indexed"

# Find or make the net of one cone connection. A register or port that the
# new logic reads gets a buffer of its own, so that its start net gains one
# load. The buffer is the strongest of the kit (sg13g2_buf_16): it drives the
# new wire of up to 650 um to the counters in about 0.37 ns, where a
# sg13g2_buf_2 needed a chain of repeaters of 1.76 ns (run 021).
set new_nets [dict create]
set taps [dict create]
proc tap_net { key net x y } {
  if {![dict exists $::taps $key]} {
    set index [dict size $::taps]
    set tap [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_16] eco_tap_$index]
    set output [odb::dbNet_create $::block eco_tap_net_$index]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $output
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    dict set ::taps $key [list $tap $output]
  }
  return [lindex [dict get $::taps $key] 1]
}

proc cone_net { word } {
  lassign $word kind name
  switch $kind {
    register {
      set register [find_register $name]
      set net [[$register findITerm Q] getNet]
      if {$net ne "NULL"} {
        set net [tap_net $word $net {*}[$register getLocation]]
      }
    }
    port {
      set port [$::block findBTerm $name]
      set net [$port getNet]
      if {$net ne "NULL"} {
        lassign [$port getFirstPinLocation] found x y
        set net [tap_net $word $net $x $y]
      }
    }
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      set net [dict get $::new_nets $name]
    }
    default {
      utl::error FLW 962 "cone connection $word is not supported"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 963 "cone connection $word has no net"
  }
  return $net
}

# Add the cone cells of the patched netlist (scripts/eco_cone.py)
source $::env(DIRC_ECO_CONE)
set added {}
foreach cell $eco_cells {
  lassign $cell name type pins
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    utl::error FLW 964 "no master $type"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin word} $pins {
    [$inst findITerm $pin] connect [cone_net $word]
  }
  lappend added $inst
}
puts "eco: [llength $added] cone cells added, [dict size $new_nets] nets made,\
  [dict size $taps] registers and ports buffered"

# The written value leaves the access registers (sg13g2_sdfrbpq_1) 0.6 ns
# after the counters' clock and takes 0.85 ns into its start net and buffer
# (run 021), which leaves the counters' new logic too little of the period.
# Those registers take the next drive, one site wider, and may move by that
# site in legalization.
set resized [dict create]
foreach inst [$block getInsts] {
  if {[string match "u_config.access_data*" [string map {\\ ""} [$inst getName]]]
      && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    dict set resized $inst [$inst getLocation]
    $inst swapMaster [$db findMaster sg13g2_sdfrbpq_2]
  }
}
puts "eco: [dict size $resized] access registers resized"

# Move each counter register's D pin to the new logic
set old_nets {}
foreach entry $eco_registers {
  lassign $entry name word
  set pin [[find_register $name] findITerm D]
  lappend old_nets [$pin getNet]
  $pin disconnect
  $pin connect [cone_net $word]
}
puts "eco: [llength $eco_registers] register D pins moved"

# Sweep the dead logic. A net without loads loses its driver when that is a
# combinational cell, and the driver's inputs are looked at in turn.
proc has_load { net } {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[has_load $net]} {
    continue
  }
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"
        || [regexp {dfrbp|dll|dlh|lgcp|sighold|tie} [$master getName]]} {
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set removed [lsort -unique $removed]
puts "eco: [llength $removed] dead cells removed"
set removed_file [open $::env(RESULTS_DIR)/removed_cells.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file

# Start each new cell at the counters that it feeds. Each counter's 16
# registers lie within about 110 um of each other, while the counters spread
# over 530 um and the access registers lie 650 um away, so each cell goes to
# the mean place of the registers of the counters in whose cone it lies.
set added_set [dict create]
foreach inst $added {
  dict set added_set $inst 1
}
set member [dict create]
set centre [dict create]
foreach entry $eco_registers {
  lassign $entry name word
  if {![regexp {g_counter\[(\d+)\]} $name -> counter]} {
    utl::error FLW 966 "changed register $name belongs to no counter"
  }
  set register [find_register $name]
  lassign [$register getLocation] x y
  dict lappend centre $counter [list $x $y]
  set pending [list [[$register findITerm D] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] || ![dict exists $added_set $inst]} {
        continue
      }
      if {[dict exists $member $inst] && $counter in [dict get $member $inst]} {
        continue
      }
      dict lappend member $inst $counter
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}
dict for {counter places} $centre {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  dict set centre $counter [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
# Spread each group of cells that share their counters over a square that
# holds them at half density. This is the start of the global placement
# below; the offsets come from a fixed sequence, so that runs repeat.
set group_area [dict create]
foreach inst $added {
  set group [lsort -integer [dict get $member $inst]]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[dict exists $group_area $group]} {
    dict set group_area $group [expr {[dict get $group_area $group] + $area}]
  } else {
    dict set group_area $group $area
  }
}
set spread_density 0.5
set sequence 12345
foreach inst $added {
  set counters [dict get $member $inst]
  set group [lsort -integer $counters]
  set side [expr {sqrt([dict get $group_area $group] / $spread_density)}]
  set sum_x 0
  set sum_y 0
  foreach counter $counters {
    incr sum_x [lindex [dict get $centre $counter] 0]
    incr sum_y [lindex [dict get $centre $counter] 1]
  }
  set sequence [expr {($sequence * 1103515245 + 12345) % 2147483648}]
  set offset_x [expr {($sequence / 2147483648.0 - 0.5) * $side}]
  set sequence [expr {($sequence * 1103515245 + 12345) % 2147483648}]
  set offset_y [expr {($sequence / 2147483648.0 - 0.5) * $side}]
  $inst setLocation [expr {round($sum_x / [llength $counters] + $offset_x)}] \
    [expr {round($sum_y / [llength $counters] + $offset_y)}]
}
set counters_x0 [expr {2**31}]
set counters_y0 [expr {2**31}]
set counters_x1 0
set counters_y1 0
foreach entry $eco_registers {
  lassign [[find_register [lindex $entry 0]] getLocation] x y
  set counters_x0 [expr {min($counters_x0, $x)}]
  set counters_y0 [expr {min($counters_y0, $y)}]
  set counters_x1 [expr {max($counters_x1, $x)}]
  set counters_y1 [expr {max($counters_y1, $y)}]
}
set relaxed [dict create]
foreach inst $added {
  dict set relaxed $inst [$inst getLocation]
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# Lock every start cell for placement and legalization
proc lock_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters [$inst getName]]
        && ![dict exists $::resized $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock { cells } {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Make room beside the counters. Their gaps are mostly one to three sites
# wide, too narrow for the new cells, and decap cells hold 44% of the area
# there. The decap cells within 60 um of the counter registers come out here
# and go back once the new cells are placed, in their own places where those
# are still free and in the nearest free sites otherwise. Within 20 um the
# new cells moved up to 188 um in legalization and the setup slack on
# placement estimates varied from -0.42 to -0.19 ns between start forms;
# within 60 um, up to 113 um and +0.011 ns (run 022).
set margin [expr {60 * $dbu}]
set box_x0 [expr {$counters_x0 - $margin}]
set box_y0 [expr {$counters_y0 - $margin}]
set box_x1 [expr {$counters_x1 + $margin}]
set box_y1 [expr {$counters_y1 + $margin}]
set lifted_decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "sg13g2_decap_*" [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $box_x0 && $x <= $box_x1 && $y >= $box_y0 && $y <= $box_y1} {
    lappend lifted_decaps [list [$inst getName] $master $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $lifted_decaps] decap cells lifted beside the counters"

# Place the new cells among the locked start cells by a global placement of
# their own, then legalize them with a site of padding on either side. Each
# start form without it (packed from the counters' centres, or spread at a
# density of 0.35 to 1.0) placed the cells of each counter in a random order,
# added 676 mm of global route to the block, and overflowed the horizontal
# tracks over the counters (4,000 gcells' overflow after the first round,
# against 116 for release 1.2). The global placement added 220 mm and left
# 139 (run 022). Its overflow does not fall below 0.2 with 83% of the core
# fixed, which stopped an earlier run at its target of 0.1 (GPL-0305), so it
# stops at 0.3 and legalization takes over. The resized access registers
# are held in place for it.
set locked [lock_start_cells]
dict for {inst place} $resized {
  $inst setPlacementStatus LOCKED
}
global_placement -density 0.9 -overflow 0.3
dict for {inst place} $resized {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells eco_*] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells eco_*] -left 0 -right 0
unlock $locked
set displacement 0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $relaxed $inst] relaxed_x relaxed_y
  set displacement [expr {max($displacement, abs($x - $relaxed_x) + abs($y - $relaxed_y))}]
}
puts [format "eco: largest move of a new cell from its start %.1f um" [expr {double($displacement) / $dbu}]]

# Repair the new logic alone: every start cell but the counter registers, and
# every start net, is held, so that the repair buffers and sizes only what the
# patch made and the counters' D pins. The buffers beside
# the registers and ports that the new logic reads keep those start nets
# short.
set counter_registers [dict create]
foreach entry $eco_registers {
  dict set counter_registers [find_register [lindex $entry 0]] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && ![dict exists $counter_registers $inst]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[is_signal $net] && [info exists before([$net getName])]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_nets] start nets held for the repair"
estimate_parasitics -placement
report_slack "after the patch, placement estimates"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
# The design repair buffers for slew, capacitance and fanout only: repeaters
# by wire length put 1.76 ns of sg13g2_buf_4 on the written value's wire
# (run 021). The setup repair's own buffering strung 22 sg13g2_buf_1 in a row
# on one counter input and still missed by 1.17 ns on placement estimates
# (run 021), and with it allowed the slack was -0.42 ns against -0.21 ns
# without (run 022), so it only sizes cells and swaps pins.
repair_design -verbose
repair_timing -setup -setup_margin 0.3 -max_iterations 400 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.05 -verbose
estimate_parasitics -placement
report_slack "after the repair, placement estimates"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Stop here to judge the patch at placement
if {[env_var_equals DIRC_ECO_STOP repair]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_repaired.odb
  exit
}

# Legalize what the repair added or sized
set locked [lock_start_cells]
detailed_placement
unlock $locked

# Put the lifted decap cells back, under their own names, and legalize them
# alone
set decaps {}
foreach entry $lifted_decaps {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set masters $name [$master getName]
  lappend decaps $inst
}
set decap_set [dict create]
foreach inst $decaps {
  dict set decap_set $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $decap_set $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The sites beside the counters are full once the new cells are in, and with
# the default search of 500 sites and 100 rows seven decap cells found no
# site (DPL-0036), so the search goes wider.
detailed_placement -max_displacement {2000 400}
unlock $locked
set moved_decaps {}
foreach inst $decaps entry $lifted_decaps {
  if {[$inst getLocation] ne [lrange $entry 2 3]} {
    lappend moved_decaps [$inst getName]
  }
}
puts "eco: [llength $moved_decaps] decap cells moved, [expr {[llength $decaps] - [llength $moved_decaps]}] back in place"
dict for {inst place} $resized {
  if {[$inst getLocation] ne $place} {
    lappend moved_decaps [$inst getName]
  }
}
check_placement -verbose

set moved_file [open $::env(RESULTS_DIR)/moved_cells.txt w]
puts $moved_file [join $moved_decaps "\n"]
close $moved_file

# Remove the wiring of the changed nets alone
set changed 0
foreach net [$block getNets] {
  if {![is_signal $net]} {
    continue
  }
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_signature $net]} {
    continue
  }
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets changed, their wiring removed"

# Route the changed nets. With the new cells placed by wire length, their
# global route ended without overflow (3,471 nets). The detailed route keeps
# every other net's wiring but moves what stands in the way: its first three
# passes held about 5,800 violations with the kept wiring (2,155 Metal1
# spacing at pins beside the new and moved cells), and the fourth, which
# rips up every net in each window, cleared all but 145 (run 022). Release
# 1.2's timing ECO, and the route attempts of run 021, were judged after one
# or two passes. The overflow is allowed so that a few rounds cannot stop the
# run; the detailed route then has the last word.
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
# The changed nets find their way around the kept wiring, so that some new
# nets come out several times longer than placed; the timing round
# (flow/eco_counters_timing.tcl) repairs on sign-off's extraction.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
source [file join [file dirname [info script]] antenna_rounds.tcl]
antenna_rounds 3 $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before any extraction, which drops the router's
# minimum-area patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# The timer reads the extraction only through a SPEF: without it, this report
# still read the placement estimates (+0.279 ns where sign-off read -2.21 ns
# in run 022).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_eco.spef
report_slack "after the ECO, own extraction"
