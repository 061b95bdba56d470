source flow/common/figures.tcl

# clock figures
# insertion is the latest late arrival at the slow corner, skew the spread of the
# arrivals midway between early and late at each corner, and the port registers'
# offset is their farthest arrival from the clock's mean, as the sign-off window counts it
proc clock_figures {channel} {
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] eq "port_rst_n" ? [continue] : $port}}]
  set port_names {}
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_names [get_full_name [[get_property $path endpoint] instance]]
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_names [get_full_name [[get_property $path startpoint] instance]]
  }
  set port_names [lsort -unique $port_names]

  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {core_clk port_clk} {
    set pins [dict get $arrivals $clock]
    set insertion 0.0
    set slew 0.0
    set times {}
    set port_times {}
    dict for {pin corners} $pins {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        if {[lindex $key 1] eq "slow"} {
          set insertion [expr {max($insertion, $time)}]
        }
      }
      set slew [expr {max($slew, [get_property $pin slew_max] * 1e-12)}]
      set port [expr {[get_full_name [$pin instance]] in $port_names}]
      dict for {corner time} $corners {
        dict lappend times $corner $time
        if {$port} {
          dict lappend port_times $corner $time
        }
      }
    }
    puts $channel [format "%-9s %4d registers  insertion %5.1f ps at slow  slew %4.1f ps at most" \
      $clock [dict size $pins] [expr {$insertion * 1e12}] [expr {$slew * 1e12}]]
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set offset 0.0
      set count 0
      if {[dict exists $port_times $corner]} {
        set count [llength [dict get $port_times $corner]]
        foreach time [dict get $port_times $corner] {
          set offset [expr {max($offset, abs($time - $mean))}]
        }
      }
      puts $channel [format "  %-4s arrival mean %5.1f min %5.1f max %5.1f  skew %4.1f  %3d port registers within %4.1f of the mean" \
        $corner [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}] \
        $count [expr {$offset * 1e12}]]
    }
  }
}

# timing figures
proc timing_figures {channel} {
  puts $channel [format "setup at slow  worst %6.1f ps  total %8.1f ps" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
  puts $channel [format "hold at fast   worst %6.1f ps  total %8.1f ps" \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
  puts $channel [format "hold at slow   worst %6.1f ps" [sta::worst_slack -min -scene slow]]
  foreach clock {core_clk port_clk} {
    set path [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
    puts $channel [format "  worst setup on %-8s %6.1f ps" $clock [get_property $path slack]]
  }
  puts $channel [format "slew violations %d  capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# cell figures
proc cell_figures {channel} {
  lassign [cell_counts] cells clock_cells utilization
  puts $channel [format "cells %d  utilization %.1f %%" $cells $utilization]
}
