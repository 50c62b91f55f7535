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

# The band of the spine under the notch floor holds the mesh inputs'
# registers and most of their hold cells, and every mesh stop net and the
# north lanes' upper fill pins pass through it. R16's block left two thirds
# of its detailed-route markers there (y 355 to 364 um), and all but a few
# after four iterations, with the rest of the spine clean. Cells in the
# band keep a free site on each side for pin access. Holding back 25% of
# M2 to M5 in the band left the global route with overflow there, so the
# band has no routing adjustment of its own.
set notch_band_depth   16.0
set notch_band_padding 1

# The band's box in um: the spine column between the lanes, from the notch
# floor less the band's depth up to the top edge.
proc notch_band {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    lassign [notch_edges $width $height] west east floor
    set left 0.0
    set right $width
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::lane_master} continue
        set box [$inst getBBox]
        set lane_west [ord::dbu_to_microns [$box xMin]]
        set lane_east [ord::dbu_to_microns [$box xMax]]
        if {$lane_east <= $west} { set left [expr {max($left, $lane_east)}] }
        if {$lane_west >= $east} { set right [expr {min($right, $lane_west)}] }
    }
    return [list $left [expr {$floor - $::notch_band_depth}] $right $height]
}

# Pads every cell placed in the band ahead of a legalization, and returns
# their count. The clock tree's buffers and its sinks stay where the tree
# stage balanced them: moved away from their leaf buffers, ten flops of
# R17 broke the clock slew limit at TT. Padding goes to the placer's instance call, because the timer's
# pattern matching misses names that hold escaped brackets.
proc pad_notch_band {} {
    lassign [lmap value [notch_band] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set padded 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
        }
        if {$on_clock} continue
        dpl::set_padding_inst $inst $::notch_band_padding $::notch_band_padding
        incr padded
    }
    return $padded
}

# Hold of the mesh and tag inputs
# The repairs keep 8 ps of hold margin above the constraints, because flat
# timing reads the hops between the spine and a lane worse than the block
# does on the lanes' views. A path from a mesh or tag input port to its
# spine register passes no lane and times alike in both, so while hold is
# repaired its capture clock pin carries no uncertainty, and the margin
# stands for the constraints' 8 ps there. With the constraints' value as
# well, the band under the notch of R26 held 712 hold cells (R22: 480) and
# its global route overflowed.
set port_hold_uncertainty 0

# Clock pins of the registers that capture the mesh and tag input ports.
proc port_input_captures {} {
    set ports [get_ports {mesh_req_valid mesh_req_data* mesh_mrd_credit mesh_fill_valid mesh_fill_data* mesh_fill_tag* mesh_cpl_credit tag_rsp_*}]
    set captures {}
    foreach end [find_timing_paths -path_delay min -from $ports -group_path_count 100000 -endpoint_path_count 1] {
        if {![regexp {^(.*)/[^/]+$} [get_full_name [$end pin]] -> inst]} continue
        set clock [get_pins -quiet $inst/CLK]
        if {[llength $clock]} { lappend captures [get_full_name $clock] }
    }
    return [get_pins [lsort -unique $captures]]
}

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
