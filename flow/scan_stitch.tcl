# Scan chain stitching

global stitch_block clock_roots second_stage_of paired

set stitch_block [ord::get_db_block]
set clock_roots {}

# Trace a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  global stitch_block clock_roots
  if {[dict exists $clock_roots [$net getName]]} {
    return [dict get $clock_roots [$net getName]]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        set name [[$input getMTerm] getName]
        if {[$input isInputSignal] && $name in {A CLK} && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  dict set clock_roots [$net getName] $root
  return $root
}

# sort scan flops into clock domains
set domains {core_clk {} cfg_clk {}}
set first_stages {}
foreach inst [$stitch_block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 930 "[$inst getName] is clocked from '$root', which is no scan clock"
  }
  dict lappend domains $root $inst
  if {[string match *first_stage* [$inst getName]]} {
    lappend first_stages $inst
  }
}

# Keep every synchronizer's first stage right ahead of its second stage, so
# that the first stage drives only the second and never ends a chain.
set second_stage_of {}
foreach first $first_stages {
  set q_net [[$first findITerm Q] getNet]
  set second ""
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    utl::error FLW 931 "[$first getName] drives no second stage"
  }
  dict set second_stage_of [$first getName] $second
}
set paired {}
dict for {first second} $second_stage_of {
  dict set paired [$second getName] 1
}

# Order a domain's flops in one snake. The core is cut into vertical strips
# of equal flop count. Each strip runs north on its west half and south on
# its east half, so both ends of a chain lie near the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_order {insts strips} {
  set points {}
  foreach inst $insts {
    lappend points [list {*}[centre $inst] $inst]
  }
  set points [lsort -integer -index 0 $points]
  set per_strip [expr {int(ceil([llength $points] / double($strips)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set slice [lrange $points [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set half [expr {[llength $slice] / 2}]
    set up [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $slice $half end]]
    foreach point [concat $up $down] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# Put each second stage right after its first stage.
proc with_pairs {order} {
  global second_stage_of paired
  set result {}
  foreach inst $order {
    if {[dict exists $paired [$inst getName]]} {
      continue
    }
    lappend result $inst
    if {[dict exists $second_stage_of [$inst getName]]} {
      lappend result [dict get $second_stage_of [$inst getName]]
    }
  }
  return $result
}

# find or make the net on a port
proc port_net {name} {
  global stitch_block
  set bterm [$stitch_block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $stitch_block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from a chain end. The RTL ties the port low, maybe
# through a port buffer, so the tie is cut off and removed.
proc drive_scan_out {name q_net} {
  global stitch_block
  set bterm [$stitch_block findBTerm $name]
  set net [$bterm getNet]
  set tie ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set tie $driver
      } elseif {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set input_net [$input getNet]
        $input disconnect
        $input connect $q_net
        foreach source [$input_net getITerms] {
          if {[$source isOutputSignal] && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            set tie [$source getInst]
          }
        }
        set net ""
      }
    }
  }
  if {$net ne ""} {
    $bterm disconnect
    $bterm connect $q_net
  }
  if {$tie ne ""} {
    set tie_net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
      odb::dbInst_destroy $tie
      if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

# link one chain from its scan input to its scan output
proc stitch {chain insts} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  drive_scan_out "scan_out\[$chain\]" $previous
}

# Cut the core_clk snake into chains 0 to 14, never right after a first
# stage, and give chain 15 the cfg_clk flops.
set core_chains $::env(DIRC_CORE_CHAINS)
set core_order [with_pairs [chain_order [dict get $domains core_clk] $core_chains]]
set per_chain [expr {int(ceil([llength $core_order] / double($core_chains)))}]
set chain 0
set insts {}
foreach inst $core_order {
  lappend insts $inst
  if {$chain < $core_chains - 1 && [llength $insts] >= $per_chain
      && ![dict exists $second_stage_of [$inst getName]]} {
    stitch $chain $insts
    puts "scan chain $chain: [llength $insts] core_clk flops"
    incr chain
    set insts {}
  }
}
stitch $chain $insts
puts "scan chain $chain: [llength $insts] core_clk flops"

set cfg_order [with_pairs [chain_order [dict get $domains cfg_clk] 1]]
stitch $core_chains $cfg_order
puts "scan chain $core_chains: [llength $cfg_order] cfg_clk flops"
