# Sfax-GNN tile: the specification's limits for gnn_tile

kind = "block"
kit  = "asap7"

# Planned size: twice the 26,000-cell estimate, as a ceiling
cells = 52000

# IR drop: the tile's share of the 3% per rail
[limits]
ir_drop_pct = 1.0

# Tile routes and powers on M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# core_clk, functional
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# core_clk, scan shift at 100 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# Outline at RTL freeze: the routed cell area of 5,252.5 um2 at 60%
# utilisation, with the core margin
[[goal]]
figure = "die_area_um2"
max    = 8970
