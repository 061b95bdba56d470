source scripts/check_common.tcl

set name "FLAT TIMING"
line "Flat timing of bf_top with the eight bf_port copies and extracted parasitics, one session a corner"
line "The top's constraints hold, with the partition's bound from each port clock to core_clk added,"
line "and in shift mode scan_en is held at the scan flops' enables instead of at its pin."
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
line ""
finish $name
