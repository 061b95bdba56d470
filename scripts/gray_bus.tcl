# pin_times PIN CLOCK EDGE SIDE
# the min or max arrival in ps at PIN of any transition launched by the EDGE of CLOCK, counted from that edge
proc pin_times {pin clock edge side} {
  set mark [dict get {rise ^ fall v} $edge]
  set best ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> name launch]} {
        continue
      }
      if {$name ne $clock || $launch ne $mark} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
        set best $time
      }
    }
    $paths finish
  }
  if {$best eq ""} {
    error "[get_full_name $pin] has no arrival from the $edge edge of $clock"
  }
  return $best
}

# gray_bus PREFIX CLOCK
# the write pointer bus of the partition whose instance names begin with PREFIX:
# one {bit launch_register synchronizer late_clock early_data late_data} per bit,
# each launch found by name and checked against the trace back from the synchronizer
proc gray_bus {prefix clock} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set bits {}
  foreach cell [get_cells -quiet "${prefix}u_eb_read\\/u_gray_sync\\/stage1*"] {
    set name [get_full_name $cell]
    if {![regexp {stage1\[(\d+)\]} $name -> bit]} {
      error "$name: no bit index in the name"
    }
    set data [get_pins $name/D]
    set starts [get_fanin -to $data -flat -startpoints_only]
    if {[llength $starts] != 1} {
      error "$name/D has [llength $starts] start points, so the pointer is not a plain wire from one register"
    }
    set launch [lindex $starts 0]
    set launch_name [get_full_name [$launch instance]]
    set named [get_cells -quiet "${prefix}u_eb_write\\/wr_gray\\\[$bit\\\]*"]
    if {[llength $named] != 1 || [get_full_name $named] ne $launch_name} {
      error "$name/D is launched by $launch_name, not by the Gray register bit $bit of ${prefix}u_eb_write"
    }
    lappend bits [list $bit $launch_name $name \
      [pin_times $launch $clock rise max] [pin_times $data $clock rise min] [pin_times $data $clock rise max]]
  }
  if {[llength $bits] != 5} {
    error "${prefix}u_eb_read/u_gray_sync has [llength $bits] first-stage flops, expected 5"
  }
  return [lsort -integer -index 0 $bits]
}

# synchronizers
# {name width} of every synchronizer of more than one bit, found by the names
# of its first-stage flops
proc synchronizers {} {
  set widths {}
  foreach register [all_registers -cells] {
    if {[regexp {^(.*)/stage1\[\d+\]} [get_full_name $register] -> name]} {
      dict incr widths $name
    }
  }
  return $widths
}
