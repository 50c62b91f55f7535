# ============================================================================
# pce_lane.limits.toml
# Lane partition limits of the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000

# ----------------------------------------------------------------------------
# Power grid and routing
# ----------------------------------------------------------------------------

# The 2.5% static drop per rail is shared with the top level, since drops add.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 4.0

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
# Outline
# ----------------------------------------------------------------------------

# The lane outline at 52% utilization: 93.58 x 186.30 um, about 17,430 um2,
# with about 1% for the closure changes to the grid and the clock tree.
[[goal]]
figure = "die_area_um2"
max    = 17600
