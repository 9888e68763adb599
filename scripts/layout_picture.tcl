# Layout picture as SVG

read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width 800.0
set scale [expr {$width / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]

# Sum standard-cell area on a grid of tiles
set tiles_x 160
set tiles_y [expr {int($tiles_x * [$die dy] / double([$die dx]))}]
set tile_w [expr {[$die dx] / double($tiles_x)}]
set tile_h [expr {[$die dy] / double($tiles_y)}]
array set area {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros $box
    continue
  }
  if {[string match "sg13g2_fill*" [$master getName]]} {
    continue
  }
  set x [expr {int(([$box xMin] - [$die xMin]) / $tile_w)}]
  set y [expr {int(([$box yMin] - [$die yMin]) / $tile_h)}]
  set key "$x,$y"
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY]}]
}

# Write tiles, macros and the outline
set out [open $::env(SVG) w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[expr {int($width)}]\" height=\"$height\">"
puts $out "<rect width=\"100%\" height=\"100%\" fill=\"#ffffff\"/>"
set tile_px_w [expr {$tile_w * $scale}]
set tile_px_h [expr {$tile_h * $scale}]
foreach key [array names area] {
  lassign [split $key ,] x y
  set density [expr {min(1.0, $area($key) / ($tile_w * $tile_h))}]
  set shade [expr {int(235 - 175 * $density)}]
  set px [expr {$x * $tile_px_w}]
  set py [expr {$height - ($y + 1) * $tile_px_h}]
  puts $out [format "<rect x=\"%.1f\" y=\"%.1f\" width=\"%.1f\" height=\"%.1f\" fill=\"rgb(%d,%d,%d)\"/>" \
    $px $py [expr {$tile_px_w + 0.3}] [expr {$tile_px_h + 0.3}] [expr {$shade - 40}] $shade [expr {$shade - 40}]]
}
foreach box $macros {
  set px [expr {([$box xMin] - [$die xMin]) * $scale}]
  set py [expr {$height - ([$box yMax] - [$die yMin]) * $scale}]
  puts $out [format "<rect x=\"%.1f\" y=\"%.1f\" width=\"%.1f\" height=\"%.1f\" fill=\"#6a9be0\" stroke=\"#203060\"/>" \
    $px $py [expr {[$box getDX] * $scale}] [expr {[$box getDY] * $scale}]]
}
puts $out "<rect x=\"0.5\" y=\"0.5\" width=\"[expr {$width - 1}]\" height=\"[expr {$height - 1}]\" fill=\"none\" stroke=\"#000000\"/>"
puts $out "</svg>"
close $out
puts "layout_picture: wrote $::env(SVG), [llength $macros] macros, [array size area] tiles"
