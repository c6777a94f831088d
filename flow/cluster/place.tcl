# Cancale-PFC cluster placement: global, repair, detailed, estimated hold repair

source flow/cluster/libraries.tcl
set build $::env(CLUSTER_BUILD)
read_db $build/2_3_scan.odb
source $platform/setRC.tcl
source $cells_dir/dont_use.tcl
set block [ord::get_db_block]

# Constraints, refused if a name matches nothing
utl::teeStringBegin
read_sdc constraints/cluster.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_messages line]} {
  error "place: constraint matches nothing: $line"
}

# Partitions inside the L, on the grid and apart
set die_box [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  if {[$point getX] ni [list [$die_box xMin] [$die_box xMax]] && [$point getY] ni [list [$die_box yMin] [$die_box yMax]]} {
    set notch [list [$point getX] [$point getY]]
  }
}
if {![info exists notch]} {
  error "place: the die outline has no inner corner"
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die_box xMin] || [$box yMin] < [$die_box yMin] || [$box xMax] > [$die_box xMax] || [$box yMax] > [$die_box yMax]} {
    error "place: [$inst getName] lies outside the die"
  }
  if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
    error "place: [$inst getName] reaches into the MAC quarter"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: [$inst getName] overlaps [$other getName]"
    }
  }
  lassign [$inst getOrigin] x y
  if {$x % [[ord::get_db_tech] getManufacturingGrid] || $y % [[ord::get_db_tech] getManufacturingGrid]} {
    error "place: [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "place: [$inst getName] is not fixed"
  }
  lappend macros $inst
}

# Supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "place: [llength $floating] supply pins on no net, first [lindex $floating 0]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Synthesized buffers
# Synthesis buffers long nets by its own wire estimate, and placement kept those
# buffers beside the repeaters that repair later put on the same nets. They are
# removed before placement, so that repair buffers by the wires that exist. The
# names are given one by one, because remove_buffers with no name strips every
# buffer it finds.
set synthesized_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [string match BUF* [$master getName]]} {
    lappend synthesized_buffers [$inst getName]
  }
}
if {[llength $synthesized_buffers] == 0} {
  error "place: the synthesized netlist holds no buffer to remove"
}
set cells_before [llength [$block getInsts]]
remove_buffers {*}$synthesized_buffers
set removed [expr {$cells_before - [llength [$block getInsts]]}]
puts "Synthesized buffers: [llength $synthesized_buffers] found, $removed removed"

# Global placement inside the top-logic boxes
# Global placement counts the notch into every fence's fixed area (GPL-0302, then GPL-0304) and
# legalization fails on groups (DPL-0017). Instead, every row outside the three boxes is blocked
# while global placement runs, and the blockages go before repair so that buffers may use the channels.
proc region_box {block name} {
  return [lmap value [[odb::dbStringProperty_find $block region_$name] getValue] {ord::microns_to_dbu $value}]
}

set boxes [lmap name {descriptor merge strip column} {region_box $block $name}]
set core [$block getCoreArea]
set xs [lsort -integer -unique [concat [$core xMin] [$core xMax] [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]]
set ys [lsort -integer -unique [concat [$core yMin] [$core yMax] [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]]
set blockages {}
foreach {x0} [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach {y0} [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set open 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set open 1
      }
    }
    if {!$open} {
      lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
  }
}

set_placement_padding -global -left 1 -right 1
# The density is kept low because the units are spread over their boxes afterwards on top of the
# cells that global placement left there. At 0.55 the merge box's north part was then 65 to 78%
# covered, and the detailed router stopped converging at about 10,000 violations.
global_placement -timing_driven -routability_driven -density 0.40 -keep_resize_below_overflow 0

# Units into their boxes
# Synthesis flattens the top, so a unit is found by its registers' names (and, for the descriptor
# output, by the registers at its ports) together with the logic that feeds only them.
proc unit_cells {block prefixes ports} {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name]} {
        dict set members $name $inst
      }
    }
  }
  set port_names {}
  foreach bterm [$block getBTerms] {
    if {$ports eq "" || [$bterm getIoType] ne "OUTPUT" || ![string match $ports [$bterm getName]]} continue
    dict set port_names [regsub {\[.*$} [$bterm getName] {}] 1
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set members [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach {name inst} $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set candidate [$driver getInst]
          set candidate_name [$candidate getName]
          if {[dict exists $members $candidate_name]} continue
          set master [$candidate getMaster]
          if {[$master isBlock] || [$master isSequential]} continue
          set inside 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal]} continue
            if {[llength [[$output getNet] getBTerms]]} {
              set inside 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set members $candidate_name $candidate
            set grown 1
          }
        }
      }
    }
  }
  return [dict values $members]
}

# Registers named by prefix or by the output port they drive, with the logic between them
# The output registers carry their port's name and reach the port through an inverter, because the
# scan flops have only QN. The logic taken is what lies both after and before the registers, which
# holds the queue's read multiplexers but not the merge's multiplexers of push_data, which read only
# merge registers. Left outside, the read multiplexers stood in the merge region and each queue bit
# ran up the column channel and back (832 nets across one channel cut of about 780 tracks).
proc register_unit_cells {block prefixes ports} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    foreach pattern [concat [lmap prefix $prefixes {string cat $prefix .*}] [lmap port $ports {string cat $port *}]] {
      if {[string match $pattern $name]} {
        dict set registers $name $inst
      }
    }
  }

  foreach direction {after before} {
    set reached {}
    set front [dict values $registers]
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
          if {$direction eq "after" && ![$iterm isOutputSignal]} continue
          if {$direction eq "before" && ![$iterm isInputSignal]} continue
          foreach other [$net getITerms] {
            if {$direction eq "after" && ![$other isInputSignal]} continue
            if {$direction eq "before" && ![$other isOutputSignal]} continue
            set cell [$other getInst]
            set master [$cell getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $reached [$cell getName]]} continue
            dict set reached [$cell getName] $cell
            lappend next $cell
          }
        }
      }
      set front $next
    }
    set $direction $reached
  }

  set members $registers
  foreach {name inst} $after {
    if {[dict exists $before $name]} {
      dict set members $name $inst
    }
  }
  return [dict values $members]
}

# Each unit is spread over its box by rank, so that its cells keep the order that global placement
# gave them and fill the box evenly. Pushed to the nearest edge instead, the descriptor unit stood
# packed along its box's north edge, where global route overflowed, and the merge along its own at
# 65% density, where the detailed router left 22,000 of its 25,042 violations after two passes.
proc spread_into_region {block name cells} {
  lassign [region_box $block $name] x0 y0 x1 y1
  set width [expr {$x1 - $x0 - [ord::microns_to_dbu 2.0]}]
  set height [expr {$y1 - $y0 - [ord::microns_to_dbu 1.0]}]
  set count [llength $cells]
  set by_x [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 0]}]]
  set by_y [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 1]}]]
  set rank 0
  foreach entry $by_x {
    dict set new_x [lindex $entry 0] [expr {$x0 + $width * $rank / max($count - 1, 1)}]
    incr rank
  }
  set rank 0
  foreach entry $by_y {
    set inst [lindex $entry 0]
    $inst setLocation [dict get $new_x $inst] [expr {$y0 + $height * $rank / max($count - 1, 1)}]
    incr rank
  }
  puts [format "Region %-10s %5d cells spread by rank" $name $count]
}

# The rest of the top logic is spread over the strip by rank in y alone, keeping the x that global
# placement gave it. Global placement had left about 200 um2 of other units' cells in the merge
# box's north part, and with the merge unit spread on top of them the band from y = 200 to 210 um
# was 54 to 65% covered, where the detailed router left 1,828 of its 1,835 violations.
proc spread_rows_into_region {block name cells} {
  lassign [region_box $block $name] x0 y0 x1 y1
  set height [expr {$y1 - $y0 - [ord::microns_to_dbu 1.0]}]
  set x_high [expr {$x1 - [ord::microns_to_dbu 2.0]}]
  set count [llength $cells]
  set rank 0
  foreach entry [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 1]}]] {
    set inst [lindex $entry 0]
    set x [expr {min(max([lindex [$inst getLocation] 0], $x0), $x_high)}]
    $inst setLocation $x [expr {$y0 + $height * $rank / max($count - 1, 1)}]
    incr rank
  }
  puts [format "Region %-10s %5d cells spread by rank in y" $name $count]
}

proc cells_in_regions {block names skipped} {
  set boxes [lmap name $names {region_box $block $name}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [dict exists $skipped [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

set descriptor_cells [register_unit_cells $block {desc_out} {desc_data desc_valid}]
set merge_cells [unit_cells $block {merge axil_regs} {}]
set unit_members {}
foreach inst [concat $descriptor_cells $merge_cells] {
  dict set unit_members [$inst getName] 1
}
set strip_cells [cells_in_regions $block {merge strip} $unit_members]
set column_cells [cells_in_regions $block {column} $unit_members]
spread_into_region $block descriptor $descriptor_cells
spread_into_region $block merge $merge_cells
spread_rows_into_region $block strip $strip_cells
spread_rows_into_region $block column $column_cells

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# Scan chains
# One chain a clock domain, in nearest-neighbour order from its scan input. The reset synchronizers
# stay off the chains with SI on their own D net, because a first stage must feed only the second.
proc clock_domain_flops {block port} {
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc stitch_chain {block flops chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set remaining {}
  foreach inst $flops {
    if {[string match *_reset.* [$inst getName]]} {
      [$inst findITerm SI] connect [[$inst findITerm D] getNet]
      continue
    }
    lassign [$inst getLocation] x y
    lappend remaining [list $inst $x $y]
  }
  set box [lindex [$scan_in getBPins] 0]
  set x [[$box getBBox] xMin]
  set y [[$box getBBox] yMin]
  set previous [$scan_in getNet]
  set count 0
  while {[llength $remaining]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $remaining {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] inst x y
    set remaining [lreplace $remaining $best $best]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr count
  }

  # The RTL ties scan_out low through a buffer. Once the port has moved to the
  # last flop, that buffer and any tie cell left driving nothing are removed, so
  # that no net keeps the port's name with a second driver.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set dead $tied
  while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1} {
    set driver_pin [lindex [$dead getITerms] 0]
    if {![$driver_pin isOutputSignal]} break
    set driver [$driver_pin getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead
    set dead $upstream
  }
  puts "Scan chain $chain: $count flops"
}

set top_chain [expr {[llength [get_ports scan_in*]] - 2}]
stitch_chain $block [clock_domain_flops $block clk] $top_chain
stitch_chain $block [clock_domain_flops $block clk_axil] [expr {$top_chain + 1}]

# Unconstrained endpoints, once the scan inputs are stitched
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
  error "place: check_setup is not clean"
}

# Legalization
# A cell that global placement leaves deep inside a blocked part of the core lies more than the
# default 500 sites from a free row. One register of the AXI4-Lite read data did so after a global
# placement that diverged and went back to a snapshot at 20% overflow, so this first legalization
# may move cells further.
detailed_placement -max_displacement {2000 400}
write_db $build/3_1_global_place.odb
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin 10
detailed_placement

# Hold repair on estimated wires
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Results
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_cell_usage

write_db $build/3_place.odb
