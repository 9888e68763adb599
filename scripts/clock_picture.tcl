# Clock tree picture as SVG

read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 1000.0
set scale [expr {$width / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]
set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]

proc point {x y} {
  global die scale height
  return [list [expr {($x - [$die xMin]) * $scale}] [expr {$height - ($y - [$die yMin]) * $scale}]]
}

# walk the tree from the clock port, level by level
set lines {}
set marks {}
set level 0
set nets [list [[$block findBTerm $clock] getNet]]
set seen {}
set counts {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found dx dy
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      lassign [$term getAvgXY] found x y
      set buffer [regexp {^(clkbuf|delaybuf|sram_clkbuf)_} [$inst getName]]
      set gate [string match "*lgcp*" $master]
      # draw the tree down to the gates, and the gated subtrees lightly
      if {$buffer || $gate || [[$inst getMaster] isBlock]} {
        lappend lines [list {*}[point $dx $dy] {*}[point $x $y] $level]
      }
      if {$gate} {
        lappend marks [list {*}[point $x $y] gate]
        dict incr counts gates
      } elseif {[[$inst getMaster] isBlock]} {
        lappend marks [list {*}[point $x $y] sram]
      }
      if {($buffer || $gate) && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        set output [expr {$gate ? [$inst findITerm GCLK] : [$inst findITerm X]}]
        if {!$gate} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
  incr level
}

# macros, tree wires as straight lines, gates and SRAM pins
set out [open $::env(SVG) w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[expr {int($width)}]\" height=\"$height\">"
puts $out "<rect width=\"100%\" height=\"100%\" fill=\"#ffffff\"/>"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [point [$box xMin] [$box yMax]] px py
    puts $out [format "<rect x=\"%.1f\" y=\"%.1f\" width=\"%.1f\" height=\"%.1f\" fill=\"#dde6f5\" stroke=\"#8090b0\"/>" \
      $px $py [expr {[$box getDX] * $scale}] [expr {[$box getDY] * $scale}]]
  }
}
foreach line $lines {
  lassign $line x1 y1 x2 y2 depth
  puts $out [format "<line x1=\"%.1f\" y1=\"%.1f\" x2=\"%.1f\" y2=\"%.1f\" style=\"stroke:#303030;stroke-width:%.1f\"/>" \
    $x1 $y1 $x2 $y2 [expr {$depth < $level / 3 ? 2.0 : 1.0}]]
}
foreach mark $marks {
  lassign $mark x y kind
  set fill [expr {$kind eq "gate" ? "#000000" : "#d62728"}]
  puts $out [format "<circle cx=\"%.1f\" cy=\"%.1f\" r=\"%.1f\" fill=\"%s\"/>" $x $y [expr {$kind eq "gate" ? 1.2 : 3.0}] $fill]
}
puts $out "<rect x=\"0.5\" y=\"0.5\" width=\"[expr {$width - 1}]\" height=\"[expr {$height - 1}]\" fill=\"none\" stroke=\"#000000\"/>"
puts $out "</svg>"
close $out
puts "clock_picture: wrote $::env(SVG), [llength $lines] tree wires to [dict get $counts gates] gate pins, $level levels"
