include = "signoff/bf_port.limits.toml"
design = "designs/bf_port.json"

[files]
synth = "build/flow/bf_port/1_synth.v"
odb = "build/flow/bf_port/6_final.odb"
gds = "build/flow/bf_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bf_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_port.sdc"]

# the partition's own pins, which the top's bench cannot see, checked against the interface
[[extra_bench]]
top = "bf_port_tb"
files = ["tb/bf_tb_pkg.sv", "tb/bf_port_tb.sv"]
plusargs = ["+test=lanes", "+test=faults"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_port_in*", "scan_port_out*", "scan_core_in*", "scan_core_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs tied low"

# core-side pins are registered on both sides; the top takes 540 ps of the period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# port to core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb_write.wr_gray"]
reason = "Gray write pointer of the elastic buffer, one bit changes a port cycle, through the two-flop bf_sync in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_write.port_up"]
reason = "port reset state, a level that the core side samples through bf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_eb_write.g_entry[*].data"]
to = ["u_eb_read.eb_data"]
reason = "elastic buffer words, read only after the synchronized write pointer shows them written, and held until the writer comes round 16 port cycles later"

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
reason = "port reset pin, asserted asynchronously and released through bf_rst_sync"
