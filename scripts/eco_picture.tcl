# Picture of the counter-write ECO's cells as SVG

read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 800.0
set scale [expr {$width / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]

# Read the moved decap cells
set moved [dict create]
if {[info exists ::env(MOVED)]} {
  set file [open $::env(MOVED)]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set moved $name 1
    }
  }
  close $file
}

proc rect { box colour } {
  set x [expr {([$box xMin] - [$::die xMin]) * $::scale}]
  set y [expr {$::height - ([$box yMax] - [$::die yMin]) * $::scale}]
  set w [expr {max([$box getDX] * $::scale, 0.6)}]
  set h [expr {max([$box getDY] * $::scale, 0.6)}]
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} $x $y $w $h $colour]
}

# Draw macros, new cells and moved decap cells
set out [open $::env(SVG) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} [expr {int($width)}] $height]
puts $out [format {<rect width="%d" height="%d" fill="white" stroke="black"/>} [expr {int($width)}] $height]
set counts {new 0 moved 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [rect [$inst getBBox] "#c8c8c8"]
  } elseif {[string match "eco_*" [$inst getName]]} {
    puts $out [rect [$inst getBBox] "#d01010"]
    dict incr counts new
  } elseif {[dict exists $moved [$inst getName]]} {
    puts $out [rect [$inst getBBox] "#2060d0"]
    dict incr counts moved
  }
}
puts $out "</svg>"
close $out
puts "eco_picture: [dict get $counts new] cone cells and buffers in red, [dict get $counts moved] moved decap cells in blue, macros grey"
