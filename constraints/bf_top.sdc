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
for {set n 0} {$n < 8} {incr n} {
  create_clock -name port_clk_$n -period $period [get_ports port_clk_$n]
}
create_clock -name apb_clk -period 10000.0 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk port_clk_*}]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has only a typical view, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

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

# pins that face a tester while the chains shift take half of each period
set tester [expr {$period / 2}]
set core_side [at_mean_arrival core_clk]
set apb_side [at_mean_arrival apb_clk]

# adc ports
# each front end changes its samples 50 to 400 ps after its port clock rises at the pin
for {set n 0} {$n < 8} {incr n} {
  set adc [get_ports adc_data_${n}*]
  if {$mode eq "func"} {
    set_input_delay -clock port_clk_$n -min 50 $adc
    set_input_delay -clock port_clk_$n -max 400 $adc
  } else {
    # the capture flops take the falling edge, so in shift the samples leave
    # more than half of the period to it, as the port chains' scan inputs do
    set port_side [at_mean_arrival port_clk_$n]
    set_input_delay {*}$port_side -min 0 $adc
    set_input_delay {*}$port_side -max 2000 $adc
  }
}

# timing recovery and fft output
set tr_budget [expr {$mode eq "func" ? 400 : $tester}]
set fft_budget [expr {$mode eq "func" ? 445 : $tester}]
set_input_delay {*}$core_side -max $tr_budget [get_ports tr_*]
set_input_delay {*}$core_side -min 0 [get_ports tr_*]
set_output_delay {*}$core_side -max $fft_budget [get_ports fft_*]
set_output_delay {*}$core_side -min 0 [get_ports fft_*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# scan
# in functional mode the scan inputs are held and the scan outputs are not observed,
# so they get 100 ps for the chip's wiring instead of a tester's half period
set scan_budget [expr {$mode eq "func" ? 100 : $tester}]
set_input_delay {*}$core_side -max $tester [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
set_input_delay {*}$core_side -max $scan_budget [get_ports scan_core_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_core_in*]
set_output_delay {*}$core_side -max $scan_budget [get_ports scan_core_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_core_out*]
set_input_delay {*}$apb_side -max $scan_budget [get_ports scan_apb_in]
set_input_delay {*}$apb_side -min 0 [get_ports scan_apb_in]
set_output_delay {*}$apb_side -max $scan_budget [get_ports scan_apb_out]
set_output_delay {*}$apb_side -min 0 [get_ports scan_apb_out]
# the port chains start on falling-edge capture flops, so in shift their scan
# inputs leave more than half of the period to the falling edge
set scan_port_budget [expr {$mode eq "func" ? 100 : 2000}]
for {set n 0} {$n < 8} {incr n} {
  set port_side [at_mean_arrival port_clk_$n]
  set low [expr {2 * $n}]
  set high [expr {2 * $n + 1}]
  set scan_in [get_ports [list scan_port_in\[$low\] scan_port_in\[$high\]]]
  set scan_out [get_ports [list scan_port_out\[$low\] scan_port_out\[$high\]]]
  set_input_delay {*}$port_side -max $scan_port_budget $scan_in
  set_input_delay {*}$port_side -min 0 $scan_in
  set_output_delay {*}$port_side -max $scan_budget $scan_out
  set_output_delay {*}$port_side -min 0 $scan_out
}
# in func the case analysis holds scan_en, and so every SE pin, at 0, so the
# partitions' falling-edge chain heads take D and never SI, and the port chains'
# scan inputs are not timed for setup there, as in the partition's constraints
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_port_in[*]}]
}

# pin resets
# the resets are asynchronous at the pins and enter only reset synchronizers,
# here or in the partitions, so their delays are bounded instead of timed to a clock
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n port_rst_n_*}]
# a synchronizer's release does not depend on when its pin moves
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n port_rst_n_*}]

# apb to core crossing
# the request passes bf_sync, and address and data are held while it is high,
# so the crossing is bounded to 700 ps instead of timed between unrelated clocks
set_max_delay 700 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# apb_clk and core_clk have no phase relation to hold against
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core to apb crossing
# the acknowledge and the core reset state pass bf_sync and bf_rst_sync, and the
# read data is held while the acknowledge is high, so this crossing is bounded too
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# core_clk and apb_clk have no phase relation to hold against
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
