source scripts/check_common.tcl

set name "VIEW CLOCKS"
set limit 5.0
set corners {slow typical fast}
line "Clock-tree arcs of the bf_port timing views against the routed partition's own clock trees"
line ""
line "The views in $::env(PORT_VIEWS) give the earliest and latest arrival of each edge of core_clk"
line "and port_clk at the partition's registers (min_clock_tree_path and max_clock_tree_path). The"
line "partition sessions time the same arrivals at every register clock pin, with the partition's"
line "constraints and extracted parasitics, without derates and without a driving cell on the clock"
line "ports, as the views are written. The arcs must agree within [ps $limit] ps at every corner."

# arcs PATH
# {clock {edge {min value max value}}} of the clock-tree arcs of a view, in ps
proc arcs {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail "$path: the time unit is not 1ps"
    return {}
  }
  set found {}
  foreach clock {core_clk port_clk} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      fail "$path: no pin $clock"
      continue
    }

    # the pin group ends where its braces balance
    set depth 0
    set end [string length $text]
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}" && [incr depth -1] == 0} {
        set end $index
        break
      }
    }
    set group [string range $text $start $end]
    set pattern {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([^"]+)"\);}
    foreach {- side rise fall} [regexp -all -inline $pattern $group] {
      dict set found $clock rise $side $rise
      dict set found $clock fall $side $fall
    }
    foreach edge {rise fall} {
      foreach side {min max} {
        if {![dict exists $found $clock $edge $side] || ![string is double -strict [dict get $found $clock $edge $side]]} {
          fail "$path: no $side clock-tree arc for the $edge edge of $clock"
          dict unset found $clock
          break
        }
      }
    }
  }
  return $found
}

databases $name
set sessions [sessions $name $::env(PARTITION_FIGURES)]
line ""
views $name [dict get $sessions [lindex [dict keys $sessions] 0]]

line ""
line [format "%-8s %-9s %-5s %9s %9s %7s %9s %9s %7s" corner clock edge "view min" earliest diff "view max" latest diff]
foreach corner $corners {
  set path $::env(PORT_VIEWS)/bf_port_$corner.lib
  if {![file exists $path]} {
    fail "$path is missing"
    continue
  }
  if {![dict exists $sessions $corner]} {
    fail "no session of the partition at the $corner corner"
    continue
  }
  set arcs [arcs $path]
  foreach clock {core_clk port_clk} {
    foreach edge {rise fall} {
      set measured [select [dict get $sessions $corner] insertion $clock $edge]
      if {![llength $measured]} {
        fail "$corner: the session did not time the $edge edge of $clock at the registers"
        continue
      }
      if {![dict exists $arcs $clock]} {
        continue
      }
      lassign [lindex $measured 0] - - - count earliest early_pin latest late_pin
      set view_min [dict get $arcs $clock $edge min]
      set view_max [dict get $arcs $clock $edge max]
      set min_diff [expr {$view_min - $earliest}]
      set max_diff [expr {$view_max - $latest}]

      # a difference that rounds to zero prints without its sign
      line [format "%-8s %-9s %-5s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f" $corner $clock $edge \
        $view_min $earliest [expr {round($min_diff * 10) / 10.0}] $view_max $latest [expr {round($max_diff * 10) / 10.0}]]
      foreach {side diff view time pin} [list min $min_diff $view_min $earliest $early_pin max $max_diff $view_max $latest $late_pin] {
        if {abs($diff) > $limit} {
          fail "$corner $clock $edge: the view's $side clock-tree arc is [ps $view] ps, the partition's own tree [ps $time] ps at $pin ([ps $diff] ps), limit [ps $limit] ps"
        }
      }
    }
  }
}
line ""
line "views: [join [lmap corner $corners {string cat $::env(PORT_VIEWS)/bf_port_$corner.lib}] {, }]"
finish $name
