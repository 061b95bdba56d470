source flow/common/hold.tcl

read_db $::env(INPUT)
hold_buffer_classes $::env(OUTPUT)

# area by class
set counts [dict create "hold buffers" 0]
set areas [dict create "hold buffers" 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![hold_is_buffer $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  foreach class [list "hold buffers" [hold_class $inst]] {
    dict incr counts $class
    if {![dict exists $areas $class]} {
      dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + $area}]
  }
}

# the counts here must be those that hold_buffer_classes wrote
set channel [open $::env(OUTPUT)]
set written [read $channel]
close $channel
foreach line [split [string trim $written] \n] {
  regexp {^\s*(\d+)\s+(.+)$} $line -> count class
  if {[string match "of the scan link buffers*" $class]} {
    continue
  }
  if {![dict exists $counts $class] || [dict get $counts $class] != $count} {
    puts "HOLD FAIL $class: $count by hold_buffer_classes, not the same by area"
    exit 1
  }
}

set channel [open $::env(OUTPUT) a]
puts $channel ""
puts $channel "area by class, um2"
foreach class [dict keys $counts] {
  puts $channel [format "%10.2f  %6d  %s" [dict get $areas $class] [dict get $counts $class] $class]
}
close $channel
