source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 888.9 shift 10000.0} $mode]

# clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name port_clk -period $period [get_ports port_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# scan_en is low in functional operation. While the chains shift it is held high at
# the scan flops' SE pins instead of the port, because OpenSTA passes no clock edge
# through a clock gate whose test enable is held at 1
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set scan_enables {}
  foreach register [all_registers -edge_triggered] {
    if {[string match SDF* [get_property $register ref_name]]} {
      foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
          lappend scan_enables $pin
        }
      }
    }
  }
  if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
  }
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# adc port
# the front end changes the samples 50 to 400 ps after port_clk rises at the pin
if {$mode eq "func"} {
  set_input_delay -clock port_clk -min 50 [get_ports adc_data*]
  set_input_delay -clock port_clk -max 400 [get_ports adc_data*]
}

# core side
# these ports have a register on both sides, so the top takes 540 ps of each
# period for its launch, wires and buffers, and the partition keeps the other 349 ps
set top_share 540
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n cfg_* scan_en scan_core_in*}]
set core_outputs [get_ports {sts_rdata* lane_* scan_core_out*}]
set_input_delay {*}$core_side -max $top_share $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $top_share $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# port side
set port_side [at_mean_arrival port_clk]
set_input_delay {*}$port_side -max $top_share [get_ports scan_port_in*]
set_input_delay {*}$port_side -min 0 [get_ports scan_port_in*]
# the port chains start on the falling-edge capture flops, half a period after the
# rising edge. In func the case analysis holds scan_en, and so every SE pin, at 0,
# so those flops take D and never SI, and the scan inputs' setup is not timed there
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_port_in[0] scan_port_in[1]}]
}

# while the chains shift, the adc pins count as any other port-domain input
if {$mode eq "shift"} {
  set_input_delay {*}$port_side -max $top_share [get_ports adc_data*]
  set_input_delay {*}$port_side -min 0 [get_ports adc_data*]
}
set_output_delay {*}$port_side -max $top_share [get_ports scan_port_out*]
set_output_delay {*}$port_side -min 0 [get_ports scan_port_out*]

# port reset
# port_rst_n is asynchronous at the pin and enters only the port reset
# synchronizer, so its delay is bounded instead of timed to port_clk
set_max_delay 700 -ignore_clock_latency -from [get_ports port_rst_n]
# the synchronizer's release does not depend on when the pin moves
set_false_path -hold -from [get_ports port_rst_n]

# port to core crossing
# the Gray write pointer and the port state pass bf_sync, and a storage word is
# read only after the synchronized pointer shows it written, so the crossing is
# bounded to 700 ps instead of timed between unrelated clocks
set_max_delay 700 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# port_clk and core_clk have no phase relation to hold against
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
