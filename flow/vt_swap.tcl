# ============================================================================
# vt_swap.tcl
# Threshold swaps on a routed level, wires untouched
# ============================================================================

source [file dirname [info script]]/common.tcl

# The RVT and LVT cells of the kit share their outlines and pins, so a swap
# between the two leaves every wire and via valid. Each session judges one
# corner on its own extracted parasitics, as sign-off does, and the swaps
# collect in one list that every later session applies first.
set corner $::env(SWAP_CORNER)
set step   $::env(SWAP_STEP)
set start  [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "5_swap_clock"}]
set spef   $build_dir/reports/5_swap.spef
set list   $build_dir/reports/5_swap.txt
set log    $build_dir/reports/5_swap.rpt

# ----------------------------------------------------------------------------
# Far clock pins
# ----------------------------------------------------------------------------

# The tree's input-register leaves can take a flop far from the others. In
# R16 one leaf at 72 um drove two flops at 136 and 149 um, whose clock pins
# then reached 62.2 ps of slew at TT against 60, and neither an LVT nor a
# larger leaf brought them under 61. Each such group of flops gets a leaf
# of its own beside it, fed from the same branch, so it keeps the leaf
# level of the tree. Only the three nets touched are routed again.
if {$step eq "clock"} {
    read_db $build_dir/5_eco.odb
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set far   [ord::microns_to_dbu 60.0]
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
    set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
    global_route -start_incremental
    set added {}
    foreach leaf [$block getInsts] {
        if {![string match clkleaf_* [$leaf getName]]} continue
        set output [[$leaf findITerm Y] getNet]
        lassign [$leaf getLocation] x y
        set group {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            if {abs($sink_x - $x) + abs($sink_y - $y) > $far} { lappend group $iterm }
        }
        if {![llength $group]} continue
        set group_x [expr {round([tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $group]))}]
        set group_y [expr {round([tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $group]))}]
        set name [$leaf getName]_far
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach iterm $group { $iterm connect $net }
        $buffer setLocation $group_x $group_y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        puts "[$leaf getName]: [llength $group] far clock pins ([join [lmap iterm $group {[$iterm getInst] getName}] {, }]) moved to $name"
    }
    if {![llength $added]} {
        file copy -force $build_dir/5_eco.odb $build_dir/5_swap_clock.odb
        file copy -force $build_dir/reports/5_eco_drc.rpt $build_dir/reports/5_swap_drc.rpt
        puts "no far clock pins"
        exit
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    foreach buffer $added {
        set leaf [$block findInst [string range [$buffer getName] 0 end-4]]
        foreach net [list [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet] [[$buffer findITerm Y] getNet]] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_swap_congestion.rpt

    # The router can stop on a pin beside a new cell that it finds without
    # an access point (DRT-1231). That pin's net is then routed again too.
    for {set attempt 0} {$attempt < 8} {incr attempt} {
        set router_log $build_dir/reports/5_swap_route_$attempt.log
        if {![catch {tee -file $router_log [list detailed_route -output_drc $build_dir/reports/5_swap_drc.rpt -save_guide_updates -verbose 1]} message]} break
        if {![regexp {Pin (\S+) does not have access point} [exec cat $router_log] -> pin_name]} { error $message }
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        puts "no access point at $pin_name, its net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set markers [regexp -all {violation type} [exec cat $build_dir/reports/5_swap_drc.rpt]]

    # In R25 the router left 12 shorts and spacings between the branch and
    # leaf nets and the signal wires of the input registers' column beside
    # them, unchanged over its last 50 iterations and again after those
    # nets had lost their wires. The level is then routed again from the
    # start, as the ECO stage routes it, and the sessions below judge it.
    if {$markers} {
        puts "router markers after the clock leaves: $markers, every net routed again"
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            $net clearGuides
        }
        pin_access
        global_route -congestion_iterations 50 \
            -congestion_report_file $build_dir/reports/5_swap_congestion_full.rpt -verbose
        tee -file $build_dir/reports/5_swap_route_full.log \
            [list detailed_route -output_drc $build_dir/reports/5_swap_drc.rpt -save_guide_updates -verbose 1]
        set markers [regexp -all {violation type} [exec cat $build_dir/reports/5_swap_drc.rpt]]
    }
    puts "router markers after the clock leaves: $markers"
    if {$markers} { error "$markers router markers after the clock leaves" }
    if {![design_is_routed]} { error "nets left unrouted after the clock leaves" }
    save_stage 5_swap_clock
    exit
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction reorders the wires of the database it reads, so it runs in a
# session of its own whose database is never written. The kit's extraction
# rules have one corner, and every session reads the same parasitics.
if {$step eq "extract"} {
    read_db $build_dir/$start.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

# ----------------------------------------------------------------------------
# Load, one corner, swaps so far
# ----------------------------------------------------------------------------

read_db $build_dir/$start.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# With SWAP_SLVT=1 a cell that is LVT already can move on to SLVT. The
# block uses it, since no cell of its own is SLVT (the specification allows
# 32%), and the lane's list was made without it.
set slvt [expr {[info exists ::env(SWAP_SLVT)] && $::env(SWAP_SLVT)}]
if {$slvt && [$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

proc twin {master flavour} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" name
    return $name
}

# A macro, such as a lane or an SRAM, has no flavour.
proc flavour {master} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { return "" }
    return $tag
}

# Each line holds an instance, its new master and the direction it moved,
# which it never moves back.
set swaps [dict create]
if {[file exists $list] && $step ne "start"} {
    set stream [open $list]
    foreach line [split [string trim [read $stream]] \n] {
        if {$line eq ""} continue
        dict set swaps [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
}

if {$step eq "start"} {
    file delete $list $log
    exit
}

proc apply_swap {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "swap list names $name, which is not in the lane" }
    if {[$::db findMaster $master] eq "NULL"} { error "no master $master for $name" }
    $inst swapMaster [$::db findMaster $master]
}

# The last step writes the database with every swap and nothing else.
if {$step eq "write"} {
    dict for {name entry} $swaps { apply_swap $name [lindex $entry 0] }
    save_stage 5_swap
    exit
}

set flavours [kit_flavours [db_cell_names]]
read_views $flavours $corner 0
dict for {name entry} $swaps { apply_swap $name [lindex $entry 0] }
read_spef $spef
set ::clock_tree_built 1
read_constraints

proc log_line {text} {
    set file [open $::log a]
    puts $file [format "%-3s %s" $::corner $text]
    close $file
    puts "swap $::corner: $text"
}

proc summary {label} {
    log_line [format "%-7s setup %7.1f ps (%d endpoints), hold %7.1f ps (%d endpoints), slew %d" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count]]
}

summary before

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Cells on the path of one endpoint that can move one step in the wanted
# direction (faster: RVT to LVT, and LVT to SLVT where allowed; slower: the
# other way) and have not moved the other way before. The path's ports are
# skipped, and so is its capturing register when setup is mended.
# A buffer or gate of the clock tree moves the arrival of all its sinks,
# so it is never a candidate.
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set faster_step [dict create R L L [expr {$slvt ? "SL" : ""}] SL ""]
set slower_step [dict create R "" L R SL L]

proc candidates {path_end faster} {
    set found {}
    set capture [sta::sta_to_db_inst [[$path_end pin] instance]]
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq $capture && $faster} continue
        if {[clock_cell $inst]} continue
        set name [$inst getName]
        if {[lsearch -exact $found $inst] >= 0} continue
        set master [[$inst getMaster] getName]
        if {[flavour $master] eq ""} continue
        set next [dict get [expr {$faster ? $::faster_step : $::slower_step}] [flavour $master]]
        if {$next eq "" || [$::db findMaster [twin $master $next]] eq "NULL"} continue
        if {[dict exists $::swaps $name] && [lindex [dict get $::swaps $name] 1] ne ($faster ? "faster" : "slower")} continue
        lappend found $inst
    }
    return $found
}

# The LVT buffer that clocks the path's capturing register, when it drives
# at most four clock pins and has not moved before.
proc capture_leaf {path_end} {
    set capture [sta::sta_to_db_inst [[$path_end pin] instance]]
    set clock_pin [$capture findITerm CLK]
    if {$clock_pin eq "NULL"} { return "" }
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength [$net getITerms]] > 5} { return "" }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] || [flavour $master] ne "L" || [dict exists $::swaps [$driver getName]]} { return "" }
    return $driver
}

proc endpoint_slack {pin min_max} {
    set ends [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1]
    if {![llength $ends]} { return 1.0 }
    return [[lindex $ends 0] slack]
}

# Mends the worst endpoints below margin, one swap at a time: of the cells
# on the endpoint's path, the one whose swap gains most is kept, and an
# endpoint that no swap helps is left.
proc mend {min_max margin faster {through {}}} {
    set left {}
    for {set round 0} {$round < 200} {incr round} {
        set ends [find_timing_paths -path_delay $min_max -group_path_count 200 -slack_max $margin {*}$through]
        set end ""
        foreach candidate $ends {
            if {[get_full_name [$candidate pin]] ni $left} { set end $candidate; break }
        }
        if {$end eq ""} break
        set pin [get_full_name [$end pin]]
        set before [$end slack]
        set best ""
        set best_slack $before
        set direction [expr {$faster ? "faster" : "slower"}]
        foreach inst [candidates $end $faster] {
            set master [[$inst getMaster] getName]
            set trial [twin $master [dict get [expr {$faster ? $::faster_step : $::slower_step}] [flavour $master]]]
            replace_cell [$inst getName] [get_lib_cells */$trial]
            set slack [endpoint_slack $pin $min_max]
            replace_cell [$inst getName] [get_lib_cells */$master]
            if {$slack > $best_slack + 0.1e-12} {
                set best_slack $slack
                set best [list $inst $trial $master]
            }
        }
        # A register on a small leaf of its own can take a later clock
        # instead, when its hold allows (the next sessions check hold).
        if {$best eq "" && $min_max eq "max"} {
            set leaf [capture_leaf $end]
            if {$leaf ne ""} {
                set master [[$leaf getMaster] getName]
                replace_cell [$leaf getName] [get_lib_cells */[twin $master R]]
                set slack [endpoint_slack $pin $min_max]
                if {$slack > $before + 0.1e-12} {
                    set best [list $leaf [twin $master R] $master]
                    set best_slack $slack
                    set direction slower
                }
                replace_cell [$leaf getName] [get_lib_cells */$master]
            }
        }
        if {$best eq ""} {
            lappend left $pin
            log_line [format "%s %s at %.1f ps, no swap gains" [expr {$min_max eq "max" ? "setup" : "hold"}] $pin [sta::time_sta_ui $before]]
            continue
        }
        lassign $best inst trial master
        replace_cell [$inst getName] [get_lib_cells */$trial]
        dict set ::swaps [$inst getName] [list $trial $direction]
        log_line [format "%s %s %.1f to %.1f ps: %s %s to %s" [expr {$min_max eq "max" ? "setup" : "hold"}] \
            $pin [sta::time_sta_ui $before] [sta::time_sta_ui $best_slack] [$inst getName] $master $trial]
    }
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# Sign-off passes at zero. The margins (ps) cover the small difference
# between its sequential views and the flow's.
set setup_margin 2
set hold_margin  1

if {$corner eq "SS"} { mend max $setup_margin 1 }
mend min $hold_margin 0

# Hold between the spine and a lane reads worse in flat timing than on the
# lane's views (R21: 16.4 ps from a lane output, up to 9.8 ps into a lane
# input), so paths that start or end at a lane pin are mended to margins
# of their own, the same as the block's hold repair after global routing.
set lane_output_hold_margin 19
set lane_input_hold_margin  12
if {[info exists lane_master]} {
    set lane_outputs {}
    set lane_inputs {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $lane_master"]] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} { lappend lane_outputs $pin }
        if {$direction eq "input" && ![string match */clk [get_full_name $pin]]} { lappend lane_inputs $pin }
    }
    mend min $lane_output_hold_margin 0 [list -from $lane_outputs]
    mend min $lane_input_hold_margin  0 [list -to $lane_inputs]
}

# Sign-off holds every register and SRAM clock pin to 60 ps at TT. A pin
# near the limit gets its driver's LVT twin, which has the same outline.
proc clock_pin_slews {} {
    set slews {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            set pin [get_pins [$inst getName]/CLK]
        } elseif {[info exists ::sram_master] && $master eq $::sram_master} {
            set pin [get_pins [$inst getName]/clk]
        } else {
            continue
        }
        lappend slews [list [get_property $pin slew_max] $pin]
    }
    return [lsort -real -decreasing -index 0 $slews]
}

if {$corner eq "TT"} {
    set clock_slew_limit 58.0
    foreach entry [clock_pin_slews] {
        lassign $entry slew pin
        if {$slew <= $clock_slew_limit} break
        set driver ""
        foreach load_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] { set driver $load_pin }
        if {$driver eq ""} { error "no driver for [get_full_name $pin]" }
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master [[$inst getMaster] getName]
        if {[flavour $master] ne "R"} {
            log_line [format "clock slew %.1f ps at %s, its driver %s is %s already" $slew [get_full_name $pin] [$inst getName] $master]
            continue
        }
        set trial [twin $master L]
        replace_cell [$inst getName] [get_lib_cells */$trial]
        dict set swaps [$inst getName] [list $trial faster]
        log_line [format "clock slew %.1f ps at %s: %s %s to %s, now %.1f ps" $slew [get_full_name $pin] [$inst getName] $master $trial [get_property $pin slew_max]]
    }
    set worst [lindex [clock_pin_slews] 0]
    log_line [format "worst clock pin slew %.1f ps at %s" [lindex $worst 0] [get_full_name [lindex $worst 1]]]
}

summary after

set stream [open $list w]
dict for {name entry} $swaps { puts $stream [list $name {*}$entry] }
close $stream
log_line "[dict size $swaps] swaps in the list"
