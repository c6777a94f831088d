# Scan chains re-stitched along the built clock tree
# Stitched by placement alone, a QN to SI hop often joined flops of two leaves
# whose clocks differ by more than the hop's delay, and about one SI pin in two
# took hold buffers. Here the flops of one leaf net are chained together, and
# each chain passes from leaf to leaf in falling order of clock arrival at FF,
# so that a hop launches no earlier than it captures wherever the tree allows.
# The chains keep their ports and their balanced lengths. Buffers left driving
# nothing, the earlier stage's hold buffers on the old hops among them, go.

set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Early and late clock arrival of a register clock pin at one corner, in ps
proc clock_arrival_at {pin corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "scan restitch: no clock arrival at $pin"
}

# Hold slack of every SI pin at FF, counted below zero
proc report_scan_hold {label} {
  set pins [get_pins -hierarchical */SI]
  set failing 0
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack < 0} {
      incr failing
    }
    set worst [expr {min($worst, $slack)}]
  }
  puts [format "scan hold %s: %d of %d SI pins below zero, worst %.1f ps" $label $failing [llength $pins] $worst]
}

estimate_parasitics -placement
report_scan_hold "before re-stitching"

# Flops by clock leaf
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set leaves {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $inst
}
set leaf_entries {}
dict for {name members} $leaves {
  set arrival 0.0
  set x 0
  set y 0
  foreach inst $members {
    set arrival [expr {$arrival + [clock_arrival_at [$inst getName]/CLK FF]}]
    lassign [location $inst] fx fy
    incr x $fx
    incr y $fy
  }
  set count [llength $members]
  lappend leaf_entries [list $name [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}] $members]
}
puts "scan restitch: [llength $flops] flops on [llength $leaf_entries] clock leaves"

# Leaves split between the chains by x
# The west leaves fill chain 0 up to half the flops, the leaf on the boundary is
# split, and the rest go to chain 1.
set half [expr {([llength $flops] + 1) / 2}]
set chain_leaves {{} {}}
set filled 0
foreach entry [lsort -integer -index 2 $leaf_entries] {
  lassign $entry name arrival x y members
  set room [expr {$half - $filled}]
  if {$room >= [llength $members]} {
    lset chain_leaves 0 [concat [lindex $chain_leaves 0] [list $entry]]
    incr filled [llength $members]
  } elseif {$room > 0} {
    set sorted [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [location $inst] 0]}]]
    set west [lmap item [lrange $sorted 0 [expr {$room - 1}]] {lindex $item 0}]
    set east [lmap item [lrange $sorted $room end] {lindex $item 0}]
    lset chain_leaves 0 [concat [lindex $chain_leaves 0] [list [list $name $arrival $x $y $west]]]
    lset chain_leaves 1 [concat [lindex $chain_leaves 1] [list [list $name $arrival $x $y $east]]]
    incr filled $room
  } else {
    lset chain_leaves 1 [concat [lindex $chain_leaves 1] [list $entry]]
  }
}

# Head and tail of a chain at its ports
# A port buffer between a scan port and the chain stays, and the chain starts
# on its output or ends on its input.
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match input* [$inst getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc chain_tail_pin {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match output* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return $bterm
}

# Stitch each chain
# The next leaf is the nearest of those whose arrival lies within 2 ps of the
# latest still left, so that equal arrivals do not send the chain back and
# forth across the partition.
set tolerance 2.0
for {set chain 0} {$chain < 2} {incr chain} {
  set previous [chain_head $block $chain]
  set tail_pin [chain_tail_pin $block $chain]
  lassign [location [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]] x y
  set remaining [lindex $chain_leaves $chain]
  set count 0
  while {[llength $remaining]} {
    set latest [tcl::mathfunc::max {*}[lmap entry $remaining {lindex $entry 1}]]
    set best -1
    set best_distance -1
    set index 0
    foreach entry $remaining {
      if {[lindex $entry 1] >= $latest - $tolerance} {
        set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set members [lindex $remaining $best 4]
    set remaining [lreplace $remaining $best $best]

    # Nearest-neighbour order inside the leaf
    set left [lmap inst $members {list $inst {*}[location $inst]}]
    while {[llength $left]} {
      set pick 0
      set pick_distance -1
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$pick_distance < 0 || $distance < $pick_distance} {
          set pick $index
          set pick_distance $distance
        }
        incr index
      }
      lassign [lindex $left $pick] inst x y
      set left [lreplace $left $pick $pick]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr count
    }
  }
  $tail_pin disconnect
  $tail_pin connect $previous
  puts "scan restitch: chain $chain, $count flops, scan_in\[$chain\] to scan_out\[$chain\]"
}

# Buffers left driving nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set driven [[$inst findITerm Y] getNet]
    if {$driven ne "NULL" && ([llength [$driven getBTerms]] > 0 || [llength [lmap iterm [$driven getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$driven ne "NULL"} {
      odb::dbNet_destroy $driven
    }
    incr removed
    set found 1
  }
}
puts "scan restitch: $removed buffers left driving nothing removed"

estimate_parasitics -placement
report_scan_hold "after re-stitching"
