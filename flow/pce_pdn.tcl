# ============================================================================
# pce_pdn.tcl
# Block power grid, M7 to M9 over the lanes and spine
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Block grid
# ----------------------------------------------------------------------------

# The M9 straps stand in for the bump array, one strap of each rail every
# 40 um, and are the block's supply pins. The spine and the channels get
# the lane's own rails and M5 and M6 straps below them.
define_pdn_grid -name block -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# R10 dropped 2.11% on VDD against the top's 2.0% share, worst at the
# lanes, which draw their current through M7 onto their M6 pins. M7 and M8
# are therefore twice as dense as there (M7 carried 9% of the top's signal
# demand), and the M9 straps are at the deck's widest, 2 um.
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid block -layer M8 -width 1.6   -spacing 1.6   -pitch 10.0 -offset 2.5
add_pdn_stripe -grid block -layer M9 -width 2.0   -spacing 18.0  -pitch 40.0 -offset 10.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# pdngen's default via arrays break the deck's cut spacing above M6, so the
# cuts are spread out here.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane's M6 straps are its supply pins, reached by the M7 straps.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
    -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Spine M7
# ----------------------------------------------------------------------------

# The lanes need M7 every 5.4 um, but over the spine column those straps
# take vertical tracks from the band under the notch, through which every
# mesh stop net passes. R10's block, with M7 every 10.8 um, routed clean
# there. Every second strap pair over the spine is therefore taken out with
# its vias, so the spine keeps R10's pitch.
set block [ord::get_db_block]
set spine_left  0.0
set spine_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set box [$inst getBBox]
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$centre < $spine_right / 2} {
        set spine_left [expr {max($spine_left, [ord::dbu_to_microns [$box xMax]] + $lane_halo)}]
    } else {
        set spine_right [expr {min($spine_right, [ord::dbu_to_microns [$box xMin]] - $lane_halo)}]
    }
}
set m7_pitch 5.4
set removed_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set x0 [ord::dbu_to_microns [$box xMin]]
            set x1 [ord::dbu_to_microns [$box xMax]]
            if {$x0 < $spine_left || $x1 > $spine_right} continue
            if {int(floor(($x0 - $spine_left) / $m7_pitch)) % 2 == 1} {
                lappend removed_straps [list $box [$box xMin] [$box xMax]]
            }
        }
    }
}
set removed_vias 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getTopLayer] getName] ne "M7" && [[$via getBottomLayer] getName] ne "M7"} continue
            foreach strap $removed_straps {
                if {[$box xMin] >= [lindex $strap 1] && [$box xMax] <= [lindex $strap 2]} {
                    odb::dbSBox_destroy $box
                    incr removed_vias
                    break
                }
            }
        }
    }
}
foreach strap $removed_straps { odb::dbSBox_destroy [lindex $strap 0] }
puts [format "spine M7: %d straps and %d vias removed between %.3f and %.3f um" \
    [llength $removed_straps] $removed_vias $spine_left $spine_right]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies

save_stage 3_pdn
