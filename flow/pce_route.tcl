# ============================================================================
# pce_route.tcl
# Block global route, repair and detailed route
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
set_max_transition $macro_pin_slew [current_design]

# The clock tree is estimated on M5 and M6, as in the lane, and may also
# take M7, the only layer that crosses a lane. Held to M5 and M6, the
# clock nets that cross a lane overflowed the global route by 9,043. M8
# and M9 carry only the grid.
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
# The spine column under the notch carries the mesh stop nets, the hold
# buffers of the mesh inputs and the north lanes' fill pins. With a tenth
# of every layer held back, the first global route of R26 left 214
# overflows there. Once the mesh inputs' hold repair kept to the
# constraints' margin (R27), a tenth left none. With a twentieth the
# detailed router of R27 still held 140 markers after 40 iterations and
# that of R28 537 after 27, so a tenth is held back again. Each global route allows
# congestion, so that the few gcells left over go to the detailed router,
# whose markers are counted in the final stage.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.10

# The tree builder gives its root nets a double-spacing rule. Incremental
# routing during repair then took such a net off an edge that it had never
# counted, and stopped at a usage of 65535 (GRT-0228), so the rule is taken
# off before the first route.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "non-default rules taken off $cleared nets"

# ----------------------------------------------------------------------------
# Notch walls
# ----------------------------------------------------------------------------

# The mesh stop pins stand on M4 and M6 up the notch sides and on M5 and M7
# across its floor, 0.2 um deep. In R19 and R21 a net that ran up a side
# on the last M3 track stepped onto M2 there, and the via's M2 landing
# stood 13 nm from the notch, inside the 18 nm spacing. Each wall is
# therefore kept clear for 0.1 um on every layer below its pins, which
# leaves each pin the inner half of its length for a via from below.
set wall_clearance 0.1
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [notch_edges [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] notch_west notch_east notch_floor
set die_top [ord::dbu_to_microns [$die yMax]]
set walls [list \
    [list {M1 M2 M3}    [expr {$notch_west - $wall_clearance}] $notch_floor $notch_west $die_top] \
    [list {M1 M2 M3}    $notch_east $notch_floor [expr {$notch_east + $wall_clearance}] $die_top] \
    [list {M1 M2 M3 M4} [expr {$notch_west - $wall_clearance}] [expr {$notch_floor - $wall_clearance}] \
                        [expr {$notch_east + $wall_clearance}] $notch_floor]]
if {$step eq "global"} {
    set created 0
    foreach wall $walls {
        lassign $wall layers x0 y0 x1 y1
        foreach layer $layers {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
            incr created
        }
    }
    puts "notch walls kept clear by $created obstructions"
}

pin_access
global_route \
    -congestion_iterations 50 \
    -allow_congestion \
    -congestion_report_file $build_dir/reports/5_route_congestion.rpt \
    -verbose

proc corner_report {file} {
    set report [open $file w]
    foreach corner {slow fast} {
        puts $report [format "%-5s setup WNS  %8.1f ps" $corner [sta::worst_slack -corner $corner -max]]
        puts $report [format "%-5s setup TNS  %8.1f ps" $corner [sta::total_negative_slack -corner $corner -max]]
        puts $report [format "%-5s hold WNS   %8.1f ps" $corner [sta::worst_slack -corner $corner -min]]
        puts $report [format "%-5s hold TNS   %8.1f ps" $corner [sta::total_negative_slack -corner $corner -min]]
    }
    puts $report [format "slew violations  %d" [sta::max_slew_violation_count]]
    puts $report [format "cap violations   %d" [sta::max_capacitance_violation_count]]
    close $report
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $file
    puts [exec cat $file]
}

if {$step eq "global"} {

    # ------------------------------------------------------------------------
    # Repair on routed parasitics
    # ------------------------------------------------------------------------

    estimate_parasitics -global_routing
    corner_report $build_dir/reports/5_route_global_before.rpt

    # The repairs run on the parasitics of the first route, and the second
    # route starts afresh. Routed incrementally, the repairs of R27 stopped
    # on an edge usage of 65535 (GRT-0228), and where they went through,
    # 128 gcells under the notch stayed over capacity and the detailed
    # router stalled at about 7,600 markers.
    #
    # Reconvergence pessimism removal stalls repair_timing, so it is off
    # while setup is repaired and the clock paths are left underated. The
    # setup margin stands in for the OCV of the unshared clock paths.
    # Hold inside the block reads 4 to 6 ps worse in flat timing than on
    # the lanes' timing views (R10: -4.8 ps at the block, -13.3 ps flat), so
    # the block keeps that much more hold margin than a partition would.
    set setup_margin 15
    set hold_margin  8
    # The second route takes some long spine nets round the band under the
    # notch. In R28 three nets buffered at placement (fanout 42 to 107)
    # came out up to 41% over the slew limit after extraction, against a
    # few percent on this route. Slew is therefore repaired here with a
    # quarter of margin, and nets of more than 40 loads are split.
    set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
    set_max_fanout 40 [current_design]
    repair_design {*}$wire_limit -slew_margin 25 -cap_margin 10
    sta::set_crpr_enabled 0
    foreach side {-early -late} {
        set_timing_derate $side -clock -cell_delay 1.0
        set_timing_derate $side -clock -net_delay 1.0
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_repair_utilization -verbose

    set_timing_derate -early -clock -cell_delay 0.95
    set_timing_derate -early -clock -net_delay  0.95
    set_timing_derate -late  -clock -cell_delay 1.05
    set_timing_derate -late  -clock -net_delay  1.05
    sta::set_crpr_enabled 1

    # Hold is repaired with the derates back on, in HB1 cells only, as in
    # the second pass after the tree. The flow's list bars them with the
    # weak *xp* cells, so they are offered here alone.
    set_dont_use [get_lib_cells {*/BUF* */HB*}]
    unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_R]

    # Flat timing reads the hops between the spine and a lane worse than
    # the block does on the lane's views. In R21 a hop from a lane output
    # read 16.4 ps worse and a hop into a lane input 8.2 to 9.8 ps worse.
    # While hold is repaired, the clock pins that capture those hops carry
    # that much more hold uncertainty, and the constraints' own value comes
    # back afterwards.
    # The south lanes take their line commands from the lookup unit at the
    # spine's south end, over the shortest hops of the block. In R28 25 of
    # these hops into u_lane2 and u_lane3 repaired to 12 ps here read -1.3
    # to +2.4 ps on the block's extracted views and down to -7.9 ps flat,
    # so those two lanes get 8 ps more.
    set lane_output_uncertainty 19
    set lane_input_uncertainty  {u_lane0 12 u_lane1 12 u_lane2 20 u_lane3 20}
    set lane_cells   [get_cells -filter "ref_name == $lane_master"]
    set lane_outputs [get_pins -of_objects $lane_cells -filter "direction == output"]
    set lane_clocks  [get_pins -of_objects $lane_cells -filter "name == clk"]
    set captures {}
    foreach end [find_timing_paths -path_delay min -from $lane_outputs -group_path_count 100000 -endpoint_path_count 1] {
        if {![regexp {^(.*)/[^/]+$} [get_full_name [$end pin]] -> inst]} continue
        set clock [get_pins -quiet $inst/CLK]
        if {[llength $clock]} { lappend captures [get_full_name $clock] }
    }
    set captures [get_pins [lsort -unique $captures]]
    puts "clock pins capturing lane outputs: [llength $captures], lane clock pins: [llength $lane_clocks]"
    set_clock_uncertainty -hold $lane_output_uncertainty $captures
    dict for {lane uncertainty} $lane_input_uncertainty {
        set_clock_uncertainty -hold $uncertainty [get_pins $lane/clk]
    }
    set port_captures [port_input_captures]
    puts "clock pins capturing mesh and tag inputs: [llength $port_captures]"
    set_clock_uncertainty -hold $port_hold_uncertainty $port_captures

    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization -verbose
    unset_clock_uncertainty -hold $captures
    unset_clock_uncertainty -hold $lane_clocks
    unset_clock_uncertainty -hold $port_captures
    set hold_list [open $build_dir/reports/hold_buffers_route.txt w]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { puts $hold_list [$inst getName] }
    }
    close $hold_list
    unset_dont_use [get_lib_cells */BUF*]
    set_flow_dont_use

    # A second setup pass keeps the derates and leaves only reconvergence
    # pessimism removal off, so it errs on the safe side.
    sta::set_crpr_enabled 0
    repair_timing -setup -repair_tns 100 -max_utilization $max_repair_utilization -verbose
    sta::set_crpr_enabled 1

    puts "notch band [notch_band]: [pad_notch_band] cells padded"
    detailed_placement
    check_placement -verbose
    global_route \
        -congestion_iterations 50 \
        -allow_congestion \
        -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt \
        -verbose
    estimate_parasitics -global_routing

    check_antennas -report_file $build_dir/reports/5_route_antennas_global.rpt
    save_stage 5_1_global_route
    corner_report $build_dir/reports/5_route_global.rpt

    # Detailed routing starts only from a global route that nearly meets
    # timing.
    set worst_setup [sta::worst_slack -corner slow -max]
    set worst_hold  [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
    if {$worst_setup < -30 || $worst_hold < -10} {
        error [format "global route leaves setup at %.1f ps and hold at %.1f ps" $worst_setup $worst_hold]
    }
    exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router stops after 40 iterations. In two builds of R27 the markers
# stood at 13 and 140 after 40 iterations, and the next ones took up to
# 29 minutes each for a few markers. The ECO stage routes the nets at
# the markers that are left.
detailed_route \
    -output_drc $build_dir/reports/5_route_drc.rpt \
    -output_maze $build_dir/reports/5_route_maze.log \
    -save_guide_updates \
    -droute_end_iter 40 \
    -verbose 1

check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}

save_stage 5_route
