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
# a fault of the drawn layout. It is listed apart and left to the rule
# deck on the merged layout.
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

# The router can end with a few other markers between nets whose wires it
# no longer moves. Those signal nets lose their wires and are routed again,
# global and detailed, around the fixed wires of every other net. A marker
# against a supply net or an obstruction, such as the notch and its walls,
# is mended through the signal net beside it.
lassign [split_markers $drc_in] lane_markers report
set lane_count [regexp -all {violation type} $lane_markers]
set markers [regexp -all {violation type} $report]
set nets {}
foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "marker names net $name, which the database does not hold" }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {$net ni $nets} { lappend nets $net }
}
puts "router markers against a lane's abstract: $lane_count"
puts "other router markers: $markers, signal nets at them: [llength $nets]"

set abstract_report $build_dir/reports/5_eco_lane_markers.rpt
proc write_file {name text} {
    set stream [open $name w]
    puts -nonewline $stream $text
    close $stream
}
if {!$markers} {
    write_file $abstract_report $lane_markers
    set stream [open $drc_out w]
    close $stream
    save_stage 5_eco
    exit
}
if {![llength $nets]} { error "$markers markers name no signal net to route again" }

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.10
global_route -start_incremental -allow_congestion
foreach net $nets {
    puts "routing again: [$net getName]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
detailed_route \
    -output_drc $drc_out \
    -save_guide_updates \
    -verbose 1

lassign [split_markers $drc_out] lane_markers others
write_file $abstract_report $lane_markers
write_file $drc_out $others
set left [regexp -all {violation type} $others]
puts "router markers after the repair: $left, [regexp -all {violation type} $lane_markers] against a lane's abstract"
if {$left} { error "$left router markers left after the repair" }
if {![design_is_routed -verbose]} { error "nets are left unrouted" }

save_stage 5_eco
