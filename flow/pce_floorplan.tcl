# ============================================================================
# pce_floorplan.tcl
# Block outline with the mesh stop notch, lanes, taps and pins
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

set db [ord::get_db]
set block [ord::get_db_block]
set lane [$db findMaster $lane_master]
set lane_width  [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

set site_width 0.054
set row_height 0.270
set width  [expr {$site_width * ceil((2 * $channel + 2 * $lane_width + $spine_width) / $site_width)}]
set height [expr {$row_height * ceil((3 * $channel + 2 * $lane_height) / $row_height)}]
lassign [notch_edges $width $height] notch_west notch_east notch_floor
puts [format "outline: %.3f x %.3f um, lanes %.3f x %.3f um, notch %.3f to %.3f down to %.3f" \
    $width $height $lane_width $lane_height $notch_west $notch_east $notch_floor]

# This OpenROAD takes a rectilinear die and cuts the rows around the notch.
# Its pin placer does not serve the notch edges, so place_level_pins puts
# the mesh stop pins there on the routing tracks itself.
set margin $core_margin
set die_outline [list 0 0 $width 0 $width $height $notch_east $height \
    $notch_east $notch_floor $notch_west $notch_floor $notch_west $height 0 $height]
set core_outline [list $margin $margin [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$height - $margin}] [expr {$notch_east + $margin}] [expr {$height - $margin}] \
    [expr {$notch_east + $margin}] [expr {$notch_floor - $margin}] [expr {$notch_west - $margin}] [expr {$notch_floor - $margin}] \
    [expr {$notch_west - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The lane's pins lie on its own tracks, whose offsets are the block's.
# A lane whose origin is a common multiple of its pin layers' pitches,
# across each edge, therefore has every pin on a block track. Off the
# tracks by 18 or 30 nm, the detailed router finds no way into them.
proc gcd {a b} { return [expr {$b ? [gcd $b [expr {$a % $b}]] : $a}] }

proc pin_track_step {master direction start} {
    set step $start
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getDirection] ne $direction} continue
                set grid [[ord::get_db_block] findTrackGrid $layer]
                set pitch [lindex [expr {$direction eq "HORIZONTAL" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] 2]
                set step [expr {$step * $pitch / [gcd $step $pitch]}]
            }
        }
    }
    return [ord::dbu_to_microns $step]
}

# Every signal pin of a placed lane must be on a track of its layer. Each
# lane pin is one rectangle on one layer.
proc check_pin_tracks {inst} {
    set off {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin count pitch
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [$grid getGridPatternX 0] origin count pitch
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {($centre - $origin) % $pitch} { lappend off [$mterm getName] }
    }
    if {[llength $off]} { error "[llength $off] pins of [$inst getName] are off the block's tracks, such as [lrange $off 0 4]" }
}

# Lanes 0 and 2 face west as drawn, lanes 1 and 3 are mirrored to face
# east, and the north pair is not flipped, so every lane keeps its clock
# pin at the middle of its spine-facing edge.
set step_x [pin_track_step $lane VERTICAL [ord::microns_to_dbu $site_width]]
set step_y [pin_track_step $lane HORIZONTAL 1]
set west  [expr {$step_x * round($channel / $step_x)}]
set east  [expr {$step_x * round(($width - $channel - $lane_width) / $step_x)}]
set south [expr {$step_y * round($channel / $step_y)}]
set north [expr {$step_y * ceil((2 * $channel + $lane_height) / $step_y)}]
set corners {u_lane0 {west north} u_lane1 {east north} u_lane2 {west south} u_lane3 {east south}}

foreach {name orient} $lane_orients {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no lane instance $name" }
    lassign [dict get $corners $name] column row
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu [set $column]] [ord::microns_to_dbu [set $row]]
    $inst setPlacementStatus FIRM
    check_pin_tracks $inst
    puts [format "placed %s at %.3f %.3f %s" $name [set $column] [set $row] $orient]
}

# ----------------------------------------------------------------------------
# Keep-outs beside the notch
# ----------------------------------------------------------------------------

# The 5 um arms on either side of the notch and the band over the north
# lanes take no cells. Filled with fill buffer registers, they left no room
# for the 400 mesh stop nets to leave the notch, and the global router
# overflowed there by 586 (GRT-0116). Their rows are cut away before the
# taps are placed, since a tap under a placement blockage fails the
# legalizer's row check.
set lane_top   [expr {$north + $lane_height + $lane_halo}]
set arm_west   [expr {$west + $lane_width + $lane_halo}]
set arm_east   [expr {$east - $lane_halo}]
set keepouts [list \
    [list $arm_west $notch_floor $notch_west $height] \
    [list $notch_east $notch_floor $arm_east $height] \
    [list 0 $lane_top $width $height]]

proc cut_rows {box} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set block [ord::get_db_block]
    set removed 0
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} continue
        set name    [$row getName]
        set site    [$row getSite]
        set orient  [$row getOrient]
        set pitch   [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set count   [$row getSiteCount]
        odb::dbRow_destroy $row
        incr removed
        set left [expr {max(0, min($count, ($x0 - $origin_x) / $pitch))}]
        set skip [expr {max(0, min($count, ($x1 - $origin_x + $pitch - 1) / $pitch))}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $pitch
        }
        if {$count - $skip > 0} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $skip * $pitch}] $origin_y $orient HORIZONTAL [expr {$count - $skip}] $pitch
        }
    }
    return $removed
}

foreach box $keepouts {
    puts [format "keep-out %.3f %.3f to %.3f %.3f, %d rows cut" {*}$box [cut_rows $box]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $lane_halo -halo_width_y $lane_halo
check_row_taps

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_level_pins

save_stage 2_floorplan
report_stage 2_floorplan 0
