# ============================================================================
# hold_clock.tcl
# Faster clock leaves for short hold paths and the lane's skew
# ============================================================================

source [file dirname [info script]]/common.tcl

# An input register on a plain buffer branch of the tree clocks about 23 ps
# before the budget's reference register, which is gated, at SS and about
# 22 ps after it at FF, because a clock gate's delay grows with the corner
# far more than a buffer's. Its line input then has little room at either end: a delay cell
# costs about 34 ps of setup at SS for 14 ps of hold at FF. Such an endpoint
# gets the next faster twin of the branch or leaf buffers above its
# register instead, which moves that register's clock earlier at every
# corner. The twins share outline and pins, so no wire changes. Each
# session judges one corner, and the swaps collect in one list that every
# later session applies first.
set step   $::env(HOLD_STEP)
set corner $::env(HOLD_CORNER)
set spef   $build_dir/reports/5_hold.spef
set list   $build_dir/reports/5_hold.txt
set log    $build_dir/reports/5_hold.rpt

# Margins (ps) as in the swap stage
set setup_margin 2
set hold_margin  1

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# In a session of its own, because extraction reorders the wires of the
# database that it reads.
if {$step eq "extract"} {
    read_db $build_dir/5_swap.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

if {$step eq "start"} {
    file delete $list $log
    exit
}

# ----------------------------------------------------------------------------
# Load, one corner, swaps so far
# ----------------------------------------------------------------------------

read_db $build_dir/5_swap.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Each line holds a clock buffer, its master before and after, and the
# endpoint that it serves.
set swaps [dict create]
if {[file exists $list]} {
    foreach line [split [string trim [exec cat $list]] \n] {
        if {$line ne ""} { dict set swaps [lindex $line 0] [lrange $line 1 end] }
    }
}

proc save_list {} {
    set stream [open $::list w]
    dict for {name entry} $::swaps { puts $stream [list $name {*}$entry] }
    close $stream
}

proc log_line {text} {
    set file [open $::log a]
    puts $file [format "%-3s %s" $::corner $text]
    close $file
    puts "hold $::corner: $text"
}

# The SLVT cells are read only where a swap needs them, since every flavour
# in the database goes into the GDS and the timing views.
proc read_slvt {} {
    if {[$::db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
}

# The database keeps the swapped masters and the wires of the swap stage,
# whose last detailed route stands.
if {$step eq "write"} {
    if {[lsearch -glob [dict values $swaps] *_SL*] >= 0} { read_slvt }
    dict for {name entry} $swaps { [$block findInst $name] swapMaster [$db findMaster [lindex $entry 1]] }
    file copy -force $build_dir/reports/5_swap_drc.rpt $build_dir/reports/5_hold_drc.rpt
    save_stage 5_hold
    exit
}

read_slvt
set flavours [kit_flavours [db_cell_names]]
read_views $flavours $corner 0
dict for {name entry} $swaps { replace_cell $name [get_lib_cells */[lindex $entry 1]] }
read_spef $spef
set ::clock_tree_built 1
if {$step eq "skew"} { set ::timing_view 1 }
read_constraints

proc summary {label} {
    log_line [format "%-7s setup %7.1f ps (%d endpoints), hold %7.1f ps (%d endpoints)" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

summary before
if {$step eq "measure"} { exit }

# ----------------------------------------------------------------------------
# Hold at FF and TT
# ----------------------------------------------------------------------------

proc endpoint_slack {pin} {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {![llength $ends]} { return 1.0 }
    return [[lindex $ends 0] slack]
}

# The branch and leaf buffers of the tree stage above the endpoint's
# register, each with its next faster twin.
proc candidates {pin} {
    set found {}
    set inst [[get_pins $pin] instance]
    set clock_pin [[sta::sta_to_db_inst $inst] findITerm CLK]
    if {$clock_pin eq "NULL"} { return {} }
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[regexp {^clk(branch|leaf)_} [$driver getName]] && [regexp {_ASAP7_75t_(R|L)$} $master -> tag]} {
            regsub {_ASAP7_75t_(R|L)$} $master [dict get {R _ASAP7_75t_L L _ASAP7_75t_SL} $tag] twin
            lappend found [list [$driver getName] $master $twin]
        }
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

if {$step eq "repair"} {
    set left {}
    for {set round 0} {$round < 40} {incr round} {
        set end ""
        foreach candidate [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
            if {[get_full_name [$candidate pin]] ni $left} { set end $candidate; break }
        }
        if {$end eq ""} break
        set pin [get_full_name [$end pin]]
        set before [$end slack]
        set best ""
        set best_slack $before
        foreach candidate [candidates $pin] {
            lassign $candidate name master twin
            if {[dict exists $swaps $name]} continue
            replace_cell $name [get_lib_cells */$twin]
            set slack [endpoint_slack $pin]
            replace_cell $name [get_lib_cells */$master]
            if {$slack > $best_slack + 0.1e-12} {
                set best_slack $slack
                set best $candidate
            }
        }
        if {$best eq ""} {
            lappend left $pin
            log_line [format "hold %s at %.1f ps, no clock buffer gains" $pin [sta::time_sta_ui $before]]
            continue
        }
        lassign $best name master twin
        replace_cell $name [get_lib_cells */$twin]
        dict set swaps $name [list $master $twin $pin]
        log_line [format "hold %s %.1f to %.1f ps: %s %s to %s" $pin [sta::time_sta_ui $before] \
            [sta::time_sta_ui $best_slack] $name $master $twin]
    }
    summary after
    save_list
    exit
}

# ----------------------------------------------------------------------------
# Skew at SS
# ----------------------------------------------------------------------------

# The lane's skew over its flops and SRAM clock pins is held to 80 ps at
# SS. While the spread is over the target, the leaves of the latest pins
# get their faster twins, if the spread falls and setup stays above the
# floor of the check below. In R26 the latest pins were the 22 registers
# of tracker entry 0 on two leaves, 83.9 ps after the fill queue's.
set skew_target 78.0

# Each arrival is midway between the early and the late one, as in the
# clock report and sign-off.
proc clock_arrivals {} {
    set arrivals {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            set pin [$inst getName]/CLK
        } elseif {$master eq $::sram_master} {
            set pin [$inst getName]/clk
        } else {
            continue
        }
        set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
        if {![dict exists $found clk]} { error "no clock arrival at $pin" }
        lappend arrivals [list [expr {[lindex [dict get $found clk] 1] * 1e12}] $pin]
    }
    return [lsort -real -index 0 $arrivals]
}

proc spread {arrivals} {
    return [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
}

# The leaves of every pin later than the earliest plus the target move
# together, since one leaf alone leaves its neighbours at the same arrival.
proc late_leaves {arrivals} {
    set limit [expr {[lindex $arrivals 0 0] + $::skew_target}]
    set leaves {}
    foreach entry [lreverse $arrivals] {
        lassign $entry time pin
        if {$time <= $limit} break
        regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
        foreach iterm [[[[$::block findInst $inst_name] findITerm $term_name] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [lsearch -exact $leaves [$iterm getInst]] < 0} { lappend leaves [$iterm getInst] }
        }
    }
    return $leaves
}

if {$step eq "skew"} {
    set floor [expr {min($setup_margin * 1e-12, [sta::worst_slack_cmd max])}]
    set arrivals [clock_arrivals]
    for {set round 0} {$round < 5 && [spread $arrivals] > $skew_target} {incr round} {
        set moves {}
        foreach leaf [late_leaves $arrivals] {
            set master [[$leaf getMaster] getName]
            if {![regexp {^clk(branch|leaf)_} [$leaf getName]] || [dict exists $swaps [$leaf getName]] ||
                ![regexp {_ASAP7_75t_(R|L)$} $master -> tag]} {
                log_line [format "skew %.1f ps, %s cannot move" [spread $arrivals] [$leaf getName]]
                set moves {}
                break
            }
            regsub {_ASAP7_75t_(R|L)$} $master [dict get {R _ASAP7_75t_L L _ASAP7_75t_SL} $tag] twin
            lappend moves [list [$leaf getName] $master $twin]
        }
        if {![llength $moves]} break
        foreach move $moves { replace_cell [lindex $move 0] [get_lib_cells */[lindex $move 2]] }
        # The slack query brings the timing up to date before the arrivals
        # are read.
        set slack [sta::worst_slack_cmd max]
        set trial [clock_arrivals]
        set names [join [lmap move $moves {lindex $move 0}] {, }]
        if {[spread $trial] > [spread $arrivals] - 0.1 || $slack < $floor} {
            foreach move $moves { replace_cell [lindex $move 0] [get_lib_cells */[lindex $move 1]] }
            log_line [format "skew %.1f ps, %s to the faster twin refused: skew %.1f ps, setup %.1f ps" \
                [spread $arrivals] $names [spread $trial] [sta::time_sta_ui $slack]]
            break
        }
        foreach move $moves {
            lassign $move name master twin
            dict set swaps $name [list $master $twin [lindex $trial end 1]]
        }
        log_line [format "skew %.1f to %.1f ps: %s to the faster twin, setup %.1f ps" [spread $arrivals] \
            [spread $trial] $names [sta::time_sta_ui $slack]]
        set arrivals $trial
    }
    log_line [format "skew %.1f ps, from %s to %s" [spread $arrivals] [lindex $arrivals 0 1] [lindex $arrivals end 1]]
    summary after
    save_list
    exit
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# An earlier clock takes setup from the paths into the moved registers. The
# last swaps are dropped until setup is back above the margin or no worse
# than the swap stage left it.
if {$step eq "check"} {
    dict for {name entry} $swaps { replace_cell $name [get_lib_cells */[lindex $entry 0]] }
    set floor [expr {min($setup_margin * 1e-12, [sta::worst_slack_cmd max])}]
    dict for {name entry} $swaps { replace_cell $name [get_lib_cells */[lindex $entry 1]] }
    while {[dict size $swaps] && [sta::worst_slack_cmd max] < $floor - 0.1e-12} {
        set name [lindex [dict keys $swaps] end]
        set slack [sta::worst_slack_cmd max]
        replace_cell $name [get_lib_cells */[lindex [dict get $swaps $name] 0]]
        dict unset swaps $name
        log_line [format "%s dropped, setup %.1f ps below %.1f ps" $name [sta::time_sta_ui $slack] [sta::time_sta_ui $floor]]
    }
    summary after
    save_list
    exit
}

error "unknown HOLD_STEP $step"
