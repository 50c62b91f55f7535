# ============================================================================
# flat_clocks.tcl
# Flat clock arrivals at every flop and SRAM
# ============================================================================

set flat_library 1
source [file dirname [info script]]/flat_timing.tcl

set arrivals_dir [file normalize [setting FLAT_ARRIVALS_DIR $project_root/build/handoff]]
set corners      [setting FLAT_CORNERS {SS TT FF}]

set insertion_limit_ps  [setting FLAT_INSERTION_LIMIT_PS 595.0]
set local_skew_limit_ps [setting FLAT_LOCAL_SKEW_LIMIT_PS 80.0]
set block_skew_limit_ps [setting FLAT_BLOCK_SKEW_LIMIT_PS 100.0]
set groups              [concat $lane_instances spine]

proc arrivals_file {corner} {
    return $::arrivals_dir/clock_arrivals_$corner.tsv
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

if {[info exists ::env(FLAT_CLOCKS_CORNER)]} {
    set corner $::env(FLAT_CLOCKS_CORNER)
    set status [open $out_dir/clock_arrivals_$corner.txt w]
    if {[catch {
        foreach fault [load_flat func $corner] { puts $status "fault $fault" }

        # Clock gates are no sinks of the tree and are left out. The SRAMs
        # are not registers to the timer, so their clock pins are added by
        # cell.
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

        # Each arrival is midway between the early and the late one, as
        # sign-off takes it. A pin belongs to the lane instance that its
        # name starts with, and every other pin to the spine.
        sta::worst_slack_cmd max
        set rows {}
        set missing {}
        dict for {name entry} $sinks {
            lassign $entry pin kind
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $found clk]} {
                lappend missing $name
                continue
            }
            set group [lindex [split $name /] 0]
            if {$group ni $lane_instances} { set group spine }
            lappend rows [list $group $name $kind [expr {[lindex [dict get $found clk] 1] * 1e12}]]
        }
        puts $status "sinks [dict size $sinks]"
        foreach name $missing { puts $status "unclocked $name" }

        set table [open [arrivals_file $corner].part w]
        puts $table "instance\tpin\tkind\tarrival_ps"
        foreach row [lsort -index 0 [lsort -index 1 $rows]] {
            lassign $row group name kind arrival
            puts $table [format "%s\t%s\t%s\t%.2f" $group $name $kind $arrival]
        }
        close $table
        file rename -force [arrivals_file $corner].part [arrivals_file $corner]
        puts $status "done"
    } message]} {
        puts "could not run: $message\n$::errorInfo"
        puts $status "error $message"
    }
    close $status
    exit 0
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A missed limit exits with 1. A check that cannot measure, such as a
# wrong lane or a failed session, exits with 2, so that the hand-off can
# go on past the first kind and never past the second.
set failed 0
proc verdict {ok name detail {severity 1}} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok && $severity > $::failed} { set ::failed $severity }
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each corner gets a session of its own, held to a time and a memory
# limit, as the flat timing sessions are.
proc run_sessions {} {
    set threads    [setting FLAT_THREADS 2]
    set time_limit [setting FLAT_TIMEOUT 2400]
    set memory_gb  [setting FLAT_MEMORY_GB 16]
    set timer      [auto_execok sta]

    foreach corner $::corners {
        file delete -force [arrivals_file $corner] $::out_dir/clock_arrivals_$corner.txt
        set ::env(FLAT_CLOCKS_CORNER) $corner
        set start [clock seconds]
        set faults {}
        if {$timer eq ""} {
            lappend faults "sta not found"
        } elseif {[catch {
            exec bash -c {ulimit -v $(( $1 * 1048576 )) && exec timeout "$2" "${@:3}"} flat \
                $memory_gb $time_limit {*}$timer -no_splash -threads $threads -exit [file normalize [info script]] \
                > $::out_dir/clock_arrivals_$corner.log 2>@1
        } message]} {
            lappend faults "session ended with an error: [lindex [split $message \n] end]"
        }
        unset ::env(FLAT_CLOCKS_CORNER)

        set sinks 0
        set unclocked {}
        set line ""
        if {![file readable $::out_dir/clock_arrivals_$corner.txt]} {
            lappend faults "no result file"
        } else {
            set input [open $::out_dir/clock_arrivals_$corner.txt r]
            foreach line [split [string trimright [read $input] "\n"] "\n"] {
                if {[regexp {^(fault|error) (.*)$} $line -> kind text]} {
                    lappend faults $text
                } elseif {[regexp {^sinks (\d+)$} $line -> count]} {
                    set sinks $count
                } elseif {[regexp {^unclocked (.*)$} $line -> name]} {
                    lappend unclocked $name
                } elseif {$line ne "done"} {
                    lappend faults "unparsed line '$line'"
                }
            }
            close $input
            if {$line ne "done"} { lappend faults "session did not finish" }
        }
        set seconds [expr {[clock seconds] - $start}]
        verdict [expr {![llength $faults]}] session_$corner \
            [expr {[llength $faults] ? [join $faults {; }] : "both levels linked and annotated, $seconds s"}] 2
        if {$sinks} {
            verdict [expr {![llength $unclocked]}] clocked_sinks_$corner \
                "[expr {$sinks - [llength $unclocked]}] of $sinks clock pins reached by clk[expr {[llength $unclocked] ? ", not [lrange $unclocked 0 4]" : ""}]" 2
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# {corner {group {flops srams earliest mean latest skew offsets}}}, where
# the mean is that of the flops and each SRAM's offset is taken from it.
proc summarize {} {
    set summary [dict create]
    foreach corner $::corners {
        set file [arrivals_file $corner]
        if {![file readable $file]} {
            verdict 0 arrivals_$corner "$file not found" 2
            continue
        }
        foreach group $::groups {
            set flops($group) {}
            set srams($group) {}
        }
        set input [open $file r]
        gets $input
        while {[gets $input line] >= 0} {
            lassign [split $line "\t"] group name kind arrival
            if {$kind eq "sram"} { lappend srams($group) [list $name $arrival] } else { lappend flops($group) $arrival }
        }
        close $input

        foreach group $::groups {
            if {![llength $flops($group)]} {
                verdict 0 arrivals_$corner "no flop of $group in $file" 2
                continue
            }
            set all [concat $flops($group) [lmap entry $srams($group) {lindex $entry 1}]]
            set earliest [tcl::mathfunc::min {*}$all]
            set latest [tcl::mathfunc::max {*}$all]
            set mean [expr {[tcl::mathop::+ {*}$flops($group)] / [llength $flops($group)]}]
            set offsets [lmap entry [lsort -index 0 $srams($group)] {list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}]}]
            dict set summary $corner $group [list [llength $flops($group)] [llength $srams($group)] $earliest $mean $latest [expr {$latest - $earliest}] $offsets]
        }
    }
    return $summary
}

proc block_span {summary corner} {
    set earliest {}
    set latest {}
    dict for {group figures} [dict get $summary $corner] {
        lappend earliest [lindex $figures 2]
        lappend latest [lindex $figures 4]
    }
    return [list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
}

proc print_summary {summary} {
    puts ""
    puts [format "%-6s %-8s %7s %6s %10s %10s %10s %10s" Corner Instance Flops SRAMs Earliest Mean Latest Skew]
    dict for {corner entries} $summary {
        dict for {group figures} $entries {
            lassign $figures flops srams earliest mean latest skew
            puts [format "%-6s %-8s %7d %6d %10.1f %10.1f %10.1f %10.1f" $corner $group $flops $srams $earliest $mean $latest $skew]
        }
        lassign [block_span $summary $corner] earliest latest
        puts [format "%-6s %-8s %7s %6s %10.1f %10s %10.1f %10.1f" $corner block "" "" $earliest "" $latest [expr {$latest - $earliest}]]
    }
    puts ""
    dict for {corner entries} $summary {
        dict for {group figures} $entries {
            foreach offset [lindex $figures 6] {
                puts [format "SRAM clock pin %s at %s, %+.1f ps from the flop mean of %s" [lindex $offset 0] $corner [lindex $offset 1] $group]
            }
        }
    }
    puts ""
}

# Insertion is judged at SS, where the specification sets it, and skew at
# every corner measured.
proc judge {summary} {
    if {[dict exists $summary SS]} {
        set latest [lindex [block_span $summary SS] 1]
        verdict [expr {$latest <= $::insertion_limit_ps}] insertion \
            [format "%.1f ps against %.1f ps, clock port to the latest pin at SS" $latest $::insertion_limit_ps]
    } else {
        verdict 0 insertion "not measured, because SS is not among the corners" 2
    }
    dict for {corner entries} $summary {
        dict for {group figures} $entries {
            set skew [lindex $figures 5]
            verdict [expr {$skew <= $::local_skew_limit_ps}] skew_$group \
                [format "%-2s %.1f ps against %.1f ps" $corner $skew $::local_skew_limit_ps]
        }
        lassign [block_span $summary $corner] earliest latest
        verdict [expr {$latest - $earliest <= $::block_skew_limit_ps}] skew_block \
            [format "%-2s %.1f ps against %.1f ps over every pin of the four lanes and the spine" $corner [expr {$latest - $earliest}] $::block_skew_limit_ps]
    }
}

# ----------------------------------------------------------------------------
# Run record
# ----------------------------------------------------------------------------

proc paragraph {out text} {
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            puts $out $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    puts $out $line
    puts $out ""
}

proc heading {out title mark} {
    puts $out $title
    puts $out [string repeat $mark [string length $title]]
    puts $out ""
}

proc table {out widths header rows} {
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule $header $rule {*}$rows $rule]
    foreach cells $lines {
        if {$cells eq $rule} {
            puts $out $rule
            continue
        }
        set padded {}
        foreach width $widths cell $cells { lappend padded [format "%-*s" $width $cell] }
        puts $out [string trimright [join $padded " "]]
    }
    puts $out ""
}

proc write_record {summary path block_run lane_run} {
    set out [open $path w]
    puts $out ".. Generated by scripts/flat_clocks.tcl (make clock-arrivals-record) from"
    puts $out "   the files clock_arrivals_CORNER.tsv that make handoff writes. Do not edit."
    puts $out ""
    puts $out [string repeat = 19]
    heading $out "Flat clock arrivals" =

    paragraph $out "The clock arrival at every flop and every SRAM clock pin of the block\
        was measured flat, with the block of $block_run and the lane of $lane_run, which\
        the block was assembled from, read as netlists with their extracted parasitics\
        in all four lane instances. Each corner was timed in a session of its own in\
        functional mode with 5% OCV, and each arrival lies midway between the early\
        and the late one. Clock gates are not counted as sinks. The arrival of every\
        pin is given in the hand-off files clock_arrivals_SS.tsv, clock_arrivals_TT.tsv\
        and clock_arrivals_FF.tsv."

    heading $out "1. Arrivals" =
    paragraph $out "The arrivals of each lane instance and of the spine are given in the\
        following table in ps. The earliest and latest arrivals and the skew count\
        every clock pin, the mean counts the flops only, and each SRAM clock pin is\
        given against that mean, the two staging SRAMs of a lane in the order of\
        their instance names."
    set rows {}
    dict for {corner entries} $summary {
        dict for {group figures} $entries {
            lassign $figures flops srams earliest mean latest skew offsets
            set sram_text [expr {[llength $offsets] ? [join [lmap offset $offsets {format %+.1f [lindex $offset 1]}] " / "] : "none"}]
            lappend rows [list $corner $group $flops [format %.1f $earliest] [format %.1f $mean] [format %.1f $latest] [format %.1f $skew] $sram_text]
        }
    }
    table $out {6 8 6 9 9 9 9 15} {Corner Instance Flops Earliest Mean Latest Skew "SRAM clock pins"} $rows

    heading $out "2. Targets" =
    paragraph $out "The insertion delay and the skews are given against the specification's\
        targets in the following table in ps. Insertion is counted from the clock port\
        to the latest pin and is judged at SS only, and skew is judged at every corner.\
        The lane figure is the worst of the four instances."
    set rows {}
    foreach {label limit key} [list \
        "Insertion delay"       $::insertion_limit_ps  insertion \
        "Skew in a lane"        $::local_skew_limit_ps lane \
        "Skew in the spine"     $::local_skew_limit_ps spine \
        "Skew across the block" $::block_skew_limit_ps block] {
        set cells [list $label [format "%.0f" $limit]]
        set met 1
        foreach corner {SS TT FF} {
            if {![dict exists $summary $corner]} {
                lappend cells "-"
                set met 0
                continue
            }
            set entries [dict get $summary $corner]
            lassign [block_span $summary $corner] earliest latest
            switch $key {
                insertion { set value $latest }
                lane      { set value [tcl::mathfunc::max {*}[lmap group $::lane_instances {lindex [dict get $entries $group] 5}]] }
                spine     { set value [lindex [dict get $entries spine] 5] }
                block     { set value [expr {$latest - $earliest}] }
            }
            lappend cells [format %.1f $value]
            if {($key ne "insertion" || $corner eq "SS") && $value > $limit} { set met 0 }
        }
        lappend cells [expr {$met ? "met" : "missed"}]
        lappend rows $cells
    }
    table $out {21 12 8 8 8 6} {Figure "Target (max)" SS TT FF Result} $rows

    heading $out "3. Not covered" =
    paragraph $out "The staging SRAM has a typical view only, so its clock pin load is the\
        same at every corner, and the SRAM figures are estimates. Shift mode was not\
        measured."
    close $out
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

file mkdir $arrivals_dir

if {[info exists ::env(FLAT_CLOCKS_RECORD)]} {
    set block_run [setting FLAT_BLOCK_RUN ""]
    set lane_run  [setting FLAT_LANE_RUN ""]
    if {$block_run eq "" || $lane_run eq ""} {
        puts "FAIL record             name the block's and the lane's runs in FLAT_BLOCK_RUN and FLAT_LANE_RUN"
        exit 2
    }
    set summary [summarize]
    if {$failed} {
        puts "FLAT CLOCKS RECORD NOT WRITTEN"
        exit $failed
    }
    print_summary $summary
    judge $summary
    write_record $summary $::env(FLAT_CLOCKS_RECORD) $block_run $lane_run
    puts "wrote $::env(FLAT_CLOCKS_RECORD) from the arrivals in $arrivals_dir"
    exit 0
}

# The lane netlist and SPEF must be those that the block was assembled
# from, or no figure is measured.
if {[catch {
    set source_faults [lane_source_faults]
    foreach fault $source_faults {
        verdict 0 lane_sources $fault 2
    }
    if {![llength $source_faults]} {
        verdict 1 lane_sources "lane netlist and SPEF match $lane_sources"
        run_sessions
        set summary [summarize]
        print_summary $summary
        judge $summary
        puts "arrival of every flop and SRAM clock pin: [join [lmap corner $corners {arrivals_file $corner}] {, }]"
    }
} message]} {
    puts "FAIL could_not_run       $message"
    set failed 2
}

puts [expr {$failed ? "FLAT CLOCKS FAIL" : "FLAT CLOCKS PASS"}]
exit $failed
