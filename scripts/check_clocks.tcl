source scripts/check_common.tcl

set name CLOCKS
set limits {core_insertion 600 core_skew 100 port_insertion 350 port_skew 80}
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}
line "Clock insertion and skew across bf_top and the eight bf_port copies, flat timing"
line "insertion: latest arrival at the slow corner with the 5% late derate"
line "skew: spread of the arrivals at each corner without derates, midway between early and late"
line ""

databases $name
set sessions [sessions $name $::env(FIGURES)]
foreach corner {slow fast} {
  if {![dict exists $sessions $corner]} {
    fail "no session at the $corner corner"
    finish $name
  }
}
views $name [dict get $sessions slow]
foreach corner {slow fast} {
  annotated $name $corner [dict get $sessions $corner] func
}

# sinks CORNER CLOCK
# {group {pin late mid}} of every sink of the clock
proc sinks {corner clock} {
  set found {}
  foreach entry [select [dict get $::sessions $corner] sink $clock] {
    lassign $entry - - group edge pin late mid
    dict lappend found $group [list $pin $late $mid]
  }
  return $found
}

# spread ENTRIES INDEX
# {low high low_pin high_pin mean} of one column of sink entries
proc spread {entries index} {
  set sorted [lsort -real -index $index $entries]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry $index]}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [lindex $low $index] [lindex $high $index] [lindex $low 0] [lindex $high 0] [expr {$total / [llength $entries]}]]
}

proc all_entries {groups} {
  set entries {}
  dict for {group list} $groups {
    lappend entries {*}$list
  }
  return $entries
}

# core clock
line ""
line "core_clk from the top pin to every flop and SRAM clock pin"
set expected [list top sram u_port_0 u_port_1 u_port_2 u_port_3 u_port_4 u_port_5 u_port_6 u_port_7]
foreach corner {slow fast} {
  set groups [sinks $corner core_clk]
  foreach group $expected {
    if {![dict exists $groups $group]} {
      fail "$corner: core_clk reaches no sink in $group"
      finish $name
    }
  }
  set entries [all_entries $groups]
  lassign [spread $entries 1] - insertion - latest
  lassign [spread $entries 2] low high early_pin late_pin
  set skew [expr {$high - $low}]
  line [format "%s: %d sinks, insertion %.1f ps at %s, skew %.1f ps from %s (%.1f) to %s (%.1f)" \
    $corner [llength $entries] $insertion $latest $skew $early_pin $low $late_pin $high]
  line [format "  %-9s %6s %9s %9s %9s %9s" group sinks "late max" "mid min" "mid mean" "mid max"]
  foreach group $expected {
    set list [dict get $groups $group]
    lassign [spread $list 1] - late_max
    lassign [spread $list 2] mid_min mid_max - - mid_mean
    line [format "  %-9s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $list] $late_max $mid_min $mid_mean $mid_max]
  }
  if {$corner eq "slow" && $insertion > [dict get $limits core_insertion]} {
    fail "core_clk insertion [ps $insertion] ps at $latest, limit [dict get $limits core_insertion] ps"
  }
  if {$skew > [dict get $limits core_skew]} {
    fail "core_clk skew [ps $skew] ps at the $corner corner, limit [dict get $limits core_skew] ps"
  }
}

# top part of the core tree
line ""
line "core_clk at the partition pins, from the top pin (late at slow with derate, mid without)"
foreach corner {slow fast} {
  set text "  $corner"
  foreach entry [select [dict get $sessions $corner] pin core_clk] {
    lassign $entry - - partition driver late mid
    append text [format "  %s %.1f/%.1f" $partition $late $mid]
  }
  line $text
}

# port clocks
line ""
line "port_clk_N from the partition pin to every flop of partition N"
line [format "  %-9s %-5s %6s %10s %8s %10s" partition corner sinks insertion skew "top pin"]
for {set n 0} {$n < 8} {incr n} {
  set clock port_clk_$n
  set partition u_port_$n
  foreach corner {slow fast} {
    set groups [sinks $corner $clock]
    set pin [select [dict get $sessions $corner] pin $clock $partition]
    if {[dict keys $groups] ne [list $partition] || ![llength $pin]} {
      fail "$corner: $clock reaches [dict keys $groups] instead of $partition alone, or its partition pin was not measured"
      continue
    }
    lassign [lindex $pin 0] - - - driver pin_late pin_mid
    set entries [dict get $groups $partition]
    lassign [spread $entries 1] - late_max - latest
    lassign [spread $entries 2] low high
    set insertion [expr {$late_max - $pin_late}]
    set skew [expr {$high - $low}]
    line [format "  %-9s %-5s %6d %10.1f %8.1f %10.1f" $partition $corner [llength $entries] $insertion $skew $pin_late]
    if {$corner eq "slow" && $insertion > [dict get $limits port_insertion]} {
      fail "$clock insertion [ps $insertion] ps from the partition pin at $latest, limit [dict get $limits port_insertion] ps"
    }
    if {$skew > [dict get $limits port_skew]} {
      fail "$clock skew [ps $skew] ps at the $corner corner, limit [dict get $limits port_skew] ps"
    }
  }
}
line "  the partition pin's arrival is taken at the output of the top's last cell before it, so the"
line "  short top wire to the pin counts as partition insertion"

line ""
line "limits: [join [lmap {key value} $limits {string cat "$key $value ps"}] {, }]"
finish $name
