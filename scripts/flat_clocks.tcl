# ============================================================================
# flat_clocks.tcl
# Flat clock arrivals at every flop and SRAM
# ============================================================================

set flat_library 1
source [file dirname [info script]]/flat_timing.tcl

set insertion_limit_ps  [setting FLAT_INSERTION_LIMIT_PS 595.0]
set local_skew_limit_ps [setting FLAT_LOCAL_SKEW_LIMIT_PS 80.0]
set block_skew_limit_ps [setting FLAT_BLOCK_SKEW_LIMIT_PS 100.0]
set arrival_report      $out_dir/flat_clock_arrivals.rpt

proc verdict {ok name detail} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { set ::failed 1 }
}
set failed 0

if {[catch {
    set faults [load_flat func SS]
    verdict [expr {![llength $faults]}] flat_session \
        "[expr {[llength $faults] ? [join $faults {; }] : "both levels linked and annotated"}]"

    # ------------------------------------------------------------------------
    # Clock pins
    # ------------------------------------------------------------------------

    # Clock gates are no sinks of the tree and are left out. The SRAMs are
    # not registers to the timer, so their clock pins are added by cell.
    set sinks [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] liberty_cell] name]
        if {[string match ICG* $cell]} continue
        dict set sinks [sta::get_full_name $pin] [list $pin [expr {[string match fakeram* $cell] ? "sram" : "flop"}]]
    }
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set inst [$iterator next]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || ![string match fakeram* [$cell name]]} continue
        set pin [$inst find_pin clk]
        if {$pin eq "NULL"} { error "SRAM [sta::get_full_name $inst] has no clk pin" }
        dict set sinks [sta::get_full_name $pin] [list $pin sram]
    }
    $iterator finish
    if {![dict size $sinks]} { error "no flop or SRAM clock pin found" }

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------

    # Each arrival is midway between the early and the late one, as sign-off
    # takes it. A pin belongs to the lane instance that its name starts with,
    # and every other pin to the spine.
    set groups [concat $lane_instances spine]
    foreach group $groups {
        set times($group) {}
        set kinds($group) {}
    }
    set rows {}
    set missing {}
    dict for {name entry} $sinks {
        lassign $entry pin kind
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found clk]} {
            lappend missing $name
            continue
        }
        set arrival [expr {[lindex [dict get $found clk] 1] * 1e12}]
        set group [lindex [split $name /] 0]
        if {$group ni $lane_instances} { set group spine }
        lappend times($group) $arrival
        lappend kinds($group) $kind
        lappend rows [list $group [expr {$group eq "spine" ? $name : [string range $name [string length $group/] end]}] $arrival $kind]
    }
    verdict [expr {![llength $missing]}] clocked_sinks \
        "[llength $rows] of [dict size $sinks] clock pins reached by clk[expr {[llength $missing] ? ", not [lrange $missing 0 4]" : ""}]"

    set report [open $arrival_report w]
    puts $report [format "%-10s %-90s %12s %s" Instance Pin "Arrival (ps)" Kind]
    foreach row [lsort -index 1 [lsort -index 0 $rows]] {
        lassign $row group pin arrival kind
        puts $report [format "%-10s %-90s %12.1f %s" $group $pin $arrival $kind]
    }
    close $report

    # ------------------------------------------------------------------------
    # Limits
    # ------------------------------------------------------------------------

    puts ""
    puts [format "%-8s %7s %6s %10s %10s %10s %10s" Instance Flops SRAMs "Earliest" "Latest" "Mean" "Skew"]
    set all {}
    foreach group $groups {
        set values $times($group)
        if {![llength $values]} {
            verdict 0 skew_$group "no clock pin found in $group"
            continue
        }
        lappend all {*}$values
        set srams [llength [lsearch -all $kinds($group) sram]]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set means($group) $mean
        set skew($group) [expr {$latest - $earliest}]
        puts [format "%-8s %7d %6d %10.1f %10.1f %10.1f %10.1f" $group [expr {[llength $values] - $srams}] $srams $earliest $latest $mean $skew($group)]
    }
    set earliest [tcl::mathfunc::min {*}$all]
    set latest [tcl::mathfunc::max {*}$all]
    puts [format "%-8s %7s %6s %10.1f %10.1f %10s %10.1f" block "" "" $earliest $latest "" [expr {$latest - $earliest}]]
    puts ""

    foreach row $rows {
        lassign $row group pin arrival kind
        if {$kind eq "sram" && [info exists means($group)]} {
            puts [format "SRAM clock pin %s/%s at %.1f ps, %+.1f ps from the mean of %s" $group $pin $arrival [expr {$arrival - $means($group)}] $group]
        }
    }
    verdict [expr {$latest <= $insertion_limit_ps}] insertion \
        [format "%.1f ps against %.1f ps, clock port to the latest pin at SS" $latest $insertion_limit_ps]
    foreach group $groups {
        if {![info exists skew($group)]} continue
        verdict [expr {$skew($group) <= $local_skew_limit_ps}] skew_$group \
            [format "%.1f ps against %.1f ps" $skew($group) $local_skew_limit_ps]
    }
    verdict [expr {$latest - $earliest <= $block_skew_limit_ps}] skew_block \
        [format "%.1f ps against %.1f ps over every pin of the four lanes and the spine" [expr {$latest - $earliest}] $block_skew_limit_ps]
} message]} {
    puts "FAIL could_not_run       $message"
    set failed 1
}

puts "arrival of every flop and SRAM clock pin: $arrival_report"
puts [expr {$failed ? "FLAT CLOCKS FAIL" : "FLAT CLOCKS PASS"}]
exit $failed
