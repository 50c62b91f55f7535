# ============================================================================
# pce_lane_floorplan.tcl
# Lane partition outline, SRAMs, taps and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set netlist $build_dir/1_synth.v
set flavours [kit_flavours [regexp -all -inline {\w+_ASAP7_75t_\w+} [exec cat $netlist]]]
read_views $flavours
read_verilog $netlist
link_design $level
read_constraints
set_flow_dont_use

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Every flop will become its scan twin, so the area is counted with those.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area * $placement_growth + $sram_area) / ($target_utilization / 100.0)}]
set width  [expr {$site_width * ceil(sqrt($core_area / $aspect_ratio) / $site_width)}]
set height [expr {$row_height * ceil($width * $aspect_ratio / $row_height)}]
puts [format "outline: cells %.0f um2 x %.2f, SRAMs %.0f um2, core %.0f um2, %.3f x %.3f um" \
    $cell_area $placement_growth $sram_area $core_area $width $height]

# The core sits a margin inside the die, because rails on the die edge lose
# their vias in pdngen.
set die_width  [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Staging SRAMs
# ----------------------------------------------------------------------------

# Stacked at mid-height with their halos touching, pin edge to the west strip.
set srams [lsort -command compare_names [get_macros $sram_master]]
if {[llength $srams] != 2} {
    error "expected two $sram_master instances, found [llength $srams]"
}
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_x [expr {$core_margin + $site_width * ceil(($sram_edge_offset - $core_margin) / $site_width)}]
set stack_bottom [expr {$row_height * round(($height - 2 * $sram_height - 2 * $sram_halo) / 2 / $row_height)}]
set sram_y [list [expr {$core_margin + $stack_bottom}] \
    [expr {$core_margin + $row_height * ceil(($stack_bottom + $sram_height + 2 * $sram_halo) / $row_height)}]]

# Every signal pin is on the west edge at the M4 pitch, so each SRAM is
# moved onto the M4 track grid, the lower one down and the upper one up to
# keep the halos apart. Pins between two tracks have no access (DRT-0255).
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
set pin_shape [lindex [[lindex [[[[lindex $srams 0] getMaster] findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set sram_y [lmap y $sram_y direction {floor ceil} {
    set off [expr {([ord::microns_to_dbu $y] + $pin_centre - $track_origin) % $track_pitch}]
    ord::dbu_to_microns [expr {[ord::microns_to_dbu $y] - $off + ($direction eq "ceil" && $off ? $track_pitch : 0)}]
}]

foreach sram $srams y $sram_y {
    $sram setOrient $sram_orientation
    $sram setLocation [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu $y]
    $sram setPlacementStatus FIRM
    puts [format "placed %s at %.3f %.3f %s" [$sram getName] $sram_x $y $sram_orientation]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo
check_row_taps

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_level_pins

save_stage 2_floorplan
report_stage 2_floorplan 0
