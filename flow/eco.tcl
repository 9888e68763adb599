# Timing ECO on the routed database
#
# Reads the routed database of the base run, extracts its parasitics, repairs
# the slew, capacitance, setup and hold misses that remain with the unchanged
# cells held in place, and routes every signal net again in detail from an
# incremental global route. Writes 6_1_fill.odb and its SDC
# into the ECO run's results, from which the flow's final report and GDS
# steps continue (make eco).
#
# Environment: DIRC_ECO_SOURCE, the results folder of the routed run;
# DIRC_ECO_SPEF_DIR, where given, sign-off's extraction of that database
# (its parasitics folder), read for each corner in place of the script's own.

source $::env(SCRIPTS_DIR)/load.tcl

set source_dir $::env(DIRC_ECO_SOURCE)
# Margins over the SDC's own hold uncertainty and over zero setup slack (ns):
# for the wiring that the new route changes when sign-off's extraction is
# read, and for the difference between this script's single-corner
# extraction and sign-off's corners otherwise (run 005: +0.02 ns here,
# -0.198 ns at sign-off).
set hold_margin 0.03
if {[env_var_exists_and_non_empty DIRC_ECO_SPEF_DIR]} {
  # 0.1 ns left -0.007 ns at sign-off after the route (flow of f073d4d: the
  # ECO read +0.104 ns on the extraction before it)
  set setup_margin 0.2
} else {
  set setup_margin 0.25
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

# Each signal net's pins with their instances' places, to find afterwards
# the nets whose wiring no longer fits.
proc net_signature { net } {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins "port/[$term getName]"
  }
  return [lsort $pins]
}

proc signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# The timer's own commands give seconds.
proc report_slack { tag } {
  puts "eco: $tag: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
    hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns,\
    setup TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
}

# The resizer reads parasitics from a SPEF, not from an extraction in the
# same session (it then saw no setup miss on a database with -1.2 ns).
if {[env_var_exists_and_non_empty DIRC_ECO_SPEF_DIR]} {
  set spef_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  foreach name [sta::get_scenes] {
    if {![dict exists $spef_files $name]} {
      utl::error FLW 950 "no sign-off extraction for corner $name"
    }
    read_spef -corner $name $::env(DIRC_ECO_SPEF_DIR)/[dict get $spef_files $name].spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_routed.spef
  read_spef $::env(RESULTS_DIR)/eco_routed.spef
}
report_slack "routed"

array set before {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [signal_nets $block] {
  set before([$net getName]) [net_signature $net]
}

# Take out the fill and decap cells, so that the new and resized cells find
# free sites next to their pins. The decaps go back after legalization.
remove_fillers
set decaps 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_decap_*" [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr decaps
  }
}
puts "eco: $decaps decap cells removed besides the fillers"
# The flow's routing layers and layer adjustments, which the database does
# not keep.
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# Cells placed far from the one pin that they drive: the flow's delay cells
# at an SRAM input went to the SRAM's origin, up to 760 um from the pin, and
# drove A_DIN[60] of the table 2 SRAM with 1.92 ns of slew (run 005). Each
# such cell moves to its load pin; legalization below takes it from there.
proc place_at_load { block prefix limit } {
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} {
      continue
    }
    set loads {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {[$load getInst] ne $inst} {
            lappend loads $load
          }
        }
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} {
      continue
    }
    lassign [outside_macro [[lindex $loads 0] getInst] $x $y] x y
    lassign [$inst getLocation] cx cy
    if {abs($cx - $x) + abs($cy - $y) > $limit * $dbu} {
      $inst setLocation $x $y
      lappend moved [$inst getName]
    }
  }
  puts "eco: [llength $moved] $prefix cells moved to their load pins"
  return $moved
}

source [file join [file dirname [info script]] hold_fix.tcl]

# Report the worst register clock pin over the loaded corners (the slow one)
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
}
puts [format "eco: worst register clock-pin slew %.3f ns on the routed wires" $worst_clock_slew]

# The clock round changes only the clock, so that the timing round after it
# repairs on routed and extracted clock wiring. In the flow of commit c5e5add
# three register clock pins read 0.199 to 0.334 ns at the typical corner on
# the routed wires (limit 0.15 ns), where the tree stage's estimate had
# read under 0.15 ns at the slow corner: two hang on trunk sg13g2_buf_16
# nets of the K bank that also drive tree buffers, one on a lane 3 fan-out
# buffer.
# Drivers over 0.20 ns at the slow corner are sized in place, then each
# clock pin still over 0.21 ns (about 0.14 ns typical) gets a buffer of its
# own. Last, each port register that arrives more than 0.45 ns before its
# clock's mean at the slow corner (0.9 ns for cfg_clk), with the SDC's 5%
# late derate, gets a delay chain of its own (flow/port_skew.tcl); sign-off
# allows 0.5 ns (1.0 ns) without the derate.
if {[env_var_equals DIRC_ECO_MODE clock]} {
  source [file join [file dirname [info script]] clock_sizing.tcl]
  size_clock_drivers 0.20 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  buffer_slow_clock_pins 0.21 sg13g2_buf_4 eco_clkbuf
  source [file join [file dirname [info script]] port_skew.tcl]
  delay_early_port_registers core_clk 0.45 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.09
  delay_early_port_registers cfg_clk 0.9 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.09
  report_slack "after the clock changes"
} else {
  set moved [place_at_load $block grt_hold 40]
  foreach name $moved {
    dict unset masters $name
  }
  source [file join [file dirname [info script]] port_buffers.tcl]
  buffer_bare_ports eco_port
  keep_port_buffers

  # Drivers over their capacitance or slew limit on the routed wires take the
  # next stronger cell of their family (flow/drive_sizing.tcl).
  source [file join [file dirname [info script]] drive_sizing.tcl]
  size_limit_violators $::env(REPORTS_DIR)/eco_limits.rpt 3
  report_slack "after drive sizing"

  # Setup first, since the hold cells below go only where setup slack allows,
  # within a bounded effort. No repair_design beyond the sizing above: the routed database meets
  # sign-off's slew, capacitance and fanout limits (run 007), and in run 008
  # the resizer counted antenna diodes as fanout, which sign-off does not,
  # and put 37 buffers on 24 such nets, one of them on 404 fF. Setup repair
  # only sizes cells and swaps pins: a net that it creates or merges is in no
  # SPEF and is timed with no wire at all (EST-0027; an sg13g2_buf_1 on 390 fF
  # read as met in run 008, and sign-off read -1.08 ns there). Placement
  # estimates cannot stand in for those nets, since estimating after the SPEF
  # stops the repair (EST-0104).
  repair_timing -setup -setup_margin $setup_margin -max_iterations 200 -verbose \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  report_slack "after setup repair"
  fix_hold eco_hold $hold_margin $setup_margin 6
  report_slack "after hold cells"
}

# An antenna diode beside each SRAM pin that an edit above has given a new
# net (flow/sram_diodes.tcl)
source [file join [file dirname [info script]] sram_diodes.tcl]
sram_diodes [expr {[env_var_equals DIRC_ECO_MODE clock] ? "eco_clock" : "eco"}] 1

# Legalize only the new and resized cells. A moved neighbour takes its
# wiring into the next cell's pins: on the run 004 database, ten delay cells
# legalized among free cells moved 79 others and left 1,690 violations, 1,132
# of them Metal1 spacing, after the router's first pass.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
source [file join [file dirname [info script]] decap.tcl]
place_decaps eco
check_placement -verbose
sram_diodes_check eco 1

# Count the nets whose pins changed or moved, then remove the wiring of every
# signal net, so that the router connects all of them afresh from the global
# route. A detailed route of the changed nets alone, in a session of its own,
# read about 1,600 violations on the untouched wiring after its first pass
# (1,132 of them Metal1 spacing) whatever the change was (ten or twenty delay
# cells, with or without locked neighbours), and kept them in its next pass;
# with 5,594 changed nets it read 242,285 at 40% of its first pass.
set changed 0
set destroyed 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if { ![info exists before($name)] || $before($name) ne [net_signature $net] } {
    incr changed
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed nets changed; wiring of $destroyed nets removed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
# Protect long rerouted nets again, as the flow does after its own route.
source [file join [file dirname [info script]] antenna_rounds.tcl]
antenna_rounds 3 $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before any extraction: extract_parasitics drops the
# router's minimum-area patches, and run 008, written after it, read 15,119
# Metal2 minimum-area violations at sign-off.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "after the ECO"

