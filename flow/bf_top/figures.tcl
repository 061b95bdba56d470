source flow/common/figures.tcl

# partition insertion
# the view's clock tree path arcs give the earliest and latest partition
# register without derates, in ps, for a rising edge at the partition pin
proc partition_insertion {corner pin} {
  set file [open $::env(PORT_VIEWS)/bf_port_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "the $corner view has no pin $pin"
  }
  set values {}
  foreach type {min max} {
    set at [string first "timing_type : ${type}_clock_tree_path;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $text -> value]} {
      error "the $corner view has no $type clock tree path at $pin"
    }
    lappend values $value
  }
  return $values
}

# clock arrivals at a pin
# {clock {corner {mid seconds late seconds}}}, mid halfway between early and late
proc pin_arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock corner
    dict set times $clock $corner late $time
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {corner time} $corners {
      dict set times $clock $corner mid $time
    }
  }
  return $times
}

# clock sinks of the top
# registers by clock, and the SRAM and partition clock pins, each {pin arrivals}
proc clock_sinks {} {
  sta::worst_slack_cmd max
  set sinks [dict create]
  set macros [::clock_arrival::macros]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {clock corners} [pin_arrivals $pin $edge] {
      dict lappend sinks "$clock registers" [list $pin $corners]
    }
  }
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {$cell eq "bf_port"} {
      set names {core_clk port_clk}
      set kind partition
    } elseif {$cell in $macros} {
      set names {rclk wclk}
      set kind SRAM
    } else {
      continue
    }
    foreach name $names {
      set pin [get_pins [get_full_name $inst]/$name]
      dict for {clock corners} [pin_arrivals $pin rise] {
        dict lappend sinks "$clock $kind" [list $pin $corners]
      }
    }
  }
  return $sinks
}

# clock figures
# insertion is the latest late arrival at the slow corner, skew the spread of
# the mid arrivals at each corner; a partition pin counts with its own
# registers, from the view, derated late for insertion
proc clock_figures {channel} {
  set sinks [clock_sinks]
  set views [dict create]
  foreach corner {slow fast} {
    foreach pin {core_clk port_clk} {
      dict set views $corner $pin [partition_insertion $corner $pin]
    }
  }
  set clocks [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]]
  foreach clock $clocks {
    set insertion 0.0
    set spread [dict create]
    set parts {}
    foreach kind {registers SRAM partition} {
      if {![dict exists $sinks "$clock $kind"]} {
        continue
      }
      set entries [dict get $sinks "$clock $kind"]
      set part_insertion 0.0
      set low [dict create]
      set high [dict create]
      foreach entry $entries {
        lassign $entry pin corners
        set inside {0.0 0.0}
        dict for {corner times} $corners {
          if {$kind eq "partition"} {
            set inside [lmap value [dict get $views $corner [get_name $pin]] {expr {$value * 1e-12}}]
          }
          set early [expr {[dict get $times mid] + [lindex $inside 0]}]
          set late [expr {[dict get $times mid] + [lindex $inside 1]}]
          if {![dict exists $low $corner] || $early < [dict get $low $corner]} {
            dict set low $corner $early
          }
          if {![dict exists $high $corner] || $late > [dict get $high $corner]} {
            dict set high $corner $late
          }
          if {$corner eq "slow" && [dict exists $times late]} {
            set latest [expr {[dict get $times late] + 1.05 * [lindex $inside 1]}]
            set part_insertion [expr {max($part_insertion, $latest)}]
          }
        }
      }
      set insertion [expr {max($insertion, $part_insertion)}]
      lappend parts [format "%s %d, latest %.1f" $kind [llength $entries] [expr {$part_insertion * 1e12}]]
      dict for {corner value} $low {
        dict lappend spread $corner [list $kind $value [dict get $high $corner]]
      }
    }
    puts $channel [format "%-10s insertion %5.1f ps at slow (%s)" $clock [expr {$insertion * 1e12}] [join $parts "; "]]
    dict for {corner ranges} $spread {
      set low [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 1}]]
      set high [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 2}]]
      set text [lmap range $ranges {format "%s %.1f to %.1f" {*}[lreplace $range 1 2 \
        [expr {[lindex $range 1] * 1e12}] [expr {[lindex $range 2] * 1e12}]]}]
      puts $channel [format "  %-4s skew %5.1f ps: %s" $corner [expr {($high - $low) * 1e12}] [join $text ", "]]
    }
  }
}

# timing figures
proc timing_figures {channel} {
  puts $channel [format "setup at slow  worst %7.1f ps  total %9.1f ps" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
  puts $channel [format "hold at fast   worst %7.1f ps  total %9.1f ps" \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
  puts $channel [format "hold at slow   worst %7.1f ps" [sta::worst_slack -min -scene slow]]
  foreach group {core_clk port_clk_* apb_clk} {
    set worst {}
    foreach clock [get_clocks $group] {
      set path [find_timing_paths -path_delay max -scenes slow -path_group [get_name $clock] -group_path_count 1]
      if {[llength $path]} {
        lappend worst [get_property $path slack]
      }
    }
    if {[llength $worst]} {
      puts $channel [format "  worst setup on %-10s %7.1f ps" $group [tcl::mathfunc::min {*}$worst]]
    }
  }
  puts $channel [format "slew violations %d  capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# cell figures
proc cell_figures {channel} {
  lassign [cell_counts] cells clock_cells utilization
  puts $channel [format "cells %d (%d on clock nets)  utilization %.1f %%" $cells $clock_cells $utilization]
}
