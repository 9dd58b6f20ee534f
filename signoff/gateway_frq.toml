include = ["signoff/gateway_frq.limits.toml", "flow/gateway_frq/power_sources.toml"]
design = "designs/gateway_frq.json"
patience = 4

# aclk is cclk divided by two in the switch PLL, rising edges aligned
related_clocks = [["cclk", "aclk"]]


[files]
synth = "build/synth/gateway_frq.v"
odb = "build/gateway_frq/final.odb"
gds = "build/gateway_frq/final.gds"

# scan ports, which the specification leaves to the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# functional ports in shift mode carry a tenth of the shift period only to stay constrained
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[mode]]
name = "func"
sdc = ["constraints/gateway_frq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gateway_frq_shift.sdc"]

[[macro]]
name = "frq_port"
lef = "build/frq_port/views/frq_port.lef"
gds = "build/frq_port/final.gds"
lib = { slow = "build/frq_port/views/frq_port_slow.lib", typical = "build/frq_port/views/frq_port_typical.lib", fast = "build/frq_port/views/frq_port_fast.lib" }
report = "build/signoff/frq_port/report.json"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# reset crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst.meta_reg"]
reason = "the core reset is asynchronous and enters a two-stage synchronizer in cclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axil_aresetn"]
to = ["u_axil_rst.meta_reg"]
reason = "the AXI4-Lite reset is asynchronous and enters a two-stage synchronizer in aclk"
