# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed level
# ============================================================================

# PLACED names the database and SETTINGS the flow settings to hold to the
# targets. Any FAIL, or any error, ends with exit status 1.

if {[catch {source [file dirname [info script]]/../flow/common.tcl} message]} {
    puts "FAIL  settings       $message"
    exit 1
}
read_db $::env(PLACED)

set block  [ord::get_db_block]
set die    [$block getDieArea]
set failed 0

proc verdict {name ok detail} {
    puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { set ::failed 1 }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

# Each pin target names its edge and, as fractions of that edge, the span
# the pins must keep within.
set targets(pce_lane) {
    max_route_layer  M6
    supply_layer     M6
    utilization      52.0
    max_tolerance    6.0
    aspect           2.0
    macro_master     fakeram7_64x256
    macro_orient     R0
    macro_halo       2.0
    edge_offset      16.0
    pin_layers       {M4 M6}
    pins {
        quad_*   left  0.0 1.0
        fill_*   right 0.5 1.0
        miss_*   right 0.5 1.0
        line_*   right 0.0 0.5
        dst_*    right 0.0 0.5
        clk      right 0.49 0.51
        *        right 0.0 1.0
    }
}
set targets(pce) {
    max_route_layer  M7
    supply_layer     M9
    max_channel      12.0
    lane_orients     {u_lane0 R0 u_lane2 R0 u_lane1 MY u_lane3 MY}
    pins {
        quad0_*  left   0.5 1.0
        quad2_*  left   0.0 0.5
        quad1_*  right  0.5 1.0
        quad3_*  right  0.0 0.5
        mesh_*   notch  0.0 1.0
        *        bottom 0.0 1.0
    }
}
if {![info exists targets($level)]} {
    puts "FAIL  level            no targets for $level"
    exit 1
}
set target $targets($level)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

verdict route_layer [expr {$max_route_layer eq [dict get $target max_route_layer]}] \
    "signals route up to $max_route_layer (target [dict get $target max_route_layer])"
verdict supply_layer [expr {$supply_pin_layer eq [dict get $target supply_layer]}] \
    "supply pins on $supply_pin_layer (target [dict get $target supply_layer])"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set width  [um [$die dx]]
set height [um [$die dy]]
set top_layer [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]

# The notch of the block counts as one edge, its three sides in turn.
proc pin_edge {box} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set tolerance 0.2
    if {$x < $tolerance} { return [list left $y] }
    if {$x > $::width - $tolerance} { return [list right $y] }
    if {$y < $tolerance} { return [list bottom $x] }
    if {$y > $::height - $tolerance} { return [list top $x] }
    return [list notch $x]
}

proc band_of {name bands} {
    foreach {pattern side from to} $bands {
        if {[string match $pattern $name]} { return [list $side $from $to] }
    }
    return {}
}

set misplaced {}
set off_band {}
set bad_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [pin_edge $box] edge position
    set layer [[$box getTechLayer] getName]

    lassign [band_of $name [dict get $target pins]] side from to
    set length [expr {$side in {left right} ? $height : $width}]
    if {$edge ne $side} {
        lappend misplaced "$name on $edge, target $side"
    } elseif {$side ne "notch" && ($position < $from * $length - 1.0 || $position > $to * $length + 1.0)} {
        lappend misplaced [format "%s at %.1f um of %s, target %.0f%% to %.0f%%" $name $position $side [expr {100 * $from}] [expr {100 * $to}]]
    }

    set band [band_of $name $pin_bands]
    if {![llength $band]} {
        lappend off_band "$name has no band in the settings"
    } elseif {[lindex $band 0] ne $side} {
        lappend off_band "$name set on [lindex $band 0], target $side"
    } elseif {[lindex $band 0] ne "notch"} {
        lassign $band band_side band_from band_to
        if {$position < $band_from * $length - 1.0 || $position > $band_to * $length + 1.0} {
            lappend off_band [format "%s at %.1f um, outside its band" $name $position]
        }
    }

    if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend bad_layer "$name on $layer"
    } elseif {[dict exists $target pin_layers] && $edge in {left right} && $layer ni [dict get $target pin_layers]} {
        lappend bad_layer "$name on $layer, target [dict get $target pin_layers]"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins, such as [lrange $misplaced 0 2]" : "every pin on its target edge and span"}]
verdict pin_settings [expr {![llength $off_band]}] \
    [expr {[llength $off_band] ? "[llength $off_band] pins, such as [lrange $off_band 0 2]" : "every pin in a band of the settings that keeps to the targets"}]
verdict pin_layers [expr {![llength $bad_layer]}] \
    [expr {[llength $bad_layer] ? "[llength $bad_layer] pins, such as [lrange $bad_layer 0 2]" : "every pin on an allowed layer"}]

# ----------------------------------------------------------------------------
# Lane outline, utilization and SRAMs
# ----------------------------------------------------------------------------

if {$level eq "pce_lane"} {
    set aspect [expr {$height / $width}]
    verdict aspect [expr {abs($aspect - [dict get $target aspect]) < 0.1}] [format "%.2f (target %.1f)" $aspect [dict get $target aspect]]

    set goal [dict get $target utilization]
    lassign [utilization] percent
    verdict utilization_set [expr {$target_utilization == $goal && $utilization_tolerance <= [dict get $target max_tolerance]}] \
        [format "settings %.1f%% less up to %.1f (target %.1f%%, room at most %.1f)" $target_utilization $utilization_tolerance $goal [dict get $target max_tolerance]]
    # The target holds for the routed lane, so the placed lane must lie under
    # it by no more than the room that the tree, hold buffers and repair take.
    verdict utilization [expr {$percent <= $goal && $percent >= $goal - $utilization_tolerance}] \
        [format "%.2f%% placed (target %.1f%% routed, placed within %.1f under it)" $percent $goal $utilization_tolerance]

    set srams [get_macros [dict get $target macro_master]]
    verdict sram_count [expr {[llength $srams] == 2}] "[llength $srams] [dict get $target macro_master]"

    set orient_goal [dict get $target macro_orient]
    verdict orient_set [expr {$sram_orientation eq $orient_goal}] "settings $sram_orientation (target $orient_goal)"
    set turned {}
    foreach sram $srams {
        if {[$sram getOrient] ne $orient_goal} { lappend turned "[$sram getName] [$sram getOrient]" }
    }
    verdict orient [expr {![llength $turned]}] [expr {[llength $turned] ? $turned : "both SRAMs $orient_goal, pins facing the west strip"}]

    set halo_goal [dict get $target macro_halo]
    verdict halo_set [expr {$sram_halo >= $halo_goal}] "settings $sram_halo um (target at least $halo_goal)"
    set crowded {}
    set offset_faults {}
    set halo [ord::microns_to_dbu $halo_goal]
    foreach sram $srams {
        set box [$sram getBBox]
        set xl [expr {[$box xMin] - $halo}]
        set yl [expr {[$box yMin] - $halo}]
        set xh [expr {[$box xMax] + $halo}]
        set yh [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < $xh && $xl < [$r xMax] && [$r yMin] < $yh && $yl < [$r yMax]} {
                lappend crowded "[$row getName] enters the halo of [$sram getName]"
            }
        }
        set offset [um [$box xMin]]
        if {abs($offset - [dict get $target edge_offset]) > 0.1} {
            lappend offset_faults [format "%s at %.3f um from the west edge" [$sram getName] $offset]
        }
    }
    verdict halo [expr {![llength $crowded]}] [expr {[llength $crowded] ? "[llength $crowded] rows, such as [lindex $crowded 0]" : "no row within $halo_goal um of an SRAM"}]
    verdict sram_offset [expr {![llength $offset_faults]}] \
        [expr {[llength $offset_faults] ? $offset_faults : "SRAMs [dict get $target edge_offset] um from the outward edge"}]

    set low  [um [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]]]
    set high [um [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] yMax}]]]
    set middle [expr {($low + $high) / 2}]
    verdict sram_stack [expr {abs($middle - $height / 2) < 1.0}] [format "stack centre at %.2f um, lane centre %.2f um" $middle [expr {$height / 2}]]
}

# ----------------------------------------------------------------------------
# Block lanes and channels
# ----------------------------------------------------------------------------

if {$level eq "pce"} {
    set wrong {}
    set lanes {}
    foreach {name orient} [dict get $target lane_orients] {
        set lane [$block findInst $name]
        if {$lane eq "NULL"} { lappend wrong "$name missing"; continue }
        lappend lanes $lane
        if {[$lane getOrient] ne $orient} { lappend wrong "$name [$lane getOrient], target $orient" }
    }
    verdict lane_orient [expr {![llength $wrong]}] [expr {[llength $wrong] ? $wrong : "lanes 0 and 2 R0 on the west, 1 and 3 MY on the east"}]

    set gaps {}
    set widest 0.0
    foreach lane $lanes {
        set box [$lane getBBox]
        set west [um [expr {[$box xMin] - [$die xMin]}]]
        set east [um [expr {[$die xMax] - [$box xMax]}]]
        set edge [expr {min($west, $east)}]
        set widest [expr {max($widest, $edge)}]
        foreach other $lanes {
            if {$other eq $lane} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]} {
                set gap [um [expr {max([$them yMin] - [$box yMax], [$box yMin] - [$them yMax])}]]
                if {$gap >= 0} { set widest [expr {max($widest, $gap)}] }
            }
        }
    }
    verdict channels [expr {$widest <= [dict get $target max_channel]}] [format "widest channel %.2f um (at most %.1f)" $widest [dict get $target max_channel]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from its scan input through buffers to a scan input
# pin, then from that flop's output to the next, until it reaches its scan
# output port.
proc next_stop {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_bus\\\[*" [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return [list open {}]
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [expr {$scan_first_chain + $chain}]
    set input [$block findBTerm "$scan_in_bus\[$bit\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { lappend broken "$bit has no input"; continue }
    set net [$input getNet]
    set count 0
    while 1 {
        lassign [next_stop $net] kind stop
        if {$kind ne "flop"} break
        incr count
        if {$count > 10 * $chain_limit} { set kind loop; break }
        set net [[$stop findITerm QN] getNet]
        if {$net eq "NULL"} { set kind open; break }
    }
    if {$kind ne "port" || $stop ne "$scan_out_bus\[$bit\]"} {
        lappend broken "chain $bit ends at $kind $stop after $count flops"
    }
    lappend lengths $count
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set over_cap [llength [lmap length $lengths {expr {$length > $chain_cap ? 1 : [continue]}}]]
verdict chains_whole [expr {![llength $broken]}] [expr {[llength $broken] ? [lrange $broken 0 2] : "$scan_chains chains from scan_in to scan_out"}]
verdict chain_length [expr {$longest <= 500 && $chain_limit <= 500}] "longest $longest flops (limit 500), per chain: $lengths"
puts [format "note  %-16s %d chains over the plan cap of %d flops" chain_cap $over_cap $chain_cap]

if {$failed} {
    puts "check_floorplan: FAIL"
    exit 1
}
puts "check_floorplan: PASS"
