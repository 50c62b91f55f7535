# ============================================================================
# repair_timing.tcl
# Setup repair on the legalized placement
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage $build_dir/4_3_legal.odb
estimate_parasitics -placement

# A level can ask for setup margin here, kept for the clock tree and routing.
set setup_margin [expr {[info exists placement_setup_margin] ? $placement_setup_margin : 0}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_repair_utilization

# Timing repair does not keep to slew limits, so the design rules are
# repaired once more before legalization.
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
repair_design {*}$wire_limit
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_place
report_stage 4_place

# ----------------------------------------------------------------------------
# Boundary registers
# ----------------------------------------------------------------------------

# Distance from each pin to the farthest register of its path, by side, and
# the worst slack of the port paths.
if {[llength [info procs boundary_paths]]} {
    set report [open $build_dir/reports/4_place_boundary.rpt w]
    puts $report [format "%-6s %-7s %6s %10s %10s %10s" side ports cells mean_um max_um worst_port]
    set paths [boundary_paths]
    foreach side {left right} {
        set distances {}
        set cells 0
        foreach path $paths {
            lassign $path name path_side members
            if {$path_side ne $side} continue
            lassign [port_location $name] pin_x pin_y
            set far 0.0
            foreach inst $members {
                set box [$inst getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
            }
            incr cells [llength $members]
            lappend distances [list $name $far]
        }
        if {![llength $distances]} continue
        set distances [lsort -real -index 1 $distances]
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $distances {lindex $entry 1}]] / [llength $distances]}]
        puts $report [format "%-6s %-7d %6d %10.1f %10.1f %s" $side [llength $distances] $cells $mean {*}[lreverse [lindex $distances end]]]
    }
    foreach direction {inputs outputs} {
        set ports [expr {$direction eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
        foreach group {quad spine} {
            set members {}
            foreach port $ports {
                set name [get_full_name $port]
                if {[string match scan_* $name]} continue
                if {[string match quad_* $name] == ($group eq "quad")} { lappend members $port }
            }
            set path [lindex [find_timing_paths -path_delay max [expr {$direction eq "inputs" ? "-from" : "-to"}] $members] 0]
            puts $report [format "%-5s %-7s worst setup slack %7.1f ps at %s" $group $direction \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        }
    }
    close $report
    puts [exec cat $build_dir/reports/4_place_boundary.rpt]
}
