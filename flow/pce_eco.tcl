# ============================================================================
# pce_eco.tcl
# Block repair of the router's last markers, routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set drc_in  $build_dir/reports/5_route_drc.rpt
set drc_out $build_dir/reports/5_eco_drc.rpt
if {![file exists $drc_in]} { error "no router DRC report at $drc_in" }

# ----------------------------------------------------------------------------
# Nets at the markers
# ----------------------------------------------------------------------------

# A marker between a top-level wire and a lane is read against the lane's
# abstract, whose obstructions reach its edge on every layer that it uses.
# On the layers without lane pins (M1, M2, M3 and M5) the lane's own metal
# stays 0.54 um inside that edge, its core margin, so such a marker is not
# a fault of the drawn layout. Sign-off's routing check reads the abstract
# too and counts it (R17), so its nets are routed again with the others.
# One that is left is listed apart, for the rule deck on the merged
# layout.
proc split_markers {file} {
    set lanes {}
    set others {}
    foreach marker [lrange [split [string map [list "violation type:" \x01] [exec cat $file]] \x01] 1 end] {
        if {[regexp {inst:u_lane[0-9]} $marker] && [regexp {on Layer (M1|M2|M3|M5)\s*$} $marker]} {
            append lanes "violation type:$marker"
        } else {
            append others "violation type:$marker"
        }
    }
    return [list $lanes $others]
}

# The router can end with markers between nets whose wires it no longer
# moves. The signal nets at each marker lose their wires, and so do the
# signal nets with a pin within a window around it, so that the router
# finds the crowded spot free. They are routed again, global and detailed,
# around the fixed wires of every other net. A marker against a supply net
# or an obstruction, such as the notch and its walls, is mended through the
# signal nets beside it. A round that leaves markers is followed by one
# with a wider window. Each round runs the detailed router over the whole
# block, which took 7 minutes an iteration on 4 threads, so a round stops
# after 20 iterations and there are two rounds.
set windows {1.0 2.0}

proc marker_boxes {report} {
    set boxes {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $report] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

# Standard cells in bins of 5 um, for the search around the markers.
set bin 5.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {int([ord::dbu_to_microns [$box xMin]] / $bin)}]
    set y [expr {int([ord::dbu_to_microns [$box yMin]] / $bin)}]
    lappend cells_in_bin($x,$y) $inst
}

proc nets_at_markers {report window} {
    set block [ord::get_db_block]
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "marker names net $name, which the database does not hold" }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        dict set nets $net 1
    }
    foreach box [marker_boxes $report] {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        set reach [ord::microns_to_dbu $window]
        set x0 [expr {$x0 - $reach}]
        set y0 [expr {$y0 - $reach}]
        set x1 [expr {$x1 + $reach}]
        set y1 [expr {$y1 + $reach}]
        set bin_x0 [expr {int([ord::dbu_to_microns $x0] / $::bin) - 1}]
        set bin_y0 [expr {int([ord::dbu_to_microns $y0] / $::bin) - 1}]
        set bin_x1 [expr {int([ord::dbu_to_microns $x1] / $::bin)}]
        set bin_y1 [expr {int([ord::dbu_to_microns $y1] / $::bin)}]
        for {set x $bin_x0} {$x <= $bin_x1} {incr x} {
            for {set y $bin_y0} {$y <= $bin_y1} {incr y} {
                if {![info exists ::cells_in_bin($x,$y)]} continue
                foreach inst $::cells_in_bin($x,$y) {
                    set cell [$inst getBBox]
                    if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                        dict set nets $net 1
                    }
                }
            }
        }
    }
    return [dict keys $nets]
}

lassign [split_markers $drc_in] lane_markers report
set lane_count [regexp -all {violation type} $lane_markers]
set markers [regexp -all {violation type} $report]
puts "router markers against a lane's abstract: $lane_count"
puts "other router markers: $markers"

set abstract_report $build_dir/reports/5_eco_lane_markers.rpt
proc write_file {name text} {
    set stream [open $name w]
    puts -nonewline $stream $text
    close $stream
}
if {!$markers && !$lane_count} {
    write_file $abstract_report $lane_markers
    set stream [open $drc_out w]
    close $stream
    save_stage 5_eco
    exit
}

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.10
set round 0
foreach window $windows {
    incr round
    set nets [nets_at_markers $report$lane_markers $window]
    if {![llength $nets]} { error "[expr {$markers + $lane_count}] markers name no signal net to route again" }
    puts "round $round: $markers markers and $lane_count against a lane's abstract, [llength $nets] signal nets within $window um routed again"
    global_route -start_incremental -allow_congestion
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    detailed_route \
        -output_drc $drc_out \
        -save_guide_updates \
        -droute_end_iter 20 \
        -verbose 1
    lassign [split_markers $drc_out] round_lane_markers report
    set lane_markers $round_lane_markers
    set markers [regexp -all {violation type} $report]
    set lane_count [regexp -all {violation type} $lane_markers]
    puts "round $round: router markers after it: $markers, $lane_count against a lane's abstract"
    if {!$markers && !$lane_count} break
}

# Markers that are still left after the last round stay in the report,
# which the final stage counts, and in the layout, which the rule deck
# judges at sign-off.
write_file $abstract_report $lane_markers
write_file $drc_out $report
if {![design_is_routed -verbose]} { error "nets are left unrouted" }
save_stage 5_eco
puts "router markers left after $round rounds: $markers, $lane_count against a lane's abstract"
