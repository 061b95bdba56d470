include = "signoff/bf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/bf_top/1_synth.v"
odb = "build/flow/bf_top/6_final.odb"
gds = "build/flow/bf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_port_in*", "scan_port_out*", "scan_core_in*", "scan_core_out*", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs tied low"

# the port chains start on falling-edge flops, half a period after the rising edge
[[timing.port]]
name = "scan_port_in*"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_port_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "bf_port"
lef = "build/flow/bf_port/abstract/bf_port.lef"
lib = { slow = "build/flow/bf_port/abstract/bf_port_slow.lib", typical = "build/flow/bf_port/abstract/bf_port_typical.lib", fast = "build/flow/bf_port/abstract/bf_port_fast.lib" }
