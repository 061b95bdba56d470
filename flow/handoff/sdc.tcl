source flow/common/libraries.tcl

# libraries and parasitics
# both corners are loaded, as in the flow's timing stages, so that every port
# delay refers to the register nearest the mean clock arrival at both
define_corners slow fast
foreach corner {slow fast} {
  read_corner $corner $corner
}
read_db $::env(INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# constraints of one mode
# the mode comes from SIGNOFF_MODE in the environment, and the clocks are
# propagated through the routed trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(OUTPUT)

set file [open $::env(OUTPUT)]
set text [read $file]
close $file
puts "sdc: $::env(SIGNOFF_MODE) mode, [regexp -all {\ncreate_clock } $text] clocks,\
  [regexp -all {\nset_input_delay } $text] input and [regexp -all {\nset_output_delay } $text] output delays"
