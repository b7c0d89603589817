# Sign-off configuration of the speed grade titmouse_dpd_fast at 1.152 GHz
include = ["signoff/titmouse_dpd_fast.limits.toml", "signoff/bumps_fast.toml"]
design = "fast/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/fast/flow/synth/titmouse_dpd_fast.v"
def = "build/fast/flow/results/6_final.def"
gds = "build/fast/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# scan ports in functional mode carry their shift-mode share (40%) of each clock's period
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 0.695]
output_ns = [0.0, 0.695]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.348]
output_ns = [0.0, 0.348]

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
