# ============================================================================
# eco.tcl
# Routed lane repair on extracted parasitics, one corner a session
# ============================================================================

source [file dirname [info script]]/common.tcl

set corner $::env(ECO_CORNER)
set start  $::env(ECO_FROM)
set role   [dict get {SS slow TT typical FF fast} $corner]
set result $build_dir/5_eco.odb
set log    $build_dir/reports/5_eco.rpt

# The slow corner repairs slew, capacitance, setup and hold. The typical and
# fast corners repair hold alone, because their setup slack is far larger.
set repairs [expr {$corner eq "SS" ? {design setup hold} : {hold}}]
# A session sees setup at its own corner alone. At TT and FF the setup
# margin stands in for the slow corner, because a spine input with 19 ps of
# setup slack at SS had 89 ps at FF.
set setup_margin [dict get {SS 5 TT 45 FF 70} $corner]
set hold_margin  3

# ----------------------------------------------------------------------------
# Load, one corner, extracted parasitics
# ----------------------------------------------------------------------------

# As in sign-off, the parasitics reach the timer through a SPEF and are read
# ahead of the SDC, whose port budgets count from the mean register arrival
# at this corner alone.
read_db $build_dir/$start.odb
read_views [kit_flavours [db_cell_names]] $corner 0
set_flow_dont_use

# The HB1 delay cell is offered for hold, as in the earlier stages, before
# the first repair of the session fixes the resizer's list of buffers.
unset_dont_use {HB1xp67_ASAP7_75t_*}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/reports/5_eco_$role.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_constraints

if {$start eq "5_route"} {
    file delete $log
    file copy -force $build_dir/reports/5_route_drc.rpt $build_dir/reports/5_eco_drc.rpt
}

proc misses {} {
    return [dict create \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        slew [sta::max_slew_violation_count] \
        cap [sta::max_capacitance_violation_count]]
}

proc log_line {text} {
    set file [open $::log a]
    puts $file [format "%-3s %s" $::corner $text]
    close $file
    puts "eco $::corner: $text"
}

set found [misses]
log_line [format "from %-8s setup %7.1f ps (TNS %8.1f), hold %7.1f ps (TNS %8.1f), slew %d, cap %d" \
    $start {*}[dict values $found]]

set to_repair {}
if {"design" in $repairs && [dict get $found slew] + [dict get $found cap] > 0} {
    lappend to_repair design
}
if {"setup" in $repairs && [dict get $found setup] < 0} { lappend to_repair setup }
if {"hold" in $repairs && [dict get $found hold] < 0} { lappend to_repair hold }

# With ECO_REPAIR=0 the session only measures, and the database passes on.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR) && [llength $to_repair]} {
    log_line "misses found, repair of [join $to_repair ,] turned off, database unchanged"
    set to_repair {}
}

if {![llength $to_repair]} {
    if {$start ne "5_eco"} { file copy -force $build_dir/$start.odb $result }
    log_line "nothing repaired, database unchanged"
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -start_incremental

if {"design" in $to_repair} {
    repair_design -slew_margin 5 -cap_margin 5 -max_utilization $max_repair_utilization
}
if {"setup" in $to_repair} {
    # Buffer removal would take out the delay cells of the hold repair.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
        -max_utilization $max_repair_utilization -verbose
}
if {"hold" in $to_repair} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $max_repair_utilization -verbose
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {![llength $changed]} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {$start ne "5_eco"} { file copy -force $build_dir/$start.odb $result }
    log_line "repair of [join $to_repair ,] changed no cell, database unchanged"
    exit
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation] && $inst ni $changed} {
        lappend changed $inst
    }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
}
log_line [format "repaired %s: %d cells new, resized or moved, wires of %d nets destroyed" \
    [join $to_repair ,] [llength $changed] [destroy_wires [dict keys $touched]]]
global_route -end_incremental

# The router can stop on a pin without access (DRT-1231) on a net that was
# not touched. That net's wires are destroyed too and the route is run again.
set drc_report $build_dir/reports/5_eco_drc.rpt
for {set attempt 0} {1} {incr attempt} {
    set router_log $build_dir/reports/5_eco_route_$role.log
    set failed [catch {
        tee -file $router_log [list detailed_route \
            -output_drc $drc_report \
            -save_guide_updates \
            -verbose 1]
    } message]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [exec cat $router_log]]
    if {$attempt >= 2 || ![llength $pins]} { error "detailed route failed: $message" }
    set nets {}
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    puts "DRT-1231 on [llength $nets] nets, whose wires are destroyed before another route"
    destroy_wires $nets
}
if {![design_is_routed]} { error "nets are left unrouted" }

save_stage 5_eco
