# Figures of the integration notes for one level at one corner, functional mode

# The notes take their clock means, port budgets, crossing paths and risk paths from
# here, read on the final database and SPEF under the committed constraints, as the
# hand-off's constraint files are. Every figure is in ps.
set level $::env(LEVEL)
set corner $::env(CORNER)
source [file dirname [info script]]/load.tcl
foreach file $::env(SDC_FILES) {
  read_sdc $file
}

proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

proc point_name {object} {
  if {[get_ports -quiet [get_full_name $object]] ne ""} {
    return [get_full_name $object]
  }
  set cell [get_cells -of_objects $object]
  if {[get_property $cell ref_name] in {cpfc_partition fakeram_256x64 fakeregfile_64x64}} {
    return [get_full_name $object]
  }
  return [get_full_name $cell]
}

# One line per figure: its name, the slack and the path's two ends
proc report_path {label delay args} {
  set end [worst_path $delay {*}$args]
  if {$end eq ""} {
    puts "figure $label none"
    return
  }
  puts [format "figure %s %.1f %s %s" $label [get_property $end slack] \
    [point_name [get_property $end startpoint]] [point_name [get_property $end endpoint]]]
}

proc check_of_corner {} {
  global corner
  return [expr {$corner eq "FF" ? "min" : "max"}]
}

if {$level eq "cluster"} {
  # Clock means and reference registers
  foreach clock {clk clk_axil} {
    puts [format "figure mean_%s %.1f" $clock [mean_clock_arrival $clock]]
    set words [at_mean_arrival $clock]
    puts "figure reference_$clock [point_name [lindex $words 3]]"
  }

  # Paths between the clocks
  foreach {from to} {clk_axil clk clk clk_axil} {
    report_path setup_${from}_to_$to max -from [get_clocks $from] -to [get_clocks $to]
    report_path hold_${from}_to_$to min -from [get_clocks $from] -to [get_clocks $to]
  }

  # Worst endpoints of each clock without the partitions' scan outputs
  set partition_scan_outputs {}
  foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne "scan_out\[17\]" && [get_full_name $port] ne "scan_out\[16\]"} {
      lappend partition_scan_outputs [get_full_name $port]
    }
  }
  foreach clock {clk clk_axil} {
    foreach delay {max min} {
      set ranked {}
      foreach end [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 40 -endpoint_path_count 1] {
        lappend ranked [list [get_property $end slack] $end]
      }
      foreach item [lsort -real -index 0 $ranked] {
        set end [lindex $item 1]
        if {[get_full_name [get_property $end endpoint]] ni $partition_scan_outputs} {
          puts [format "figure worst_%s_%s %.1f %s %s" $delay $clock [get_property $end slack] \
            [point_name [get_property $end startpoint]] [point_name [get_property $end endpoint]]]
          break
        }
      }
    }
  }

  # Reset bound
  report_path reset_rst_n max -from [get_ports rst_n]

  # Port groups
  set groups [dict create \
    header_inputs {hdr_tvalid hdr_tdata* hdr_tkeep* hdr_tlast hdr_tuser*} \
    header_ready {hdr_tready} \
    desc_ready {desc_ready} \
    desc_outputs {desc_valid desc_data*} \
    axil_inputs {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready} \
    axil_outputs {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*} \
    scan_inputs {scan_in*} \
    scan_outputs {scan_out*}]
  dict for {group names} $groups {
    set ports [get_ports $names]
    set direction [expr {[string match *input* $group] || $group eq "desc_ready" ? "-from" : "-to"}]
    report_path port_${group} [check_of_corner] $direction $ports
  }

  # Risk paths
  set partitions [get_cells -filter "ref_name == cpfc_partition" *]
  report_path broadcast [check_of_corner] -through [get_pins -of_objects $partitions -filter "name =~ bus_data*"]
  report_path merge_results [check_of_corner] -through [get_pins -of_objects $partitions -filter "name =~ res_mark*"]
  set registers [get_cells -filter "ref_name != cpfc_partition" [all_registers]]
  report_path registers [check_of_corner] -from $registers -to $registers
}

if {$level eq "partition"} {
  set program [get_cells program_memory.macro]
  report_path jump_loop_d max -through [get_pins -of_objects $program -filter "direction == output"]
  report_path jump_loop_e max -to [get_pins -of_objects $program -filter "name =~ addr_in*"]
  report_path program_address_hold min -to [get_pins -of_objects $program -filter "name =~ addr_in*"]
}
