# ============================================================================
# route.tcl
# Lane global route, repair, antennas and detailed route
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Load, slow and fast corners
# ----------------------------------------------------------------------------

# Global routing with its repairs and detailed routing run in separate
# sessions, so that detailed routing can be started again from the saved
# global route.
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

read_db $build_dir/[expr {$step eq "global" ? "5_cts" : "5_1_global_route"}].odb
define_corners slow fast
set flavours [kit_flavours [db_cell_names]]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $flavours SS] $macro_libs(SS)] { read_liberty -corner slow $lib }
foreach lib [concat [kit_libs $flavours FF] $macro_libs(FF)] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_constraints
set_flow_dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M5 M6}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/5_route_congestion.rpt \
    -verbose

if {$step eq "global"} {

    # ------------------------------------------------------------------------
    # Repair on routed parasitics
    # ------------------------------------------------------------------------

    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min

    # Reconvergence pessimism removal stalls repair_timing, as after the tree,
    # so it is off while the repairs run and the clock paths are left underated.
    # The margins stand in for the OCV of the unshared clock paths, which cost
    # 26 ps of setup and 14 ps of hold after the tree.
    # The HB1 delay cell is offered for hold, as after the tree, before the
    # first repair of the session, which fixes the resizer's list of buffers.
    unset_dont_use {HB1xp67_ASAP7_75t_*}
    global_route -start_incremental

    # Slew grows from global to detailed route, mostly on clock gate enables,
    # so design repair keeps a margin (R09: 8 pins over 320 ps at sign-off).
    repair_design -slew_margin 20
    sta::set_crpr_enabled 0
    foreach side {-early -late} {
        set_timing_derate $side -clock -cell_delay 1.0
        set_timing_derate $side -clock -net_delay 1.0
    }

    # The delay cells of every hold repair are held through the setup
    # passes. In R14 those passes resized 111 of them into LVT buffers
    # (BUFx3), mostly on the spine-facing inputs, and hold there fell to
    # -20.3 ps at FF after routing.
    proc hold_cells {files} {
        set cells {}
        foreach file $files {
            set stream [open $::build_dir/reports/$file]
            foreach name [split [string trim [read $stream]] \n] {
                set inst [[ord::get_db_block] findInst $name]
                if {$inst ne "NULL"} { lappend cells $inst }
            }
            close $stream
        }
        return $cells
    }
    proc hold_cells_fixed {cells fixed} {
        foreach inst $cells { $inst setDoNotTouch $fixed }
    }

    set held [hold_cells {hold_buffers_cts.txt hold_buffers_cts_shift.txt}]
    hold_cells_fixed $held 1
    repair_timing -setup -setup_margin 25 -repair_tns 100 -max_utilization $max_repair_utilization -verbose
    hold_cells_fixed $held 0

    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }

    # Every endpoint is first repaired to the margin of the tree's repair.
    # The functional data pins then get 16 ps, which also covers what
    # detailed routing took from hold after global routing: 5 to 8 ps at FF
    # in R09, and all of R11's routed misses were on data pins. A shift hop
    # whose two flops hang below the same clock gate (or both on the free
    # clock) stays at the first margin, since at 16 ps nearly every hop took
    # a delay cell (R11: 6,212 of 8,197 hold buffers). A hop between two
    # gates' branches gets 16 ps like a data pin, because it carries the OCV
    # of both divergent clock paths, which this session does not derate
    # (R12: 43 such hops missed by up to 4.3 ps at FF). The exclusion lives
    # in this session only.
    repair_timing -hold -hold_margin 8 -setup_margin 25 -max_utilization $max_repair_utilization -verbose

    proc clock_source {inst} {
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                return [list $net $driver]
            }
            set net [[$driver findITerm A] getNet]
        }
        return NULL
    }
    proc net_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        return ""
    }

    set same_branch [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set si_net [[$inst findITerm SI] getNet]
        if {$si_net eq "NULL"} continue
        set launch [net_driver $si_net]
        if {$launch eq "" || ![string match SDF* [[$launch getMaster] getName]]} continue
        if {[clock_source $launch] eq [clock_source $inst]} {
            dict set same_branch [string map {\\ ""} [$inst getName]] 1
        }
    }

    # Names are compared without the escapes that the timer adds.
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    set exempt {}
    foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"] {
        set name [string map {\\ ""} [get_full_name $pin]]
        if {[dict exists $same_branch [string range $name 0 end-3]]} { lappend exempt $pin }
    }
    puts "shift hops on one clock branch: [llength $exempt] of [dict size $same_branch] found in the database"
    if {[llength $exempt] != [dict size $same_branch]} {
        error "shift hops on one clock branch were not all found by the timer"
    }
    set_false_path -hold -to $exempt
    repair_timing -hold -hold_margin 16 -setup_margin 25 -max_utilization $max_repair_utilization -verbose
    set_flow_dont_use

    # The hold buffers are counted from this list, whatever their names.
    set list [open $build_dir/reports/hold_buffers_route.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { puts $list [$inst getName] }
    }
    close $list

    set_timing_derate -early -clock -cell_delay 0.95
    set_timing_derate -early -clock -net_delay  0.95
    set_timing_derate -late  -clock -cell_delay 1.05
    set_timing_derate -late  -clock -net_delay  1.05
    sta::set_crpr_enabled 1
    detailed_placement

    # In R16 the incremental route of the repaired nets gave up on congestion
    # (GRT-0232) after a first route with no overflow, so every net is then
    # routed again from the start.
    if {[catch {global_route -end_incremental \
            -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt} message]} {
        puts "incremental global route failed: $message"
        global_route \
            -congestion_iterations 50 \
            -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt \
            -verbose
    }
    estimate_parasitics -global_routing

    # Hold of the paths from the lane's input ports, with the clock derates
    # back. An input is timed against the mean clock arrival of a reference
    # register, whose clock path shares only the clock port with that of
    # the capturing register, so the OCV of both whole paths falls on its
    # hold, which the passes above leave to their margins. In the first
    # build on the 30 ps hold budget, u_stage.capture_data[233] held 16.7 ps
    # at SS in the second pass, took no delay cell, and read -20.1 ps here.
    # Every path from a register or an SRAM is false for hold in this pass
    # alone, so only the paths from the ports are repaired, to the margin
    # that detailed routing takes.
    set launchers [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
    set_false_path -hold -from $launchers
    set port_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set port_before [$inst getName] 1 }
    sta::set_crpr_enabled 0
    repair_timing -hold -hold_margin 8 -setup_margin 25 -max_utilization $max_repair_utilization -verbose
    sta::set_crpr_enabled 1
    unset_path_exceptions -hold -from $launchers
    set list [open $build_dir/reports/hold_buffers_route.txt a]
    set port_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $port_before [$inst getName]]} { puts $list [$inst getName]; incr port_cells }
    }
    close $list
    puts "hold cells on input port paths: $port_cells"
    detailed_placement

    # With the derates back, the slow corner was 63 ps short. A second setup
    # pass keeps them and leaves only reconvergence pessimism removal off,
    # so it errs on the safe side. Its nets are routed again by the next
    # step, because an incremental route of them overflowed (GRT-0116).
    # Detailed routing took up to 44 ps from this estimate in R12 (0.0 ps
    # here, -44.0 ps at sign-off), 15 to 30 ps on the tracker's match and
    # miss paths, so the pass keeps a margin of 30 ps.
    set held [hold_cells {hold_buffers_cts.txt hold_buffers_cts_shift.txt hold_buffers_route.txt}]
    hold_cells_fixed $held 1
    sta::set_crpr_enabled 0
    repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization $max_repair_utilization -verbose
    sta::set_crpr_enabled 1
    hold_cells_fixed $held 0
    detailed_placement

    set report [open $build_dir/reports/5_route_global.rpt w]
    foreach corner {slow fast} {
        puts $report [format "%-5s setup WNS  %8.1f ps" $corner [sta::worst_slack -corner $corner -max]]
        puts $report [format "%-5s setup TNS  %8.1f ps" $corner [sta::total_negative_slack -corner $corner -max]]
        puts $report [format "%-5s hold WNS   %8.1f ps" $corner [sta::worst_slack -corner $corner -min]]
        puts $report [format "%-5s hold TNS   %8.1f ps" $corner [sta::total_negative_slack -corner $corner -min]]
    }
    close $report
    puts [exec cat $build_dir/reports/5_route_global.rpt]

    # ------------------------------------------------------------------------
    # Antennas
    # ------------------------------------------------------------------------

    # The technology LEF has no antenna rules and the kit no diode cell, so this
    # check can only confirm that nothing is found.
    check_antennas -report_file $build_dir/reports/5_route_antennas_global.rpt

    save_stage 5_1_global_route
    exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $build_dir/reports/5_route_drc.rpt \
    -output_maze $build_dir/reports/5_route_maze.log \
    -save_guide_updates \
    -verbose 1

check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}

save_stage 5_route
