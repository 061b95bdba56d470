# every SI pin of the level must have a timed hold check at FF and a timed
# setup check at SS in shift, with the level's own constraints
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
source flow/$::env(LEVEL)/timing.tcl
set level $::env(LEVEL)

set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SI"]
if {![llength $pins]} {
  puts "SHIFT SI FAIL $level: no SI pins in $::env(INPUT)"
  exit 1
}

# timed_ends DELAY SCENE
# names of the SI pins that have a path of the kind at the corner
proc timed_ends {delay scene} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $::pins \
                  -group_path_count [expr {[llength $::pins] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  return $names
}

set failed 0
foreach {delay scene check} {min fast hold max slow setup} {
  set timed [timed_ends $delay $scene]
  set untimed [lmap pin $pins {expr {[dict exists $timed [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
  puts [format "SHIFT SI %s: %d of %d SI pins have a timed %s check at %s" \
    $level [dict size $timed] [llength $pins] $check [dict get {fast FF slow SS} $scene]]
  if {[llength $untimed]} {
    puts "SHIFT SI FAIL $level: [llength $untimed] SI pins without a timed $check check, first [lrange $untimed 0 4]"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "SHIFT SI PASS $level: every SI pin has a timed hold and setup check in shift"
