# ============================================================================
# hold_resize.tcl
# Delay cells in place of buffers on short hold paths
# ============================================================================

source [file dirname [info script]]/common.tcl

# An input register on a plain buffer branch of the tree clocks about 35 ps
# before the gated registers' mean at SS and about 24 ps after it at FF,
# because a clock gate's delay grows with the corner far more than a
# buffer's. Its line input then has little room at either end, and a delay
# cell added at FF (about 14 ps there, 34 ps at SS) costs more setup than
# the path has. The buffer already on such a path is exchanged instead for
# the kit's smallest delay cell, which adds about 3 ps at FF and 7 ps at SS.
# The delay cell is narrower than every buffer that it replaces, so it keeps
# the buffer's origin, and only the two nets on its pins are routed again.
set step      $::env(HOLD_STEP)
set corner    $::env(HOLD_CORNER)
set start     [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "5_swap"}]
set spef      $build_dir/reports/$start.spef
set list      $build_dir/reports/5_hold.txt
set log       $build_dir/reports/5_hold.rpt
set delay_cell HB1xp67_ASAP7_75t_R

# Margins (ps) as in the swap stage
set setup_margin 2
set hold_margin  1

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# In a session of its own, because extraction reorders the wires of the
# database that it reads.
if {$step eq "extract"} {
    read_db $build_dir/$start.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

if {$step eq "start"} {
    file delete $list $log
    exit
}

# ----------------------------------------------------------------------------
# Load, one corner, resizes so far
# ----------------------------------------------------------------------------

read_db $build_dir/$start.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Each line holds an instance, its master before and after, and the
# endpoint that it serves.
set resizes [dict create]
if {[file exists $list] && $start eq "5_swap"} {
    foreach line [split [string trim [exec cat $list]] \n] {
        if {$line ne ""} { dict set resizes [lindex $line 0] [lrange $line 1 end] }
    }
}

proc apply_resize {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "resize list names $name, which is not in the lane" }
    $inst swapMaster [$::db findMaster $master]
}

proc save_list {} {
    set stream [open $::list w]
    dict for {name entry} $::resizes { puts $stream [list $name {*}$entry] }
    close $stream
}

proc log_line {text} {
    set file [open $::log a]
    puts $file [format "%-3s %s" $::corner $text]
    close $file
    puts "hold $::corner: $text"
}

# ----------------------------------------------------------------------------
# Write and route
# ----------------------------------------------------------------------------

if {$step eq "write"} {
    set names_file [open $build_dir/reports/hold_buffers_hold.txt w]
    dict for {name entry} $resizes { puts $names_file $name }
    close $names_file

    if {![dict size $resizes]} {
        file copy -force $build_dir/5_swap.odb $build_dir/5_hold.odb
        file copy -force $build_dir/reports/5_swap_drc.rpt $build_dir/reports/5_hold_drc.rpt
        puts "no resizes"
        exit
    }

    set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
    set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
    global_route -start_incremental
    set touched {}
    dict for {name entry} $resizes {
        apply_resize $name [lindex $entry 1]
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
        }
    }
    check_placement -verbose
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_hold_congestion.rpt

    # A pin that the router finds without an access point (DRT-1231) has its
    # net routed again, as in the swap stage.
    for {set attempt 0} {$attempt < 8} {incr attempt} {
        set router_log $build_dir/reports/5_hold_route_$attempt.log
        if {![catch {tee -file $router_log [list detailed_route -output_drc $build_dir/reports/5_hold_drc.rpt -save_guide_updates -verbose 1]} message]} break
        if {![regexp {Pin (\S+) does not have access point} [exec cat $router_log] -> pin_name]} { error $message }
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        puts "no access point at $pin_name, its net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set markers [regexp -all {violation type} [exec cat $build_dir/reports/5_hold_drc.rpt]]
    puts "router markers after the resizes: $markers"
    if {$markers} { error "$markers router markers after the resizes" }
    if {![design_is_routed]} { error "nets left unrouted after the resizes" }
    save_stage 5_hold
    exit
}

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

set flavours [kit_flavours [db_cell_names]]
read_views $flavours $corner 0
dict for {name entry} $resizes { replace_cell $name [get_lib_cells */[lindex $entry 1]] }
read_spef $spef
set ::clock_tree_built 1
read_constraints

proc summary {label} {
    log_line [format "%-7s setup %7.1f ps (%d endpoints), hold %7.1f ps (%d endpoints)" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

proc endpoint_slack {pin min_max} {
    set ends [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1]
    if {![llength $ends]} { return 1.0 }
    return [[lindex $ends 0] slack]
}

if {$step eq "measure"} {
    summary routed
    exit
}
summary before

# A buffer on the path that the delay cell can replace in place: not on
# the clock tree, not yet resized, and at least as wide.
proc candidates {path_end} {
    set found {}
    set width [[$::db findMaster $::delay_cell] getWidth]
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L)$} [$master getName]]} continue
        if {[$master getWidth] < $width || [dict exists $::resizes [$inst getName]]} continue
        if {[lsearch -exact $found $inst] >= 0} continue
        set clock_net 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_net 1 }
        }
        if {!$clock_net} { lappend found $inst }
    }
    return $found
}

# Hold at FF and TT: the worst endpoints below margin, one resize each, the
# buffer that gains most.
if {$step eq "find"} {
    set left {}
    for {set round 0} {$round < 50} {incr round} {
        set end ""
        foreach candidate [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
            if {[get_full_name [$candidate pin]] ni $left} { set end $candidate; break }
        }
        if {$end eq ""} break
        set pin [get_full_name [$end pin]]
        set before [$end slack]
        set best ""
        set best_slack $before
        foreach inst [candidates $end] {
            set master [[$inst getMaster] getName]
            replace_cell [$inst getName] [get_lib_cells */$delay_cell]
            set slack [endpoint_slack $pin min]
            replace_cell [$inst getName] [get_lib_cells */$master]
            if {$slack > $best_slack + 0.1e-12} {
                set best_slack $slack
                set best [list $inst $master]
            }
        }
        lappend left $pin
        if {$best eq ""} {
            log_line [format "hold %s at %.1f ps, no buffer to resize" $pin [sta::time_sta_ui $before]]
            continue
        }
        lassign $best inst master
        replace_cell [$inst getName] [get_lib_cells */$delay_cell]
        dict set resizes [$inst getName] [list $master $delay_cell $pin]
        log_line [format "hold %s %.1f to %.1f ps: %s %s to %s" $pin [sta::time_sta_ui $before] \
            [sta::time_sta_ui $best_slack] [$inst getName] $master $delay_cell]
    }
    summary after
    save_list
    exit
}

# Setup at SS through each resized cell. A resize that leaves less than the
# margin is dropped, and its endpoint stays as the swap stage left it.
if {$step eq "check"} {
    dict for {name entry} $resizes {
        set ends [find_timing_paths -path_delay max -through [get_pins $name/Y] -group_path_count 1]
        if {![llength $ends]} { error "no setup path through $name/Y" }
        set slack [[lindex $ends 0] slack]
        if {$slack >= $setup_margin * 1e-12} {
            log_line [format "setup through %s %.1f ps, kept" $name [sta::time_sta_ui $slack]]
            continue
        }
        log_line [format "setup through %s %.1f ps, dropped" $name [sta::time_sta_ui $slack]]
        replace_cell $name [get_lib_cells */[lindex $entry 0]]
        dict unset resizes $name
    }
    summary after
    save_list
    exit
}

error "unknown HOLD_STEP $step"
