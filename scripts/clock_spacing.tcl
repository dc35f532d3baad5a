foreach name {CHECK_DATABASE CHECK_NETS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  input            set $name to an existing file"
    exit 1
  }
  if {![file isfile $::env($name)]} {
    puts "FAIL  input            $name names no file: $::env($name)"
    exit 1
  }
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  input            $::env(CHECK_DATABASE) holds no block"
  exit 1
}

# the listed nets
set listed [list]
set unknown [list]
set unrouted [list]
set in [open $::env(CHECK_NETS) r]
while {[gets $in line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend unknown $name
  } elseif {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  } else {
    lappend listed $net
  }
}
close $in
if {[llength $unknown]} {
  puts "FAIL  input            [llength $unknown] listed nets are not in the database, first [join [lrange $unknown 0 2]]"
  exit 1
}
if {[llength $unrouted]} {
  puts "FAIL  input            [llength $unrouted] listed nets have no wires, first [join [lrange $unrouted 0 2]]"
  exit 1
}
if {![llength $listed]} {
  puts "FAIL  input            $::env(CHECK_NETS) names no net"
  exit 1
}

# Each segment is one piece, and a via is one piece on each routing layer
# that it covers. A via's boxes are placed about its point on the path.
proc wire_pieces {net} {
  set pieces [list]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend pieces [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set point [$path_shape cget -point]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend pieces [list [$layer getName] [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
          [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}] "via [$via getName]"]
      }
    }
  }
  return $pieces
}

# The clock nets are those that carry a non-default rule. A layer that the
# rule leaves out keeps the layer's minimum spacing.
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set layers [list]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
    dict set default_spacing [$layer getName] [$layer getSpacing]
  }
}
set clock_nets [list]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  lappend clock_nets $net
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    set spacing [expr {$layer_rule eq "NULL" ? [$layer getSpacing] : [$layer_rule getSpacing]}]
    dict set rule_spacing [$net getName] [$layer getName] $spacing
    dict lappend spacings [$layer getName] $spacing
  }
}
if {![llength $clock_nets]} {
  puts "FAIL  input            no net of $::env(CHECK_DATABASE) carries a non-default rule, so there is no clock net to measure against"
  exit 1
}

# clock pieces binned by layer on a 1 um grid
# The search reaches twice the widest rule spacing, so that the nearest
# approach is reported where it is not closer than the rule.
set bin $dbu
set grid [dict create]
set clock_pieces [list]
set reach 0
foreach net $clock_nets {
  set name [$net getName]
  foreach piece [wire_pieces $net] {
    lassign $piece layer x0 y0 x1 y1
    set spacing [dict get $rule_spacing $name $layer]
    set reach [expr {max($reach, 2 * $spacing)}]
    set index [llength $clock_pieces]
    lappend clock_pieces [list $name $layer $x0 $y0 $x1 $y1 $spacing]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend grid "$layer $i $j" $index
      }
    }
  }
}

# Distances are Euclidean between the pieces' boxes, so that touching or
# overlapping boxes are at zero.
proc distance {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

set pieces_by_layer [dict create]
set pieces_by_net [dict create]
set closer_by_layer [dict create]
set closer_by_net [dict create]
set nearest_by_layer [dict create]
set nearest_by_net [dict create]
set closer_list [list]
foreach net $listed {
  set name [$net getName]
  foreach piece [wire_pieces $net] {
    lassign $piece layer x0 y0 x1 y1 kind
    set key [list $name $layer]
    dict incr pieces_by_layer $layer
    dict incr pieces_by_net $key
    set seen [dict create]
    set nearest ""
    for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
      for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
        if {![dict exists $grid "$layer $i $j"]} continue
        foreach index [dict get $grid "$layer $i $j"] {
          if {[dict exists $seen $index]} continue
          dict set seen $index 1
          lassign [lindex $clock_pieces $index] clock_name - cx0 cy0 cx1 cy1 spacing
          if {$clock_name eq $name} continue
          set gap [distance $x0 $y0 $x1 $y1 $cx0 $cy0 $cx1 $cy1]
          if {$gap <= 2 * $spacing} {
            if {![dict exists $nearest_by_layer $layer] || $gap < [dict get $nearest_by_layer $layer]} {
              dict set nearest_by_layer $layer $gap
            }
            if {![dict exists $nearest_by_net $key] || $gap < [dict get $nearest_by_net $key]} {
              dict set nearest_by_net $key $gap
            }
          }
          if {$gap < $spacing && ($nearest eq "" || $gap < [lindex $nearest 1])} {
            set nearest [list $clock_name $gap $spacing]
          }
        }
      }
    }
    if {$nearest ne ""} {
      dict incr closer_by_layer $layer
      dict incr closer_by_net $key
      lappend closer_list [list $name $layer $kind $x0 $y0 $x1 $y1 {*}$nearest]
    }
  }
}

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc count {table key} { return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}] }
proc gap {table key} { return [expr {[dict exists $table $key] ? [um [dict get $table $key]] : "-"}] }

# The nearest gap is the smallest within twice the rule's spacing, and a
# dash where no clock wire comes that near.
puts "database      $::env(CHECK_DATABASE)"
puts "listed nets   [llength $listed], clock nets [llength $clock_nets] with a non-default rule"
puts ""
puts [format "%-6s %12s %12s %8s %8s %12s" layer default_um rule_um pieces closer nearest_um]
set total 0
set total_closer 0
foreach layer $layers {
  incr total [count $pieces_by_layer $layer]
  incr total_closer [count $closer_by_layer $layer]
  set rule [join [lmap spacing [lsort -integer -unique [dict get $spacings $layer]] { um $spacing }] /]
  puts [format "%-6s %12s %12s %8d %8d %12s" $layer [um [dict get $default_spacing $layer]] $rule \
    [count $pieces_by_layer $layer] [count $closer_by_layer $layer] [gap $nearest_by_layer $layer]]
}
puts ""
puts [format "%-48s %-6s %8s %8s %12s" net layer pieces closer nearest_um]
foreach key [lsort -dictionary [dict keys $pieces_by_net]] {
  lassign $key name layer
  puts [format "%-48s %-6s %8d %8d %12s" $name $layer [count $pieces_by_net $key] [count $closer_by_net $key] \
    [gap $nearest_by_net $key]]
}
if {[llength $closer_list]} {
  puts ""
  puts [format "%-40s %-6s %-16s %-40s %8s %8s  %s" net layer piece "box (um)" gap_um rule_um "clock net"]
  foreach item $closer_list {
    lassign $item name layer kind x0 y0 x1 y1 clock_name gap spacing
    puts [format "%-40s %-6s %-16s %-40s %8s %8s  %s" $name $layer $kind "([um $x0], [um $y0]) ([um $x1], [um $y1])" \
      [um $gap] [um $spacing] $clock_name]
  }
}
puts ""
puts "closer than the rule  $total_closer of $total pieces of [llength $listed] nets"
