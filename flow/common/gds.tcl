# write_gds BLOCK_LEFS BLOCK_LAYOUTS
# klayout merges the layouts of the cells and of the hard blocks into the routed
# DEF, and its technology names the LEF files relative to the DEF's folder
proc write_gds {block_lefs block_layouts} {
  set folder [file dirname $::env(OUTPUT)]/gds
  file mkdir $folder
  write_def $folder/6_final.def

  set flow_home [file dirname [file dirname $::env(PLATFORM_DIR)]]
  set lefs [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
  set layouts {}
  foreach vt $::env(ASAP7_VT) {
    set suffix [dict get {LVT L RVT R SLVT SL} $vt]
    lappend lefs $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    lappend layouts $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_${suffix}_220121a.gds
  }
  lappend lefs {*}$block_lefs
  lappend layouts {*}$block_layouts
  exec python3 $flow_home/util/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $folder/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $folder >@ stdout 2>@ stderr

  # def2stream fails on any cell without a layout that GDS_ALLOW_EMPTY does not
  # name, and on any orphan cell
  exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$folder/6_final.def \
    -rd in_files=[join $layouts] -rd seal_file= -rd layer_map= \
    -rd tech_file=$folder/klayout.lyt -rd out_file=$folder/6_final.gds \
    -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
  file rename -force $folder/6_final.gds $::env(OUTPUT)
}
