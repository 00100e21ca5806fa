# Sfax-GNN top: the specification's limits for gnn_top

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: twice the 14,000-cell estimate, as a ceiling
cells = 28000

# IR drop: the top's share of the 3% per rail
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power up to M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, for the IR analysis
[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram7_256x32 = 0.5 }

# Longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 1.0

# Clocks, functional
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# DMA ingress on core_clk
[[timing.port]]
name      = "dma_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Result egress on core_clk
[[timing.port]]
name      = "res_out_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# AHB-Lite slave on fabric_clk
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Interrupt on fabric_clk
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.800]
load_ff   = 4.0

# Other ports, functional: drive and load only
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Throughput from the workload run's FIGURE lines
[[goal]]
figure = "bench_agg_edges_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_xform_macs_per_cycle"
min    = 128.0

# Outline at RTL freeze: 1,178.08 x 231.93 um, with room for the tile
# at its 60% outline
[[goal]]
figure = "die_area_um2"
max    = 277500
