# Picture of the antenna diodes as SVG: the SRAMs in grey, the diodes that
# flow/sram_diodes.tcl placed at the SRAM pins and their gates in red, the
# diodes of the router's antenna repair in blue.
#
# Environment: DB, the database; SVG, the picture to write.

read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 800.0
set scale [expr {$width / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]

proc rect { box colour } {
  set x [expr {([$box xMin] - [$::die xMin]) * $::scale}]
  set y [expr {$::height - ([$box yMax] - [$::die yMin]) * $::scale}]
  set w [expr {max([$box getDX] * $::scale, 0.8)}]
  set h [expr {max([$box getDY] * $::scale, 0.8)}]
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} $x $y $w $h $colour]
}

set out [open $::env(SVG) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} [expr {int($width)}] $height]
puts $out [format {<rect width="%d" height="%d" fill="white" stroke="black"/>} [expr {int($width)}] $height]
set sram 0
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [rect [$inst getBBox] "#c8c8c8"]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    continue
  }
  if {[regexp {^(place|grt|eco|eco_clock|eco_close)_diode_} [$inst getName]]} {
    puts $out [rect [$inst getBBox] "#d01010"]
    incr sram
  } else {
    puts $out [rect [$inst getBBox] "#1030d0"]
    incr other
  }
}
puts $out "</svg>"
close $out
puts "diode_picture: $sram diodes at SRAM pins and their gates, $other of the router's antenna repair"
