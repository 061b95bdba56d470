suppress_msg 1212
source scripts/gray_bus.tcl

set corner $::env(CORNER)
file mkdir $::env(OUTPUT_DIR)
set figures [open $::env(OUTPUT_DIR)/figures.new w]
puts $figures [list corner $corner]
set file [open $::env(VIEWS)/bf_port.source]
puts $figures [list views bf_port {*}[read -nonewline $file]]
close $file

# libraries of the corner
set tag [dict get {slow SS fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_VT) {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# partition alone
read_verilog $::env(VIEWS)/bf_port.v
link_design bf_port
read_spef $::env(VIEWS)/bf_port.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

foreach bit [gray_bus "" port_clk] {
  puts $figures [list gray bf_port {*}$bit]
}
close $figures
file rename -force $::env(OUTPUT_DIR)/figures.new $::env(OUTPUT_DIR)/figures.txt
puts "PARTITION $corner: $::env(OUTPUT_DIR)/figures.txt"
