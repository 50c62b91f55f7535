# ============================================================================
# flat_timing.tcl
# Setup and hold across both levels, read flat
# ============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set project_root [file normalize [file dirname [info script]]/..]
set out_dir      [file normalize [setting FLAT_OUT $project_root/build/own_checks/flat]]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set block_netlist [setting FLAT_BLOCK_NETLIST $project_root/build/pce/6_final.v]
set block_spef    [setting FLAT_BLOCK_SPEF    $project_root/build/pce/6_final.spef]
set lane_views    [setting FLAT_LANE_VIEWS    [file join $project_root [setting LANE_VIEW_DIR build/pce_lane/views]]]
set lane_netlist  [setting FLAT_LANE_NETLIST  $lane_views/pce_lane.v]
set lane_spef     [setting FLAT_LANE_SPEF     $lane_views/pce_lane.spef]
set sdc_dir       [setting FLAT_SDC_DIR       $project_root/constraints]
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

set lane_sources  [setting FLAT_LANE_SOURCES  $project_root/build/pce/reports/lane_sources.txt]

# ASAP7 has one set of RC rules, so each level has one SPEF for every
# corner. The lane's copies a corner differ from its hand-off SPEF only in
# their date line, and the hand-off SPEF is the one that is checked and read.

# ----------------------------------------------------------------------------
# Lane sources
# ----------------------------------------------------------------------------

# The block's final stage lists the lane netlist, SPEF, LEF and GDS that it
# was assembled from, one sha256sum line each. The lane netlist and SPEF
# read here must match the first two by content. Returns the differences
# found.
proc lane_source_faults {} {
    if {![file readable $::lane_sources]} { return [list "no lane source list $::lane_sources"] }
    set lines [split [string trim [exec cat $::lane_sources]] "\n"]
    if {[llength $lines] != 4} { return [list "$::lane_sources has [llength $lines] lines, not 4"] }
    foreach line $lines {
        if {![regexp {^([0-9a-f]{64})  (.+)$} $line -> sum path]} { return [list "unreadable line '$line' in $::lane_sources"] }
        lappend recorded $sum $path
    }
    set checked [list netlist $::lane_netlist {*}[lrange $recorded 0 1] SPEF $::lane_spef {*}[lrange $recorded 2 3]]
    set faults {}
    foreach {kind file sum path} $checked {
        if {![file readable $file]} {
            lappend faults "lane $kind $file not found"
        } elseif {[lindex [exec sha256sum $file] 0] ne $sum} {
            lappend faults "lane $kind $file differs from $path, which the block was assembled from"
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------------

# A netlist without its fill, tap and decap cells. They have no pins and
# carry no timing, but the lanes hold about 200,000 of them each, and the
# timer would make a black box of every one.
proc logic_netlist {netlist name} {
    if {![file readable $netlist]} { error "netlist $netlist not found" }
    set input [open $netlist r]
    set output [open $::out_dir/$name w]
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)\s+\S+\s+\(\);\s*$} $line]} {
            incr dropped
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    return [list $::out_dir/$name $dropped]
}

proc netlist_flavours {netlists} {
    set flavours {RVT}
    foreach {suffix flavour} {L LVT SL SLVT} {
        foreach netlist $netlists {
            if {![catch {exec grep -q -m1 -E "_ASAP7_75t_${suffix} " $netlist}]} {
                lappend flavours $flavour
                break
            }
        }
    }
    return $flavours
}

# Runs a command with its messages caught, and returns every warning and
# error that it printed. with_output_to_variable is not used, because it
# drops the command's errors.
proc caught_messages {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set messages [sta::redirect_string_end]
    if {$status} { error "$command: $result" }
    return $messages
}

proc caught_warnings {command} {
    return [lsearch -all -inline -regexp [split [caught_messages $command] "\n"] {Warning|Error}]
}

# Loads both levels flat for one mode and corner. Returns the list of
# faults found on the way. A fault that leaves no design stops with an
# error.
proc load_flat {mode corner} {
    set faults {}

    set sdc $::sdc_dir/pce_$mode.sdc
    if {![file readable $sdc]} { error "constraints $sdc not found" }
    lassign [logic_netlist $::lane_netlist pce_lane_logic.v] lane_logic lane_dropped
    lassign [logic_netlist $::block_netlist pce_logic.v] block_logic block_dropped
    puts "physical cells left out: $lane_dropped of the lane, $block_dropped of the block"

    # Kit and SRAM Liberty of the corner, chosen as the lane flow chooses them.
    # The kit's own warnings on its tables are not faults of the design.
    set ::env(LEVEL)     pce_lane
    set ::env(BUILD_DIR) $::out_dir
    if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
    uplevel #0 [list source $::project_root/flow/common.tcl]
    foreach lib [concat [kit_libs [netlist_flavours [list $lane_logic $block_logic]] $corner] $::macro_libs($corner)] {
        caught_warnings [list read_liberty $lib]
    }

    # Link
    foreach message [caught_warnings [list read_verilog $lane_logic]] { lappend faults "lane netlist: $message" }
    foreach message [caught_warnings [list read_verilog $block_logic]] { lappend faults "block netlist: $message" }
    foreach message [caught_warnings {link_design pce}] { lappend faults "link: $message" }
    if {[catch {sta::top_instance}]} { error "pce did not link: [join $faults {; }]" }
    foreach name $::lane_instances {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} { error "no instance $name in the block netlist" }
        if {[$inst is_leaf]} { error "$name is a black box, not the lane netlist" }
    }
    set boxes {}
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set inst [$iterator next]
        if {[$inst liberty_cell] eq "NULL"} { lappend boxes [sta::get_full_name $inst] }
    }
    $iterator finish
    if {[llength $boxes]} {
        lappend faults "[llength $boxes] cells without a Liberty view, such as [lrange $boxes 0 4]"
    }
    set ::flat_cells [sta::network_leaf_instance_count]

    # Parasitics
    if {[file readable $::block_spef]} {
        foreach message [caught_warnings [list read_spef $::block_spef]] { lappend faults "block SPEF: $message" }
    } else {
        lappend faults "block SPEF $::block_spef not found, so the block's nets carry no parasitics"
    }
    if {[file readable $::lane_spef]} {
        foreach name $::lane_instances {
            foreach message [caught_warnings [list read_spef -path $name $::lane_spef]] { lappend faults "$name SPEF: $message" }
        }
    } else {
        lappend faults "lane SPEF $::lane_spef not found, so the lanes' nets carry no parasitics"
    }

    # Every driver must be annotated, including nets that cross into a lane.
    set annotation [caught_messages report_parasitic_annotation]
    set ::flat_unannotated 0
    set ::flat_partial 0
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> ::flat_unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> ::flat_partial]} {
        lappend faults "report_parasitic_annotation gave no counts"
    } elseif {$::flat_unannotated || $::flat_partial} {
        lappend faults "$::flat_unannotated drivers unannotated and $::flat_partial partially annotated"
    }

    # Constraints, after the tree, so that the port budgets count from the
    # flat mean register arrival.
    set ::clock_tree_built 1
    foreach message [caught_warnings [list read_sdc $sdc]] { lappend faults "SDC: $message" }
    return $faults
}

if {[info exists ::flat_library]} return

# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------

set slack_limit_ps [setting FLAT_SLACK_LIMIT_PS 0.0]

if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) mode corner
    set result [open $out_dir/flat_${mode}_$corner.txt w]
    if {[catch {
        set start [clock seconds]
        foreach fault [load_flat $mode $corner] {
            puts "fault: $fault"
            puts $result "fault $fault"
        }
        puts $result "cells $flat_cells"
        puts $result "unannotated $flat_unannotated"
        puts $result "partial $flat_partial"
        foreach {check side} {setup max hold min} {
            set worst [sta::worst_slack_cmd $side]
            if {abs($worst) > 1e-6} { error "no constrained $check path" }
            puts $result [format "%s_wns_ps %.2f" $check [expr {$worst * 1e12}]]
            puts $result [format "%s_tns_ps %.2f" $check [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
            puts $result [format "%s_violations %d" $check [sta::endpoint_violation_count $side]]
        }

        set report $out_dir/flat_${mode}_$corner.rpt
        report_checks -path_delay max -group_path_count 50 -format end > $report
        report_checks -path_delay min -group_path_count 50 -format end >> $report
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
        report_parasitic_annotation >> $report

        # Scan enable to the SE pins of flops and clock gates
        if {$mode eq "shift"} {
            foreach {check side} {setup max hold min} {
                set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1]
                set pins 0
                foreach path $paths {
                    if {[string match */SE [get_full_name [$path pin]]]} { incr pins }
                }
                if {!$pins} { error "no $check path from scan_en to an SE pin" }
                puts $result [format "enable_%s_ps %.2f" $check [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
                puts $result "enable_${check}_pins $pins"
            }
            report_checks -from [get_ports scan_en] -path_delay max -fields {slew cap fanout} -digits 1 >> $report
            report_checks -from [get_ports scan_en] -path_delay min -fields {slew cap fanout} -digits 1 >> $report
        }
        puts $result "seconds [expr {[clock seconds] - $start}]"
        if {[regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak]} {
            puts $result [format "memory_gb %.1f" [expr {$peak / 1048576.0}]]
        }
        puts $result "done"
    } message]} {
        puts "could not run: $message\n$::errorInfo"
        puts $result "error $message"
    }
    close $result
    exit 0
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set corners     [setting FLAT_CORNERS {SS TT FF}]
set modes       [setting FLAT_MODES {func shift}]
set threads     [setting FLAT_THREADS 2]
set time_limit  [setting FLAT_TIMEOUT 2400]
set memory_gb   [setting FLAT_MEMORY_GB 16]
set timer       [auto_execok sta]

# Each mode and corner gets a session of its own, as sign-off times them.
# Each is held to a time and a memory limit, so that a run gone wrong ends
# as a failure instead of filling the shared machine.
set failed 0
set source_faults [lane_source_faults]
if {[llength $source_faults]} { set failed 1 }

set rows {}
foreach corner $corners {
    foreach mode $modes {
        set session "$mode $corner"
        set file $out_dir/flat_${mode}_$corner.txt
        file delete -force $file
        set ::env(FLAT_SESSION) $session
        puts "flat session $session"
        if {$timer eq ""} {
            set status "sta not found"
        } elseif {[catch {
            exec bash -c {ulimit -v $(( $1 * 1048576 )) && exec timeout "$2" "${@:3}"} flat \
                $memory_gb $time_limit {*}$timer -no_splash -threads $threads -exit [file normalize [info script]] \
                > $out_dir/flat_${mode}_$corner.log 2>@1
        } message]} {
            set status "session ended with an error: [lindex [split $message \n] end]"
        } else {
            set status ""
        }
        unset ::env(FLAT_SESSION)

        set figures [dict create]
        set faults {}
        set line ""
        if {![file readable $file]} {
            lappend faults "no result file"
        } else {
            set input [open $file r]
            foreach line [split [string trimright [read $input] "\n"] "\n"] {
                if {[regexp {^(fault|error) (.*)$} $line -> kind text]} {
                    lappend faults $text
                } elseif {[regexp {^(cells|unannotated|partial|seconds|memory_gb|(setup|hold)_(wns_ps|tns_ps|violations)|enable_(setup|hold)_(ps|pins)) (-?[0-9.]+)$} $line -> key]} {
                    dict set figures $key [lindex $line 1]
                } elseif {$line ne "done"} {
                    lappend faults "unparsed line '$line'"
                }
            }
            close $input
            if {$line ne "done"} { lappend faults "session did not finish" }
        }
        if {$status ne ""} { lappend faults $status }
        foreach key {setup_wns_ps setup_tns_ps setup_violations hold_wns_ps hold_tns_ps hold_violations} {
            if {![dict exists $figures $key]} { dict set figures $key - }
        }
        set ok [expr {![llength $faults]}]
        foreach check {setup hold} {
            set wns [dict get $figures ${check}_wns_ps]
            if {$wns eq "-" || $wns < $slack_limit_ps} { set ok 0 }
        }
        if {!$ok} { set failed 1 }
        lappend rows [list $mode $corner $ok $figures $faults]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts ""
puts [format "%-6s %-6s %10s %12s %8s %10s %12s %8s %9s %6s %7s  %s" \
    Mode Corner "Setup WNS" "Setup TNS" Failing "Hold WNS" "Hold TNS" Failing Cells "Time" "Memory" Verdict]
foreach row $rows {
    lassign $row mode corner ok figures faults
    foreach key {cells seconds memory_gb} {
        set $key [expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}]
    }
    puts [format "%-6s %-6s %10s %12s %8s %10s %12s %8s %9s %5ss %5sGB  %s" $mode $corner \
        [dict get $figures setup_wns_ps] [dict get $figures setup_tns_ps] [dict get $figures setup_violations] \
        [dict get $figures hold_wns_ps] [dict get $figures hold_tns_ps] [dict get $figures hold_violations] \
        $cells $seconds $memory_gb [expr {$ok ? "PASS" : "FAIL"}]]
}
puts "slack in ps; worst paths in $out_dir/flat_MODE_CORNER.rpt"
foreach row $rows {
    lassign $row mode corner ok figures faults
    if {[dict exists $figures enable_setup_ps] && [dict exists $figures enable_hold_ps]} {
        puts [format "scan_en in %s at %s: setup %s ps over %s SE pins, hold %s ps over %s SE pins" $mode $corner \
            [dict get $figures enable_setup_ps] [dict get $figures enable_setup_pins] \
            [dict get $figures enable_hold_ps] [dict get $figures enable_hold_pins]]
    }
}
puts ""
foreach fault $source_faults {
    puts [format "FAIL %-16s %s" lane_sources $fault]
}
if {![llength $source_faults]} {
    puts [format "PASS %-16s %s" lane_sources "lane netlist and SPEF match $lane_sources"]
}
if {![llength $rows]} {
    puts [format "FAIL %-16s %s" sessions "no mode and corner was timed"]
    set failed 1
}
foreach row $rows {
    lassign $row mode corner ok figures faults
    foreach fault $faults {
        puts [format "FAIL %-16s %s" ${mode}_${corner}_session $fault]
    }
    foreach check {setup hold} {
        set wns [dict get $figures ${check}_wns_ps]
        set detail [expr {$wns eq "-" ? "no figure" : [format "WNS %.2f ps against %.1f ps, TNS %.2f ps, %d failing endpoints" \
            $wns $slack_limit_ps [dict get $figures ${check}_tns_ps] [dict get $figures ${check}_violations]]}]
        puts [format "%-4s %-16s %s" [expr {$wns ne "-" && $wns >= $slack_limit_ps ? "PASS" : "FAIL"}] ${mode}_${corner}_$check $detail]
    }
}
puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit $failed
