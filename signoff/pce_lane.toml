# ============================================================================
# pce_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/pce_lane.limits.toml"
design  = "designs/pce_lane.json"

# With shift mode timed in full, the timing audit of each mode ran past the
# stock hour while the block's build shared the machine (R29), so every
# tool gets twice its stock time.
patience = 2

[files]
synth = "build/pce_lane/1_synth.v"
odb   = "build/pce_lane/6_final.odb"
gds   = "build/pce_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pce_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pce_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# Quadrant ports carry the block budget plus about 20 ps of top-level buffer and wire.
[[timing.port]]
name      = "quad_rd_data*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "quad_*"
modes     = ["func"]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan ports enter at the block's south edge with the tag pipeline.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Spine-facing ports: 889 - 25 ps uncertainty - 150 ps on the spine side;
# at least 30 ps of the spine's launch at FF, the rest of it set by the block's hold repair.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.030, 0.714]
output_ns = [0.0, 0.714]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "quad_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Spine-facing ports keep the spine's launch of functional mode.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.030, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Macros, scan and power
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

[[allow]]
what   = "constant_output"
names  = ["miss_entry[5]"]
reason = "a 32-entry tracker never sets bit 5 of the entry index, which the 6-bit fill tag field carries for up to 48 entries"

[power]
workload = "test=workload"
