# scan chains
# the top's own core flops on scan_core_in[41:32], and its APB flops on one chain
set core_chains {}
for {set bit 32} {$bit < 42} {incr bit} {
  lappend core_chains "scan_core_in\[$bit\]" "scan_core_out\[$bit\]"
}
set scan_chains [list core_clk $core_chains apb_clk {scan_apb_in scan_apb_out}]
