source scripts/check_common.tcl

set name GRAY
set limits {skew 150 delay 700}

# a selftest may tighten the limits, never widen them
if {[info exists ::env(GRAY_LIMITS)]} {
  dict for {key value} $::env(GRAY_LIMITS) {
    dict set limits $key [expr {min($value, [dict get $limits $key])}]
  }
}

set corners {slow fast}
set corner_names {slow SS fast FF}

# the report for hand-off is written only when every figure stands and passes,
# so a failed run leaves none behind
set document ""
if {[info exists ::env(DOCUMENT)] && $::env(DOCUMENT) ne ""} {
  set document $::env(DOCUMENT)
  file delete -force $document
}

line "Gray write pointer of the elastic buffer, port_clk to core_clk"
line ""
line "Each bus has five bits, from the port-domain register u_eb_write/wr_gray\[i\] to the first"
line "flop of the core-side synchronizer u_eb_read/u_gray_sync/stage1\[i\]. The delay of a bit is"
line "its late arrival at the synchronizer's D pin less the late arrival of the port clock at its"
line "launch register, that is clock to output and wire. The skew of a bus is the latest late"
line "arrival less the earliest early arrival over its five bits, both counted from the port clock"
line "edge at the pin, so the port tree's skew between the launch registers is included. Late and"
line "early carry the 5% derates of the constraints. Limits: skew [dict get $limits skew] ps, delay [dict get $limits delay] ps."

# {instance corner skew delay bit} of every bus judged
set results {}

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
  lappend ::results [list $instance $corner $skew $delay $worst]
  return [list $skew $delay $worst]
}

# covered LEVEL LINES EXPECTED
# every synchronizer of more than one bit must be one of the buses measured
proc covered {level lines expected} {
  set found [select $lines synchronizers $level]
  if {![llength $found]} {
    fail "$level: the session did not list the synchronizers of more than one bit"
    return
  }
  set widths [lindex $found 0 2]
  dict for {synchronizer width} $widths {
    if {[lsearch -exact $expected $synchronizer] < 0} {
      fail "$level: $synchronizer is a $width-bit synchronizer that is not measured as a Gray bus"
    }
  }
  foreach synchronizer $expected {
    if {![dict exists $widths $synchronizer]} {
      fail "$level: no synchronizer $synchronizer"
    }
  }
  line "  synchronizers of more than one bit: [join [lmap {synchronizer width} $widths {string cat "$synchronizer ($width bits)"}] {, }]"
}

# partition alone
databases $name
set sessions [sessions $name $::env(PARTITION_FIGURES)]
line ""
line "bf_port alone, with its own constraints"
set first [dict get $sessions [lindex [dict keys $sessions] 0]]
views $name $first
covered bf_port $first u_eb_read/u_gray_sync
set partition_bits {}
foreach corner $corners {
  if {![dict exists $sessions $corner]} {
    fail "no session of the partition at the $corner corner"
    continue
  }
  set bits [select [dict get $sessions $corner] gray bf_port]
  dict set partition_bits $corner $bits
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
set partition_views [select $first views bf_port]

# the eight copies at the top
# the check lists them when flat sessions of the same partition database exist;
# the report for hand-off needs them at both corners
line ""
line "bf_top, the eight copies in flat timing"
set flat {}
foreach path $::env(FLAT_FIGURES) {
  if {$document ne "" || [file exists $path]} {
    set lines [figures $name $path]
    if {[select $lines views bf_port] ne $partition_views} {
      line "  $path comes from another partition database and is not listed"
      if {$document ne ""} {
        fail "$path comes from another partition database than the partition sessions"
      }
      continue
    }
    dict set flat [lindex [lindex [select $lines corner] 0] 1] $lines
  }
}
if {$document ne ""} {
  foreach corner $corners {
    if {![dict exists $flat $corner]} {
      fail "no flat session at the $corner corner"
    }
  }
}
set instances {}
for {set n 0} {$n < 8} {incr n} {
  lappend instances u_port_$n
}
if {![dict size $flat]} {
  line "  not measured: no flat session of this partition database"
} else {
  set top_views [select [dict get $flat [lindex [dict keys $flat] 0]] views bf_top]
  views $name $top_views
  dict for {corner lines} $flat {
    annotated $name $corner $lines func
  }
  covered bf_top [dict get $flat [lindex [dict keys $flat] 0]] [lmap instance $instances {string cat $instance /u_eb_read/u_gray_sync}]
  line [format "  %-9s %-5s %8s %8s %4s" instance corner skew delay bit]
  foreach instance $instances {
    foreach corner [dict keys $flat] {
      set result [bus $instance $corner [select [dict get $flat $corner] gray $instance]]
      if {[llength $result]} {
        line [format "  %-9s %-5s %8.1f %8.1f %4s" $instance $corner {*}$result]
      }
    }
  }
}
line ""

# hand-off report
# reStructuredText with the figures of every bus, the limits and the sources
proc table {header rows} {
  set text ".. list-table::\n   :header-rows: 1\n\n"
  foreach row [linsert $rows 0 $header] {
    set mark "*"
    foreach cell $row {
      append text "   $mark - $cell\n"
      set mark " "
    }
  }
  return $text
}

if {$document ne "" && ![llength $failures]} {
  set sources {}
  foreach entry [concat $partition_views $top_views] {
    lassign $entry - level parasitics database
    set digest [lindex [exec sha256sum $database] 0]
    lappend sources [list "``$level``" "``$database``" $parasitics "``[string range $digest 0 15]``"]
  }
  set rows {}
  foreach entry $results {
    lassign $entry instance corner skew delay bit
    set context [expr {$instance eq "bf_port" ? "``bf_port`` alone" : "``bf_top/$instance``, flat"}]
    lappend rows [list $context [dict get $corner_names $corner] [format %.1f $skew] [format %.1f $delay] $bit]
  }
  set bit_rows {}
  foreach corner $corners {
    foreach entry [dict get $partition_bits $corner] {
      lassign $entry - - bit launch sync clock data_early data_late
      lappend bit_rows [list [dict get $corner_names $corner] $bit [format %.1f $clock] [format %.1f $data_early] \
        [format %.1f $data_late] [format %.1f [expr {$data_late - $clock}]]]
    }
  }
  set run ""
  if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
    set run " The figures come from $::env(RUN)."
  }

  set text "Gray-bus skew report
====================

This file is generated by ``make gray-report`` (``scripts/check_gray.tcl``)
from the routed databases listed under Sources, with parasitics extracted
from their routes, and is written only when every figure is within its
limit.$run

Every ``bf_port`` passes the write pointer of its elastic buffer from
``port_clk`` to ``core_clk`` as a five-bit Gray code. The pointer is launched
by ``u_eb_write/wr_gray\[4:0\]`` and enters the two-flop synchronizer
``u_eb_read/u_gray_sync``. It is the only synchronizer of more than one bit in
either level, so ``bf_port`` has one Gray-coded bus and ``bf_top`` has its eight
copies in ``u_port_0`` to ``u_port_7``.

Limits
------

At SS and at FF the bit-to-bit skew of a bus must be at most
[dict get $limits skew] ps, and every bit must reach the first synchronizer flop at most
[dict get $limits delay] ps after its launch.

Measurement
-----------

Arrivals are taken in functional mode with the 5% derates of the
constraints. The delay of a bit is its late arrival at the D pin of
``stage1\[i\]`` less the late arrival of the port clock at its launch
register, which is clock to output and wire. The skew of a bus is the latest
late arrival less the earliest early arrival over its five bits, both counted
from the port clock edge at the pin, so the skew of the port clock tree
between the launch registers is included.

The partition alone is timed with its own constraints
(``constraints/bf_port.sdc``). The copies at the top are timed flat, with both
levels' netlists and parasitics and the top's constraints
(``constraints/bf_top.sdc``), so that the top's buffer on each ``port_clk_N``
drives the partition pin as it does in the block.

Results
-------

[table {instance corner "skew (ps)" "longest delay (ps)" "bit of the longest delay"} $rows]
Bits of the partition alone, in ps from the port clock edge at the pin:

[table {corner bit "launch clock, late" "D pin, early" "D pin, late" delay} $bit_rows]
Sources
-------

[table {level database parasitics "SHA-256 of the database (first 16 digits)"} $sources]"
  file mkdir [file dirname $document]
  set file [open $document.new w]
  puts -nonewline $file $text
  close $file
  file rename -force $document.new $document
  line "report for hand-off: $document"
}
finish $name
