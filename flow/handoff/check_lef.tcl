# Abstract LEF against the final database: outline, pin edges and layers, supply layers
set lef $::env(LEF)
set supply_layers $::env(SUPPLY_LAYERS)

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]

# The kit's technology has its OVERLAP layer commented out, so the check adds
# one before it reads the LEF, or the reader drops the outline.
if {[$tech findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
if {![file readable $lef]} {
  puts "lef check FAILED: $lef cannot be read"
  exit 1
}
read_lef -library $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "lef check FAILED: $lef has no macro $top"
  exit 1
}

set faults 0
proc fault {text} {
  puts "FAIL  $text"
  incr ::faults
}

proc um {value} {
  return [regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] {}]
}

# Vertices without the closing point and collinear points, counter-clockwise
# from the lowest of the leftmost vertices, so that two outlines compare as lists.
proc normal_outline {points} {
  if {[lrange $points 0 1] eq [lrange $points end-1 end]} {
    set points [lrange $points 0 end-2]
  }
  set count [expr {[llength $points] / 2}]
  set area 0
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $points [expr {2 * (($i + $count - 1) % $count)}] end] x0 y0
    lassign [lrange $points [expr {2 * $i}] end] x1 y1
    lassign [lrange $points [expr {2 * (($i + 1) % $count)}] end] x2 y2
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
    if {($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2)} continue
    lappend kept [list $x1 $y1]
  }
  if {$area < 0} {
    set kept [lreverse $kept]
  }
  set first [lindex [lsort -integer -index 0 [lsort -integer -index 1 $kept]] 0]
  set at [lsearch -exact $kept $first]
  return [concat {*}[lrange $kept $at end] {*}[lrange $kept 0 [expr {$at - 1}]]]
}

# Layer and box of a database shape, from the die's lower left corner
proc database_shape {box} {
  return [list [[$box getTechLayer] getName] [expr {[$box xMin] - $::offset_x}] [expr {[$box yMin] - $::offset_y}] \
    [expr {[$box xMax] - $::offset_x}] [expr {[$box yMax] - $::offset_y}]]
}

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set flat {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend flat [[$points get $i] getX] [[$points get $i] getY]
  }
  return $flat
}

# Edges of a counter-clockwise outline: side, fixed coordinate and span
proc outline_edges {outline} {
  set count [expr {[llength $outline] / 2}]
  set edges {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $outline [expr {2 * $i}] end] x0 y0
    lassign [lrange $outline [expr {2 * (($i + 1) % $count)}] end] x1 y1
    if {$y0 == $y1} {
      set side [expr {$x1 > $x0 ? "south" : "north"}]
      lappend edges [list $side $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } else {
      set side [expr {$y1 > $y0 ? "east" : "west"}]
      lappend edges [list $side $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $edges
}

proc box_edges {edges box} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach edge $edges {
    lassign $edge side fixed low high
    switch $side {
      south { set on [expr {$y0 == $fixed && $x0 >= $low && $x1 <= $high}] }
      north { set on [expr {$y1 == $fixed && $x0 >= $low && $x1 <= $high}] }
      west  { set on [expr {$x0 == $fixed && $y0 >= $low && $y1 <= $high}] }
      east  { set on [expr {$x1 == $fixed && $y0 >= $low && $y1 <= $high}] }
    }
    if {$on} {
      lappend found [format "%s %s=%s" $side [expr {$side in {south north} ? "y" : "x"}] [um $fixed]]
    }
  }
  return $found
}

proc inside {outline x y} {
  set count [expr {[llength $outline] / 2}]
  set crossings 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $outline [expr {2 * $i}] end] x0 y0
    lassign [lrange $outline [expr {2 * (($i + 1) % $count)}] end] x1 y1
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { return 1 }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} { return 1 }
    if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} { incr crossings }
  }
  return [expr {$crossings % 2}]
}

# Outline
set die [$block getDieArea]
set offset_x [$die xMin]
set offset_y [$die yMin]
set database_points {}
foreach {x y} [polygon_points [$block getDieAreaPolygon]] {
  lappend database_points [expr {$x - $offset_x}] [expr {$y - $offset_y}]
}
set database_outline [normal_outline $database_points]

set overlap {}
foreach polygon [$master getPolygonObstructions] {
  if {[[$polygon getTechLayer] getName] eq "OVERLAP"} {
    lappend overlap [normal_outline [polygon_points [$polygon getPolygon]]]
  }
}
set width [$master getWidth]
set height [$master getHeight]
if {[llength $overlap] > 1} {
  fault "outline: [llength $overlap] OVERLAP polygons"
}
if {[llength $overlap]} {
  set lef_outline [lindex $overlap 0]
  set outline_source "OVERLAP polygon"
} else {
  set lef_outline [normal_outline [list 0 0 $width 0 $width $height 0 $height]]
  set outline_source "SIZE"
}
if {$width != [$die dx] || $height != [$die dy]} {
  fault "outline: SIZE [um $width] BY [um $height], die [um [$die dx]] by [um [$die dy]]"
}
if {$lef_outline ne $database_outline} {
  fault "outline: LEF $outline_source ([join [lmap value $lef_outline {um $value}]]), die ([join [lmap value $database_outline {um $value}]])"
}
puts "outline: [expr {[llength $database_outline] / 2}] vertices ([join [lmap value $database_outline {um $value}]]), LEF from its $outline_source"

# Obstructions stay inside the outline
set obstructions 0
foreach obstruction [$master getObstructions] {
  set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  lassign $box x0 y0 x1 y1
  set within [expr {[inside $lef_outline $x0 $y0] && [inside $lef_outline $x1 $y0] && [inside $lef_outline $x0 $y1] && [inside $lef_outline $x1 $y1]}]
  foreach {x y} $lef_outline {
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set within 0
    }
  }
  if {!$within} {
    fault "obstruction on [[$obstruction getTechLayer] getName] ([join [lmap value $box {um $value}]]) reaches outside the outline"
  }
  incr obstructions
}
puts "obstructions: $obstructions rectangles"

# Pins
set database_edges [outline_edges $database_outline]
set lef_edges [outline_edges $lef_outline]
set lef_names [lmap mterm [$master getMTerms] {$mterm getName}]
set edge_count {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "pin $name: not in the LEF"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fault "pin $name: LEF [$mterm getIoType] [$mterm getSigType], database [$bterm getIoType] [$bterm getSigType]"
  }

  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]

  if {[$bterm getSigType] in {POWER GROUND}} {
    set database_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend database_shapes [database_shape $box]
      }
    }
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend database_shapes [database_shape $box]
        }
      }
    }
    if {$lef_layers ne [lsort $supply_layers]} {
      fault "supply $name: LEF layers $lef_layers, required [lsort $supply_layers]"
    }
    set foreign 0
    foreach shape $lef_shapes {
      if {$shape ni $database_shapes} {
        incr foreign
      }
    }
    if {$foreign} {
      fault "supply $name: $foreign of [llength $lef_shapes] LEF shapes are no shape of the net in the database"
    }
    puts "supply $name: [llength $lef_shapes] shapes on $lef_layers"
    continue
  }

  set database_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend database_shapes [database_shape $box]
    }
  }
  set database_layers [lsort -unique [lmap shape $database_shapes {lindex $shape 0}]]
  set database_at [lsort -unique [concat {*}[lmap shape $database_shapes {box_edges $database_edges [lrange $shape 1 end]}]]]
  set lef_at {}
  foreach shape $lef_shapes {
    set at [box_edges $lef_edges [lrange $shape 1 end]]
    if {![llength $at]} {
      fault "pin $name: LEF shape on [lindex $shape 0] ([join [lmap value [lrange $shape 1 end] {um $value}]]) lies on no edge of the outline"
    }
    lappend lef_at {*}$at
  }
  set lef_at [lsort -unique $lef_at]
  if {$lef_layers ne $database_layers} {
    fault "pin $name: LEF layer $lef_layers, database $database_layers"
  }
  if {$lef_at ne $database_at} {
    fault "pin $name: LEF edge {$lef_at}, database {$database_at}"
  }
  if {[lsort $lef_shapes] ne [lsort $database_shapes]} {
    fault "pin $name: LEF shapes differ from the database's"
  }
  dict lappend edge_count "[join $database_at {, }] on [join $database_layers { }]" $name
}
foreach name $lef_names {
  if {[$block findBTerm $name] eq "NULL"} {
    fault "pin $name: in the LEF but not in the database"
  }
}

dict for {place names} $edge_count {
  puts [format "  %4d pins %s" [llength $names] $place]
}
puts "lef check: $lef against $::env(DATABASE), [llength [$block getBTerms]] pins, $faults faults"
if {$faults} {
  puts "lef check FAILED"
  exit 1
}
puts "lef check passed"
