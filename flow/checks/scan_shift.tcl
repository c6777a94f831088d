# Scan chains traced through one level's netlist, as a table for the shift simulation (openroad -exit)
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(NETLIST)
set top $::env(TOP)
set table $::env(CHAIN_TABLE)

foreach file [list $netlist {*}[expr {[info exists ::env(PARTITION_CHAINS)] ? $::env(PARTITION_CHAINS) : ""}]] {
  if {![file readable $file]} {
    puts "scan trace FAILED: missing $file"
    exit 1
  }
}

suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# Chains of the partition, when it is an instance here
set partition_chains {}
if {[info exists ::env(PARTITION_CHAINS)]} {
  set channel [open $::env(PARTITION_CHAINS)]
  foreach line [split [string trim [read $channel]] \n] {
    lappend partition_chains [scan $line %x]
  }
  close $channel
}

# Next stage of a chain
# From a net, the chain goes on at the first SI pin, partition scan input or
# scan output port reached through buffers and inverters only. Functional
# loads of the same net lead elsewhere and are dropped. A net with two drivers
# ends the trace, because a simulator resolves it in its own way. Up to 32
# buffers are followed between two stages: the top's hold repair put nine
# between scan_in[17] and its first flop, which a limit of 8 cut short.
proc next_stage {net port} {
  set frontier [list [list $net 0]]
  set found {}
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry current inversions
      set drivers [llength [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
      if {$drivers > 1} {
        return [list [list short $current $drivers]]
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst $inversions]
        } elseif {$master eq "cpfc_partition" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend found [list partition [list $inst $index] $inversions]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_frontier [list $output [expr {$inversions + [string match *INV* $master]}]]
          }
        }
      }
    }
    if {[llength $found]} break
    set frontier $next_frontier
  }
  return $found
}

# Each chain from its scan input
set channel [open $table w]
set failures 0
set chained 0
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $ports {
  regexp {\[(\d+)\]} $port -> chain
  set output "scan_out\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  set length 0
  set inversions 0
  set ending "broken"
  while {$net ne "NULL" && $length <= 100000} {
    set stages [next_stage $net $output]
    if {[llength $stages] != 1} {
      set ending "[llength $stages] next stages after [$net getName]"
      break
    }
    lassign [lindex $stages 0] kind object buffers
    if {$kind eq "short"} {
      set ending "net [$object getName] has $buffers drivers"
      break
    }
    incr inversions $buffers
    if {$kind eq "port"} {
      set ending "ends at $output"
      break
    }
    if {$kind eq "flop"} {
      incr length
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      lassign $object inst index
      set entry [lindex $partition_chains $index]
      incr length [expr {$entry >> 1}]
      incr inversions [expr {$entry & 1}]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
  }
  set invert [expr {$inversions % 2}]
  puts [format "  chain %2d: %5d flops, %s, %s" $chain $length [expr {$invert ? "inverting" : "upright"}] $ending]
  if {![string match "ends at*" $ending] || $length == 0} {
    incr failures
  }
  incr chained $length
  puts $channel [format %x [expr {2 * $length + $invert}]]
}
close $channel

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan trace: [llength $ports] chains, $chained flops on them, $scan_flops scan flops in $top's own netlist"
if {[llength $ports] == 0 || $failures > 0} {
  puts "scan trace FAILED: $failures chains do not run from scan_in to scan_out"
  exit 1
}
