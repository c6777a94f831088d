# Cancale-PFC cluster floorplan: L-shaped die, partitions, pins and top-logic regions

source flow/cluster/libraries.tcl
set build $::env(CLUSTER_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $partition_dir/cpfc_partition.lef

read_verilog $::env(NETLIST)
link_design cpfc_cluster
read_sdc constraints/cluster.sdc
source $cells_dir/dont_use.tcl
source $platform/setRC.tcl

# Partition size from its abstract
set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster cpfc_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Box, notch and strip
# Three columns by two rows below, one column of two rows plus the top-logic strip in the north-west quarter.
set channel 12.0
set margin 4.0
set width [snap [expr {3 * $partition_width + 2 * $channel + 2 * $margin}] $site_width]
set height [snap [expr {4 * $partition_height + 3 * $channel + 2 * $margin}] $row_height]
set notch_x [snap [expr {$width / 2}] $site_width]
set notch_y [snap [expr {$height / 2}] $row_height]
set strip_x [expr {$margin + $partition_width + $channel}]
set strip_width [expr {$notch_x - $strip_x}]
set south_top [expr {$margin + 2 * $partition_height + $channel}]

puts [format "Partition %.3f x %.3f um, area %.0f um2" $partition_width $partition_height [expr {$partition_width * $partition_height}]]
puts [format "Width  3 x %.3f + 2 x %.1f + 2 x %.1f = %.3f um" $partition_width $channel $margin $width]
puts [format "Height 4 x %.3f + 3 x %.1f + 2 x %.1f = %.3f um" $partition_height $channel $margin $height]
puts [format "Notch corner (%.3f, %.3f), MAC quarter %.3f x %.3f um" $notch_x $notch_y [expr {$width - $notch_x}] [expr {$height - $notch_y}]]
puts [format "Strip %.3f um wide from x = %.3f, %.3f um tall" $strip_width $strip_x [expr {$height - $notch_y}]]
puts [format "South half ends at y = %.3f, %.3f um below the notch" $south_top [expr {$notch_y - $south_top}]]
if {$strip_width < 0.35 * $partition_width || $notch_y - $south_top < $margin} {
  error "floorplan: the partition size leaves no room for the strip or the notch margin"
}

# L-shaped die and core
set die_outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set inset_x [expr {20 * $site_width}]
set inset_y [expr {4 * $row_height}]
set core_outline [list $inset_x $inset_y \
  [expr {$width - $inset_x}] $inset_y \
  [expr {$width - $inset_x}] [expr {$notch_y - $inset_y}] \
  [expr {$notch_x - $inset_x}] [expr {$notch_y - $inset_y}] \
  [expr {$notch_x - $inset_x}] [expr {$height - $inset_y}] \
  $inset_x [expr {$height - $inset_y}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partition pin edge
set pin_low 0
set pin_high 0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  set box [$mterm getBBox]
  if {[$box yMin] < [$partition_master getHeight] / 2} { incr pin_low } else { incr pin_high }
}
set pins_south [expr {$pin_low > $pin_high}]
puts "Partition pins on its [expr {$pins_south ? {south} : {north}}] edge ($pin_low low, $pin_high high)"

# Partition slots, nearest the strip first
# Each row pair faces its own channel: rows 0 and 2 turn their pins up, rows 1 and 3 down.
# place_macro snaps each origin to the track grid, so columns are spaced a track short of the channel.
set column_pitch [expr {$partition_width + $channel - 0.048}]
set column_x [list $margin [expr {$margin + $column_pitch}] [expr {$margin + 2 * $column_pitch}]]
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_y [expr {$margin + $row * ($partition_height + $channel)}]
}
set slots {{0 2} {0 3} {1 1} {0 1} {2 1} {1 0} {0 0} {2 0}}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpfc_partition"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
if {[llength $partitions] > [llength $slots]} {
  error "floorplan: [llength $partitions] partitions for [llength $slots] slots"
}

foreach entry $partitions slot [lrange $slots 0 [expr {[llength $partitions] - 1}]] {
  lassign $entry name inst
  lassign $slot column row
  set faces_up [expr {$row % 2 == 0}]
  set orientation [expr {$faces_up == $pins_south ? "MX" : "R0"}]
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  %-28s column %d row %d at (%.3f, %.3f) %s" $name $column $row $x $y $orientation]
}

# Channels between the placed partitions
set limit [ord::microns_to_dbu $channel]
foreach entry $partitions {
  set box [[lindex $entry 1] getBBox]
  foreach other_entry $partitions {
    set other [[lindex $other_entry 1] getBBox]
    set beside [expr {[$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
    set above [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]}]
    set gap_x [expr {[$other xMin] - [$box xMax]}]
    set gap_y [expr {[$other yMin] - [$box yMax]}]
    if {($beside && $gap_x > $limit && $gap_x < 2 * $limit) || ($above && $gap_y > $limit && $gap_y < 2 * $limit)} {
      error "floorplan: the channel after [lindex $entry 0] is wider than $channel um"
    }
  }
}

# Partition edge bands
# The partition's abstract obstructs its layers only up to 1.08 um inside its outline on three
# sides, while its own M6 supply stripes run to the obstruction's edge. The top's detailed route
# left M6 wire ends in that band which reached 0.33 um into the stripes, so the bands are
# obstructed here on every layer that the abstract obstructs.
set partition_height_dbu [$partition_master getHeight]
set bands 0
foreach entry $partitions {
  lassign $entry name inst
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set seen {}
  foreach obstruction [$partition_master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] in $seen} {
      error "floorplan: the partition's abstract has more than one obstruction on [$layer getName]"
    }
    lappend seen [$layer getName]
    set left [expr {[$box xMin] + [$obstruction xMin]}]
    set right [expr {[$box xMin] + [$obstruction xMax]}]
    switch $orientation {
      R0 {
        set bottom [expr {[$box yMin] + [$obstruction yMin]}]
        set top [expr {[$box yMin] + [$obstruction yMax]}]
      }
      MX {
        set bottom [expr {[$box yMin] + $partition_height_dbu - [$obstruction yMax]}]
        set top [expr {[$box yMin] + $partition_height_dbu - [$obstruction yMin]}]
      }
      default { error "floorplan: $name has orientation $orientation" }
    }
    foreach {x0 y0 x1 y1} [list \
        [$box xMin] [$box yMin] $left [$box yMax] \
        $right [$box yMin] [$box xMax] [$box yMax] \
        $left [$box yMin] $right $bottom \
        $left $top $right [$box yMax]] {
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr bands
      }
    }
  }
}
puts "Partition edge bands: $bands obstructions"

# Rows and taps
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# Pins
# Pins are spread evenly along one stretch of an edge, alternating over two layers. Each pin is
# centred on a track of its layer. An M6 pin off its tracks was reached from M7 by a short jog
# whose two V6 cuts stood 35 to 44 nm apart, which the kit's deck flags (45 nm) and its LEF allows.
proc track_center {layer horizontal along} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set position [ord::microns_to_dbu $along]
  return [ord::dbu_to_microns [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]]
}

proc place_pin_line {names layers edge fixed from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set depth 0.4
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [track_center $layer [expr {$edge ne "south"}] [expr {$from + ($index + 0.5) * $step}]]
    set thickness [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west  { set location [list [expr {$fixed + $depth / 2}] $along]; set size [list $depth $thickness] }
      east  { set location [list [expr {$fixed - $depth / 2}] $along]; set size [list $depth $thickness] }
      south { set location [list $along [expr {$fixed + $depth / 2}]]; set size [list $thickness $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Headers, clk and rst_n on the notch's inner edge, the clock in the middle
set header_low [port_names {hdr_tvalid hdr_tready hdr_tlast hdr_tuser* hdr_tkeep*}]
set header_high [port_names {hdr_tdata*}]
set notch_names [concat $header_low [list clk rst_n] $header_high]
place_pin_line $notch_names {M4 M6} east $notch_x [expr {$notch_y + $margin}] [expr {$height - $margin}]

# AXI4-Lite, its clock and reset, and scan on the west edge at the channel between the halves
set west_names [port_names {clk_axil rst_axil_n axil_* scan_en scan_mode scan_in* scan_out*}]
place_pin_line $west_names {M4 M6} west 0 $south_top [expr {$south_top + $channel}]

# Descriptors on the south edge below the column channel next to the strip
# They are on M5 alone. On M7 the detailed router found no path from two of them to their output
# buffers in the first row (DRT-0255), while their M5 neighbours routed.
set desc_names [port_names {desc_valid desc_ready desc_data*}]
place_pin_line $desc_names {M5} south 0 [expr {$margin + $partition_width}] [expr {$margin + $partition_width + $channel}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# Top-logic regions
# The boxes are kept as block properties and filled at placement, because the placers cannot take
# fence groups on this L-shaped die.
proc record_region {block name box} {
  odb::dbStringProperty_create $block region_$name $box
  puts [format "Region %-10s (%.3f, %.3f) (%.3f, %.3f)" $name {*}$box]
}

# Descriptor queue and output register in the column channel next to the strip, from the south
# edge to the row channel. The unit, its read multiplexers included, takes about 1,450 cells.
set column_channel_x [expr {$margin + $partition_width}]
set descriptor_top [expr {$margin + $partition_height - 1.08}]
record_region $block descriptor [list [expr {$column_channel_x + 1.08}] $inset_y [expr {$column_channel_x + $channel - 1.08}] $descriptor_top]

# Column channel beside the strip, from the row channel to the north edge
record_region $block column [list [expr {$column_channel_x + 1.08}] [expr {$south_top + 1.08}] [expr {$column_channel_x + $channel - 1.08}] [expr {$height - $inset_y}]]

# Merge and AXI4-Lite slave at the strip's south end, the rest of the top above them
set merge_top [expr {$south_top + 1.08 + 45.0}]
record_region $block merge [list $strip_x [expr {$south_top + 1.08}] [expr {$notch_x - $inset_x}] $merge_top]
record_region $block strip [list $strip_x $merge_top [expr {$notch_x - $inset_x}] [expr {$height - $inset_y}]]

write_db $build/2_1_floorplan.odb
