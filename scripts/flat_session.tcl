suppress_msg 1212
source scripts/gray_bus.tcl
source scripts/scan_inputs.tcl

set corner $::env(CORNER)
set partitions {u_port_0 u_port_1 u_port_2 u_port_3 u_port_4 u_port_5 u_port_6 u_port_7}
file mkdir $::env(OUTPUT_DIR)
set figures [open $::env(OUTPUT_DIR)/figures.new w]

proc figure {args} {
  puts $::figures $args
  flush $::figures
}

figure corner $corner
foreach level {bf_port bf_top} {
  set file [open $::env(VIEWS)/$level.source]
  figure views $level {*}[read -nonewline $file]
  close $file
}

# libraries of the corner
# the SRAM's typical view serves both corners under the constraints' wider derate
set tag [dict get {slow SS fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_VT) {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $library_dir/fakeregfile_64x64.lib

# load_design
# links both netlists and reads the parasitics; each mode links afresh, because
# OpenSTA has no command that clears the constraints of the mode before
proc load_design {} {
  read_verilog $::env(VIEWS)/bf_port.v
  read_verilog $::env(VIEWS)/bf_top.v
  link_design bf_top
  foreach name $::partitions {
    set cell [get_cells -quiet $name]
    if {![llength $cell] || [get_property $cell ref_name] ne "bf_port" || ![llength [get_cells -quiet $name/*]]} {
      error "$name is not an instance of the partition netlist"
    }
  }

  # the partition's parasitics go on each copy first, and the top's joined file
  # last, because it also carries the partition's side of every net across the boundary
  foreach name $::partitions {
    read_spef -path $name $::env(VIEWS)/bf_port.spef
  }
  read_spef $::env(VIEWS)/flat_top.spef
}

# annotation
# drivers whose nets reach a load and carry no parasitics, or only part of them
proc annotation {mode} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set partial {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      set loads [get_fanout -from $pin -flat -pin_levels 1]
      if {[llength $loads] > 1 || $section eq "partial"} {
        lappend $section $name
      }
    }
  }
  figure annotation $mode [llength $missing] [llength $partial] [lindex $missing 0] [lindex $partial 0]
}

# timing
proc timing {mode} {
  set unclocked [llength [split [string trim [check_setup_text -no_clock]] \n]]
  set unconstrained [llength [split [string trim [check_setup_text -unconstrained_endpoints]] \n]]
  figure checks $mode [llength [all_registers]] $unclocked $unconstrained
  foreach {check side} {setup max hold min} {
    set violations [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    figure timing $mode $check [sta::worst_slack -$side] [sta::total_negative_slack -$side] [llength $violations]

    # paths across the partition boundary
    set paths [find_timing_paths -path_delay $side -through [get_pins u_port_*/*] \
      -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 9] {
      figure crossing $mode $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
    set report $::env(OUTPUT_DIR)/${mode}_${check}_crossing.rpt
    report_checks -path_delay $side -through [get_pins u_port_*/*] -group_path_count 3 \
      -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
  }
}

proc check_setup_text {option} {
  sta::redirect_string_begin
  check_setup -verbose $option
  return [sta::redirect_string_end]
}

# clock sinks
# {clock {pin edge group}}: registers by the clock edge that triggers them, and
# both clock pins of every SRAM, grouped by partition, top and SRAM
proc clock_sinks {} {
  set sinks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      foreach pin [all_registers -clock_pins -${edge}_clock $name] {
        set instance [$pin instance]
        if {[get_property $instance ref_name] eq "fakeregfile_64x64"} {
          continue
        }
        set path [get_full_name $pin]
        set group top
        regexp {^(u_port_\d+)/} $path -> group
        dict lappend sinks $name [list $pin $edge $group]
      }
    }
  }
  foreach instance [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] {
    foreach name {rclk wclk} {
      dict lappend sinks core_clk [list [get_pins [get_full_name $instance]/$name] rise sram]
    }
  }
  return $sinks
}

# the driver of the net that reaches a partition pin from the top, a cell or a top pin
proc pin_driver {name} {
  set net [get_nets -of_objects [get_pins $name]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
  foreach port [get_ports -quiet -of_objects $net] {
    lappend drivers [sta::find_pin [get_full_name $port]]
  }
  if {[llength $drivers] != 1} {
    error "$name has [llength $drivers] drivers at the top"
  }
  return [lindex $drivers 0]
}

# arrivals of the clock at its sinks
# late is the latest late arrival with the constraints' derates, mid the mean of
# early and late once the derates are taken off; both in ps from the top pin
proc clock_figures {sinks} {
  set port_late {}
  foreach clock [dict keys $sinks] {
    dict set port_late $clock [pin_times [sta::find_pin $clock] $clock rise max]
  }
  set sinks [dict remove $sinks apb_clk]
  set late {}
  dict for {clock entries} $sinks {
    foreach entry $entries {
      lassign $entry pin edge group
      dict lappend late $clock [expr {[pin_times $pin $clock $edge max] - [dict get $port_late $clock]}]
    }
  }
  set pins {}
  foreach name $::partitions {
    foreach {clock partition_pin} [list core_clk $name/core_clk port_clk_[string index $name end] $name/port_clk] {
      set driver [pin_driver $partition_pin]
      dict set pins $clock $name late [expr {[pin_times $driver $clock rise max] - [dict get $port_late $clock]}]
    }
  }

  unset_timing_derate
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set port_mid {}
  foreach clock [dict keys $sinks] {
    set port [sta::find_pin $clock]
    dict set port_mid $clock [expr {([pin_times $port $clock rise min] + [pin_times $port $clock rise max]) / 2}]
  }
  foreach name $::partitions {
    foreach {clock partition_pin} [list core_clk $name/core_clk port_clk_[string index $name end] $name/port_clk] {
      set driver [pin_driver $partition_pin]
      set mid [expr {([pin_times $driver $clock rise min] + [pin_times $driver $clock rise max]) / 2}]
      dict set pins $clock $name mid [expr {$mid - [dict get $port_mid $clock]}]
      figure pin $clock $name [get_full_name $driver] [dict get $pins $clock $name late] [dict get $pins $clock $name mid]
    }
  }
  dict for {clock entries} $sinks {
    foreach entry $entries late_time [dict get $late $clock] {
      lassign $entry pin edge group
      set mid [expr {([pin_times $pin $clock $edge min] + [pin_times $pin $clock $edge max]) / 2 - [dict get $port_mid $clock]}]
      figure sink $clock $group $edge [get_full_name $pin] $late_time $mid
    }
  }
}

set modes {func shift}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
foreach mode $modes {
  load_design
  annotation $mode

  # constraints of the top
  # the partition's own crossing bound from each port clock to core_clk stands in
  # the partition's constraints, which the top reads only as the partition's model,
  # so it is repeated here for the flat paths
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode

  # the constraints' helper remembers the ports that took an input delay with a
  # reference pin, and refuses them a second one; those of the mode before went
  # with the old link, so the list is emptied
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  array unset ::clock_arrival::chosen
  read_sdc $::env(SDC_FILE)
  for {set n 0} {$n < 8} {incr n} {
    set_max_delay 700 -ignore_clock_latency -from [get_clocks port_clk_$n] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks port_clk_$n] -to [get_clocks core_clk]
  }
  # the partition's exception on its port chains' scan inputs in func is repeated
  # the same way, on every path through those partition pins
  if {$mode eq "func"} {
    set_false_path -setup -through [get_pins u_port_*/scan_port_in*]
  }

  figure period $mode [get_property [get_clocks core_clk] period]

  # registers that the port delays refer to, and their arrival midway between early and late
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin [sta::find_pin $label]
    figure reference $mode $clock $label [expr {([pin_times $pin $clock rise min] + [pin_times $pin $clock rise max]) / 2}]
  }

  # the port chains' scan inputs, and the start points that reach each partition's
  foreach entry [scan_inputs] {
    figure scan_input $mode {*}$entry
  }
  foreach pin [get_pins u_port_*/scan_port_in*] {
    figure scan_pin $mode [get_full_name $pin] [lsort [lmap start [get_fanin -to $pin -flat -startpoints_only] {get_full_name $start}]]
  }

  timing $mode
  if {$mode eq "func"} {
    foreach name $partitions {
      foreach bit [gray_bus $name/ port_clk_[string index $name end]] {
        figure gray $name {*}$bit
      }
    }
    figure synchronizers bf_top [synchronizers]
    clock_figures [clock_sinks]
  }
}

close $figures
file rename -force $::env(OUTPUT_DIR)/figures.new $::env(OUTPUT_DIR)/figures.txt
puts "FLAT $corner: $::env(OUTPUT_DIR)/figures.txt"
