# ============================================================================
# pce.limits.toml
# Block limits of the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 32000

# ----------------------------------------------------------------------------
# Power grid and routing
# ----------------------------------------------------------------------------

# The 2.5% static drop per rail is shared with the lane, since drops add.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "quad*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "mesh_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "tag_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Reset and test ports enter at the south edge with the tag pipeline.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_hit_lines_per_kcycle"
min    = 500

[[goal]]
figure = "bench_tag_hit_to_read_cycles"
max    = 6

[[goal]]
figure = "bench_read_data_to_write_cycles"
max    = 6

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Bounding box of the notched block: two lanes of 93.58 um, the 28 um spine
# column and two 4 um channels across (223.2 um); two lanes of 186.30 um and
# three 4 um channels down (384.6 um); about 85,830 um2, with about 1% for
# the closure changes.
[[goal]]
figure = "die_area_um2"
max    = 86500
