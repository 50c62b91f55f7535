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
# Routing the whole level again moves hold by a few ps. The trial on the
# lane of R12 repaired FF to 3 ps (218 delay cells on 43 missing shift
# hops) and then read -3.9 ps on 51 other endpoints, so the margin must
# exceed that spread. With 10 ps (736 delay cells) the same trial read
# +1.9 ps at FF after its route, with 5 pins over the slew limit.
set hold_margin  10

# Hold misses beyond this count belong to the clock tree or the global
# route's repair, not to an ECO: tens of endpoints, never hundreds.
set max_hold_endpoints 60

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction reorders every net's wires and drops the router's patches, and
# the next detailed route would then have to mend minimum area on every net.
# It therefore runs in a session of its own, whose database is never written.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set spef $build_dir/reports/5_eco_$role.spef

if {$step eq "extract"} {
    read_db $build_dir/$start.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$start.odb]} {
    error "$spef is missing or older than $start.odb, run ECO_STEP=extract first"
}

# ----------------------------------------------------------------------------
# Load, one corner, extracted parasitics
# ----------------------------------------------------------------------------

read_db $build_dir/$start.odb
set block [ord::get_db_block]
set flavours [kit_flavours [db_cell_names]]
read_views $flavours $corner 0
set_flow_dont_use

# The HB1 delay cell is offered for hold, as in the earlier stages, before
# the first repair of the session fixes the resizer's list of buffers.
unset_dont_use {HB1xp67_ASAP7_75t_*}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M5 M6}

# As in sign-off, the parasitics are read ahead of the SDC, whose port
# budgets count from the mean register arrival at this corner alone.
read_spef $spef
set ::clock_tree_built 1
read_constraints

# The stage's log and hold list grow over its four sessions.
if {$start eq "5_route"} {
    file delete $log $build_dir/reports/hold_buffers_eco.txt
    file copy -force $build_dir/reports/5_route_drc.rpt $build_dir/reports/5_eco_drc.rpt
}

proc misses {} {
    return [dict create \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        slew [sta::max_slew_violation_count] \
        cap [sta::max_capacitance_violation_count] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold_endpoints [sta::endpoint_violation_count min]]
}

proc log_line {text} {
    set file [open $::log a]
    puts $file [format "%-3s %s" $::corner $text]
    close $file
    puts "eco $::corner: $text"
}

proc log_misses {label found} {
    log_line [format "%-14s setup %7.1f ps (TNS %8.1f, %d endpoints), hold %7.1f ps (TNS %8.1f, %d endpoints), slew %d, cap %d" \
        $label [dict get $found setup] [dict get $found setup_tns] [dict get $found setup_endpoints] \
        [dict get $found hold] [dict get $found hold_tns] [dict get $found hold_endpoints] \
        [dict get $found slew] [dict get $found cap]]
}

set found [misses]
log_misses "from $start" $found

set to_repair {}
if {"design" in $repairs && [dict get $found slew] + [dict get $found cap] > 0} {
    lappend to_repair design
}
if {"setup" in $repairs && [dict get $found setup] < 0} { lappend to_repair setup }
if {"hold" in $repairs && [dict get $found hold] < 0} {
    if {[dict get $found hold_endpoints] <= $max_hold_endpoints} {
        lappend to_repair hold
    } else {
        log_line "hold misses at [dict get $found hold_endpoints] endpoints, over $max_hold_endpoints, left to the clock tree"
    }
}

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

set started [clock seconds]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}


# Routing only the touched nets around the fixed wires of all others did not
# converge (about 60 markers left after 39 iterations for 28 changed cells),
# since the router may not move a wire that has no guide. With the routed
# wires and guides in place the resizer estimated its edits from the global
# routes and failed (RSZ-0074 with an incremental global route, a crash in
# the router's callback without one). Every signal and clock wire and guide
# is therefore removed before the repair, whose edits are estimated from
# placement while every other net keeps its extracted parasitics, and the
# level is routed again, global and detailed, as in its route stage. Only
# new and resized cells move.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    incr rerouted
}
est::set_parasitics_src placement

if {"design" in $to_repair} {
    repair_design -slew_margin 5 -cap_margin 5 -max_utilization $max_repair_utilization
}
if {"setup" in $to_repair} {
    # Buffer removal would take out the delay cells of the hold repairs, and
    # resizing would swap them for fast buffers, so they are held.
    set held {}
    foreach file {hold_buffers_cts.txt hold_buffers_cts_shift.txt hold_buffers_route.txt hold_buffers_eco.txt} {
        if {$file eq "hold_buffers_eco.txt" && ![file exists $build_dir/reports/$file]} continue
        set stream [open $build_dir/reports/$file]
        foreach name [split [string trim [read $stream]] \n] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} { lappend held $inst }
        }
        close $stream
    }
    foreach inst $held { $inst setDoNotTouch 1 }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
        -max_utilization $max_repair_utilization -verbose
    foreach inst $held { $inst setDoNotTouch 0 }
}
if {"hold" in $to_repair} {
    # A TT or FF session sees the setup of its own corner alone, and a line
    # input's delay cell costs there less than half of what it costs at SS.
    # In the first build on the 30 ps spine budget the FF session took 300
    # cells to its 10 ps margin, many of them on line inputs that held 4 to
    # 10 ps already, and setup at SS fell from -4.2 ps on 2 endpoints to
    # -26.3 ps on 68. A spine input whose hold is met at this corner is
    # therefore false for hold in this session, and keeps the delay that the
    # route stage gave it with the derates on.
    set met_inputs {}
    if {$corner ne "SS"} {
        foreach port [all_inputs -no_clocks] {
            set name [get_name $port]
            if {[string match quad_* $name] || [string match scan_* $name]} continue
            set path [lindex [find_timing_paths -from $port -path_delay min] 0]
            if {$path ne "" && [get_property $path slack] >= 0} { lappend met_inputs $port }
        }
        log_line "[llength $met_inputs] spine inputs met for hold, left out of the repair"
        if {[llength $met_inputs]} { set_false_path -hold -from $met_inputs }
    }
    set names {}
    foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -max_utilization $max_repair_utilization -verbose
    if {[llength $met_inputs]} { unset_path_exceptions -hold -from $met_inputs }
    set file [open $build_dir/reports/hold_buffers_eco.txt a]
    foreach inst [$block getInsts] {
        if {![dict exists $names [$inst getName]]} { puts $file [$inst getName] }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $inst
    } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {![llength $added] && ![llength $resized]} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {$start ne "5_eco"} { file copy -force $build_dir/$start.odb $result }
    log_line "repair of [join $to_repair ,] changed no cell, database unchanged"
    exit
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} {
        lappend moved $inst
    }
}

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
if {$::env(LEVEL) eq "pce"} {
    # As in the block's route stage: a tenth of each layer held back, and the
    # few congested gcells under the notch passed on to the detailed router.
    set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.10
    set congestion {-allow_congestion}
} else {
    set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
    set congestion {}
}
pin_access
global_route -congestion_iterations 50 {*}$congestion \
    -congestion_report_file $build_dir/reports/5_eco_congestion_$role.rpt -verbose

set drc_report $build_dir/reports/5_eco_drc.rpt
set router_log $build_dir/reports/5_eco_route_$role.log
set route_started [clock seconds]
tee -file $router_log [list detailed_route -output_drc $drc_report -save_guide_updates -verbose 1]
set route_seconds [expr {[clock seconds] - $route_started}]
set wirelength_after [lindex [regexp -all -inline {Total wire length = ([0-9.]+) um} [exec cat $router_log]] end]

set markers [regexp -all {violation type} [exec cat $drc_report]]

log_line [format "repaired %s: %d cells added, %d resized, %d moved, %d nets routed again in %d s (detailed route %d s)" \
    [join $to_repair ,] [llength $added] [llength $resized] [llength $moved] $rerouted \
    [expr {[clock seconds] - $started}] $route_seconds]
log_line [format "route: %d router markers, wire length %s um" $markers $wirelength_after]

set failures {}
if {$markers} { lappend failures "$markers router markers" }
if {![design_is_routed]} { lappend failures "nets left unrouted" }
if {[llength $failures]} { error "ECO route failed: [join $failures {, }]" }

save_stage 5_eco

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

# The database is already written, so this extraction cannot reach it.
set spef $build_dir/reports/5_eco_${role}_repaired.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
log_misses "after repair" [misses]
