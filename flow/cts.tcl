# ============================================================================
# cts.tcl
# Lane clock tree, SRAM clock leaves and post-tree repair
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Load, slow and fast corners
# ----------------------------------------------------------------------------

# The tree and the repair run in separate sessions, so that the repair can
# be run again from the saved tree. A third session repairs hold in shift
# mode, where the scan enable reaches every flop's SE pin.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]
if {$step eq "shift"} { set ::env(SDC) $project_root/constraints/pce_lane_shift.sdc }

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

read_db $build_dir/[dict get {tree 4_place repair 5_1_cts_tree shift 5_cts} $step].odb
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
    # The input registers get leaves and branches of their own, so that they
    # can be set ahead of the mean (see port_lead below).
    set port_registers [dict create]
    foreach path [boundary_paths] {
        lassign $path name side cells
        if {[[$block findBTerm $name] getIoType] ne "INPUT"} continue
        foreach inst $cells {
            if {[boundary_register $inst]} { dict set port_registers [$inst getName] $side }
        }
    }
    set port_flops {}
    set free_flops {}
    foreach point [clock_loads $clock_net] {
        set inst [[lindex $point 0] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        if {[dict exists $port_registers [$inst getName]]} {
            lappend port_flops $point
        } else {
            lappend free_flops $point
        }
    }
    set port_leaves [add_buffers $clock_net $port_flops $leaf_flops $leaf_master clkleaf]
    add_buffers $clock_net $port_leaves $branch_leaves $branch_master clkbranch
    set free_leaves [add_buffers $clock_net $free_flops $leaf_flops $leaf_master clkleaf]
    add_buffers $clock_net $free_leaves $branch_leaves $branch_master clkbranch
    puts "clock gates [llength $clock_gates], ungated input registers [llength $port_flops], other free flops [llength $free_flops], leaf and branch buffers $clock_buffer_count"
    detailed_placement

    # ------------------------------------------------------------------------
    # Trunk
    # ------------------------------------------------------------------------

    # Only the net from the port is built, so the tree builder keeps the
    # branches and leaves above.
    # With the stock clusters of up to 20 sinks, one trunk buffer of R15 drove
    # 14 branches over 52 um (83 fF, 104 ps slew at SS), and its far branch
    # lost 29 ps in the wire at every corner. Small clusters keep each trunk
    # net short, so that the trunk scales between corners as its cells do.
    clock_tree_synthesis \
        -clk_nets clk \
        -root_buf BUFx16f_ASAP7_75t_L \
        -buf_list BUFx12f_ASAP7_75t_L \
        -sink_clustering_enable \
        -sink_clustering_size 6 \
        -sink_clustering_max_diameter 20 \
        -dont_use_dummy_load \
        -repair_clock_nets

    # A deep gate of input registers, the quadrant's capture registers, goes
    # up two levels. At one level its registers sat on the median in R16,
    # and 1,338 delay cells on the quadrant inputs overflowed the global
    # route at the west edge. From two levels up its leaves can be padded
    # back to port_lead ahead of the median.
    proc flops_below {net} {
        set names {}
        foreach point [clock_loads $net] {
            set inst [[lindex $point 0] getInst]
            set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
            if {[$inst findITerm $pin] eq "NULL"} {
                lappend names [$inst getName]
            } else {
                lappend names {*}[flops_below [[$inst findITerm $pin] getNet]]
            }
        }
        return $names
    }
    foreach gate $deep_gates {
        set flops [flops_below [[$gate findITerm GCLK] getNet]]
        set inputs 0
        foreach name $flops { incr inputs [dict exists $port_registers $name] }
        set levels [expr {$inputs * 2 >= [llength $flops] ? 2 : 1}]
        for {set move 0} {$move < $levels} {incr move} {
            foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set trunk_buffer [$iterm getInst] }
            }
            [$gate findITerm CLK] connect [[$trunk_buffer findITerm A] getNet]
        }
        puts "[$gate getName] moved up $levels to [[[$gate findITerm CLK] getNet] getName]"
    }

    # ------------------------------------------------------------------------
    # Trunk taps split
    # ------------------------------------------------------------------------

    # The tree builder's last level took up to 15 branches on one buffer in
    # the tracker, where the entries' large line gates sit close together
    # (116 ps slew at SS against 20 to 30 ps elsewhere). Each trunk net with
    # more than trunk_sinks loads is split across its longer side into
    # buffers driven from the same input, so that every branch stays at the
    # same depth. Deeper nets go first, since a split adds a load above.
    set trunk_sinks  4
    set trunk_master BUFx12f_ASAP7_75t_L
    proc trunk_depth {inst} {
        set depth 0
        while 1 {
            set driver {}
            foreach iterm [[[$inst findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { return $depth }
            set inst $driver
            incr depth
        }
    }
    set trunk {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]]} { lappend trunk [list [trunk_depth $inst] $inst] }
    }
    # The root stays whole, because a second root would load the clock port.
    foreach entry [lsort -integer -decreasing -index 0 $trunk] {
        lassign $entry depth tap
        if {$depth == 0} continue
        set groups [split_groups [clock_loads [[$tap findITerm Y] getNet]] $trunk_sinks]
        if {[llength $groups] < 2} continue
        foreach group [lrange $groups 1 end] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            set name clkbuf_split_[incr ::clock_buffer_count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] $name]
            set net [odb::dbNet_create $block ${name}_clk]
            $net setSigType CLOCK
            foreach point $group { [lindex $point 0] connect $net }
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect [[$tap findITerm A] getNet]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        puts "[$tap getName] split into [llength $groups] buffers"
    }
    detailed_placement

    # Port budgets count from the mean register arrival, which exists only now.
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement

    # ------------------------------------------------------------------------
    # Stage sizing
    # ------------------------------------------------------------------------

    proc corner_arrival {pin_name corner} {
        sta::find_timing_cmd 0
        set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $found clk $corner]} { error "clk reaches $pin_name with no rising arrival at $corner" }
        return [dict get $found clk $corner]
    }

    proc slow_arrival {pin_name} {
        return [corner_arrival $pin_name slow]
    }

    # Mean arrival over pins at SS and at FF, then the earliest and the
    # latest at SS
    proc mean_arrivals {pin_names} {
        set slow {}
        set fast {}
        foreach pin_name $pin_names {
            sta::find_timing_cmd 0
            set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
            if {![dict exists $found clk fast]} { error "clk reaches $pin_name with no rising arrival" }
            lappend slow [dict get $found clk slow]
            lappend fast [dict get $found clk fast]
        }
        return [list [mean $slow] [mean $fast] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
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
    set tap_ladder    {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set pad_master    BUFx2_ASAP7_75t_L
    set pad_threshold 10e-12
    set size_step     12e-12

    # The input registers are set ahead of the mean, because their hold
    # budget is only the earliest launch outside against the mean (30 ps
    # from the spine, none from the quadrant), while their setup has 150 ps
    # or more to spare. In R15 the spine-facing ones spread from 25 ps
    # before to 17 ps after the mean at SS.
    set port_lead     15e-12

    set branches $clock_gates
    foreach inst [$block getInsts] {
        if {[string match clkbranch_* [$inst getName]]} { lappend branches $inst }
    }
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkleaf_* [$inst getName]]} { lappend leaves $inst }
    }

    # The trunk's last level is sized too, since a gate at the top of its
    # ladder cannot take up a late trunk buffer.
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set last 1
        foreach point [clock_loads [[$inst findITerm Y] getNet]] {
            if {[string match clkbuf_* [[[lindex $point 0] getInst] getName]]} { set last 0 }
        }
        if {$last} { lappend taps $inst }
    }

    proc median {values} {
        set sorted [lsort -real $values]
        return [lindex $sorted [expr {[llength $sorted] / 2}]]
    }

    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }

    # Leaf inputs below a net, through gates, middle stages and pads
    proc leaf_inputs {net} {
        set pins {}
        foreach point [clock_loads $net] {
            set inst [[lindex $point 0] getInst]
            set name [$inst getName]
            if {[string match clkleaf_* $name]} {
                lappend pins $name/A
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                lappend pins {*}[leaf_inputs [[$inst findITerm GCLK] getNet]]
            } elseif {[regexp {^clk(mid|pad|branch|buf)_} $name]} {
                lappend pins {*}[leaf_inputs [[$inst findITerm Y] getNet]]
            }
        }
        return $pins
    }

    # A leaf is a stage of the input registers when most of
    # its flops are such registers, and a branch when most of its leaves are.
    proc port_share {names} {
        set count 0
        foreach name $names { incr count [dict exists $::port_registers $name] }
        return [expr {$count * 2 >= [llength $names]}]
    }
    set port_stages [dict create]
    foreach leaf $leaves {
        set flops [lmap point [clock_loads [[$leaf findITerm Y] getNet]] {[[lindex $point 0] getInst] getName}]
        if {[port_share $flops]} { dict set port_stages [$leaf getName] 1 }
    }
    foreach branch $branches {
        set output [[$branch findITerm [expr {[string match ICG* [[$branch getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        set reached [lmap pin [leaf_inputs $output] {lindex [split $pin /] 0}]
        set count 0
        foreach name $reached { incr count [dict exists $port_stages $name] }
        if {$count * 2 >= [llength $reached]} { dict set port_stages [$branch getName] 1 }
    }
    puts "stages of the input registers: [dict size $port_stages]"

    # A buffer or gate that is early at the foot of its ladder gets a small
    # buffer in front of its clock input, which delays it by about 15 ps,
    # since a smaller leaf would break the slew limit at its flops.
    proc pad_input {inst master} {
        set block [ord::get_db_block]
        set name clkpad_[incr ::clock_buffer_count]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm Y] connect $net
        $input connect $net
        lassign [$inst getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
    }

    # Lateness at SS of each stage against the median of its kind. The
    # stages of the input registers are also held at FF, where
    # they came out 15 ps later against the median than at SS, and are set
    # port_lead ahead at the later of the two corners. Their FF lateness is
    # scaled to SS by the ratio of the medians.
    proc stage_lateness {arrivals} {
        set slow_target [median [lmap entry $arrivals {lindex $entry 1}]]
        set fast_target [median [lmap entry $arrivals {lindex $entry 2}]]
        set late {}
        foreach entry $arrivals {
            lassign $entry stage slow fast
            set lateness [expr {$slow - $slow_target}]
            if {[dict exists $::port_stages [$stage getName]]} {
                set lateness [expr {max($lateness, ($fast - $fast_target) * $slow_target / $fast_target) + $::port_lead}]
            }
            lappend late [list $stage $lateness]
        }
        return [list $slow_target $late]
    }

    proc size_or_pad {stage ladder late} {
        if {$late < -$::pad_threshold && [[$stage getMaster] getName] eq [lindex $ladder 0] && $ladder ne $::tap_ladder} {
            pad_input $stage $::pad_master
            return 1
        }
        step_size $stage $ladder $late
        return 0
    }

    # Branches are set to the median arrival at the leaf inputs that they
    # reach, and leaves to the median flop arrival. The two are sized in
    # turn, because a leaf that is resized changes its branch's load. Every
    # stage is timed before any is resized, since each change retimes the
    # whole tree.
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set arrivals {}
        foreach tap $taps {
            lappend arrivals [list $tap {*}[lrange [mean_arrivals [leaf_inputs [[$tap findITerm Y] getNet]]] 0 1]]
        }
        lassign [stage_lateness $arrivals] target late
        set times [lmap entry $arrivals {lindex $entry 1}]
        puts [format "tap pass %d: leaf inputs from %.1f to %.1f ps, median tap %.1f ps" $pass \
            [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {$target * 1e12}]]
        foreach entry $late { step_size {*}[linsert $entry 1 $tap_ladder] }

        for {set round 0} {$round < 2} {incr round} {
            estimate_parasitics -placement
            set arrivals {}
            foreach branch $branches {
                set gate [string match ICG* [[$branch getMaster] getName]]
                set output [[$branch findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
                lappend arrivals [list $branch {*}[lrange [mean_arrivals [leaf_inputs $output]] 0 1]]
            }
            lassign [stage_lateness $arrivals] target late
            set times [lmap entry $arrivals {lindex $entry 1}]
            puts [format "branch pass %d round %d: leaf inputs from %.1f to %.1f ps, median branch %.1f ps" $pass $round \
                [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {$target * 1e12}]]
            set padded 0
            foreach entry $late {
                lassign $entry branch lateness
                set ladder [expr {[string match ICG* [[$branch getMaster] getName]] ? $gate_ladder : $branch_ladder}]
                incr padded [size_or_pad $branch $ladder $lateness]
            }
            puts "branch pass $pass round $round: $padded branches padded"
        }

        for {set round 0} {$round < 3} {incr round} {
            estimate_parasitics -placement
            set arrivals {}
            set earliest 1.0
            set latest   0.0
            foreach leaf $leaves {
                set sinks [lmap point [clock_loads [[$leaf findITerm Y] getNet]] {lindex $point 0}]
                set pins  [lmap sink $sinks {string cat [[$sink getInst] getName]/[[$sink getMTerm] getName]}]
                lassign [mean_arrivals $pins] slow fast first last
                lappend arrivals [list $leaf $slow $fast]
                set earliest [expr {min($earliest, $first)}]
                set latest   [expr {max($latest, $last)}]
            }
            lassign [stage_lateness $arrivals] target late
            puts [format "leaf pass %d round %d: flops from %.1f to %.1f ps, median leaf %.1f ps" $pass $round \
                [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$target * 1e12}]]
            set padded 0
            foreach entry $late { incr padded [size_or_pad {*}[linsert $entry 1 $buffer_ladder]] }
            puts "leaf pass $pass round $round: $padded leaves padded"
        }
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

    foreach corner {slow fast} {
        foreach {side label} {right spine-facing left quadrant} {
            set offsets {}
            dict for {name where} $port_registers {
                if {$where eq $side} {
                    lappend offsets [expr {([corner_arrival $name/CLK $corner] - [dict get $register_means $corner]) * 1e12}]
                }
            }
            puts [format "%s input registers at %s: from %+.1f to %+.1f ps, mean %+.1f ps from the register mean" $label $corner \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets]]
        }
    }

    save_stage 5_1_cts_tree
    exit
}

# ----------------------------------------------------------------------------
# Scan enable hold in shift mode
# ----------------------------------------------------------------------------

# The functional repair sees the SE pins as constant. Here the enable is
# timed from the lane's pin, whose minimum delay is 0 ps, and its misses are
# repaired with the flow's buffers, not HB1, which would drive a whole group
# of SE pins on one weak output. Slew is repaired after it for the same
# reason. No later stage repairs shift mode, so the margin is 12 ps.
if {$step eq "shift"} {
    estimate_parasitics -placement
    sta::set_crpr_enabled 0
    foreach side {-early -late} {
        set_timing_derate $side -clock -cell_delay 1.0
        set_timing_derate $side -clock -net_delay 1.0
    }

    # Every other path of this mode is a functional path too, which the
    # functional repairs of the later stages own, so only the enable's
    # paths are repaired here.
    set other_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne "scan_en"} { lappend other_inputs $port }
    }
    set_false_path -hold -from [all_registers]
    set_false_path -hold -from $other_inputs
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    foreach corner {slow fast} {
        puts [format "shift %-5s enable hold WNS before %8.1f ps, %d endpoints" $corner \
            [sta::worst_slack -corner $corner -min] [sta::endpoint_violation_count min]]
    }
    repair_timing -hold -hold_margin 12 -max_utilization $max_repair_utilization -verbose
    repair_design -slew_margin 20 -cap_margin 10 -max_utilization $max_repair_utilization

    set list [open $build_dir/reports/hold_buffers_cts_shift.txt w]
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
    estimate_parasitics -placement
    foreach corner {slow fast} {
        puts [format "shift %-5s enable hold WNS after  %8.1f ps" $corner [sta::worst_slack -corner $corner -min]]
    }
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
