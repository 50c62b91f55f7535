# ============================================================================
# check_final_layout.tcl
# Lane utilization and block channel widths, routed
# ============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set project_root          [file normalize [file dirname [info script]]/..]
set lane_database         [setting LANE_DB  $project_root/build/pce_lane/6_final.odb]
set block_database        [setting BLOCK_DB $project_root/build/pce/6_final.odb]
set utilization_limit_pct [setting UTILIZATION_LIMIT_PCT 52.0]
set channel_limit_um      [setting CHANNEL_LIMIT_UM 12.0]
set lane_master           pce_lane

proc verdict {ok name detail} {
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { set ::failed 1 }
}
set failed 0

# Each database is read into a database object of its own, so that both
# levels can be queried in one session.
proc open_block {path} {
    if {![file readable $path]} { error "database $path not found" }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "database $path holds no block" }
    return [$chip getBlock]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Lane utilization
# ----------------------------------------------------------------------------

# Standard cells, taps and macros over the core area. Fill and decap are
# left out, as in the flow's own figure.
if {[catch {
    set lane [open_block $lane_database]
    set core [$lane getCoreArea]
    set core_um2 [expr {[microns $lane [$core dx]] * [microns $lane [$core dy]]}]
    set used_um2 0.0
    set counted 0
    foreach inst [$lane getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set used_um2 [expr {$used_um2 + [microns $lane [$master getWidth]] * [microns $lane [$master getHeight]]}]
        incr counted
    }
    if {!$counted || $core_um2 <= 0} { error "no instance or no core in $lane_database" }
    set percent [expr {100.0 * $used_um2 / $core_um2}]
    puts [format "%-22s %12s %12s %8s" Level "Used (um2)" "Core (um2)" "Util"]
    puts [format "%-22s %12.1f %12.1f %7.2f%%" "$lane_master (final)" $used_um2 $core_um2 $percent]
    verdict [expr {$percent <= $utilization_limit_pct}] lane_utilization \
        [format "%.2f %% against %.1f %%, %d instances, %s" $percent $utilization_limit_pct $counted $lane_database]
} message]} {
    verdict 0 lane_utilization "could not run: $message"
}

# ----------------------------------------------------------------------------
# Block channels
# ----------------------------------------------------------------------------

# A channel is the gap between a side of a lane instance and whatever lies
# next beyond it, the die outline or another lane, measured straight out
# from that side over the part of the side that faces it. The side of each
# lane that faces the block's centre line is left out, because the spine
# column that lies there is logic, not a channel. Its width is printed for
# reference only.
if {[catch {
    set block [open_block $block_database]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "[$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend lanes [list [$inst getName] \
            [microns $block [$box xMin]] [microns $block [$box yMin]] \
            [microns $block [$box xMax]] [microns $block [$box yMax]]]
    }
    if {[llength $lanes] != 4} { error "[llength $lanes] instances of $lane_master, not 4" }
    set lanes [lsort -index 0 $lanes]

    # Die outline edges as {x1 y1 x2 y2}
    set points [[$block getDieAreaPolygon] getPoints]
    set count [$points size]
    if {$count < 4} { error "die outline has $count points" }
    set edges {}
    for {set index 0} {$index < $count} {incr index} {
        set first [$points get $index]
        set second [$points get [expr {($index + 1) % $count}]]
        lappend edges [list [microns $block [$first getX]] [microns $block [$first getY]] \
                            [microns $block [$second getX]] [microns $block [$second getY]]]
    }
    set die [$block getDieArea]
    set centre_x [microns $block [expr {([$die xMin] + [$die xMax]) / 2.0}]]

    # Each side as {name outward-axis sign position span-low span-high}
    set rows {}
    set seen {}
    foreach lane $lanes {
        lassign $lane name x0 y0 x1 y1
        set inner [expr {($x0 + $x1) / 2 < $centre_x ? "east" : "west"}]
        foreach {side axis sign position low high} [list \
                west  x -1 $x0 $y0 $y1 \
                east  x  1 $x1 $y0 $y1 \
                south y -1 $y0 $x0 $x1 \
                north y  1 $y1 $x0 $x1] {
            set nearest {}
            set width 1e9
            foreach other $lanes {
                lassign $other other_name ox0 oy0 ox1 oy1
                if {$other_name eq $name} continue
                if {$axis eq "x"} {
                    set overlap [expr {min($high, $oy1) - max($low, $oy0)}]
                    set facing [expr {$sign > 0 ? $ox0 : $ox1}]
                } else {
                    set overlap [expr {min($high, $ox1) - max($low, $ox0)}]
                    set facing [expr {$sign > 0 ? $oy0 : $oy1}]
                }
                set gap [expr {$sign * ($facing - $position)}]
                if {$overlap > 0 && $gap > -1e-6 && $gap < $width} {
                    set width $gap
                    set nearest $other_name
                }
            }
            set lane_nearest $nearest
            set lane_width $width
            foreach edge $edges {
                lassign $edge ex0 ey0 ex1 ey1
                if {$axis eq "x"} {
                    if {$ex0 != $ex1} continue
                    set overlap [expr {min($high, max($ey0, $ey1)) - max($low, min($ey0, $ey1))}]
                    set gap [expr {$sign * ($ex0 - $position)}]
                } else {
                    if {$ey0 != $ey1} continue
                    set overlap [expr {min($high, max($ex0, $ex1)) - max($low, min($ex0, $ex1))}]
                    set gap [expr {$sign * ($ey0 - $position)}]
                }
                if {$overlap > 0 && $gap > -1e-6 && $gap < $width} {
                    set width $gap
                    set nearest "die edge"
                }
            }
            if {$side eq $inner} {
                if {$lane_nearest ne "" && [string compare $name $lane_nearest] < 0} {
                    puts [format "spine column between %s and %s: %.2f um, not a channel" $name $lane_nearest $lane_width]
                }
                continue
            }
            if {$nearest eq ""} { error "nothing found beyond the $side side of $name" }
            set key [expr {$nearest eq "die edge" ? "$name $side" : [lsort [list $name $nearest]]}]
            if {$key in $seen} continue
            lappend seen $key
            lappend rows [list "$name $side" $nearest $width]
        }
    }

    puts ""
    puts [format "%-16s %-10s %10s" Channel "Beyond" "Width (um)"]
    foreach row $rows {
        lassign $row channel nearest width
        puts [format "%-16s %-10s %10.2f" $channel $nearest $width]
    }
    puts ""
    set widest [lindex [lsort -real -index 2 $rows] end]
    set narrowest [lindex [lsort -real -index 2 $rows] 0]
    verdict [expr {[lindex $widest 2] <= $channel_limit_um}] channel_width \
        [format "%d channels, widest %.2f um (%s to %s) against %.1f um, narrowest %.2f um, %s" \
            [llength $rows] [lindex $widest 2] [lindex $widest 0] [lindex $widest 1] $channel_limit_um \
            [lindex $narrowest 2] $block_database]
} message]} {
    verdict 0 channel_width "could not run: $message"
}

puts [expr {$failed ? "FINAL LAYOUT FAIL" : "FINAL LAYOUT PASS"}]
exit $failed
