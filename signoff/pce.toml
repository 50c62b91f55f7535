# ============================================================================
# pce.toml
# Sign-off configuration of the block
# ============================================================================

include = "signoff/pce.limits.toml"
design  = "designs/pce.json"

# The lane's own timing took an hour at -j 8, and the block reads four of
# its layouts, so every tool gets twice its stock time.
patience = 2

# The routed lane's views; CI, which stops at placement, names the placed ones.
[vars]
lane_views = "views"
lane_gds   = "build/pce_lane/6_final.gds"

[files]
synth = "build/pce/1_synth.v"
odb   = "build/pce/6_final.odb"
gds   = "build/pce/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pce_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, scan and power
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "pce_lane"
lef  = "build/pce_lane/$lane_views/pce_lane.lef"
gds  = "$lane_gds"
lib  = { slow = "build/pce_lane/$lane_views/pce_lane_slow.lib", typical = "build/pce_lane/$lane_views/pce_lane_typical.lib", fast = "build/pce_lane/$lane_views/pce_lane_fast.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# The functional SDC declares the scan inputs false, so they count as
# asynchronous there. Inside the lanes they reach only scan muxes that
# scan_en holds on their data inputs, so no value is ever captured.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan_in is valid in shift mode only; in functional mode scan_en = 0 deselects every scan data pin that it reaches in the lanes, and shift mode times these paths"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mesh_mrd_data[41]", "mesh_mrd_data[48]", "mesh_mrd_data[57]", "mesh_mrd_data[58]", "mesh_mrd_data[59]", "mesh_mrd_data[60]", "mesh_mrd_data[61]", "mesh_mrd_data[62]", "mesh_mrd_data[63]",
         "mesh_cpl_data[0]", "mesh_cpl_data[1]", "mesh_cpl_data[2]", "mesh_cpl_data[3]", "mesh_cpl_data[4]", "mesh_cpl_data[5]", "mesh_cpl_data[6]", "mesh_cpl_data[7]", "mesh_cpl_data[8]", "mesh_cpl_data[9]", "mesh_cpl_data[10]", "mesh_cpl_data[11]", "mesh_cpl_data[12]", "mesh_cpl_data[13]", "mesh_cpl_data[14]", "mesh_cpl_data[15]", "mesh_cpl_data[16]", "mesh_cpl_data[17]", "mesh_cpl_data[18]", "mesh_cpl_data[19]"]
reason = "reserved packet bits are driven to zero; the memory read's beat bit is 0, and bit 5 of its entry field is 0 with 32 tracker entries"

# The chip's bump array feeds each rail at points on its M9 straps, 40 um
# apart along each strap, and the straps of a rail are 40 um apart. The
# VSS rows sit halfway between the VDD rows. The final stage checks that
# every point lies on an M9 wire of its net.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 30.54, 20.0], ["M9", 30.54, 60.0], ["M9", 30.54, 100.0], ["M9", 30.54, 140.0],
    ["M9", 30.54, 180.0], ["M9", 30.54, 220.0], ["M9", 30.54, 260.0], ["M9", 30.54, 300.0],
    ["M9", 30.54, 340.0], ["M9", 70.54, 20.0], ["M9", 70.54, 60.0], ["M9", 70.54, 100.0],
    ["M9", 70.54, 140.0], ["M9", 70.54, 180.0], ["M9", 70.54, 220.0], ["M9", 70.54, 260.0],
    ["M9", 70.54, 300.0], ["M9", 70.54, 340.0], ["M9", 110.54, 20.0], ["M9", 110.54, 60.0],
    ["M9", 110.54, 100.0], ["M9", 110.54, 140.0], ["M9", 110.54, 180.0], ["M9", 110.54, 220.0],
    ["M9", 110.54, 260.0], ["M9", 110.54, 300.0], ["M9", 110.54, 340.0], ["M9", 150.54, 20.0],
    ["M9", 150.54, 60.0], ["M9", 150.54, 100.0], ["M9", 150.54, 140.0], ["M9", 150.54, 180.0],
    ["M9", 150.54, 220.0], ["M9", 150.54, 260.0], ["M9", 150.54, 300.0], ["M9", 150.54, 340.0],
    ["M9", 190.54, 20.0], ["M9", 190.54, 60.0], ["M9", 190.54, 100.0], ["M9", 190.54, 140.0],
    ["M9", 190.54, 180.0], ["M9", 190.54, 220.0], ["M9", 190.54, 260.0], ["M9", 190.54, 300.0],
    ["M9", 190.54, 340.0],
]
sources.VSS = [
    ["M9", 10.54, 40.0], ["M9", 10.54, 80.0], ["M9", 10.54, 120.0], ["M9", 10.54, 160.0],
    ["M9", 10.54, 200.0], ["M9", 10.54, 240.0], ["M9", 10.54, 280.0], ["M9", 10.54, 320.0],
    ["M9", 10.54, 360.0], ["M9", 50.54, 40.0], ["M9", 50.54, 80.0], ["M9", 50.54, 120.0],
    ["M9", 50.54, 160.0], ["M9", 50.54, 200.0], ["M9", 50.54, 240.0], ["M9", 50.54, 280.0],
    ["M9", 50.54, 320.0], ["M9", 50.54, 360.0], ["M9", 90.54, 40.0], ["M9", 90.54, 80.0],
    ["M9", 90.54, 120.0], ["M9", 90.54, 160.0], ["M9", 90.54, 200.0], ["M9", 90.54, 240.0],
    ["M9", 90.54, 280.0], ["M9", 90.54, 320.0], ["M9", 90.54, 360.0], ["M9", 130.54, 40.0],
    ["M9", 130.54, 80.0], ["M9", 130.54, 120.0], ["M9", 130.54, 160.0], ["M9", 130.54, 200.0],
    ["M9", 130.54, 240.0], ["M9", 130.54, 280.0], ["M9", 130.54, 320.0], ["M9", 130.54, 360.0],
    ["M9", 170.54, 40.0], ["M9", 170.54, 80.0], ["M9", 170.54, 120.0], ["M9", 170.54, 160.0],
    ["M9", 170.54, 200.0], ["M9", 170.54, 240.0], ["M9", 170.54, 280.0], ["M9", 170.54, 320.0],
    ["M9", 170.54, 360.0], ["M9", 210.54, 40.0], ["M9", 210.54, 80.0], ["M9", 210.54, 120.0],
    ["M9", 210.54, 160.0], ["M9", 210.54, 200.0], ["M9", 210.54, 240.0], ["M9", 210.54, 280.0],
    ["M9", 210.54, 320.0], ["M9", 210.54, 360.0],
]
