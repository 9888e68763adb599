# Placement stage checks

set failures 0
proc report_item {ok text} {
  global failures
  if {$ok} {
    puts "check_place: pass  $text"
  } else {
    puts "check_place: FAIL  $text"
    incr failures
  }
}

# read the placed design with its slow-corner views
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  read_liberty $sram_lib_dir/${master}_slow_1p08V_125C.lib
}

# Count every object query in the SDC that matches nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set patterns {}
    set options {}
    set skip 0
    foreach arg $args {
      if {$skip} {
        lappend options $arg
        set skip 0
      } elseif {$arg in {-filter -of_objects}} {
        lappend options $arg
        set skip 1
      } elseif {[string match -* $arg]} {
        lappend options $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    foreach pattern $patterns {
      if {![llength [::checked_COMMAND -quiet {*}$options $pattern]]} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [::checked_COMMAND {*}$args]
  }]
}

# read the flow's constraints
set ::env(SDC_MODE) flow
source $::env(SDC_FILE)
report_item [expr {![llength $unmatched]}] "SDC names in mode flow all match ($unmatched)"

# find unconstrained endpoints
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -generated_clocks
}
set setup_report [string trim $setup_report]
report_item [expr {$setup_report eq ""}] "check_setup finds no unconstrained endpoint or unclocked register"
if {$setup_report ne ""} {
  puts [join [lrange [split $setup_report "\n"] 0 40] "\n"]
}

# read the sign-off modes for their names only
foreach mode {func shift} {
  set unmatched {}
  set ::SIGNOFF_MODE $mode
  source $::env(SDC_FILE)
  report_item [expr {![llength $unmatched]}] "SDC names in mode $mode all match ($unmatched)"
}

# macros inside the core, on the grid, placed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  report_item [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  report_item [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  lassign [$inst getLocation] x y
  report_item [expr {$x % $grid == 0 && $y % $grid == 0}] "$name is on the manufacturing grid"
  report_item [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name has an upright orientation ([$inst getOrient])"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      report_item 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report_item [expr {[llength $macros] == 8}] "eight SRAMs placed ([llength $macros])"

# legal cell placement
report_item [expr {![catch {check_placement -verbose}]}] "check_placement is clean"

# every supply pin on a supply net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_item [expr {![llength $floating]}] "every supply pin is on a supply net ([llength $floating] not: [lrange $floating 0 9])"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  report_item [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}] "$net_name has block pins"
  report_item [expr {![catch {check_power_grid -net $net_name}]}] "$net_name grid reaches every instance"
}

if {$failures} {
  puts "check_place: $failures failed"
  exit 1
}
puts "check_place: all passed"
