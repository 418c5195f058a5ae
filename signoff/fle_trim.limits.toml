kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells
# The trimmed revision: the base netlist in the outline less the east strip

[limits]
ir_drop_pct = 3                # per rail, with 6 mW for each SRAM

[timing]
max_delay_ns = 0.833           # reset inputs into their synchronizers

# CLOCKS
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["fid_*", "ntf_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_ns = [0.0, 0.0]          # no functional timing on test ports
output_ns = [0.0, 0.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

# GOALS
[[goal]]
figure = "macro_area_um2"      # eight fakeram_256x128 of 1,404.48 um2
min = 11235.0
max = 11237.0

[[goal]]
figure = "bench_lookup_latency"
max = 8

[[goal]]
figure = "bench_lookup_interval"
max = 2.0

[[goal]]
figure = "learn_interval_excess"   # 16 cycles a flow at depth 12, 24 at depth 8
value = "bench_learn_interval - max(16, 16 + 2 * (12 - bench_recirc_depth))"
max = 0.0
