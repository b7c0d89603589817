# Titmouse-DPD, 1.152 GHz speed grade: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# planned 52,000 placed cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for each SRAM while capturing at 1.024 GHz, scaled with the clock to 1.152 GHz
[power]
macro_mw.fakeram_256x128 = 2.25

# clocks: 1.152 GHz core (36 times the 32 MHz reference), 576 MHz AXI, 100 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8680555
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.736111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# east edge, RF front end: 65% of the core period outside the block
[[timing.port]]
name = ["rf_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.5642361]

[[timing.port]]
name = ["rf_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.5642361]

# west edge, symbol stream: 45% of the core period outside the block
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.390625]
output_ns = [0.0, 0.390625]

# west edge, AXI4-Lite on axi_clk: 50% of its period outside the block
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.8680556]
output_ns = [0.0, 0.8680556]

# scan shift: 4 ns of the 10 ns period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput and update time, from the testbench's workload
[[goal]]
figure = "bench_tx_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_update_cycles"
max = 45000

# outline frozen at the speed grade's RTL freeze: 189.378 by 168.480 um, which gives 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31906.5
