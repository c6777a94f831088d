# Nets on paths within a setup slack limit, which the ECO rounds keep out of hold repair
proc setup_critical_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    set net [get_nets -quiet -of_objects $pin]
    if {[string is double -strict $slack] && $slack < $limit && $net ne ""} {
      lappend nets $net
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend nets [get_nets -quiet [get_full_name $port]]
    }
  }
  return $nets
}
