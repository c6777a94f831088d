# Floorplan and scan targets of one level, held against a placed database (openroad -exit)
set level $::env(LEVEL)
set database $::env(DATABASE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $database
set block [ord::get_db_block]
set failures 0

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts [format "  PASS  %-18s %s" $name $text]
  } else {
    puts [format "  FAIL  %-18s %s" $name $text]
    incr failures
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Edge of the die outline that a pin lies on
proc pin_edge {bterm die} {
  lassign $die die_left die_bottom die_right die_top
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_microns $box] left bottom right top
      if {abs($bottom - $die_bottom) < 0.01} { lappend edges south }
      if {abs($top - $die_top) < 0.01} { lappend edges north }
      if {abs($left - $die_left) < 0.01} { lappend edges west }
      if {abs($right - $die_right) < 0.01} { lappend edges east }
      if {$edges eq {}} { lappend edges "inner ([format %.3f,%.3f $left $bottom])" }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Routing layer settings of the flow
# A global-route range may end one layer higher when that layer is emptied by
# an adjustment of 1.0 in the same script. The layer below is then the top.
proc routing_setting {scripts} {
  set found {}
  foreach script $scripts {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {[regexp {set_routing_layers\s.*-signal\s+(M\d+)-(M\d+)} $line -> low high]} {
        if {[regexp "set_global_routing_layer_adjustment\\s+$high\\s+1(\\.0*)?\\s" "$text\n"]} {
          set high M[expr {[string range $high 1 end] - 1}]
        }
        lappend found [list $script $low $high]
      }
    }
  }
  return $found
}

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
puts "$level floorplan check on $database"

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

if {$level eq "partition"} {

  # Utilization
  set used 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set utilization [expr {100.0 * $used / $core_area}]
  verdict utilization [expr {abs($utilization - 52.0) <= 4.0}] \
    [format "%.1f%% of a %.1f x %.1f um core, target 52%% within 4 points" $utilization \
      [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

  # SRAMs and their pin edges
  set names {}
  foreach inst $macros {
    lappend names [[$inst getMaster] getName]
  }
  set names [lsort $names]
  verdict macros [expr {$names eq {fakeram_256x64 fakeregfile_64x64 fakeregfile_64x64}}] "SRAMs $names"

  set core_middle [expr {($core_left + $core_right) / 2}]
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] left bottom right top
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend pin_x [microns $x] }
    }
    set pins_mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set faces_east [expr {$pins_mean > ($left + $right) / 2}]
    set on_west [expr {($left + $right) / 2 < $core_middle}]
    verdict orientation [expr {$faces_east == $on_west}] \
      [format "%s %s at x %.1f, pins toward %s" [$inst getName] [$inst getOrient] $left [expr {$faces_east ? "east" : "west"}]]
  }

  # Keep-outs around the SRAMs
  set halo 2.0
  set intruders 0
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] left bottom right top
    set left [expr {$left - $halo}]
    set bottom [expr {$bottom - $halo}]
    set right [expr {$right + $halo}]
    set top [expr {$top + $halo}]
    foreach cell $cells {
      lassign [box_microns [$cell getBBox]] cell_left cell_bottom cell_right cell_top
      if {$cell_right > $left && $cell_left < $right && $cell_top > $bottom && $cell_bottom < $top} {
        incr intruders
      }
    }
  }
  verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $halo um of an SRAM"

  # Pins on the south edge, M5 at most
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edges [pin_edge $bterm $die]
    set layers [pin_layers $bterm]
    if {$edges ne "south" || [layer_number [lindex $layers end]] > 6} {
      lappend wrong "[$bterm getName] $edges $layers"
    }
  }
  verdict pin-sides [expr {[llength $wrong] == 0}] \
    "[llength $wrong] signal pins off the south edge or above M6 [lrange $wrong 0 3]"

  # Scan chains
  # A chain is followed from scan_in through each SI to the flop's QN, across
  # the buffers and inverters that port buffering and repair put in its nets.
  proc chain_step {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
      set next_frontier {}
      foreach current $frontier {
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq $port} { return [list port {}] }
        }
        foreach iterm [$current getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
        }
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend next_frontier $output }
          }
        }
      }
      set frontier $next_frontier
    }
    return [list none {}]
  }

  set chains 0
  set lengths {}
  set chained {}
  foreach index {0 1} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ends_at_port 0
    while {$length <= 100000} {
      lassign [chain_step $net "scan_out\[$index\]"] kind flop
      if {$kind eq "port"} {
        set ends_at_port 1
        break
      }
      if {$kind ne "flop" || [dict exists $chained [$flop getName]]} break
      incr length
      dict set chained [$flop getName] 1
      set net [[$flop findITerm QN] getNet]
    }
    if {$ends_at_port && $length > 0} { incr chains }
    lappend lengths $length
  }
  set scan_flops 0
  set plain_flops 0
  foreach cell $cells {
    set name [[$cell getMaster] getName]
    if {[string match SDFH* $name]} { incr scan_flops }
    if {[string match DFF* $name]} { incr plain_flops }
  }
  set balanced [expr {abs([lindex $lengths 0] - [lindex $lengths 1]) <= 1}]
  verdict scan-chains [expr {$chains == 2 && $balanced && [dict size $chained] == $scan_flops && $plain_flops == 0}] \
    "$chains chains from scan_in to scan_out, lengths $lengths, $scan_flops scan flops, $plain_flops plain flops"

  # Routing layers of the flow
  set settings [routing_setting [glob flow/partition/*.tcl]]
  set ok [expr {[llength $settings] > 0}]
  foreach setting $settings {
    if {[lindex $setting 2] ne "M6"} { set ok 0 }
  }
  verdict routing-layers $ok "signal routing settings $settings, top layer M6"

} else {

  # L-shaped outline
  set outline {}
  set notch_x ""
  set points [[$block getDieAreaPolygon] getPoints]
  lassign $die die_left die_bottom die_right die_top
  for {set i 0} {$i < [$points size]} {incr i} {
    set x [microns [[$points get $i] getX]]
    set y [microns [[$points get $i] getY]]
    set point [format "%.3f,%.3f" $x $y]
    if {$point ni $outline} {
      lappend outline $point
    }
    if {abs($x - $die_left) > 0.01 && abs($x - $die_right) > 0.01 && abs($y - $die_bottom) > 0.01 && abs($y - $die_top) > 0.01} {
      set notch_x $x
    }
  }
  verdict outline [expr {[llength $outline] == 6 && $notch_x ne ""}] "[llength $outline] vertices: $outline"

  # Partitions and channels
  set boxes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cpfc_partition"} {
      lappend boxes [box_microns [$inst getBBox]]
    }
  }
  # Each partition's nearest neighbour to the east and to the north
  set widest 0.0
  foreach a $boxes {
    lassign $a a_left a_bottom a_right a_top
    set east ""
    set north ""
    foreach b $boxes {
      lassign $b b_left b_bottom b_right b_top
      if {min($a_top, $b_top) - max($a_bottom, $b_bottom) > 0 && $b_left >= $a_right} {
        set gap [expr {$b_left - $a_right}]
        if {$east eq "" || $gap < $east} { set east $gap }
      }
      if {min($a_right, $b_right) - max($a_left, $b_left) > 0 && $b_bottom >= $a_top} {
        set gap [expr {$b_bottom - $a_top}]
        if {$north eq "" || $gap < $north} { set north $gap }
      }
    }
    foreach gap [list $east $north] {
      if {$gap ne ""} { set widest [expr {max($widest, $gap)}] }
    }
  }
  verdict channels [expr {[llength $boxes] >= 6 && $widest <= 12.0}] \
    [format "%d partitions, widest channel %.2f um, limit 12 um" [llength $boxes] $widest]

  # Pin sides
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edges [pin_edge $bterm $die]
    switch -glob $name {
      hdr_* - clk - rst_n { set want inner }
      axil_* - clk_axil - rst_axil_n - scan_* { set want west }
      desc_* { set want south }
      default { set want unknown }
    }
    foreach edge $edges {
      if {![string match "$want*" $edge]} {
        lappend wrong "$name $edge"
      }
    }
    if {$want eq "inner"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {abs([microns [$box xMax]] - $notch_x) > 1.0} { lappend wrong "$name off the notch edge" }
        }
      }
    }
  }
  verdict pin-sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong side [lrange $wrong 0 3]"

  # Routing layers of the flow
  set settings [routing_setting [glob flow/cluster/*.tcl]]
  set ok [expr {[llength $settings] > 0}]
  foreach setting $settings {
    if {[lindex $setting 2] ne "M7"} { set ok 0 }
  }
  verdict routing-layers $ok "signal routing settings $settings, top layer M7"
}

if {$failures > 0} {
  puts "floorplan check FAILED: $failures items"
  exit 1
}
puts "floorplan check passed"
