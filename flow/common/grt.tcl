# global route
set_wire_rc -clock -layer M5
pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
