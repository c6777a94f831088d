# Cancale-PFC cluster power grid: rails, M7 straps over the partitions, M8 and M9 mesh under the bumps

source flow/cluster/libraries.tcl
set build $::env(CLUSTER_BUILD)
read_db $build/2_1_floorplan.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M7 is the only top signal layer over the partitions, so its straps stay narrow. A 5 um pitch
# leaves about 70% of its tracks to the trunk. M8 and M9 carry supplies only, and the drop is set
# by how far the current spreads on them from the bumps: straps of 1.6 um every 20 um left 3.0%
# in the strip beside the notch, so both layers are filled with straps just under the deck's
# 2 um maximum width, VDD and VSS alternating at its 1 um spacing for wide metal.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to the M7 straps are two cuts wide. At the strap's full width each stack
# took about 14 M3 tracks at every rail, and the router's last shorts were M3 wires against them
# where the top's signal pins are densest.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# The kit's deck wants 57 nm between V8 cuts, more than the LEF's spacing gives pdngen.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
# The partitions' M6 supply pins are reached from the M7 straps. V6 cuts need a 78 nm pitch
# because the deck's 45 nm spacing is wider than the LEF's 34 nm.
define_pdn_grid -name partition -macro -cells cpfc_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bump array
# Bumps stand on a square lattice, VDD and VSS in a checkerboard, counted from the east edge so
# that a column runs just inside the notch's vertical edge, where the header ports bring the densest
# top logic. Every bump keeps 10 um from the die's edges and the notch, and lands on the nearest
# M9 strap of its own net. The lists feed the flow's drop estimate and the sign-off sources.
set bump_pitch [ord::microns_to_dbu 24.0]
set edge [ord::microns_to_dbu 10.0]

proc strap_centers {block net} {
  set centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centers]
}

set die_box [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  if {[$point getX] ni [list [$die_box xMin] [$die_box xMax]] && [$point getY] ni [list [$die_box yMin] [$die_box yMax]]} {
    set notch [list [$point getX] [$point getY]]
  }
}

foreach net {VDD VSS} {
  set straps($net) [strap_centers $block $net]
  set bumps($net) [open $build/bumps_$net.loc w]
  set count($net) 0
}
for {set column 0} {[$die_box xMax] - $edge - $column * $bump_pitch >= $edge} {incr column} {
  set x [expr {[$die_box xMax] - $edge - $column * $bump_pitch}]
  for {set row 0} {$edge + $row * $bump_pitch <= [$die_box yMax] - $edge} {incr row} {
    set y [expr {$edge + $row * $bump_pitch}]
    if {$x > [lindex $notch 0] - $edge && $y > [lindex $notch 1] - $edge} continue
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set strap_x [lindex $straps($net) 0]
    foreach center $straps($net) {
      if {abs($center - $x) < abs($strap_x - $x)} {
        set strap_x $center
      }
    }
    puts $bumps($net) [format "%.3f, %.3f, 1.6, 0.7" [ord::dbu_to_microns $strap_x] [ord::dbu_to_microns $y]]
    incr count($net)
  }
}
foreach net {VDD VSS} {
  close $bumps($net)
  puts "Bumps on $net: $count($net)"
}

write_db $build/2_2_pdn.odb
