# scan_inputs
# one {port setup_paths hold_paths reached} per scan_port_in port, where reached
# holds {pin library_pin enable} for every timing endpoint that the port reaches:
# the library pin is "port" for an output port, and enable is the logic value that
# the constraints give the SE pin of the endpoint's cell, or "-" where it has none
proc scan_inputs {} {
  set found {}
  foreach port [get_ports -quiet scan_port_in*] {
    set reached {}
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      if {[$pin is_top_level_port]} {
        lappend reached [list [get_full_name $pin] port -]
        continue
      }
      set enable -
      set enable_pin [get_pins -quiet [get_full_name [$pin instance]]/SE]
      if {[llength $enable_pin]} {
        set enable [sta::pin_sim_logic_value $enable_pin]
      }
      lappend reached [list [get_full_name $pin] [get_property $pin lib_pin_name] $enable]
    }

    # paths from the port that are timed
    set setup [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 2]
    set hold [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 2]
    lappend found [list [get_full_name $port] [llength $setup] [llength $hold] [lsort -index 0 $reached]]
  }
  return $found
}
