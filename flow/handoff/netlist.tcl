# Netlist of one level's final database, without its physical-only cells
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Taps, fill and decaps carry no signal, and the GDS holds them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
puts "netlist: [$block getName] with $blocks macro and block instances, without [join $physical {, }], written to $::env(NETLIST)"
