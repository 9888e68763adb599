# Timing ECO on the routed database
#
# Reads the routed database of the base run, extracts its parasitics, repairs
# the hold and setup misses that remain, and routes the changed nets again
# without touching the rest of the wiring. Writes 6_1_fill.odb and its SDC
# into the ECO run's results, from which the flow's final report and GDS
# steps continue (make eco).
#
# Environment: DIRC_ECO_SOURCE, the results folder of the routed run.

source $::env(SCRIPTS_DIR)/load.tcl

set source_dir $::env(DIRC_ECO_SOURCE)
# Margins over the SDC's own hold uncertainty and over zero setup slack (ns),
# for the difference between this extraction and sign-off's corners.
set hold_margin 0.03
set setup_margin 0.02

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

# Nets that end on a macro pin or a port. The router leaves short diagonal
# jogs onto those off-track pins, and refuses to read them back (DRT-1010),
# so such nets are routed again as a whole.
proc off_grid_ends { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach term [$net getITerms] {
    if { [[[$term getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
read_spef $::env(RESULTS_DIR)/eco_routed.spef
report_slack "routed"

array set before {}
foreach net [signal_nets $block] {
  set before([$net getName]) [net_signature $net]
}

remove_fillers
# The flow's routing layers and layer adjustments, which the database does
# not keep.
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# Setup first, since the hold cells below go only where setup slack allows:
# slew and capacitance, then the setup paths, within a bounded effort.
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -max_iterations 200 -verbose
report_slack "after setup repair"
source [file join [file dirname [info script]] hold_fix.tcl]
fix_hold eco_hold $hold_margin $setup_margin 6
report_slack "after hold cells"
detailed_placement
check_placement -verbose

# Remove the wiring of every net whose pins changed or moved, so that the
# router connects it afresh.
set changed 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if { [info exists before($name)] && $before($name) eq [net_signature $net]
       && ![off_grid_ends $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
# Protect long rerouted nets again, as the flow does after its own route.
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
