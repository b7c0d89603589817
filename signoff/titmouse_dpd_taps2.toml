# Sign-off configuration of the two-tap derivative titmouse_dpd_taps2
include = ["signoff/titmouse_dpd_taps2.limits.toml", "signoff/bumps_taps2.toml"]
design = "taps2/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/taps2/flow/synth/titmouse_dpd_taps2.v"
def = "build/taps2/flow/results/6_final.def"
gds = "build/taps2/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode carry their shift-mode share (40%) of each clock's period
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 0.781]
output_ns = [0.0, 0.781]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# scan flops and chains are added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[power]
workload = "test=workload"
