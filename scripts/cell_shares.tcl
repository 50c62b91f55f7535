# ============================================================================
# cell_shares.tcl
# SLVT share of cells and hold-buffer share of area
# ============================================================================

# Limits may be tightened from the environment, which is how the check is
# shown to fail.
set slvt_limit_pct        [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]
set hold_buffer_limit_pct [expr {[info exists ::env(HOLD_BUFFER_LIMIT_PCT)] ? $::env(HOLD_BUFFER_LIMIT_PCT) : 8.0}]

proc verdict {ok name detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { set ::failed 1 }
}
set failed 0

# Hold buffers are the instances named in the lists that every hold repair
# of a level writes, as reports/hold_buffers_STAGE.txt. A level without a
# list fails, since its hold buffers could not be told apart.
proc hold_buffer_names {pattern} {
    set files [glob -nocomplain $pattern]
    if {![llength $files]} { error "no hold buffer list matches $pattern" }
    set names [dict create]
    foreach file [lsort $files] {
        foreach name [split [string trim [exec cat $file]] "\n"] {
            if {$name ne ""} { dict set names $name 1 }
        }
        puts "hold buffer list $file"
    }
    return $names
}

# Fillers, taps and macros are left out of both counts. A listed buffer
# that a later repair removed is no longer in the database and not counted.
proc count_cells {block hold_names} {
    set counts [dict create cells 0 slvt 0 area 0.0 hold_count 0 hold_area 0.0]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        dict incr counts cells
        if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        dict set counts area [expr {[dict get $counts area] + $cell_area}]
        if {[dict exists $hold_names [$inst getName]]} {
            dict incr counts hold_count
            dict set counts hold_area [expr {[dict get $counts hold_area] + $cell_area}]
        }
    }
    if {![dict get $counts cells]} { error "no standard cell found in [$block getName]" }
    return $counts
}

proc check_shares {name counts} {
    dict with counts {
        set slvt_pct [expr {100.0 * $slvt / $cells}]
        set hold_pct [expr {100.0 * $hold_area / $area}]
        puts [format "%-10s %8d %8d %7.2f%% %11.1f %8d %10.1f %7.2f%%" $name $cells $slvt $slvt_pct $area $hold_count $hold_area $hold_pct]
        lappend ::verdicts [list [expr {$slvt_pct <= $::slvt_limit_pct}] slvt_share_$name \
            [format "%d of %d cells, %.2f %% against %.1f %%" $slvt $cells $slvt_pct $::slvt_limit_pct]]
        lappend ::verdicts [list [expr {$hold_pct < $::hold_buffer_limit_pct}] hold_buffers_$name \
            [format "%d buffers, %.1f of %.1f um2, %.2f %% against under %.1f %%" $hold_count $hold_area $area $hold_pct $::hold_buffer_limit_pct]]
    }
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# At the block level the lanes are abstracts, so the block's own cells are
# the spine's. The block as a whole adds the lane's final database and its
# hold buffer lists once for every lane instance.
set verdicts {}
if {[catch {
    source [file dirname [info script]]/../flow/common.tcl
    set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
    if {![file readable $database]} { error "database $database not found" }
    read_db $database
    set block [ord::get_db_block]

    puts [format "%-10s %8s %8s %8s %11s %8s %10s %8s" Part Cells SLVT Share "Area (um2)" "Hold" "Hold um2" Share]
    if {$level eq "pce"} {
        set lane_database [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "$project_root/build/pce_lane/6_final.odb"}]
        if {![file readable $lane_database]} { error "lane database $lane_database not found" }
        set lane_instances [llength [get_macros pce_lane]]
        if {$lane_instances != 4} { error "$lane_instances instances of pce_lane in $database, not 4" }
        set lane_lists [expr {[info exists ::env(LANE_HOLD_LISTS)] ? $::env(LANE_HOLD_LISTS) : "$project_root/build/pce_lane/reports/hold_buffers_*.txt"}]
        set lane_db [odb::dbDatabase_create]
        odb::read_db $lane_db $lane_database
        set lane [count_cells [[$lane_db getChip] getBlock] [hold_buffer_names $lane_lists]]
        set spine [count_cells $block [hold_buffer_names $build_dir/reports/hold_buffers_*.txt]]
        check_shares pce_lane $lane
        check_shares spine $spine
        set whole $spine
        foreach key [dict keys $whole] {
            dict set whole $key [expr {[dict get $spine $key] + $lane_instances * [dict get $lane $key]}]
        }
        check_shares pce $whole
    } else {
        check_shares $level [count_cells $block [hold_buffer_names $build_dir/reports/hold_buffers_*.txt]]
    }
} message]} {
    puts "FAIL could_not_run     $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

puts ""
foreach entry $verdicts { verdict {*}$entry }
puts [expr {$failed ? "CELL SHARES FAIL" : "CELL SHARES PASS"}]
exit $failed
