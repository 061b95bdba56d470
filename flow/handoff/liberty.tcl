source flow/common/libraries.tcl

# one corner a session, because with several loaded the fast view would get
# the slow clock-to-output
set corner $::env(CORNER)
read_corner $corner
read_db $::env(INPUT)
read_spef $::env(SPEF)

# functional constraints without a driving cell on the clock ports, which
# write_timing_model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name bf_top_$corner -cell_name bf_top $::env(OUTPUT)
