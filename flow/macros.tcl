# Macro placement

# Share these with the procs below, because the flow sources hooks inside a proc.
global block dbu core_left core_bottom site_width row_height
global hold_cell_area pin_access_rows hold_cell_density narrow_halo

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# find the SRAMs by master and instance name
set tables {}
set histograms {}
set histogram_order {e pi k p}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq $::env(DIRC_TABLE_SRAM)} {
    if {![regexp {u_table(\d)} $name -> index]} {
      utl::error FLW 910 "table SRAM $name has no table number in its name"
    }
    dict set tables $index $inst
  } elseif {$master_name eq $::env(DIRC_HISTOGRAM_SRAM)} {
    if {![regexp {u_bank_(e|pi|k|p)[./]} $name -> hypothesis]} {
      utl::error FLW 911 "histogram SRAM $name has no hypothesis in its name"
    }
    dict set histograms [lsearch $histogram_order $hypothesis] $inst
  }
}
if {[dict size $tables] != 4 || [dict size $histograms] != 4} {
  utl::error FLW 912 "expected 4 tables and 4 histograms, found [dict size $tables] and [dict size $histograms]"
}

# Find the edge that holds a master's signal pins. Both SRAMs have every
# signal pin on the bottom edge of the LEF view, so the upper macro of a pair
# is placed R0 (pins facing down) and the lower one MX (pins facing up), and
# both pin edges face the channel between them. A top-edge view swaps the two.
proc pin_edge {master} {
  set lowest 1e12
  set highest -1e12
  set left 1e12
  set right -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set lowest [expr {min($lowest, [$box yMin])}]
    set highest [expr {max($highest, [$box yMax])}]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  if {$highest < [$master getHeight] / 2} {
    set edge bottom
  } elseif {$lowest > [$master getHeight] / 2} {
    set edge top
  } else {
    utl::error FLW 913 "[$master getName] has signal pins on more than one edge"
  }
  return [list $edge [expr {$right - $left}]]
}

# Size the pin-edge halo for pin access plus one hold delay cell on every
# driven SRAM input, the inputs that the logic must hold at the slow corner.
set hold_cell [$db findMaster sg13g2_dlygate4sd3_1]
set hold_cell_area [expr {double([$hold_cell getWidth]) * [$hold_cell getHeight] / $dbu / $dbu}]
set pin_access_rows 4
set hold_cell_density 0.5
set narrow_halo $row_height

proc driven_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}

proc pin_halo {inst} {
  global dbu hold_cell_area pin_access_rows hold_cell_density row_height
  lassign [pin_edge [$inst getMaster]] edge span
  set hold_depth [expr {[driven_inputs $inst] * $hold_cell_area / ($span / $dbu * $hold_cell_density)}]
  set depth [expr {$pin_access_rows * $row_height + $hold_depth}]
  return [expr {ceil($depth / $row_height) * $row_height}]
}

set table_master [[dict get $tables 0] getMaster]
set histogram_master [[dict get $histograms 0] getMaster]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set histogram_width [expr {double([$histogram_master getWidth]) / $dbu}]
set histogram_height [expr {double([$histogram_master getHeight]) / $dbu}]
set table_halo 0.0
foreach inst [dict values $tables] {
  set table_halo [expr {max($table_halo, [pin_halo $inst])}]
}
set histogram_halo 0.0
foreach inst [dict values $histograms] {
  set histogram_halo [expr {max($histogram_halo, [pin_halo $inst])}]
}

# Size the west and east strips from the cells that they hold, the input
# stage and the readout, at the placement density.
proc module_area {prefix} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

set density $::env(PLACE_DENSITY)
set west_strip [expr {max(120.0, [module_area u_input] / $core_height / $density)}]
set east_strip [expr {min(100.0, max(60.0, [module_area u_readout] / $core_height / $density))}]

# columns, west to east
proc snap_x {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}
proc snap_y {y} {
  global core_bottom row_height
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
}

set table_x [snap_x [expr {$core_left + $west_strip + $narrow_halo}]]
set histogram_x [snap_x [expr {$core_right - $east_strip - $narrow_halo - $histogram_width}]]
set central_left [expr {$table_x + $table_width + $narrow_halo}]
set central_right [expr {$histogram_x - $narrow_halo}]
set central_width [expr {$central_right - $central_left}]
if {$central_width < 250.0} {
  utl::error FLW 914 [format "central column only %.1f um wide" $central_width]
}

# Set the west channels to at most 250 um with a middle band of at least
# 100 um. The pairs' backs sit on the north and south core edges.
set middle_band_min 100.0
set channel_max 250.0
set table_channel [expr {min($channel_max, ($core_height - 4 * $table_height - $middle_band_min) / 2)}]
if {$table_channel < 2 * $table_halo + 4 * $row_height} {
  utl::error FLW 915 [format "west channels only %.1f um high" $table_channel]
}

set north_upper_y [snap_y [expr {$core_top - $table_height}]]
set north_lower_y [snap_y [expr {$north_upper_y - $table_channel - $table_height}]]
set south_lower_y $core_bottom
set south_upper_y [snap_y [expr {$south_lower_y + $table_height + $table_channel + $row_height - 1e-3}]]
set middle_band [expr {$north_lower_y - ($south_upper_y + $table_height)}]

# Align the histogram pairs on the same middle band, so that the east
# channels take the height that the lower histograms leave.
set histogram_north_upper_y [snap_y [expr {$core_top - $histogram_height}]]
set histogram_north_lower_y $north_lower_y
set histogram_south_lower_y $core_bottom
set histogram_south_upper_y [snap_y [expr {$south_upper_y + $table_height - $histogram_height}]]
set histogram_channel [expr {$histogram_north_upper_y - $histogram_north_lower_y - $histogram_height}]

# place one macro with its lower left corner at x, y
proc place_sram {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation \
    [expr {[lindex [$inst getLocation] 0] + round($x * $dbu) - [$box xMin]}] \
    [expr {[lindex [$inst getLocation] 1] + round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Add the halo and keep-outs of one macro. The pin edge gets a soft blockage,
# which keeps logic out in global placement but takes hold and repair
# buffers, and the other edges a narrow hard halo.
proc keep_out {inst pin_side depth} {
  global block dbu narrow_halo
  set narrow [expr {round($narrow_halo * $dbu)}]
  odb::dbBox_create $inst $narrow $narrow $narrow $narrow
  set box [$inst getBBox]
  set deep [expr {round($depth * $dbu)}]
  if {$pin_side eq "bottom"} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $deep}] [$box xMax] [$box yMin]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $deep}]]
  }
  $blockage setSoft
}

lassign [pin_edge $table_master] table_pin_edge
lassign [pin_edge $histogram_master] histogram_pin_edge
if {$table_pin_edge eq "bottom"} {
  set upper_orient R0
  set lower_orient MX
} else {
  set upper_orient MX
  set lower_orient R0
}

# tables 0 and 1 north-west, 2 and 3 south-west
place_sram [dict get $tables 0] $table_x $north_upper_y $upper_orient
place_sram [dict get $tables 1] $table_x $north_lower_y $lower_orient
place_sram [dict get $tables 2] $table_x $south_upper_y $upper_orient
place_sram [dict get $tables 3] $table_x $south_lower_y $lower_orient
foreach index {0 2} {
  keep_out [dict get $tables $index] bottom $table_halo
}
foreach index {1 3} {
  keep_out [dict get $tables $index] top $table_halo
}

if {$histogram_pin_edge eq "bottom"} {
  set upper_orient R0
  set lower_orient MX
} else {
  set upper_orient MX
  set lower_orient R0
}

# histograms e and pi north-east, K and p south-east
place_sram [dict get $histograms 0] $histogram_x $histogram_north_upper_y $upper_orient
place_sram [dict get $histograms 1] $histogram_x $histogram_north_lower_y $lower_orient
place_sram [dict get $histograms 2] $histogram_x $histogram_south_upper_y $upper_orient
place_sram [dict get $histograms 3] $histogram_x $histogram_south_lower_y $lower_orient
foreach index {0 2} {
  keep_out [dict get $histograms $index] bottom $histogram_halo
}
foreach index {1 3} {
  keep_out [dict get $histograms $index] top $histogram_halo
}

puts [format "floorplan: west strip %.1f, tables at x %.1f, central column %.1f to %.1f (%.1f), histograms at x %.1f, east strip %.1f um" \
  $west_strip $table_x $central_left $central_right $central_width $histogram_x $east_strip]
puts [format "floorplan: west channels %.1f, east channels %.1f, middle band %.1f um, pin-edge halos %.1f and %.1f um" \
  $table_channel $histogram_channel $middle_band $table_halo $histogram_halo]
