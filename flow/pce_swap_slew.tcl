# ============================================================================
# pce_swap_slew.tcl
# Block driver swaps for pins over their slew limit
# ============================================================================

source [file dirname [info script]]/common.tcl

# Sign-off holds every pin to its Liberty slew limit. A long spine net that
# the route stage's second global route takes round the band under the
# notch can end over it (R28: 65 pins of one net at SS on global-route
# parasitics). The driver of each such pin gets its faster twin, one step
# a round, on the swap stage's extracted parasitics at SS. The swaps open
# the swap stage's list, whose later sessions never move them back.
set spef $build_dir/reports/5_swap.spef
set list $build_dir/reports/5_swap.txt
set log  $build_dir/reports/5_swap.rpt
if {[file exists $list] && [file size $list]} { error "$list already holds swaps, run this step first" }

read_db $build_dir/5_eco.odb
set db [ord::get_db]
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_views [kit_flavours [db_cell_names]] SS 0
read_spef $spef
set ::clock_tree_built 1
read_constraints

proc log_line {text} {
    set file [open $::log a]
    puts $file [format "%-3s %s" SS $text]
    close $file
    puts "swap SS: $text"
}

# The timer's violator report, each line checked against its count.
proc slew_violators {} {
    tee -variable text -quiet {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} { lappend pins $name }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "slew report lists [llength $pins] pins for [sta::max_slew_violation_count] violations"
    }
    return $pins
}

# Clock tree cells move every sink's arrival, and a macro has no twin.
proc faster_twin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} { return "" }
    set twin $stem[dict get {R L L SL} $flavour]
    if {[$::db findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

log_line [format "slew violations before the slew swaps: %d" [sta::max_slew_violation_count]]
set swaps [dict create]
for {set round 0} {$round < 2 && [sta::max_slew_violation_count]} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {$inst ni $drivers} { lappend drivers $inst }
        }
    }
    set moved 0
    foreach inst $drivers {
        set twin [faster_twin $inst]
        if {$twin eq ""} continue
        set master [[$inst getMaster] getName]
        replace_cell [$inst getName] [get_lib_cells */$twin]
        dict set swaps [$inst getName] [list $twin faster]
        log_line "slew: [$inst getName] $master to $twin"
        incr moved
    }
    if {!$moved} break
}
log_line [format "slew violations after the slew swaps: %d" [sta::max_slew_violation_count]]

set stream [open $list w]
dict for {name entry} $swaps { puts $stream [list $name {*}$entry] }
close $stream
