# Share of flip-flops behind clock gates

# Read the database named by DB
set db_file $::env(DB)
set min_pct 90.0
if {[info exists ::env(MIN_PCT)]} {
  set min_pct $::env(MIN_PCT)
}
read_db $db_file
set block [ord::get_db_block]

# Trace a clock net back through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match "sg13g2_slgcp_*" $name] || [string match "sg13g2_lgcp_*" $name]} {
      return "gate"
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $name]} {
      return "other:$name"
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return "other:$name"
    }
    set net $input
  }
  return "other:deep"
}

# Classify every flip-flop by the source of its clock
set flops 0
set gated 0
set ungated_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {![regexp {^sg13g2_s?df} $name]} {
    continue
  }
  set clock_net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_net [$iterm getNet]
    }
  }
  if {$clock_net eq "" || $clock_net eq "NULL"} {
    puts "gated_flops: [$inst getName] has no clock net"
    exit 1
  }
  incr flops
  if {[clock_source $clock_net] eq "gate"} {
    incr gated
  } else {
    lappend ungated_names [$inst getName]
  }
}

if {$flops == 0} {
  puts "gated_flops: no flip-flop found in $db_file"
  exit 1
}
set pct [expr {100.0 * $gated / $flops}]
puts [format "gated_flops: %d of %d flip-flops behind clock gates (%.1f%%, bar %.1f%%)" $gated $flops $pct $min_pct]
foreach name [lrange $ungated_names 0 19] {
  puts "gated_flops: ungated $name"
}
puts [format "FIGURE gated_flop_pct %.1f" $pct]
if {$pct < $min_pct} {
  puts "gated_flops: FAIL"
  exit 1
}
puts "gated_flops: PASS"
