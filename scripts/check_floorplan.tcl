# Floorplan and scan check

set failures 0
proc report_item {ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr failures
  }
}

set repo [file dirname [file dirname [file normalize [info script]]]]
foreach name {PLACED_ODB FLOORPLAN_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: FAIL  $name is not given or does not exist"
    exit 1
  }
}

# utilization at the floorplan stage
puts "check_floorplan: reading $::env(FLOORPLAN_ODB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
report_item [expr {abs($utilization - 53.0) <= 1.0}] [format "floorplan utilization %.2f%% is 53%% +- 1" $utilization]
report_item [expr {abs([$core dx] / double([$core dy]) - 1.6) <= 0.02}] \
  [format "core %.1f x %.1f um is 1.6:1, long side west to east" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
odb::dbDatabase_destroy $floorplan_db

puts "check_floorplan: reading $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# macros and their pin edges
proc signal_pin_box {inst} {
  set low 1e18
  set high -1e18
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  return [list $low $high]
}

set table_master RM_IHPSG13_1P_512x64_c2_bm_bist
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend columns [expr {[[$inst getMaster] getName] eq $table_master ? "west" : "east"}] $inst
  }
}
report_item [expr {[llength [dict get $columns west]] == 4 && [llength [dict get $columns east]] == 4}] \
  "four tables in the west column and four histograms in the east column"

set north_names {west {u_table0 u_table1} east {u_bank_e u_bank_pi}}
foreach column {west east} {
  set stack [lsort -integer -decreasing -index 0 [lmap inst [dict get $columns $column] {
    list [[$inst getBBox] yMin] $inst}]]
  set stack [lmap entry $stack {lindex $entry 1}]
  foreach {upper lower} $stack pair {north south} {
    set upper_name [$upper getName]
    set lower_name [$lower getName]
    report_item [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] \
      "$column $pair pair: $upper_name is [$upper getOrient] (R0), $lower_name is [$lower getOrient] (MX)"
    lassign [signal_pin_box $upper] low high
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    report_item [expr {$high - [$upper_box yMin] < [$upper_box getDY] / 10}] "$upper_name has its pins on its south edge"
    lassign [signal_pin_box $lower] low high
    report_item [expr {[$lower_box yMax] - $low < [$lower_box getDY] / 10}] "$lower_name has its pins on its north edge"
    report_item [expr {[$lower_box yMax] < [$upper_box yMin] && [$lower_box xMin] == [$upper_box xMin]}] \
      "$upper_name and $lower_name face each other across a shared channel"
    set in_north [expr {[lsearch -glob [dict get $north_names $column] "[lindex [split $upper_name .] 0]"] >= 0}]
    report_item [expr {$in_north == ($pair eq "north")}] "$upper_name belongs to the $pair pair"
  }
}

# keep-outs around every macro
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
foreach inst [concat [dict get $columns west] [dict get $columns east]] {
  set halo [$inst getHalo]
  set name [$inst getName]
  report_item [expr {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}] \
    "$name has a halo on every side"
  set box [$inst getBBox]
  lassign [signal_pin_box $inst] low high
  set pin_y [expr {$high - [$box yMin] < [$box getDY] / 2 ? [$box yMin] : [$box yMax]}]
  set found 0
  foreach keep_out $soft_blockages {
    if {([$keep_out yMax] == $pin_y || [$keep_out yMin] == $pin_y) && [$keep_out xMin] <= [$box xMin]
        && [$keep_out xMax] >= [$box xMax] && [$keep_out getDY] >= 4 * 3.78 * $dbu} {
      set found 1
    }
  }
  report_item $found "$name has a pin-edge keep-out of at least four rows"
}

# every port on its edge
set sides {
  hit_* west trk_* west core_clk west core_rst_n west pid_* east
  reg_* south scan_* south test_mode south cfg_clk south cfg_rst_n south
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side"
  }
  incr checked
}
report_item [expr {![llength $misplaced]}] "$checked ports on their edges [lrange $misplaced 0 9]"
set clock_box [[$block findBTerm core_clk] getBBox]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
report_item [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2.0 - $middle) < 1.0 * $dbu}] \
  "core_clk is at the middle of the west edge"

# every flop a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master_name]} {
    lappend plain [$inst getName]
  }
}
report_item [expr {![llength $plain]}] "every flop of [llength $scan_flops] is a scan flop [lrange $plain 0 4]"

# Follow a net through buffers to the scan inputs and scan outputs that it reaches.
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master_name] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend sinks $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Trace a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
          return [clock_port [$input getNet]]
        }
      }
    }
  }
  return none
}

# scan chains
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set expected_clock [expr {$chain == 15 ? "cfg_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set broken ""
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set broken "[llength $sinks] scan loads after [expr {$last eq {} ? {the scan input} : [$last getName]}]"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match scan_out* [$sink getName]]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        set broken "ends on [$sink getName]"
      }
      break
    }
    incr length
    if {$length > 5000} {
      set broken "does not end"
      break
    }
    dict set clocks [clock_port [[$sink findITerm CLK] getNet]] 1
    set last $sink
    set net [[$sink findITerm Q] getNet]
  }
  incr chained $length
  report_item [expr {$broken eq ""}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] $broken"
  report_item [expr {[dict keys $clocks] eq $expected_clock}] "chain $chain holds only $expected_clock flops ([dict keys $clocks])"
  report_item [expr {$length > 0 && $length <= 700}] "chain $chain holds $length flops, at most 700"
  report_item [expr {$last ne "" && ![string match *first_stage* [$last getName]]}] \
    "chain $chain does not end on a synchronizer's first stage"
}
report_item [expr {$chained == [llength $scan_flops]}] "the chains hold all [llength $scan_flops] scan flops ($chained)"

# routing layers in the settings and the database
set config [read [open $repo/flow/config.mk]]
regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> max_layer
report_item [expr {[info exists max_layer] && $max_layer in {Metal2 Metal3 Metal4 Metal5 TopMetal1}}] \
  "signals are routed at most up to TopMetal1 ([expr {[info exists max_layer] ? $max_layer : {unset}}])"
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set on_top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal2} {
        incr on_top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        incr on_top_metal2
      }
    }
  }
}
report_item [expr {$on_top_metal2 == 0}] "nothing of the block on TopMetal2 ($on_top_metal2 shapes)"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
