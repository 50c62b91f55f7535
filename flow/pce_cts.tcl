# ============================================================================
# pce_cts.tcl
# Block clock tree, lane trunk and post-tree repair
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Load, slow and fast corners
# ----------------------------------------------------------------------------

# The tree and the repair run in separate sessions, so that the repair can
# be run again from the saved tree.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]

# The lane pins are driven by a trunk of our own up the spine and an H at
# its centre. The spine's registers get the stock tree, delayed at its root
# until their mean lands on the lanes' mean register arrival.
set clock_route_layers M5-M7
set clock_wire_layers  {M5 M6 M7}
set trunk_master       BUFx16f_ASAP7_75t_L
set trunk_hop          95.0
set delay_master       BUFx4f_ASAP7_75t_L
set delay_ladder       {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_master  BUFx16f_ASAP7_75t_L
set clock_buffer_list  {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_tolerance  6.0
set balance_rounds     16
set hold_margin        5

# The lane trunk slows less from FF to SS than the spine tree, so means
# that meet at SS are 17 ps apart at FF, the lanes late. Balanced at SS,
# that put 1,820 quadrant inputs in need of hold buffers. The means are
# therefore balanced at FF, which leaves the spine about 17 ps late at SS,
# inside the skew limits and the setup margin of the lane paths.
set balance_corner     fast

read_db $build_dir/[expr {$step eq "tree" ? "4_place" : "5_1_cts_tree"}].odb
define_corners slow fast
set flavours [kit_flavours [db_cell_names]]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $flavours SS] $macro_libs(SS)] { read_liberty -corner slow $lib }
foreach lib [concat [kit_libs $flavours FF] $macro_libs(FF)] { read_liberty -corner fast $lib }
set ::clock_tree_built [expr {$step ne "tree"}]
read_constraints
set_flow_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
source $platform_dir/setRC.tcl
set_max_transition $macro_pin_slew [current_design]

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 to M7,
# at 12 to 19 ohm/um.
set_wire_rc -clock -layers $clock_wire_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Earliest and latest lane register latency behind its clock pin, in
# seconds. The model's clock tree paths carry the SDC's 5% derates, which
# are taken out, so that the figures are midway between early and late as
# for the spine's registers.
proc lane_latency {corner} {
    set text [exec cat [lindex $::macro_libs($corner) 0]]
    set times {}
    foreach kind {min max} derate {0.95 1.05} {
        if {![regexp "${kind}_clock_tree_path;\[^\"\]*\"(\[0-9.\]+)\"" $text -> value]} {
            error "no ${kind}_clock_tree_path in [lindex $::macro_libs($corner) 0]"
        }
        lappend times [expr {$value / $derate * 1e-12}]
    }
    return $times
}

proc pin_arrival {pin_name corner} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]
}

# Spine registers and lane pins at one corner: spine earliest, mean and
# latest, lane pin mean, and the lane register earliest, mean and latest.
proc clock_figures {corner} {
    sta::find_timing_cmd 0
    lassign [::clock_arrival::measure clk] name pins means
    set spine {}
    dict for {pin corners} $pins { lappend spine [dict get $corners $corner] }
    set lane_pins [lmap lane [get_macros $::lane_master] { pin_arrival [$lane getName]/clk $corner }]
    lassign [lane_latency [dict get {slow SS fast FF} $corner]] inner_min inner_max
    set pin_mean [expr {[tcl::mathop::+ {*}$lane_pins] / [llength $lane_pins]}]
    return [dict create \
        spine_min  [tcl::mathfunc::min {*}$spine] \
        spine_mean [dict get $means $corner] \
        spine_max  [tcl::mathfunc::max {*}$spine] \
        pin_min    [tcl::mathfunc::min {*}$lane_pins] \
        pin_max    [tcl::mathfunc::max {*}$lane_pins] \
        pin_mean   $pin_mean \
        lane_min   [expr {[tcl::mathfunc::min {*}$lane_pins] + $inner_min}] \
        lane_mean  [expr {$pin_mean + ($inner_min + $inner_max) / 2}] \
        lane_max   [expr {[tcl::mathfunc::max {*}$lane_pins] + $inner_max}]]
}

proc clock_summary {corner} {
    set figures [clock_figures $corner]
    set ps [dict map {key value} $figures { expr {$value * 1e12} }]
    dict with ps {
        set lines [list \
            [format "%-5s spine registers  %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" $corner $spine_min $spine_max $spine_mean [expr {$spine_max - $spine_min}]] \
            [format "%-5s lane clock pins  %6.1f to %6.1f ps" $corner $pin_min $pin_max] \
            [format "%-5s lane registers   %6.1f to %6.1f ps, mean %6.1f ps" $corner $lane_min $lane_max $lane_mean] \
            [format "%-5s insertion        %6.1f ps, block skew %5.1f ps, spine mean %+5.1f ps from the lanes'" $corner \
                [expr {max($spine_max, $lane_max)}] [expr {max($spine_max, $lane_max) - min($spine_min, $lane_min)}] [expr {$spine_mean - $lane_mean}]]]
    }
    return [join $lines "\n"]
}

# Hold buffers take 9% of the spine's cell area with one kind of cell. The
# repair picks a single cell, so it runs twice: HB4 (34 ps at FF) first,
# only where more than 15 ps is missing (port inputs), then HB1 (12 ps) for
# the rest, most of them scan links a few ps short. The HB cells are barred
# by the flow's list with the weak *xp* cells, and are offered only here.
proc repair_hold_in_two_passes {margin} {
    foreach {cell pass_margin} [list HB4xp67_ASAP7_75t_R -15 HB1xp67_ASAP7_75t_R $margin] {
        set_dont_use [get_lib_cells {*/BUF* */HB*}]
        unset_dont_use [get_lib_cells */$cell]
        repair_timing -hold -hold_margin $pass_margin -max_utilization $::max_repair_utilization -verbose
        unset_dont_use [get_lib_cells */BUF*]
    }
    set_flow_dont_use
}

if {$step eq "tree"} {

    # ------------------------------------------------------------------------
    # Tie cells
    # ------------------------------------------------------------------------

    # One tie cell drove the 29 port buffers of the constant mesh outputs
    # from 150 um away, at 420 ps of slew. Each load gets its own tie.
    set tie_masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^TIE(HI|LO)} $master] && $master ni $tie_masters} { lappend tie_masters $master }
    }
    foreach master $tie_masters {
        set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
        repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$master/$port] 0]
    }

    # ------------------------------------------------------------------------
    # Lane clock pins off the clock net
    # ------------------------------------------------------------------------

    # The tree builder would hang the lanes on a macro tree of its own. They
    # get the trunk below instead.
    set clock_net [[$block findBTerm clk] getNet]
    set lane_pins {}
    foreach lane [get_macros $lane_master] {
        set pin [$lane findITerm clk]
        if {[$pin getNet] ne $clock_net} { error "[$lane getName]/clk is not on the clock port's net" }
        lappend lane_pins $pin
        $pin disconnect
    }

    # ------------------------------------------------------------------------
    # Spine tree
    # ------------------------------------------------------------------------

    clock_tree_synthesis \
        -root_buf $clock_root_master \
        -buf_list $clock_buffer_list \
        -sink_clustering_enable \
        -dont_use_dummy_load \
        -repair_clock_nets

    set spine_roots {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { lappend spine_roots $iterm }
    }
    if {[llength $spine_roots] != 1} { error "the clock port drives [llength $spine_roots] cells after the tree, not one root" }
    set spine_root [lindex $spine_roots 0]
    puts "spine tree root [[$spine_root getInst] getName]"

    # ------------------------------------------------------------------------
    # Lane trunk
    # ------------------------------------------------------------------------

    proc centre {iterm} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Places a new buffer at x y (dbu) on input_net and returns its output net.
    proc add_clock_buffer {name master input_net x y} {
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block ${name}_clk]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        return $output
    }

    # The four pins lie about a common centre. The trunk runs straight from
    # the port to it in equal hops, and its last buffer drives a north and a
    # south buffer, each centred between its two pins.
    set pins_x [lmap pin $lane_pins {lindex [centre $pin] 0}]
    set pins_y [lmap pin $lane_pins {lindex [centre $pin] 1}]
    set centre_x [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
    set centre_y [expr {[tcl::mathop::+ {*}$pins_y] / double([llength $pins_y])}]
    set box [[$block findBTerm clk] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set port_y [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]

    set length [expr {hypot($centre_x - $port_x, $centre_y - $port_y)}]
    set hops [expr {max(1, int(ceil($length / [ord::microns_to_dbu $trunk_hop])))}]
    set net $clock_net
    for {set index 0} {$index <= $hops} {incr index} {
        set x [expr {$port_x + ($centre_x - $port_x) * $index / $hops}]
        set y [expr {$port_y + ($centre_y - $port_y) * $index / $hops}]
        set net [add_clock_buffer clock_trunk_$index $trunk_master $net $x $y]
    }
    set trunk_end $net

    foreach side {north south} {
        set group {}
        foreach pin $lane_pins {
            set above [expr {[lindex [centre $pin] 1] > $centre_y}]
            if {$above == ($side eq "north")} { lappend group $pin }
        }
        set side_y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex [centre $pin] 1}]] / double([llength $group])}]
        set branch [add_clock_buffer clock_$side $trunk_master $trunk_end $centre_x $side_y]
        foreach pin $group { $pin connect $branch }
        puts "clock_$side drives [join [lmap pin $group {[$pin getInst] getName}] { and }]"
    }
    puts [format "lane trunk: %d buffers from the port to (%.2f, %.2f) um" [expr {$hops + 1}] \
        [ord::dbu_to_microns [expr {round($centre_x)}]] [ord::dbu_to_microns [expr {round($centre_y)}]]]
    detailed_placement

    # ------------------------------------------------------------------------
    # Balance
    # ------------------------------------------------------------------------

    # Port budgets count from the mean register arrival, which exists only now.
    set ::clock_tree_built 1
    read_constraints

    # A spine that is early gets a buffer ahead of its root, a spine that is
    # late gets one at the foot of the lane trunk. Both sit at the port. The
    # loop stops once the gap changes sign, and the last buffer is then sized
    # to the smallest gap.
    proc balance_gap {} {
        estimate_parasitics -placement
        set figures [clock_figures $::balance_corner]
        return [expr {([dict get $figures lane_mean] - [dict get $figures spine_mean]) * 1e12}]
    }

    set delay_count 0
    set last_gap {}
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set gap [balance_gap]
        puts [format "balance round %d: spine mean %+.1f ps from the lane register mean at %s" $round [expr {-$gap}] $balance_corner]
        if {abs($gap) <= $balance_tolerance} break
        if {$last_gap ne "" && $gap * $last_gap < 0} break
        set last_gap $gap
        if {$gap > 0} {
            set target $spine_root
        } else {
            set target [[$block findInst clock_trunk_0] findITerm A]
        }
        lassign [centre $target] x y
        set input [$target getNet]
        $target disconnect
        set output [add_clock_buffer clock_delay_[incr delay_count] $delay_master $input $x [expr {$y + [ord::microns_to_dbu 1.0]}]]
        $target connect $output
        if {$gap > 0} { set spine_root [[$block findInst clock_delay_$delay_count] findITerm A] }
        detailed_placement
    }

    if {abs($gap) > $balance_tolerance && $delay_count} {
        set last [$block findInst clock_delay_$delay_count]
        set best [list [expr {abs($gap)}] [[$last getMaster] getName]]
        foreach master $delay_ladder {
            $last swapMaster [$db findMaster $master]
            set trial [balance_gap]
            puts [format "clock_delay_%d as %s: spine mean %+.1f ps from the lane register mean" $delay_count $master [expr {-$trial}]]
            if {abs($trial) < [lindex $best 0]} { set best [list [expr {abs($trial)}] $master] }
        }
        $last swapMaster [$db findMaster [lindex $best 1]]
    }

    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    puts [clock_summary slow]
    puts [clock_summary fast]

    save_stage 5_1_cts_tree
    exit
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# With reconvergence pessimism removal on, repair_timing recomputes every
# required time at each move. It is off while the repairs run and the clock
# paths are left underated, as in the lane's flow, and the hold margin
# stands in for the OCV of the unshared clock paths.
estimate_parasitics -placement
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
repair_design {*}$wire_limit
sta::set_crpr_enabled 0
foreach side {-early -late} {
    set_timing_derate $side -clock -cell_delay 1.0
    set_timing_derate $side -clock -net_delay 1.0
}
repair_timing -setup -repair_tns 100 -max_utilization $max_repair_utilization -verbose

# Hold is repaired with the derates and pessimism removal back on. Port
# inputs count from a reference register, which shares no clock path with
# the capturing one, so an underated clock hid 23 ps of OCV at FF and left
# 5,650 endpoints short.
set_timing_derate -early -clock -cell_delay 0.95
set_timing_derate -early -clock -net_delay  0.95
set_timing_derate -late  -clock -cell_delay 1.05
set_timing_derate -late  -clock -net_delay  1.05
sta::set_crpr_enabled 1
repair_hold_in_two_passes $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_cts 0
set report [open $build_dir/reports/5_cts.rpt a]
foreach corner {slow fast} {
    puts $report [format "%-5s setup WNS  %8.1f ps" $corner [sta::worst_slack -corner $corner -max]]
    puts $report [format "%-5s setup TNS  %8.1f ps" $corner [sta::total_negative_slack -corner $corner -max]]
    puts $report [format "%-5s hold WNS   %8.1f ps" $corner [sta::worst_slack -corner $corner -min]]
    puts $report [format "%-5s hold TNS   %8.1f ps" $corner [sta::total_negative_slack -corner $corner -min]]
}
puts $report [format "slew violations  %d" [sta::max_slew_violation_count]]
puts $report [format "cap violations   %d" [sta::max_capacitance_violation_count]]
puts $report [clock_summary slow]
puts $report [clock_summary fast]
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/reports/5_cts.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/reports/5_cts.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build_dir/reports/5_cts.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $build_dir/reports/5_cts.rpt
puts [exec cat $build_dir/reports/5_cts.rpt]
