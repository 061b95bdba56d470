# scan chains
# two port-domain and four core-domain chains
set scan_chains {
  port_clk {scan_port_in[0] scan_port_out[0] scan_port_in[1] scan_port_out[1]}
  core_clk {scan_core_in[0] scan_core_out[0] scan_core_in[1] scan_core_out[1]
            scan_core_in[2] scan_core_out[2] scan_core_in[3] scan_core_out[3]}
}
