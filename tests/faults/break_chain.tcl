# Deliberate test bug: swaps the scan inputs of two flops in chains 3 and 4

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set depth 300

# Find the scan input fed by a net, through hold and placement buffers
proc scan_link {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [scan_link [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Walk a chain from its scan input to the flop at the given depth
proc flop_at {chain depth} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step < $depth} {incr step} {
    set link [scan_link $net]
    if {$link eq ""} {
      utl::error FLW 940 "chain $chain has no scan link at depth $step"
    }
    set net [[[$link getInst] findITerm Q] getNet]
  }
  return [$link getInst]
}

# Swap the two scan inputs
set first [[flop_at 3 $depth] findITerm SCD]
set second [[flop_at 4 $depth] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "break_chain: swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName], writing $::env(BAD_ODB)"
write_db $::env(BAD_ODB)
