suppress_msg 1212
source scripts/gray_bus.tcl
source scripts/scan_inputs.tcl

set corner $::env(CORNER)
file mkdir $::env(OUTPUT_DIR)
set figures [open $::env(OUTPUT_DIR)/figures.new w]
puts $figures [list corner $corner]
set file [open $::env(VIEWS)/bf_port.source]
puts $figures [list views bf_port {*}[read -nonewline $file]]
close $file

# libraries of the corner
set tag [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_VT) {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# load_partition SDC_FILE
# links the partition afresh, as OpenSTA cannot clear the constraints read before
proc load_partition {sdc_file} {
  read_verilog $::env(VIEWS)/bf_port.v
  link_design bf_port
  read_spef $::env(VIEWS)/bf_port.spef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $sdc_file
}

# partition alone
load_partition $::env(SDC_FILE)
foreach bit [gray_bus "" port_clk] {
  puts $figures [list gray bf_port {*}$bit]
}
puts $figures [list synchronizers bf_port [synchronizers]]
foreach entry [scan_inputs] {
  puts $figures [list scan_input func {*}$entry]
}

# clock trees as the timing views see them
# the views are written without a driving cell on the clock ports and their
# clock-tree arcs carry no derate, so the trees are timed here the same way
if {[info exists ::env(CLOCK_SDC_FILE)]} {
  load_partition $::env(CLOCK_SDC_FILE)
  unset_timing_derate
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach clock {core_clk port_clk} {
    set pins [all_registers -clock_pins -clock $clock]
    foreach edge {rise fall} {
      set early {}
      set late {}
      foreach pin $pins {
        lappend early [list [pin_times $pin $clock $edge min] [get_full_name $pin]]
        lappend late [list [pin_times $pin $clock $edge max] [get_full_name $pin]]
      }
      set early [lindex [lsort -real -index 0 $early] 0]
      set late [lindex [lsort -real -index 0 $late] end]
      puts $figures [list insertion $clock $edge [llength $pins] {*}$early {*}$late]
    }
  }
}

close $figures
file rename -force $::env(OUTPUT_DIR)/figures.new $::env(OUTPUT_DIR)/figures.txt
puts "PARTITION $corner: $::env(OUTPUT_DIR)/figures.txt"
