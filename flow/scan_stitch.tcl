# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage $build_dir/4_1_global.odb

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Synthesis drives a constant port from a tie cell, often through a
# buffer. Once the port has left that net, the buffer and tie that drive
# nothing else are removed.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} return
        set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops of this level
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set total [llength $flops]
if {!$total} { error "no unstitched scan flops" }
if {$total > $scan_chains * $chain_limit} {
    error "$total flops need more than $scan_chains chains of $chain_limit"
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Columns of this width are walked up and down in turn.
set column_width [ord::microns_to_dbu 4.0]

# Orders flops column by column, away from the scan ports or, backward,
# towards them, going up one column and down the next. Each flop is
# {inst along across}.
proc snake {flops column_width backward} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$backward} { set keys [lreverse $keys] }
    set order {}
    set upward 1
    foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} { set column [lreverse $column] }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}

# Flops on one clock net, the output of one clock gate or the free clock,
# follow each other in a chain, in the order in which the walk first meets
# them. The tree builder balances each such net as a unit, while the
# branches of different nets differ by up to the lane's skew, so that a
# shift path that changes branch needs delay cells for hold. Walking by
# location alone changed branch at more than half the flops of the lane.
# A level may bound the regrouping to windows of the walk
# (scan_group_flops): in the spine's narrow column one clock net spans the
# whole length of a band, and grouping over a half band put hops of 300 um
# into its chains and overflowed its global route.
proc by_clock_net {order} {
    set window [expr {[info exists ::scan_group_flops] ? $::scan_group_flops : 0}]
    if {$window <= 0} { set window [llength $order] }
    set result {}
    for {set first 0} {$first < [llength $order]} {incr first $window} {
        set groups [dict create]
        foreach flop [lrange $order $first [expr {$first + $window - 1}]] {
            dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
        }
        lappend result {*}[concat {*}[dict values $groups]]
    }
    return $result
}

proc clock_changes {order} {
    set changes 0
    set previous ""
    foreach inst $order {
        set net [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} { incr changes }
        set previous $net
    }
    return $changes
}

# The level is cut into one band of equal flop count a chain, each band
# running away from the edge that holds the scan ports. A chain runs out
# along one half of its band and back along the other, so that it starts
# and ends near its ports. Coordinates are turned so that "along" points
# away from that edge.
set die [$block getDieArea]
lassign [port_point "$scan_in_bus\[$scan_first_chain\]"] port_x port_y
set port_side [lindex [lsort -integer -index 1 [list \
    [list left   [expr {$port_x - [$die xMin]}]] \
    [list right  [expr {[$die xMax] - $port_x}]] \
    [list bottom [expr {$port_y - [$die yMin]}]] \
    [list top    [expr {[$die yMax] - $port_y}]]]] 0 0]
set turned {}
foreach flop $flops {
    lassign $flop inst x y
    switch $port_side {
        left   { lappend turned [list $inst $x $y] }
        right  { lappend turned [list $inst [expr {[$die xMax] - $x}] $y] }
        bottom { lappend turned [list $inst $y $x] }
        top    { lappend turned [list $inst [expr {[$die yMax] - $y}] $x] }
    }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $turned]]
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report "scan ports on the $port_side edge"
puts $report [format "%-6s %-14s %-14s %6s %10s %10s %8s" chain input output flops wire_um longest_um clk_hops]
set longest 0
set total_hops 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$total * $chain / $scan_chains}]
    set last  [expr {$total * ($chain + 1) / $scan_chains - 1}]
    set band  [lrange $flops $first $last]
    set bit   [expr {$scan_first_chain + $chain}]
    set input  "$scan_in_bus\[$bit\]"
    set output "$scan_out_bus\[$bit\]"

    set half [expr {[llength $band] / 2}]
    set order [concat [by_clock_net [snake [lrange $band 0 [expr {$half - 1}]] $column_width 0]] \
                      [by_clock_net [snake [lrange $band $half end] $column_width 1]]]
    set order [lmap flop $order {list [lindex $flop 0] {*}[centre [lindex $flop 0]]}]

    set point [port_point $input]
    set wire 0
    set hop_longest 0
    foreach flop $order {
        set hop [distance $point [lrange $flop 1 2]]
        set wire [expr {$wire + $hop}]
        set hop_longest [expr {max($hop_longest, $hop)}]
        set point [lrange $flop 1 2]
    }
    set order [lmap flop $order {lindex $flop 0}]

    # Stitch, QN to the next SI, since the scan flops have no true output.
    set input_term [$block findBTerm $input]
    set previous [$input_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $input]
        $input_term connect $previous
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net [$flop findITerm QN] [$flop getName]_scan]
    }

    # The output port leaves its constant driver for the end of its chain.
    set output_term [$block findBTerm $output]
    set tied [$output_term getNet]
    $output_term disconnect
    $output_term connect $previous
    remove_dead_drivers $tied

    set count [llength $order]
    set hops [clock_changes $order]
    set total_hops [expr {$total_hops + $hops}]
    set longest [expr {max($longest, $count)}]
    puts $report [format "%-6d %-14s %-14s %6d %10.1f %10.1f %8d" $bit $input $output $count [ord::dbu_to_microns $wire] [ord::dbu_to_microns $hop_longest] $hops]
}

puts $report ""
puts $report "flops $total in $scan_chains chains, longest $longest, plan cap $chain_cap, limit $chain_limit"
puts $report "shift paths that change clock net: $total_hops of [expr {$total - $scan_chains}]"
if {$longest > $chain_cap} {
    puts $report "the longest chain exceeds the plan cap of $chain_cap flops"
}
close $report
puts [exec cat $build_dir/reports/scan_chains.rpt]

save_stage 4_2_scan
report_stage 4_2_scan
