source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# read_corner CORNER ?SCENE?: the cells of one corner in every flavour, and at the
# top the SRAM's one typical view and the partition's own view of that corner.
# The SRAM view serves every corner with the derate that the constraints give
# it, and its second read only warns
proc read_corner {corner {scene ""}} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt $::env(ASAP7_VT) {
    lappend files \
      $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  if {$::env(LEVEL) eq "bf_top"} {
    lappend files $library_dir/fakeregfile_64x64.lib $::env(PORT_VIEWS)/bf_port_$corner.lib
  }
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}
