# two flop pairs with no logic between them, one in a synchronizer, both under
# the eco stage's hold margin at FF; the repair must swap the plain launching
# flop to RVT and keep the synchronizer's
set ::env(LEVEL) bf_port
source flow/common/libraries.tcl
define_corners slow fast
read_corner slow slow
read_corner fast fast
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog tests/cases/sync_flavour.v
link_design sync_flavour

create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -hold 100 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports {q_sync q_plain}]

source flow/common/flavour.tcl
routed_hold_by_flavour 1.0

set failures 0
foreach {name expected} {u_gray_sync\\/stage_1 L u_pipe\\/stage_1 R} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set cell [$master getName]
  if {![string match *_$expected $cell]} {
    puts "FLAVOUR FAIL $name is $cell, expected the _$expected flavour"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "FLAVOUR PASS the synchronizer flop kept its flavour, the plain flop swapped to RVT"
