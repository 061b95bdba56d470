# electrical repair
# scan_en leaves its functional value here, so that its net to every SE pin gets buffers,
# and takes it again for setup repair, which then times what the report and sign-off time
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
