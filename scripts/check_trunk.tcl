# check_trunk.tcl: the core_clk trunk of the top stays on M4 and above
#
# usage: INPUT=<routed or final bf_top .odb> openroad -exit -no_init scripts/check_trunk.tcl
#
# Reads the routed wires of each net that a trunk buffer of flow/bf_top/cts.tcl
# drives (core_clock_spine*, _centre, _west*, _east*) and sums their lengths by
# layer. M1 to M3 serve only to reach the cells' pins: each net may carry at most
# 2 um of them for each of its pins. A net without wires, a wire that cannot be
# decoded or a design without trunk nets fails.
read_db $::env(INPUT)
set block [ord::get_db_block]
set limit_per_pin 2.0
set failures 0
set nets 0

foreach inst [$block getInsts] {
  if {![regexp {^core_clock_(spine|centre|west|east)} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  incr nets
  set pins [llength [$net getITerms]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "TRUNK FAIL [$net getName]: no routed wire"
    incr failures
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  array unset length
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set length($name) 0.0
  }
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {![info exists length($layer)]} {
        puts "TRUNK FAIL [$net getName]: wire on $layer"
        incr failures
        set length($layer) 0.0
      }
      if {[llength $previous] && [lindex $previous 2] eq $layer} {
        set length($layer) [expr {$length($layer) + (abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])) / double([$block getDbUnitsPerMicron])}]
      }
      set previous [list {*}[lrange $point 0 1] $layer]
    } elseif {$op ni [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA \
                        $odb::dbWireDecoder_RECT $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM \
                        $odb::dbWireDecoder_RULE]} {
      puts "TRUNK FAIL [$net getName]: wire code $op not read"
      incr failures
    }
  }
  set low [expr {$length(M1) + $length(M2) + $length(M3)}]
  set allowed [expr {$limit_per_pin * $pins}]
  set text [join [lmap name [lsort [array names length]] {
    expr {$length($name) > 0 ? [format "%s %.1f" $name $length($name)] : [continue]}
  }] ", "]
  if {$low > $allowed} {
    puts [format "TRUNK FAIL %s: %.1f um on M1 to M3, over %.1f for %d pins (%s um)" [$net getName] $low $allowed $pins $text]
    incr failures
  } else {
    puts [format "TRUNK %s: %.1f um on M1 to M3 for %d pins (%s um)" [$net getName] $low $pins $text]
  }
}

if {!$nets} {
  puts "TRUNK FAIL no trunk nets in $::env(INPUT)"
  exit 1
}
if {$failures} {
  puts "TRUNK FAIL $failures of $nets trunk nets or wires"
  exit 1
}
puts "TRUNK PASS $nets trunk nets, at most $limit_per_pin um of M1 to M3 a pin"
