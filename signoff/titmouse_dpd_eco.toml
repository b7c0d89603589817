# Sign-off configuration of titmouse_dpd after the functional ECO of release 1.2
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


# The ECO starts from the final layout of release 1.1. Its own targets, derived in the ECO's run record, bound the
# cells that it adds and the nets that it routes again.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_2572_", "_2573_", "u_csr._0747_", "u_csr._0812_", "u_pd.u_bank._0435_", "u_pd.u_bank._0522_",
  "u_upd.u_ctrl._682_", "u_upd.u_ctrl._784_", "u_csr.upd_cancel$_DFF_P_"]
reason = """the netlist update removes eight gates of the old cancel, refusal, swap and sequencer logic, whose places
are left empty, and adds one register, u_csr.upd_cancel, which the ECO stage hangs on the core_clk leaf net of the
nearest u_csr register. Every other cell keeps its place, and the tree keeps its cells and places."""

[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "nets_rerouted"
max = 240
