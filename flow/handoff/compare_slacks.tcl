# Slacks under the committed and the hand-off SDC, which must be the same (tclsh)
# Arguments: LEVEL, then MODE CORNER COMMITTED WRITTEN for each pair of slack files.
set tolerance 0.001

set level [lindex $argv 0]
set faults 0
proc fault {text} {
  puts "FAIL  $text"
  incr ::faults
}

proc read_slacks {path} {
  if {![file readable $path]} {
    return {}
  }
  set channel [open $path]
  set table {}
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line]
    if {[lindex $fields 0] eq "worst"} {
      dict set table [lindex $fields 1] [lindex $fields 2]
    } else {
      dict set table [lindex $fields 1] [lrange $fields 2 end]
    }
  }
  close $channel
  return $table
}

proc same {a b} {
  if {$a eq $b} {
    return 1
  }
  if {[string is double -strict $a] && [string is double -strict $b]} {
    return [expr {abs($a - $b) <= $::tolerance}]
  }
  return [expr {$a eq $b}]
}

set rows {}
foreach {mode corner committed written} [lrange $argv 1 end] {
  set before [read_slacks $committed]
  set after [read_slacks $written]
  if {![dict size $before] || ![dict size $after]} {
    fault "$mode $corner: no slacks in [expr {[dict size $before] ? $written : $committed}]"
    continue
  }
  foreach side {setup hold} {
    if {![same [dict get $before $side] [dict get $after $side]]} {
      fault "$mode $corner: worst $side [dict get $before $side] ps committed, [dict get $after $side] ps written"
    }
  }
  set ports [lsort [lsearch -all -inline -not -regexp [dict keys $before] {^(setup|hold)$}]]
  if {$ports ne [lsort [lsearch -all -inline -not -regexp [dict keys $after] {^(setup|hold)$}]]} {
    fault "$mode $corner: the two SDCs give different sets of ports"
  }
  set differing 0
  foreach port $ports {
    if {![dict exists $after $port]} continue
    foreach one [dict get $before $port] other [dict get $after $port] side {setup hold} {
      if {![same $one $other]} {
        if {[incr differing] <= 5} {
          fault "$mode $corner: port $port $side slack $one ps committed, $other ps written"
        }
      }
    }
  }
  if {$differing > 5} {
    fault "$mode $corner: [expr {$differing - 5}] more port slacks differ"
  }
  lappend rows [list $mode $corner [dict get $before setup] [dict get $after setup] [dict get $before hold] [dict get $after hold] \
    [llength $ports] $differing]
}

puts "sdc check: cpfc_$level, worst slacks and port slacks in ps, committed SDC against the written one (tolerance $tolerance ps)"
puts [format "%-6s %-6s %15s %15s %15s %15s %6s %8s" mode corner "setup committed" "setup written" "hold committed" "hold written" ports differ]
foreach row $rows {
  puts [format "%-6s %-6s %15s %15s %15s %15s %6s %8s" {*}$row]
}
if {$faults || ![llength $rows]} {
  puts "sdc check FAILED"
  exit 1
}
puts "sdc check passed"
