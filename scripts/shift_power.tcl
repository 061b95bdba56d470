package require json
source flow/common/libraries.tcl
source flow/common/hold.tcl

proc fail {text} {
  puts "SHIFT POWER FAIL $::env(LEVEL): $text"
  exit 1
}

# libraries at the typical corner, where the sign-off takes its power figure
read_corner typical
read_db $::env(INPUT)

set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# activity of a random scan pattern
# every scan flop output and data input toggles with probability 0.5 a shift
# cycle, resets stay released, and the logic takes what propagates from them;
# clocks run at 100 MHz through every gate, which scan_en enables
set shift_activity 0.5
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {![llength $scan_flops]} {
  fail "no scan flops"
}
set resets [get_ports -quiet *rst_n*]
set_power_activity -input -activity $shift_activity -duty 0.5
set_power_activity -input_ports $resets -density 0 -duty 1
set_power_activity -input_ports [get_ports scan_en] -density 0 -duty 1
set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] \
  -activity $shift_activity -duty 0.5

# power by group
set json_file $::env(OUTPUT).json
report_power -format json -digits 6 > $json_file
set channel [open $json_file]
set power [json::json2dict [read $channel]]
close $channel
file delete $json_file
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $power $group total] || ![string is double -strict [dict get $power $group total]]} {
    fail "report_power gave no $group group"
  }
}
set total [expr {[dict get $power Total total] * 1e3}]
set clock_network [expr {[dict get $power Clock total] * 1e3}]
set macros [expr {[dict get $power Macro total] * 1e3}]
if {$total <= 0.0} {
  fail "report_power gave no power"
}

# hold buffers
# both levels repair hold with buffers named hold*, so a database without any
# means the names changed, and the figure would read zero
set hold_count 0
set hold 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![hold_is_buffer $inst]} {
    continue
  }
  set instance [sta::find_instance [$inst getName]]
  if {$instance eq "NULL"} {
    fail "hold buffer [$inst getName] is not in the timing graph"
  }
  incr hold_count
  set hold [expr {$hold + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3] * 1e3}]
}
if {!$hold_count} {
  fail "no hold buffers found"
}

# report
set partitions [llength [get_cells -quiet -hierarchical -filter "ref_name == bf_port"]]
set channel [open $::env(OUTPUT) w]
puts $channel "$::env(LEVEL) in shift at 100 MHz, typical corner (TT, 0.7 V, 25 C), extracted parasitics"
puts $channel "activity of a random scan pattern:"
puts $channel [format "  %d scan flop outputs and every data input, %.1f transitions per 10 ns shift cycle, duty 0.5" \
  [llength $scan_flops] $shift_activity]
puts $channel "  scan_en held at 1 and pin resets held released"
puts $channel "  every clock root at 100 MHz through every clock gate"
puts $channel "  propagated through the logic from these pins"
if {$partitions} {
  puts $channel "  $partitions bf_port blocks, whose views carry no power, count 0 here"
}
puts $channel ""
close $channel
report_power -digits 4 >> $::env(OUTPUT)

set channel [open $::env(OUTPUT) a]
puts $channel ""
puts $channel [format "SHIFT POWER %s total %.4f mW" $::env(LEVEL) $total]
puts $channel [format "SHIFT POWER %s clock network %.4f mW" $::env(LEVEL) $clock_network]
puts $channel [format "SHIFT POWER %s hold buffers %.4f mW in %d cells" $::env(LEVEL) $hold $hold_count]
puts $channel [format "SHIFT POWER %s macros %.4f mW" $::env(LEVEL) $macros]
if {$partitions} {
  puts $channel "SHIFT POWER $::env(LEVEL) partitions $partitions"
}
close $channel
