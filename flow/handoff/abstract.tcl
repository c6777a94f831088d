# Abstract LEF of cpfc_cluster: the L outline, the pins and the supply straps
# write_abstract_lef draws the bounding box, notch included, and gives the
# supplies only their M9 pins, so the top's abstract is written here.
set output $::env(OUTPUT)
set supply_layers $::env(SUPPLY_LAYERS)

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]

set digits [expr {[string length $dbu] - 1}]

proc um {value} {
  set text [format %.*f $::digits [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text {}]
}

# Outline
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "abstract: the die starts at ([$die xMin], [$die yMin]), not at the origin"
}
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [um [$point getX]] [um [$point getY]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
puts "abstract: outline of [expr {[llength $outline] / 2}] vertices: $outline"

set channel [open $output w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS"
puts $channel "  DATABASE MICRONS $dbu ;"
puts $channel "END UNITS"
puts $channel ""
puts $channel "MACRO $top"
puts $channel "  CLASS BLOCK ;"
puts $channel "  FOREIGN $top 0 0 ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"

# Signal pins as placed, supplies as their straps on the supply layers
set supplies 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$use in {POWER GROUND}} {
    incr supplies
    set shapes [dict filter $shapes script {layer rects} {expr {$layer in $supply_layers}}]
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in $supply_layers} {
          dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach layer $supply_layers {
      if {![dict exists $shapes $layer]} {
        error "abstract: supply $name has no shape on $layer"
      }
    }
  }
  if {![dict size $shapes]} {
    error "abstract: pin $name has no shape"
  }
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION [$bterm getIoType] ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  foreach layer [lsort [dict keys $shapes]] {
    puts $channel "      LAYER $layer ;"
    set boxes [lsort -integer -index 0 [lsort -unique [dict get $shapes $layer]]]
    foreach box [lsort -integer -index 1 $boxes] {
      puts $channel "        RECT [join [lmap value $box {um $value}]] ;"
    }
  }
  puts $channel "    END"
  puts $channel "  END $name"
}

# Obstructions
# Every routing layer up to the top supply layer is blocked over the L. The
# OVERLAP outline comes last, because a reader whose technology lacks that
# layer drops the rest of the OBS section after it.
set top_level [tcl::mathfunc::max {*}[lmap name $supply_layers {[$tech findLayer $name] getRoutingLevel}]]
puts $channel "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  puts $channel "    LAYER [$layer getName] ;"
  puts $channel "      POLYGON $outline ;"
}
puts $channel "    LAYER OVERLAP ;"
puts $channel "      POLYGON $outline ;"
puts $channel "  END"
puts $channel "END $top"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
puts "abstract: [llength [$block getBTerms]] pins, $supplies supplies on $supply_layers, written to $output"
