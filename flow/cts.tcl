# ============================================================================
# cts.tcl
# Lane clock tree, SRAM clock leaves and post-tree repair
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Load, slow and fast corners
# ----------------------------------------------------------------------------

# The tree and the repair run in separate sessions, so that the repair can
# be run again from the saved tree.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]

# ----------------------------------------------------------------------------
# Clock-pin slew at TT
# ----------------------------------------------------------------------------

# Sign-off holds every register and SRAM clock pin to 60 ps at TT, so the
# stage ends with that check on the repaired tree, with TT views alone.
if {$step eq "check"} {
    read_db $build_dir/5_cts.odb
    read_views [kit_flavours [db_cell_names]] TT 0
    set ::clock_tree_built 1
    read_constraints
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement

    set slew_limit 60.0
    set slews {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            set pin [get_pins [$inst getName]/CLK]
        } elseif {$master eq $sram_master} {
            set pin [get_pins [$inst getName]/clk]
        } else {
            continue
        }
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    if {![llength $slews]} { error "no register or SRAM clock pin found" }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over [llength [lmap entry $slews {expr {[lindex $entry 0] > $slew_limit ? 1 : [continue]}}]]
    set report [open $build_dir/reports/5_cts_clock_slew.rpt w]
    puts $report [format "clock pins %d, worst TT slew %.1f ps at %s, %d over %.0f ps" \
        [llength $slews] {*}[lindex $slews 0] $over $slew_limit]
    foreach entry [lrange $slews 0 19] { puts $report [format "%8.1f ps  %s" {*}$entry] }
    close $report
    puts [exec cat $build_dir/reports/5_cts_clock_slew.rpt]
    if {$over} { error "$over clock pins over $slew_limit ps at TT" }
    exit
}

read_db $build_dir/[expr {$step eq "tree" ? "4_place" : "5_1_cts_tree"}].odb
define_corners slow fast
set flavours [kit_flavours [db_cell_names]]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $flavours SS] $macro_libs(SS)] { read_liberty -corner slow $lib }
foreach lib [concat [kit_libs $flavours FF] $macro_libs(FF)] { read_liberty -corner fast $lib }
set ::clock_tree_built [expr {$step ne "tree"}]
read_constraints
set_flow_dont_use
source $platform_dir/setRC.tcl

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and M6,
# whose resistance is near 15 ohm/um.
set_wire_rc -clock -layers {M5 M6}

set block [ord::get_db_block]

if {$step eq "tree"} {

    # ------------------------------------------------------------------------
    # SRAM clock pins off the tree
    # ------------------------------------------------------------------------

    # The tree builder would put both SRAMs on a macro tree of their own, clocked
    # well before the registers. They get their own leaves after the tree.
    set sram_clock_pins {}
    foreach sram [get_macros $sram_master] {
        set pin [$sram findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }

    # ------------------------------------------------------------------------
    # Leaves and branches
    # ------------------------------------------------------------------------

    # Every flop is two stages below the trunk: a branch (a clock gate, or a
    # buffer for the free flops) and a leaf buffer. The stock tree put two or
    # three buffers under each gate and delayed the free flops to match, so that
    # gate enables lost 190 ps against their launching flops.

    proc centre {iterm} {
        set box [[$iterm getInst] getBBox]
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
    proc add_buffers {net points limit master prefix} {
        set block [ord::get_db_block]
        set inputs {}
        foreach group [split_groups $points $limit] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            set name ${prefix}_[incr ::clock_buffer_count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set output [odb::dbNet_create $block ${name}_clk]
            $output setSigType CLOCK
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
    set leaf_master        BUFx12f_ASAP7_75t_L
    set branch_master      BUFx8_ASAP7_75t_L
    set leaf_flops         16
    set branch_leaves      5
    set gate_leaves        8

    set clock_net [[$block findBTerm clk] getNet]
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

    # Each gate moves to the centre of what it drives, which shortens the
    # gated wire at the cost of a longer enable wire.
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
    puts "clock gates [llength $clock_gates], free flops [llength $free_flops], leaf and branch buffers $clock_buffer_count"
    detailed_placement

    # ------------------------------------------------------------------------
    # Trunk
    # ------------------------------------------------------------------------

    # Only the net from the port is built, so the tree builder keeps the
    # branches and leaves above.
    clock_tree_synthesis \
        -clk_nets clk \
        -root_buf BUFx16f_ASAP7_75t_L \
        -buf_list BUFx12f_ASAP7_75t_L \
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

    # Port budgets count from the mean register arrival, which exists only now.
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement

    # ------------------------------------------------------------------------
    # Stage sizing
    # ------------------------------------------------------------------------

    proc slow_arrival {pin_name} {
        sta::find_timing_cmd 0
        set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $found clk slow]} { error "clk reaches $pin_name with no rising arrival at SS" }
        return [dict get $found clk slow]
    }

    # Moves inst along ladder by about one step for each size_step of lateness,
    # up when late is positive. A cell below the ladder, such as a gate from
    # synthesis, counts as one step under its foot.
    proc step_size {inst ladder late} {
        set index [lsearch $ladder [[$inst getMaster] getName]]
        set steps [expr {max(-2, min(3, round($late / $::size_step)))}]
        set next [expr {max(0, min([llength $ladder] - 1, $index + $steps))}]
        if {$next != $index} { $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]] }
    }

    # The buffer ladder starts at the smallest buffer that holds a full leaf
    # of 16 flops to 60 ps at TT. Smaller branch buffers came out 45 ps late
    # with their leaves, so branches keep to the same ladder. A gate drives
    # only leaf inputs and may go down to ICGx1.
    set gate_ladder   {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
    set buffer_ladder {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set branch_ladder $buffer_ladder
    set pad_master    BUFx2_ASAP7_75t_L
    set pad_threshold 10e-12
    set branch_delay  55e-12
    set size_step     12e-12

    set branches $clock_gates
    foreach inst [$block getInsts] {
        if {[string match clkbranch_* [$inst getName]]} { lappend branches $inst }
    }
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkleaf_* [$inst getName]]} { lappend leaves $inst }
    }

    # Branches to a common delay, up to the latest input they reach. Every
    # branch is timed before any is resized, because each change retimes the
    # whole tree.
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
            lappend changes [list $branch [expr {$gate ? $gate_ladder : $branch_ladder}] \
                [expr {[tcl::mathfunc::max {*}$reached] - [slow_arrival $input] - $branch_delay}]]
        }
        set worst [tcl::mathfunc::max {*}[lmap change $changes {expr {abs([lindex $change 2])}}]]
        puts [format "branch round %d: worst %.1f ps from %.0f ps" $round [expr {$worst * 1e12}] [expr {$branch_delay * 1e12}]]
        foreach change $changes { step_size {*}$change }
    }

    # A leaf that is early at the foot of its ladder gets a small buffer in
    # front of its input, which delays it by about 15 ps, since a smaller
    # leaf would break the slew limit at its flops.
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

    # Leaves to the median flop arrival, which takes up what the branches left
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

    # ------------------------------------------------------------------------
    # SRAM leaves
    # ------------------------------------------------------------------------

    proc distance {a b} {
        lassign [centre $a] ax ay
        lassign [centre $b] bx by
        return [expr {abs($ax - $bx) + abs($ay - $by)}]
    }

    # Each SRAM hangs from the free branch nearest to it through a leaf of its
    # own, which is then sized until the pin lands on the register mean.
    set index 0
    set sram_leaves {}
    foreach pin $sram_clock_pins {
        set nearest {}
        foreach inst [$block getInsts] {
            if {![string match clkbranch_* [$inst getName]]} continue
            set far [distance [$inst findITerm Y] $pin]
            if {$nearest eq "" || $far < [lindex $nearest 0]} { set nearest [list $far $inst] }
        }
        set branch [lindex $nearest 1]
        set box [$pin getBBox]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkleaf_sram$index]
        set leaf_net [odb::dbNet_create $block clk_sram$index]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect [[$branch findITerm Y] getNet]
        [$leaf findITerm Y] connect $leaf_net
        $pin connect $leaf_net
        $leaf setLocation [expr {[$box xMin] - [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]}] [$box yMin]
        $leaf setPlacementStatus PLACED
        lappend sram_leaves [list $pin $leaf]
        incr index
    }

    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure clk] name register_pins register_means
        set changes {}
        foreach entry $sram_leaves {
            lassign $entry pin leaf
            set late [expr {[slow_arrival [[$pin getInst] getName]/clk] - [dict get $register_means slow]}]
            puts [format "SRAM round %d: %s as %s, %+.1f ps from the register mean" $round \
                [[$pin getInst] getName] [[$leaf getMaster] getName] [expr {$late * 1e12}]]
            lappend changes [list $leaf $buffer_ladder $late]
        }
        foreach change $changes { step_size {*}$change }
    }

    detailed_placement
    estimate_parasitics -placement

    lassign [::clock_arrival::measure clk] name register_pins register_means
    foreach pin $sram_clock_pins {
        set name [[$pin getInst] getName]/clk
        puts [format "%s at %+.1f ps from the register mean at SS" $name [expr {([slow_arrival $name] - [dict get $register_means slow]) * 1e12}]]
    }

    save_stage 5_1_cts_tree
    exit
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# With reconvergence pessimism removal on, repair_timing recomputed every
# required time at each move and made no progress in ten minutes. It is off
# while the repairs run, and the clock paths are left underated instead, so
# that the shared part of a tree gives no pessimism. The OCV of the unshared
# part is covered by the setup margins. On the spine ports, whose clock
# paths have no common part, it came to 24 ps.
#
# The HB1 delay cell gives more hold delay for its area than BUFx2, but the
# flow's list bars it with the weak *xp* cells. The larger HB cells are kept
# out, because one of them on a spine input breaks its setup at SS. The
# resizer fixes its list of buffers at the first repair of a session, so the
# cell is offered before it.
unset_dont_use {HB1xp67_ASAP7_75t_*}
estimate_parasitics -placement
sta::set_crpr_enabled 0
foreach side {-early -late} {
    set_timing_derate $side -clock -cell_delay 1.0
    set_timing_derate $side -clock -net_delay 1.0
}
# The tree stage moves each clock gate to the centre of its flops, which
# lengthens its enable net, so slew is repaired again here.
repair_design -slew_margin 20 -cap_margin 10 -max_utilization $max_repair_utilization
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization $max_repair_utilization -verbose

# Hold is repaired over both corners, with a small margin for the routed
# parasitics and for the top level.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 8 -setup_margin 25 -max_utilization $max_repair_utilization -verbose
set_flow_dont_use

# The hold buffers are counted from this list, whatever their names.
set list [open $build_dir/reports/hold_buffers_cts.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { puts $list [$inst getName] }
}
close $list

set_timing_derate -early -clock -cell_delay 0.95
set_timing_derate -early -clock -net_delay  0.95
set_timing_derate -late  -clock -cell_delay 1.05
set_timing_derate -late  -clock -net_delay  1.05
sta::set_crpr_enabled 1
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
close $report
report_clock_skew -setup >> $build_dir/reports/5_cts.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/reports/5_cts.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/reports/5_cts.rpt
puts [exec cat $build_dir/reports/5_cts.rpt]
