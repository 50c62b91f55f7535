# ============================================================================
# pce_settings.tcl
# Block outline, lane, pin and scan settings
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set lane_views     $project_root/[expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/pce_lane/views"}]
set macro_lefs     [list $lane_views/pce_lane.lef]
set macro_libs(SS) [list $lane_views/pce_lane_slow.lib]
set macro_libs(TT) [list $lane_views/pce_lane_typical.lib]
set macro_libs(FF) [list $lane_views/pce_lane_fast.lib]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline follows the placed lane: two lanes and a channel on each
# side of the spine column, and a channel at every edge. The lanes count
# in the block's utilization, so repair is allowed up to 95%. The fill
# distributor's 3,400 flops and their hold buffers gather under the notch,
# beside the mesh stop pins and the north lanes' fill pins. Placed at a
# density of 0.60, they left the global route 497 short there, so the
# spine is spread at 0.45.
set lane_master            pce_lane
set lane_orients           {u_lane0 R0 u_lane1 MY u_lane2 R0 u_lane3 MY}
set channel                4.0
set spine_width            28.0
set notch_width            16.0
set notch_depth            20.0
set core_margin            0.54
set lane_halo              1.08
set place_density          0.45
set max_repair_utilization 95

# Scan and fill nets run up to 300 um between the south edge, the spine and
# the north lanes. Long wires are cut into repeated pieces, and because the
# lane models give their pins no slew limit, the flow holds every pin to
# the kit's own 320 ps. Neither is part of the SDC.
set max_wire_length        100
set macro_pin_slew         320

# ----------------------------------------------------------------------------
# Taps and routing
# ----------------------------------------------------------------------------

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25
set min_route_layer  M2
set max_route_layer  M7
set supply_pin_layer M9

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Quadrant pins sit beside their lane, the mesh stop pins on the three
# sides of the notch, and the tag pipeline, clock, reset and scan pins on
# the south edge under the spine column (0.435 to 0.565 of the width).
# Bands on one edge must not overlap, because each band takes its tracks
# without regard to the others, and two pins on one track stop the global
# router (GRT-0080).
set pin_layers          {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_bands {
    {quad0_*}   left   0.52  0.98
    {quad2_*}   left   0.02  0.48
    {quad1_*}   right  0.52  0.98
    {quad3_*}   right  0.02  0.48
    {mesh_*}    notch  0.0   1.0
    {tag_*}     bottom 0.440 0.495
    {clk}       bottom 0.500 0.500
    {rst_n}     bottom 0.505 0.510
    {scan_*}    bottom 0.512 0.562
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 63 run inside the lanes, and the spine owns 64 to 79.
set scan_in_bus      scan_in
set scan_out_bus     scan_out
set scan_chains      16
set scan_first_chain 64
set chain_cap        450
set chain_limit      500
# The spine's chains are regrouped by clock net within windows of this many
# flops of the walk (see scan_stitch.tcl).
set scan_group_flops 24
