# seim_asr_1200.limits.toml  -- sign-off limits of the 1.2 GHz grade
# The specification's limits for the flat seim_asr level at its 1.2 GHz
# grade. Locked: the project keeps an equal copy and includes it from
# signoff/seim_asr_1200.toml. Only the core_clk period in mode func and
# the macro power differ from the 1.05 GHz part's limits.

kind = "block"
kit = "asap7"

# Size ceiling: twice the planned 85,000 standard-cell instances, because
# synthesis settings alone move the count by half. The project measures
# the planned size itself.
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis: the 1.05 GHz figures scaled by the access
# rate (1.2 / 1.05), rounded up
[power]
macro_mw = { fakeram_256x128 = 4.572, fakeram_256x64 = 2.858, fakeram7_128x64 = 1.715 }

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cmd_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Scan shift at 100 MHz in both domains
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cmd_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# ------------------------------------------------------------------------
# Port budgets, functional mode
# Each interface has one budget for its inputs and outputs alike.
# ------------------------------------------------------------------------

# Request lanes
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
against = "mean"

# Resolved outputs
[[timing.port]]
name = ["rsp*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
against = "mean"

# Fetch link
[[timing.port]]
name = ["fet_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
against = "mean"

# Fill link
[[timing.port]]
name = ["fil_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
against = "mean"

# Command channel and completions, on cmd_clk
[[timing.port]]
name = ["cmd_valid", "cmd_ready", "cmd_data*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
against = "mean"

# ------------------------------------------------------------------------
# Port budgets, scan shift mode
# ------------------------------------------------------------------------

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"

# ------------------------------------------------------------------------
# Drivers and loads, every port in every mode
# ------------------------------------------------------------------------

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------

# Sustained throughput at 95% hits, spread evenly over banks
[[goal]]
figure = "bench_resolutions_per_cycle"
min = 2.4

# Peak throughput, all hits, no bank conflicts
[[goal]]
figure = "bench_peak_resolutions_per_cycle"
min = 4.0

# Hit latency without bank conflicts, in core_clk cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# Frozen outline: the bounding box of the L whose cell area is 62% of the
# area left after macros, halos and the notch (321.192 x 244.080 um)
[[goal]]
figure = "die_area_um2"
max = 78400
