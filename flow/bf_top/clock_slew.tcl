source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# typical libraries, where sign-off holds the register clock pins to 60 ps
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_VT) {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_liberty $::env(PORT_VIEWS)/bf_port_typical.lib

read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# worst slew at the clock pins of each leaf: the flops', the SRAMs' and the
# partitions', since all_registers counts each of them; the flops' worst is
# stated on its own too, as sign-off's clock slew limit binds them
set leaves [dict create]
set flop {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]
      && (![llength $flop] || $slew > [lindex $flop 0])} {
    set flop [list $slew [get_full_name $pin]]
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $leaves $net] || $slew > [lindex [dict get $leaves $net] 0]} {
    dict set leaves $net [list $slew [get_full_name $pin]]
  }
}
if {![dict size $leaves]} {
  error "no register clock pins"
}

set file [open $::env(OUTPUT) w]
set ranked [lsort -real -decreasing -index 1 [lmap {net entry} $leaves {list $net [lindex $entry 0] [lindex $entry 1]}]]
lassign [lindex $ranked 0] net slew pin
puts $file [format "worst clock pin slew at TT (flops, SRAMs, partitions): %.1f ps at %s on %s, %d leaves" \
  $slew $pin $net [dict size $leaves]]
if {![llength $flop]} {
  error "no flop clock pins"
}
puts $file [format "worst flop clock pin slew at TT: %.1f ps at %s" {*}$flop]
puts $file [format "%-60s %9s  %s" leaf "slew (ps)" "worst pin"]
foreach entry $ranked {
  lassign $entry net slew pin
  puts $file [format "%-60s %9.1f  %s" $net $slew $pin]
}
close $file
puts [format "worst clock pin slew at TT: %.1f ps, of a flop %.1f ps" [lindex $ranked 0 1] [lindex $flop 0]]
