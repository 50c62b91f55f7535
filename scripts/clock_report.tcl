# ============================================================================
# clock_report.tcl
# Lane clock arrivals, insertion delay and skew by corner
# ============================================================================

# Limits may be tightened from the environment, which is how the check is
# shown to fail.
set insertion_limit_ps [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 300.0}]
set skew_limit_ps      [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]

# The limits hold at SS. At TT and FF the arrivals are reported only.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]

proc verdict {ok name detail} {
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { set ::failed 1 }
}
set failed 0

if {[catch {
    source [file dirname [info script]]/../flow/common.tcl
    set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]

    # ------------------------------------------------------------------------
    # Load one corner with extracted parasitics
    # ------------------------------------------------------------------------

    # The clock port is left undriven, so the figures are those of the lane
    # tree alone, from its clock pin.
    read_db $database
    if {$corner ni {SS TT FF}} { error "unknown corner $corner" }
    read_views [kit_flavours [db_cell_names]] $corner 0
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/reports/clock_report_$corner.spef
    read_spef $build_dir/reports/clock_report_$corner.spef
    set ::timing_view      1
    set ::clock_tree_built 1
    read_constraints
    sta::worst_slack_cmd max

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------

    # Each arrival is midway between the early and the late one, as sign-off
    # takes it.
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend sinks [list [$inst getName]/CLK flop]
        } elseif {$master eq $sram_master} {
            lappend sinks [list [$inst getName]/clk sram]
        }
    }
    if {![llength $sinks]} { error "no flop or SRAM clock pin found" }

    set arrivals {}
    set missing {}
    foreach sink $sinks {
        lassign $sink pin kind
        set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
        if {![dict exists $found clk]} {
            lappend missing $pin
            continue
        }
        lappend arrivals [list [expr {[lindex [dict get $found clk] 1] * 1e12}] $pin $kind]
    }
    verdict [expr {![llength $missing]}] clocked_sinks \
        "[llength $arrivals] of [llength $sinks] clock pins reached by clk[expr {[llength $missing] ? ", not [lrange $missing 0 4]" : ""}]"
    if {![llength $arrivals]} { error "no clock pin has an arrival" }

    set arrivals [lsort -real -index 0 $arrivals]
    set report [open $build_dir/reports/clock_arrivals_$corner.rpt w]
    puts $report [format "%-10s %-6s %s" "Arrival" "Kind" "Pin"]
    foreach entry $arrivals {
        lassign $entry time pin kind
        puts $report [format "%8.1f ps %-6s %s" $time $kind $pin]
    }
    close $report

    # ------------------------------------------------------------------------
    # Limits
    # ------------------------------------------------------------------------

    set times   [lmap entry $arrivals {lindex $entry 0}]
    set first   [lindex $arrivals 0]
    set last    [lindex $arrivals end]
    set mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew    [expr {[lindex $last 0] - [lindex $first 0]}]
    puts [format "clock pins %d, earliest %.1f ps (%s), latest %.1f ps (%s), mean %.1f ps" \
        [llength $arrivals] [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1] $mean]
    foreach entry $arrivals {
        if {[lindex $entry 2] eq "sram"} {
            puts [format "SRAM clock pin %s at %.1f ps, %+.1f ps from the mean" [lindex $entry 1] [lindex $entry 0] [expr {[lindex $entry 0] - $mean}]]
        }
    }

    # Spine-facing input registers against the mean of every clock pin, which
    # their minimum input delay counts from
    set port_registers {}
    foreach path [boundary_paths] {
        lassign $path name side cells
        if {$side ne "right" || [[[ord::get_db_block] findBTerm $name] getIoType] ne "INPUT"} continue
        foreach inst $cells {
            if {[boundary_register $inst]} { dict set port_registers [$inst getName]/CLK 1 }
        }
    }
    set port_times [lmap entry $arrivals {expr {[dict exists $port_registers [lindex $entry 1]] ? [lindex $entry 0] : [continue]}}]
    if {![llength $port_times]} { error "no spine-facing input register found" }
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    puts [format "%s spine-facing input registers %d: mean %.1f ps (%+.1f ps from the mean), from %+.1f to %+.1f ps" \
        $corner [llength $port_times] $port_mean [expr {$port_mean - $mean}] \
        [expr {[tcl::mathfunc::min {*}$port_times] - $mean}] [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]]

    if {$corner eq "SS"} {
        verdict [expr {[lindex $last 0] <= $insertion_limit_ps}] insertion \
            [format "%.1f ps against %.1f ps inside the lane at SS" [lindex $last 0] $insertion_limit_ps]
        verdict [expr {$skew <= $skew_limit_ps}] skew \
            [format "%.1f ps against %.1f ps over flops and SRAM clock pins at SS" $skew $skew_limit_ps]
    } else {
        puts [format "%s insertion %.1f ps, skew %.1f ps (reported only)" $corner [lindex $last 0] $skew]
    }
} message]} {
    puts "FAIL could_not_run     $message"
    exit 1
}

puts "arrivals of every clock pin: $build_dir/reports/clock_arrivals_$corner.rpt"
exit $failed
