# Rudderfish-FBC sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                         # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 1.5 }    # each SRAM as if accessed every cycle

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                      # 1.1 GHz
uncertainty_ns = [0.008, 0.027]        # hold, setup

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                       # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.300]

# Port budgets
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["m_ref_*", "m_out_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]                  # tester at 45% of the shift period
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency, from the bench
[[goal]]
figure = "bench_lanes"
min = 4
max = 8

[[goal]]
figure = "tile_rate_ratio"             # sustained cycles per tile over 3 + 32/lanes
value = "bench_cycles_per_tile / (3 + 32 / bench_lanes)"
max = 1.0

[[goal]]
figure = "bench_ingest_latency_max"    # last input beat of a tile to its staging write
max = 16

# Outline, frozen with the RTL: 2:1, north edge long, sized at 52% starting utilization
[[goal]]
figure = "die_area_um2"                # 277.56 x 138.78 um
min = 38519
max = 38521

[[goal]]
figure = "die_aspect"                  # width over height
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
