# Driver sizing on extracted parasitics
#
# Sourced by the timing ECO. A net routed longer than its estimate can load
# its driver over the Liberty capacitance limit: in run 010 place38012
# (sg13g2_buf_2) drove 662.5 fF against 600 fF at the slow corner, and the
# ECO of that run left it there, since it ran no design repair. Sizing keeps
# the cell where it is and its wires as routed, so the extraction still
# holds for the net.

# The next stronger master of a cell's family (sg13g2_buf_2 to sg13g2_buf_4),
# or the empty string.
proc stronger_master { master_name } {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.*)_([0-9]+)$} [$master getName] -> other other_drive]
          && $other eq $family && $other_drive > $drive
          && ($best eq "" || $other_drive < $best_drive)} {
        set best [$master getName]
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Size up, round by round, the driver of each net that the timer reports over
# its capacitance or slew limit at any loaded corner; returns the names sized.
# The report of each round goes to report_file.
proc size_limit_violators { report_file rounds } {
  set block [ord::get_db_block]
  set sized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    report_check_types -max_capacitance -max_slew -violators > $report_file
    set stream [open $report_file]
    set lines [split [read $stream] "\n"]
    close $stream
    set drivers {}
    foreach line $lines {
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        # a port
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        # mapped, not looked up by name: the database keeps the escapes of
        # bracketed names, which the timer's names drop
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst eq "NULL"} {
          utl::error FLW 945 "no database instance for [get_full_name $driver]"
        }
        dict set drivers [$inst getName] $inst
      }
    }
    set count 0
    foreach name [dict keys $drivers] {
      set inst [dict get $drivers $name]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master eq ""} {
        puts "drive_sizing: $name has no stronger master than [[$inst getMaster] getName]"
        continue
      }
      puts "drive_sizing: round $round: $name [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {[lsearch -exact $sized $name] < 0} {
        lappend sized $name
      }
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  puts "drive_sizing: [llength $sized] drivers sized"
  return $sized
}
