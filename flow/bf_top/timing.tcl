source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# libraries
# the slow corner sets setup and the fast corner hold; the partitions come as
# their own model of each corner, and the SRAM's one typical view serves both
# with the derate that the constraints give it (its second read only warns)
define_corners slow fast
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(ASAP7_VT) {
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $library_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $::env(PORT_VIEWS)/bf_port_$corner.lib
}

read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)

# parasitics and layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set_dont_use $::env(DONT_USE)
