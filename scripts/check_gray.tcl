source scripts/check_common.tcl

set name GRAY
set limits {skew 150 delay 700}
line "Gray write pointer of the elastic buffer, port_clk to core_clk"
line ""
line "Each bus has five bits, from the port-domain register u_eb_write/wr_gray\[i\] to the first"
line "flop of the core-side synchronizer u_eb_read/u_gray_sync/stage1\[i\]. The delay of a bit is"
line "its late arrival at the synchronizer's D pin less the late arrival of the port clock at its"
line "launch register, that is clock to output and wire. The skew of a bus is the latest late"
line "arrival less the earliest early arrival over its five bits, both counted from the port clock"
line "edge at the pin, so the port tree's skew between the launch registers is included. Late and"
line "early carry the 5% derates of the constraints. Limits: skew [dict get $limits skew] ps, delay [dict get $limits delay] ps."

# bus INSTANCE CORNER BITS
# judges one bus and returns {skew delay worst_bit}
proc bus {instance corner bits} {
  if {[llength $bits] != 5} {
    fail "$instance $corner: [llength $bits] bits measured, expected 5"
    return {}
  }
  set early {}
  set late {}
  set delay 0.0
  set worst ""
  foreach entry $bits {
    lassign $entry - - bit launch sync clock data_early data_late
    lappend early $data_early
    lappend late $data_late
    set bit_delay [expr {$data_late - $clock}]
    if {$bit_delay > $delay} {
      set delay $bit_delay
      set worst $bit
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  if {$skew > [dict get $::limits skew]} {
    fail "$instance $corner: bit-to-bit skew [ps $skew] ps, limit [dict get $::limits skew] ps"
  }
  if {$delay > [dict get $::limits delay]} {
    fail "$instance $corner: bit $worst takes [ps $delay] ps from launch to the synchronizer, limit [dict get $::limits delay] ps"
  }
  return [list $skew $delay $worst]
}

# partition alone
databases $name
set sessions [sessions $name $::env(PARTITION_FIGURES)]
line ""
line "bf_port alone, with its own constraints"
views $name [dict get $sessions [lindex [dict keys $sessions] 0]]
foreach corner {slow fast} {
  if {![dict exists $sessions $corner]} {
    fail "no session of the partition at the $corner corner"
    continue
  }
  set bits [select [dict get $sessions $corner] gray bf_port]
  line ""
  line [format "%-5s %3s %9s %9s %9s %8s  %s" $corner bit clock early late delay "launch -> synchronizer"]
  foreach entry $bits {
    lassign $entry - - bit launch sync clock data_early data_late
    line [format "%-5s %3d %9.1f %9.1f %9.1f %8.1f  %s -> %s" \
      $corner $bit $clock $data_early $data_late [expr {$data_late - $clock}] $launch $sync]
  }
  set result [bus bf_port $corner $bits]
  if {[llength $result]} {
    lassign $result skew delay worst
    line [format "%-5s skew %.1f ps, longest delay %.1f ps (bit %s)" $corner $skew $delay $worst]
  }
}
set partition_views [select [dict get $sessions [lindex [dict keys $sessions] 0]] views bf_port]

# the eight copies at the top
# listed when flat sessions of the same partition database exist
line ""
line "bf_top, the eight copies in flat timing"
set flat {}
foreach path $::env(FLAT_FIGURES) {
  if {[file exists $path]} {
    set lines [figures $name $path]
    if {[select $lines views bf_port] ne $partition_views} {
      line "  $path comes from another partition database and is not listed"
      continue
    }
    dict set flat [lindex [lindex [select $lines corner] 0] 1] $lines
  }
}
if {![dict size $flat]} {
  line "  not measured: no flat session of this partition database"
} else {
  views $name [select [dict get $flat [lindex [dict keys $flat] 0]] views bf_top]
  dict for {corner lines} $flat {
    annotated $name $corner $lines func
  }
  line [format "  %-9s %-5s %8s %8s %4s" instance corner skew delay bit]
  for {set n 0} {$n < 8} {incr n} {
    foreach corner [dict keys $flat] {
      set result [bus u_port_$n $corner [select [dict get $flat $corner] gray u_port_$n]]
      if {[llength $result]} {
        line [format "  %-9s %-5s %8.1f %8.1f %4s" u_port_$n $corner {*}$result]
      }
    }
  }
}
line ""
finish $name
