# Netlist preparation and core size

source [file join [file dirname [info script]] scan_swap.tcl]

# Remove the synthesis buffers now, because the core is sized without them.
remove_buffers

# sum the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Count a tie cell once per load, because the floorplan gives every load its own.
  set copies 1
  if {[$master getName] in $tie_masters} {
    set copies 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set copies [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * $area}]
}

# find the row grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# size the core at the target utilization, long side west to east
set utilization [expr {$::env(DIRC_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {$core_area / $core_width}]

# Keep the outline of the RTL freeze where one is given, so that a later
# netlist does not move the macros, pins and grid.
if {[info exists ::env(DIRC_CORE_SIZE)] && $::env(DIRC_CORE_SIZE) ne ""} {
  lassign $::env(DIRC_CORE_SIZE) core_width core_height
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "core size: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
