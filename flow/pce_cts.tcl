# ============================================================================
# pce_cts.tcl
# Block clock tree, lane trunk and post-tree repair
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Load, slow and fast corners
# ----------------------------------------------------------------------------

# The tree and the repair run in separate sessions, so that the repair can
# be run again from the saved tree. The scan ports are false paths in
# functional mode, so a third session repairs their hold in shift mode,
# and a fourth reports the clock means at all three corners.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]
if {$step eq "shift"} { set ::env(SDC) $project_root/constraints/pce_shift.sdc }

# The lane pins are driven by a trunk of our own up the spine and an H at
# its centre. The spine's registers get a tree of the lane's own build:
# leaves of 16 flops and branches of BUFx4f to BUFx16f under a trunk of
# BUFx12f from a BUFx16f root, with every clock wire on M5 and M6. Built
# from the same cells and wires, the spine and the lanes slow down alike
# from FF to SS, so a balance made at one corner holds at the other.
set clock_route_layers M5-M6
set clock_wire_layers  {M5 M6}
set trunk_master       BUFx16f_ASAP7_75t_L
set trunk_hop          95.0
set delay_master       BUFx4f_ASAP7_75t_L
set delay_ladder       {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_master  BUFx16f_ASAP7_75t_L
set clock_buffer_list  {BUFx12f_ASAP7_75t_L}
set leaf_master        BUFx12f_ASAP7_75t_L
set branch_master      BUFx8_ASAP7_75t_L
set leaf_flops         16
set branch_leaves      5
set gate_leaves        8
set balance_tolerance  4.0
set balance_rounds     16
set hold_margin        8

set corners [expr {$step eq "clocks" ? {slow typical fast} : {slow fast}}]
read_db $build_dir/[dict get {tree 4_place repair 5_1_cts_tree shift 5_cts clocks 5_cts} $step].odb
define_corners {*}$corners
set flavours [kit_flavours [db_cell_names]]
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
    set view [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [concat [kit_libs $flavours $view] $macro_libs($view)] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built [expr {$step ne "tree"}]
read_constraints
set_flow_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
source $platform_dir/setRC.tcl
set_max_transition $macro_pin_slew [current_design]

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and M6,
# as in the lane, whose resistance is near 15 ohm/um.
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
    lassign [lane_latency [dict get {slow SS typical TT fast FF} $corner]] inner_min inner_max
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

# ----------------------------------------------------------------------------
# Scan port hold in shift mode
# ----------------------------------------------------------------------------

# Shift mode adds the scan inputs, whose paths are false in functional mode,
# and the scan enable's paths to every SE pin, which is constant there. The
# scan input misses lie before the first flop of each spine chain, up to
# 26 ps at FF after the functional repair. They are repaired to the
# functional margin, since a wider one here reached 1,600 functional paths.
# Every other path of this mode is a functional path too, which the
# functional repairs own, so it is false for hold in this session only.
if {$step eq "shift"} {

    set other_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_name $port]]} { lappend other_inputs $port }
    }
    set_false_path -hold -from [all_registers]
    set_false_path -hold -from $other_inputs
    estimate_parasitics -placement
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_hold_in_two_passes $hold_margin

    # A delay cell on the enable tree drives a whole group of SE pins, and
    # one HB1 took 24 of them to 790 ps of slew, so slew is repaired after.
    repair_design -slew_margin 20 -cap_margin 10 -max_utilization $max_repair_utilization
    set hold_list [open $build_dir/reports/hold_buffers_cts_shift.txt w]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { puts $hold_list [$inst getName] }
    }
    close $hold_list
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    save_stage 5_cts
    estimate_parasitics -placement
    foreach corner {slow fast} {
        puts [format "shift %-5s hold WNS %8.1f ps" $corner [sta::worst_slack -corner $corner -min]]
    }
    exit
}

# ----------------------------------------------------------------------------
# Clock means at SS, TT and FF
# ----------------------------------------------------------------------------

# Each lane's register mean is its clock pin's arrival plus the midpoint of
# its model's clock tree paths at that corner.
if {$step eq "clocks"} {
    estimate_parasitics -placement
    set lanes [lsort [lmap lane [get_macros $lane_master] {$lane getName}]]
    set file $build_dir/reports/5_cts_clock_means.rpt
    set report [open $file w]
    puts $report "Mean register clock arrival after the tree, placement parasitics (ps)"
    puts $report ""
    puts $report [format "%-7s %8s %s %14s" Corner Spine [join [lmap lane $lanes {format %8s $lane}] " "] "Spine - lanes"]
    foreach corner $corners {
        lassign [::clock_arrival::measure clk] name pins means
        set spine [expr {[dict get $means $corner] * 1e12}]
        lassign [lane_latency [dict get {slow SS typical TT fast FF} $corner]] inner_min inner_max
        set lane_means [lmap lane $lanes {
            expr {([pin_arrival $lane/clk $corner] + ($inner_min + $inner_max) / 2) * 1e12}
        }]
        set lane_average [expr {[tcl::mathop::+ {*}$lane_means] / [llength $lane_means]}]
        puts $report [format "%-7s %8.1f %s %+14.1f" [dict get {slow SS typical TT fast FF} $corner] $spine \
            [join [lmap value $lane_means {format %8.1f $value}] " "] [expr {$spine - $lane_average}]]
    }
    close $report
    puts [exec cat $file]
    exit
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
    # Spine leaves and branches
    # ------------------------------------------------------------------------

    # As in the lane, every flop is two stages below the trunk: a branch (a
    # clock gate, or a buffer for the free flops) and a leaf buffer.
    proc centre {iterm} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc clock_loads {net} {
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend points [list $iterm {*}[centre $iterm]]
        }
        return $points
    }

    # Halves {iterm x y} points across their longer side until no group is
    # larger than limit.
    proc split_groups {points limit} {
        if {[llength $points] <= $limit} { return [list $points] }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
        set half [expr {([llength $sorted] + 1) / 2}]
        return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                       [split_groups [lrange $sorted $half end] $limit]]
    }

    # Drives each group of the loads from a new buffer at its centre, which
    # itself loads net. Returns the new buffers' inputs as points.
    proc add_buffers {net points limit master prefix {type CLOCK}} {
        set block [ord::get_db_block]
        set inputs {}
        foreach group [split_groups $points $limit] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            set name ${prefix}_[incr ::clock_buffer_count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set output [odb::dbNet_create $block ${name}_[expr {$type eq "CLOCK" ? "clk" : "net"}]]
            $output setSigType $type
            foreach point $group { [lindex $point 0] connect $output }
            [$buffer findITerm Y] connect $output
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend inputs [list [$buffer findITerm A] $x $y]
        }
        return $inputs
    }

    set clock_buffer_count 0
    set clock_gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
    }

    # A gate with more leaves than a branch can drive gets a middle stage,
    # and its clock pin is moved one trunk level up after the trunk is built.
    set deep_gates {}
    foreach gate $clock_gates {
        set gated [[$gate findITerm GCLK] getNet]
        set leaf_inputs [add_buffers $gated [clock_loads $gated] $leaf_flops $leaf_master clkleaf]
        if {[llength $leaf_inputs] > $gate_leaves} {
            add_buffers $gated $leaf_inputs $branch_leaves $leaf_master clkmid
            lappend deep_gates $gate
        }
    }

    # Each gate moves to the centre of what it drives.
    foreach gate $clock_gates {
        set points [clock_loads [[$gate findITerm GCLK] getNet]]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points]))}]
        $gate setLocation $x $y
    }

    set free_flops {}
    foreach point [clock_loads $clock_net] {
        if {![string match ICG* [[[[lindex $point 0] getInst] getMaster] getName]]} { lappend free_flops $point }
    }
    set free_leaves [add_buffers $clock_net $free_flops $leaf_flops $leaf_master clkleaf]
    add_buffers $clock_net $free_leaves $branch_leaves $branch_master clkbranch
    puts "spine: clock gates [llength $clock_gates], free flops [llength $free_flops], leaf and branch buffers $clock_buffer_count"

    # ------------------------------------------------------------------------
    # Scan enable tree
    # ------------------------------------------------------------------------

    # Placement's repair buffers the enable only where the functional mode's
    # case analysis is lifted, and it strung 31 BUFx24 up the spine, one
    # behind the other (R17: 3.3 ns to a lane's clock gate in flat shift
    # timing). The string is taken out here and the enable's 6,400 or so
    # pins get a tree of clustered buffers, down to one root buffer on the
    # port buffer.
    proc scan_enable_loads {net buffers_name} {
        upvar $buffers_name buffers
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                set loads [concat $loads [scan_enable_loads [[$inst findITerm Y] getNet] buffers]]
            } else {
                lappend loads $iterm
            }
        }
        return $loads
    }

    set port_buffers {}
    foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend port_buffers [$iterm getInst] }
    }
    if {[llength $port_buffers] != 1 || ![string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
        error "scan_en drives [llength $port_buffers] cells, not one port buffer"
    }
    set scan_root [[[lindex $port_buffers 0] findITerm Y] getNet]
    set scan_string {}
    set scan_loads [scan_enable_loads $scan_root scan_string]
    foreach buffer $scan_string {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    foreach iterm $scan_loads { $iterm connect $scan_root }

    set scan_points [lmap iterm $scan_loads { list $iterm {*}[centre $iterm] }]
    set scan_points [add_buffers $scan_root $scan_points 24 BUFx4f_ASAP7_75t_R scan_enable SIGNAL]
    set scan_points [add_buffers $scan_root $scan_points 6 BUFx12f_ASAP7_75t_R scan_enable SIGNAL]
    while {[llength $scan_points] > 1} {
        set scan_points [add_buffers $scan_root $scan_points 6 BUFx16f_ASAP7_75t_R scan_enable SIGNAL]
    }
    puts "scan enable: [llength $scan_string] buffers removed, [llength $scan_loads] loads under a tree of clustered buffers"

    # The functional mode holds the enable constant, so no later repair
    # looks at its nets. Their slew is repaired here with the case lifted
    # (R20: eight top buffers on the port buffer read 1.13 ns of slew).
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement

    # ------------------------------------------------------------------------
    # Spine trunk
    # ------------------------------------------------------------------------

    # Only the net from the port is built, so the tree builder keeps the
    # branches and leaves above.
    clock_tree_synthesis \
        -clk_nets clk \
        -root_buf $clock_root_master \
        -buf_list $clock_buffer_list \
        -sink_clustering_enable \
        -dont_use_dummy_load \
        -repair_clock_nets

    foreach gate $deep_gates {
        set trunk_net [[$gate findITerm CLK] getNet]
        foreach iterm [$trunk_net getITerms] {
            if {[$iterm isOutputSignal]} { set trunk_buffer [$iterm getInst] }
        }
        [$gate findITerm CLK] connect [[$trunk_buffer findITerm A] getNet]
        puts "[$gate getName] moved up to [[[$gate findITerm CLK] getNet] getName]"
    }

    set spine_roots {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { lappend spine_roots $iterm }
    }
    if {[llength $spine_roots] != 1} { error "the clock port drives [llength $spine_roots] cells after the tree, not one root" }
    set spine_root [lindex $spine_roots 0]
    puts "spine tree root [[$spine_root getInst] getName]"

    # Port budgets count from the mean register arrival, which exists only now.
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement

    # ------------------------------------------------------------------------
    # Spine stage sizing
    # ------------------------------------------------------------------------

    proc slow_arrival {pin_name} {
        sta::find_timing_cmd 0
        set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
        return [dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow]
    }

    # Moves inst along ladder by about one step for each size_step of
    # lateness, up when late is positive. A cell below the ladder, such as a
    # gate from synthesis, counts as one step under its foot.
    proc step_size {inst ladder late} {
        set index [lsearch $ladder [[$inst getMaster] getName]]
        set steps [expr {max(-2, min(3, round($late / $::size_step)))}]
        set next [expr {max(0, min([llength $ladder] - 1, $index + $steps))}]
        if {$next != $index} { $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]] }
    }

    # The ladders are the lane's, so that both trees hold the same cells.
    set gate_ladder   {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
    set buffer_ladder {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set pad_master    BUFx2_ASAP7_75t_L
    set pad_threshold 10e-12
    set branch_delay  55e-12
    set size_step     12e-12

    set branches $clock_gates
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbranch_* [$inst getName]]} { lappend branches $inst }
        if {[string match clkleaf_* [$inst getName]]} { lappend leaves $inst }
    }

    # Branches to a common delay, up to the latest input they reach. Every
    # branch is timed before any is resized, because each change retimes
    # the whole tree.
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set changes {}
        foreach branch $branches {
            set gate [string match ICG* [[$branch getMaster] getName]]
            set input  [$branch getName]/[expr {$gate ? "CLK" : "A"}]
            set output [[$branch findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
            set reached [lmap point [clock_loads $output] {
                slow_arrival [[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]
            }]
            lappend changes [list $branch [expr {$gate ? $gate_ladder : $buffer_ladder}] \
                [expr {[tcl::mathfunc::max {*}$reached] - [slow_arrival $input] - $branch_delay}]]
        }
        set worst [tcl::mathfunc::max {*}[lmap change $changes {expr {abs([lindex $change 2])}}]]
        puts [format "branch round %d: worst %.1f ps from %.0f ps" $round [expr {$worst * 1e12}] [expr {$branch_delay * 1e12}]]
        foreach change $changes { step_size {*}$change }
    }

    # A leaf that is early at the foot of its ladder gets a small buffer in
    # front of its input, since a smaller leaf would break the slew limit at
    # its flops.
    proc pad_leaf {leaf master} {
        set block [ord::get_db_block]
        set name clkpad_[incr ::clock_buffer_count]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        set input [$leaf findITerm A]
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm Y] connect $net
        $input connect $net
        lassign [$leaf getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
    }

    # Leaves to the median flop arrival
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach leaf $leaves {
            set sinks [lmap point [clock_loads [[$leaf findITerm Y] getNet]] {lindex $point 0}]
            set times [lmap sink $sinks {slow_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName]}]
            lappend arrivals [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        set means  [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
        set target [lindex $means [expr {[llength $means] / 2}]]
        set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 2}]]
        set latest   [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 3}]]
        puts [format "leaf round %d: flops from %.1f to %.1f ps, median leaf %.1f ps" $round [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$target * 1e12}]]
        set padded 0
        foreach entry $arrivals {
            set leaf [lindex $entry 0]
            set late [expr {[lindex $entry 1] - $target}]
            if {$late < -$pad_threshold && [[$leaf getMaster] getName] eq [lindex $buffer_ladder 0]} {
                pad_leaf $leaf $pad_master
                incr padded
            } else {
                step_size $leaf $buffer_ladder $late
            }
        }
        puts "leaf round $round: $padded leaves padded"
    }
    detailed_placement

    # ------------------------------------------------------------------------
    # Lane trunk
    # ------------------------------------------------------------------------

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
    # south buffer, each centred between its two pins. Each side has a
    # buffer half way, because the north's single 95 um hop was routed
    # 20 ps slower than the south's at SS (R17), and half the length takes
    # most of the wire's delay, and of its spread, away.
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
        set middle [add_clock_buffer clock_${side}_middle $trunk_master $trunk_end $centre_x [expr {($centre_y + $side_y) / 2}]]
        set branch [add_clock_buffer clock_$side $trunk_master $middle $centre_x $side_y]
        foreach pin $group { $pin connect $branch }
        puts "clock_$side drives [join [lmap pin $group {[$pin getInst] getName}] { and }]"
    }
    puts [format "lane trunk: %d buffers from the port to (%.2f, %.2f) um" [expr {$hops + 1}] \
        [ord::dbu_to_microns [expr {round($centre_x)}]] [ord::dbu_to_microns [expr {round($centre_y)}]]]
    detailed_placement

    # ------------------------------------------------------------------------
    # Balance
    # ------------------------------------------------------------------------

    # A spine that is early gets a buffer ahead of its root, a spine that is
    # late gets one at the foot of the lane trunk. Both sit at the port. The
    # loop stops once the gap changes sign, and the last buffer is then sized
    # to the smallest gap. The gap is the mean of the slow and the fast
    # corner's, which the trees of one build keep close together.
    proc balance_gap {} {
        estimate_parasitics -placement
        set gaps {}
        foreach corner {slow fast} {
            set figures [clock_figures $corner]
            lappend gaps [expr {([dict get $figures lane_mean] - [dict get $figures spine_mean]) * 1e12}]
        }
        puts [format "lane register mean minus spine mean: %+.1f ps at SS, %+.1f ps at FF" {*}$gaps]
        return [expr {([lindex $gaps 0] + [lindex $gaps 1]) / 2}]
    }

    set delay_count 0
    set last_gap {}
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set gap [balance_gap]
        puts [format "balance round %d: spine mean %+.1f ps from the lane register mean" $round [expr {-$gap}]]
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

    # Moving sinks between the tree builder's nets can leave a tree buffer
    # without a load (R17: clkbuf_4_10__f_clk and clkbuf_4_11__f_clk). It
    # serves no function and has no parasitics in flat timing, so it goes
    # with its net, and so does a driver that this leaves without a load.
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
                puts "tree buffer without a load removed: [$inst getName]"
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                break
            }
        }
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

# The hold buffers are the instances that the repair adds. Their names go
# to a list, from which the cell shares are counted.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set port_captures [port_input_captures]
puts "clock pins capturing mesh and tag inputs: [llength $port_captures]"
set_clock_uncertainty -hold $port_hold_uncertainty $port_captures
repair_hold_in_two_passes $hold_margin
unset_clock_uncertainty -hold $port_captures
set hold_list [open $build_dir/reports/hold_buffers_cts.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { puts $hold_list [$inst getName] }
}
close $hold_list

puts "notch band [notch_band]: [pad_notch_band] cells padded"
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
