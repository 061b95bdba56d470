set view $::env(VIEW)

# libraries
# a timing view is written with its own corner alone, because with both loaded
# the fast view would get the slow clock-to-output
if {$view ne "lef"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set tag [dict get {slow SS typical TT fast FF} $view]
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt $::env(ASAP7_VT) {
    foreach file [list \
      asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $library_dir/$file
    }
  }
}

read_db $::env(INPUT)
set block [ord::get_db_block]

if {$view eq "lef"} {
  # layout view
  # the partition routes M1 to M6 anywhere inside its outline, so those layers
  # are blocked over the whole die for this session only, and M7 and above stay free
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

  set file [open $::env(OUTPUT)]
  set text [read $file]
  close $file
  foreach name {M7 M8 M9 Pad} {
    if {[regexp "LAYER $name " $text]} {
      error "the abstract has shapes on $name"
    }
  }
  puts "abstract: [llength [regexp -all -inline {\n  PIN } $text]] pins, M1 to M6 blocked"
} else {
  # timing view
  # once the trees stand, the clock ports drive only their root buffers, and the
  # clocks are propagated, so that the arcs carry the partition's own insertion
  set clock_loads 0
  foreach name {core_clk port_clk} {
    set clock_loads [expr {max($clock_loads, [llength [[[$block findBTerm $name] getNet] getITerms]])}]
  }
  set ::clock_tree_built [expr {$clock_loads < 10}]
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"} {
    # the session times the extracted wires only once they are read back from a
    # SPEF file, as sign-off reads them; straight after extract_parasitics the
    # partition's clock tree read 45 ps short at SS
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUTPUT).spef
    read_spef $::env(OUTPUT).spef
    file delete $::env(OUTPUT).spef
  } else {
    estimate_parasitics -placement
  }
  puts "abstract: clock tree built $::clock_tree_built"
  report_checks -path_delay max -group_path_count 1 -format end
  write_timing_model -library_name bf_port_$view -cell_name bf_port $::env(OUTPUT)
}
