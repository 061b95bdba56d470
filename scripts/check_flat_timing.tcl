source scripts/check_common.tcl

set name "FLAT TIMING"
line "Flat timing of bf_top with the eight bf_port copies and extracted parasitics, one session a corner"
line "The top's constraints hold, with the partition's bound from each port clock to core_clk and its"
line "func exception on the port chains' scan inputs added. In shift mode they hold scan_en at the"
line "scan flops' enables instead of at its pin."
line ""

databases $name
set sessions [sessions $name $::env(FIGURES)]
views $name [lindex [dict values $sessions] 0]

# what the sessions read
# estimates, nets without parasitics and untimed registers end the check before
# any slack is read
foreach corner {slow fast} {
  if {![dict exists $sessions $corner]} {
    fail "no session at the $corner corner"
    continue
  }
  set lines [dict get $sessions $corner]
  foreach mode {func shift} {
    annotated $name $corner $lines $mode
    set checks [select $lines checks $mode]
    if {![llength $checks]} {
      fail "$corner $mode: the session wrote no register checks"
      continue
    }
    lassign [lindex $checks 0] - - registers unclocked unconstrained
    if {$unclocked || $unconstrained} {
      fail "$corner $mode: $unclocked registers without a clock and $unconstrained unconstrained endpoints among $registers registers"
    }
  }
}

# scan inputs of the port chains
# in func both levels take the setup check off these inputs, which holds only
# while every register pin that they reach is an SI pin held off by its SE pin
line ""
line "Scan inputs of the port chains. In func every register pin that a scan_port_in port reaches"
line "must be an SI pin whose SE pin the case analysis holds at 0, no setup path from the port may"
line "be timed and its hold paths must be. In shift the setup paths must be timed."

# proof LEVEL CORNER MODE LINES
# judges the scan_input figures of one session and mode; returns {port reached} pairs
proc proof {level corner mode lines} {
  set entries [select $lines scan_input $mode]
  if {![llength $entries]} {
    fail "$level $corner $mode: the session wrote no figures for the scan inputs"
    return {}
  }
  set registers 0
  set held 0
  set setup_total 0
  set hold_total 0
  set found {}
  foreach entry $entries {
    lassign $entry - - port setup hold reached
    incr setup_total $setup
    incr hold_total $hold
    incr registers [llength $reached]
    if {![llength $reached]} {
      fail "$level $corner $mode: $port reaches no register"
    }
    foreach item $reached {
      lassign $item pin library_pin enable
      if {$library_pin ne "SI"} {
        fail "$level $corner $mode: $port reaches $pin, which is not an SI pin"
      } elseif {$mode eq "func" && $enable ne "0"} {
        fail "$level $corner $mode: $port reaches $pin, whose SE pin is $enable and not held at 0"
      } elseif {$enable eq "0"} {
        incr held
      }
    }
    if {$mode eq "func" && $setup} {
      fail "$level $corner $mode: $setup setup paths from $port are timed"
    }
    if {$mode eq "func" && !$hold} {
      fail "$level $corner $mode: no hold path from $port is timed"
    }
    if {$mode eq "shift" && !$setup} {
      fail "$level $corner $mode: no setup path from $port is timed"
    }
    lappend found $port [lmap item $reached {lindex $item 0}]
  }
  line [format "  %-8s %-8s %-6s %5d %9d %8d %11d %10d" $level $corner $mode [llength $entries] $registers $held $setup_total $hold_total]
  return $found
}

line ""
line [format "  %-8s %-8s %-6s %5s %9s %8s %11s %10s" level corner mode ports registers "SE at 0" "setup paths" "hold paths"]
set partition_reach {}
set partition_sessions [sessions $name $::env(PARTITION_FIGURES)]
set partition_views [select [lindex [dict values $partition_sessions] 0] views bf_port]
if {$partition_views ne [select [lindex [dict values $sessions] 0] views bf_port]} {
  fail "the partition sessions come from another partition database than the flat sessions"
}
dict for {corner lines} $partition_sessions {
  set partition_reach [proof bf_port $corner func $lines]
}
set flat_reach {}
foreach corner {slow fast} {
  if {![dict exists $sessions $corner]} {
    continue
  }
  foreach mode {func shift} {
    set reach [proof bf_top $corner $mode [dict get $sessions $corner]]
    if {$corner eq "slow" && $mode eq "func"} {
      set flat_reach $reach
    }
  }
}

# the top's exception starts at its own scan_port_in ports, the partition's at
# its pins, so each top port must drive exactly one partition pin and reach
# exactly the registers that this pin reaches in the partition alone
if {[dict exists $sessions slow]} {
  line ""
  line "  top port -> partition pin -> register pins reached in the flat design"
  set driven {}
  if {![llength [select [dict get $sessions slow] scan_pin func]]} {
    fail "slow func: the session wrote no figures for the partitions' scan_port_in pins"
  }
  foreach entry [select [dict get $sessions slow] scan_pin func] {
    lassign $entry - - pin starts
    if {[llength $starts] != 1 || ![dict exists $flat_reach [lindex $starts 0]]} {
      fail "$pin is reached from [llength $starts] start points ([join $starts {, }]), not from one scan_port_in port of the top"
      continue
    }
    set port [lindex $starts 0]
    if {[dict exists $driven $port]} {
      fail "$port drives both [dict get $driven $port] and $pin"
    }
    dict set driven $port $pin
    regexp {^(u_port_\d+)/(.*)$} $pin -> instance partition_port
    set expected {}
    if {[dict exists $partition_reach $partition_port]} {
      set expected [lmap item [dict get $partition_reach $partition_port] {string cat $instance/ $item}]
    }
    set reached [dict get $flat_reach $port]
    line "  $port -> $pin -> [join $reached {, }]"
    if {[lsort $reached] ne [lsort $expected]} {
      fail "$port reaches [join $reached {, }] through $pin, but $partition_port reaches [join $expected {, }] in the partition alone"
    }
  }
  foreach port [dict keys $flat_reach] {
    if {![dict exists $driven $port]} {
      fail "$port drives no scan_port_in pin of a partition"
    }
  }
}

if {[llength $failures]} {
  finish $name
}

# slack
line ""
line [format "%-6s %-6s %-6s %10s %12s %10s" corner mode check "worst ps" "total ps" endpoints]
foreach corner {slow fast} {
  set lines [dict get $sessions $corner]
  foreach mode {func shift} {
    foreach check {setup hold} {
      set found [select $lines timing $mode $check]
      if {![llength $found]} {
        fail "$corner $mode: no $check figures"
        continue
      }
      lassign [lindex $found 0] - - - worst total count
      line [format "%-6s %-6s %-6s %10.1f %12.1f %10d" $corner $mode $check $worst $total $count]
      if {$worst < 0} {
        fail "$corner $mode $check: worst slack [ps $worst] ps, total [ps $total] ps over $count endpoints"
      }
    }
  }
}

# paths across the partition boundary
line ""
line "Worst paths across the partition boundary (full paths in the session folders)"
foreach corner {slow fast} {
  set lines [dict get $sessions $corner]
  foreach mode {func shift} {
    foreach check {setup hold} {
      set found [select $lines crossing $mode $check]
      if {![llength $found]} {
        fail "$corner $mode: no $check path across the boundary was reported"
        continue
      }
      foreach entry [lrange $found 0 2] {
        lassign $entry - - - slack start end
        line [format "%-6s %-6s %-6s %8.1f  %s -> %s" $corner $mode $check $slack $start $end]
      }
    }
  }
}

# references of the port delays
line ""
line "Port delays refer to the register nearest each clock's mean arrival in the flat design."
line "Arrivals in ps are midway between early and late."
line [format "%-6s %-11s %7s %7s  %s" mode clock slow fast register]
foreach mode {func shift} {
  foreach entry [select [dict get $sessions slow] reference $mode] {
    lassign $entry - - clock pin slow
    set other [lindex [select [dict get $sessions fast] reference $mode $clock] 0]
    set fast [expr {[llength $other] ? [ps [lindex $other 4]] : "-"}]
    set pins $pin
    if {[llength $other] && [lindex $other 3] ne $pin} {
      append pins " (fast: [lindex $other 3])"
    }
    line [format "%-6s %-11s %7.1f %7s  %s" $mode $clock $slow $fast $pins]
  }
}
line ""
finish $name
