include = "signoff/frq_port.limits.toml"
design = "designs/frq_port.json"

[files]
synth = "build/synth/frq_port.v"
odb = "build/frq_port/final.odb"
gds = "build/frq_port/final.gds"

# port budgets, the partition's share of the top's
# receive, 10 ps inside the top's window on each side for the wires above the partition
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.29, 0.71]
against = "pin"

# transmit, 10 ps inside the top's 80 ps on each side
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.07, -0.07]
against = "pin"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# core pins are registered on both sides of the boundary, so 600 ps of each cycle is left outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/frq_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frq_port_shift.sdc"]

# the top's memories, simulated where the bench stands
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

# the reserved bits of both receive beat formats are neither stored nor decoded
[[allow]]
what = "unread_input"
names = ["rx_data[128]", "rx_data[129]", "rx_data[130]", "rx_data[131]", "rx_data[132]", "rx_data[133]", "rx_data[134]"]
reason = "bits 134 to 128 are reserved in the receive header and data beats (interface specification, Receive stream)"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.open_q_reg", "u_rx_fifo.rd_beats_gray_q[*]_reg", "u_rx_fifo.u_units_sync.d[*]_reg",
  "u_tx_fifo.rd_beats_gray_q[*]_reg", "u_tx_fifo.u_units_sync.d[*]_reg"]
reason = "Gray-coded FIFO pointers and the receive FIFO's open flag, each through two flops of the reading clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync_link.meta_reg", "u_rst_sync_rx.meta_reg"]
reason = "the link reset is asynchronous and enters a two-stage synchronizer in each clock that it reaches"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry[*]_reg", "u_tx_fifo.entry[*]_reg"]
reason = "FIFO storage, read only under a write pointer that has passed the pointer synchronizer"
