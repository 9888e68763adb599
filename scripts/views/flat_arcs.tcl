# Port timing of the flat layout at one corner

source [file join [file dirname [info script]] load.tcl]

# Take the clocks and case analysis alone
puts "flat_arcs: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
views_read_parasitics

# List the drivers without parasitics that drive a load. Unread inputs and
# unused SRAM outputs drive nothing and need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set kind unannotated
set unloaded 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} {
    set kind partial
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "UNANNOTATED $name $kind unknown"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  set loads 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads} {
    puts "UNANNOTATED $name $kind loaded"
  } else {
    incr unloaded
  }
}
puts "ANNOTATION unloaded $unloaded"

# Time each sampled input from an arrival at zero on each clock in turn, so
# that launch and capture are one clock. The path accessors give seconds.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach name $::env(VIEWS_INPUTS) {
    set port [get_ports $name]
    set_input_delay 0 -clock $clock $port
    foreach {side delay} {setup max hold min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          if {![$end is_check]} {
            continue
          }
          set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          if {$side eq "setup"} {
            set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
          } else {
            set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
          }
          puts [format "CHECK %s %s %s %s %s %.6f" $name $side $edge $clock_name $clock_edge [expr {$margin * 1e9}]]
        }
      }
    }
    unset_input_delay -clock $clock $port
  }
}

# Time each sampled output from the launching edge of each clock in turn
proc output_arrivals {load} {
  foreach clock [all_clocks] {
    foreach name $::env(VIEWS_OUTPUTS) {
      set port [get_ports $name]
      set_output_delay 0 -clock $clock $port
      foreach edge {rise fall} {
        foreach out_edge {rise fall} {
          set ends [find_timing_paths -${edge}_from $clock -${out_edge}_to $port -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            puts [format "OUTPUT %s %s %s %s %s %.6f" $name $load [get_name $clock] $edge $out_edge \
              [expr {[$end data_arrival_time] * 1e9}]]
          }
        }
      }
      unset_output_delay -clock $clock $port
    }
  }
}
output_arrivals 0

# Time them again at the SDC's load
foreach name $::env(VIEWS_OUTPUTS) {
  set_load $::env(VIEWS_LOAD) [get_ports $name]
}
# Read the parasitics again, since the timer keeps each net's reduced model
# from before the load.
views_read_parasitics
output_arrivals $::env(VIEWS_LOAD)
puts "flat_arcs: done"
