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

# The router can end with a few markers between nets whose wires it no
# longer moves. Those signal nets lose their wires, keep their guides and
# are routed again around the fixed wires of every other net. A marker
# against a supply net is mended through the signal net beside it.
set report [exec cat $drc_in]
set markers [regexp -all {violation type} $report]
set nets {}
foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "marker names net $name, which the database does not hold" }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {$net ni $nets} { lappend nets $net }
}
puts "router markers: $markers, signal nets at them: [llength $nets]"

if {!$markers} {
    file copy -force $drc_in $drc_out
    save_stage 5_eco
    exit
}
if {![llength $nets]} { error "$markers markers name no signal net to route again" }

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

foreach net $nets {
    puts "routing again: [$net getName]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
detailed_route \
    -output_drc $drc_out \
    -save_guide_updates \
    -verbose 1

set left [regexp -all {violation type} [exec cat $drc_out]]
puts "router markers after the repair: $left"
if {$left} { error "$left router markers left after the repair" }
if {![design_is_routed]} { error "nets are left unrouted" }

save_stage 5_eco
