# Draws the placed block into a small PNG: cells blue, macros grey, signal
# ports red. Written directly with Tcl's zlib, because the image export of the GUI
# needs a display.

proc write_layout_picture {block path width} {
  set die [$block getDieArea]
  set scale [expr {double($width) / [$die dx]}]
  set height [expr {int(ceil([$die dy] * $scale))}]
  array set pixel {}

  proc paint {name box scale height color} {
    upvar $name pixel
    set x1 [expr {int([$box xMin] * $scale)}]
    set x2 [expr {max($x1, int([$box xMax] * $scale - 0.5))}]
    set y1 [expr {$height - 1 - int([$box yMax] * $scale - 0.5)}]
    set y2 [expr {$height - 1 - int([$box yMin] * $scale)}]
    for {set y [expr {max($y1, 0)}]} {$y <= $y2 && $y < $height} {incr y} {
      for {set x $x1} {$x <= $x2} {incr x} { set pixel($x,$y) $color }
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      paint pixel [$inst getBBox] $scale $height "\x70\x70\x70"
    } else {
      paint pixel [$inst getBBox] $scale $height "\x30\x60\xc0"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { paint pixel [$bpin getBBox] $scale $height "\xd0\x20\x20" }
  }

  set raw ""
  set background "\xff\xff\xff"
  for {set y 0} {$y < $height} {incr y} {
    append raw "\x00"
    for {set x 0} {$x < $width} {incr x} {
      if {[info exists pixel($x,$y)]} { append raw $pixel($x,$y) } else { append raw $background }
    }
  }

  set out [open $path wb]
  puts -nonewline $out "\x89PNG\r\n\x1a\n"
  foreach {type data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] \
                            IDAT [zlib compress $raw 9] IEND ""] {
    puts -nonewline $out [binary format I [string length $data]]
    puts -nonewline $out $type$data
    puts -nonewline $out [binary format I [zlib crc32 $type$data]]
  }
  close $out
}
