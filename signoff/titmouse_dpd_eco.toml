# Sign-off configuration of titmouse_dpd after the metal-only ECO of release 1.3.1
include = ["signoff/titmouse_dpd_eco.limits.toml", "signoff/bumps.toml"]
design = "eco/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/eco/synth/titmouse_dpd.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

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

# The ECO starts from the final layout of release 1.3 and changes signal wiring on M1 to M7 alone. M8, V8 and M9
# carry only the power grid.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = """a metal-only change: the spare cells and metal revision ties that release 1.3 placed take the new logic,
and no cell is added, removed, moved, flipped or resized"""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan moves pins on 29 nets (the ECO plan in the specification). The router may take up neighbours of the
# new wires as well, which the bound allows for up to the same count again.
[[goal]]
figure = "nets_rerouted"
max = 60
