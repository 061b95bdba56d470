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

# in functional mode the scan inputs are held and the scan outputs are not
# observed, so they get 100 ps for the chip's wiring
[[timing.port]]
name = "scan_*_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the port chains and the capture registers take the falling edge, half a
# period after the rising edge
[[timing.port]]
name = "adc_data_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so the byte address is not decoded; the slave starts an access on apb_psel and holds apb_pready low until it is answered, so apb_penable adds nothing"

# apb and core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_bridge.acknowledge"]
reason = "four-phase request and acknowledge, each a level through bf_sync on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
to = ["u_bridge.access_write", "u_bridge.access_wdata", "u_bridge.access_addr"]
reason = "access held in the APB domain while the request is high, taken by the core side after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_error", "u_regs.response_rdata"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "response held in the core domain while the acknowledge is high, taken by the APB side after the synchronized acknowledge rises"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_apb_sync.stage1", "u_core_rst_apb_sync.stage2", "u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "core reset pin, asserted asynchronously and released through bf_rst_sync in the core domain, and passed to the APB domain through its own bf_rst_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_rst_sync.stage1", "u_apb_rst_sync.stage2"]
reason = "APB reset pin, asserted asynchronously and released through bf_rst_sync"

[[crossing]]
scheme = "other"
from = ["port_rst_n_*"]
to = ["u_port_*.port_rst_n"]
reason = "port reset pins pass straight to the partitions, which release them through their own bf_rst_sync in the port domain; that crossing is judged in the partition's run"

# the port chains' scan inputs carry a func false path for setup (constraints/bf_top.sdc),
# which makes them asynchronous inputs in func to the sign-off
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_port_in"]
to = ["u_port_*.scan_port_in"]
reason = "port chains' scan inputs, held by the tester while scan_en is low in func; scan_en = 0 by case analysis selects D at every partition chain head, so SI is never captured there (the flat sessions' proof in scripts/scan_inputs.tcl); in shift they are timed against the port clocks"

[[macro]]
name = "bf_port"
lef = "build/flow/bf_port/abstract/bf_port.lef"
gds = "build/flow/bf_port/6_final.gds"
lib = { slow = "build/flow/bf_port/abstract/bf_port_slow.lib", typical = "build/flow/bf_port/abstract/bf_port_typical.lib", fast = "build/flow/bf_port/abstract/bf_port_fast.lib" }

# scan gating of the banks
[[fault]]
patch = "tests/faults/ungated_write_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ungated_read_enable.patch"
fails = "bench"
