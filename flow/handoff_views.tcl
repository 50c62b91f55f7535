# ============================================================================
# handoff_views.tcl
# Shift-mode views of a routed level, one corner a session
# ============================================================================

source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set role   [dict get {SS slow TT typical FF fast} $corner]
set views  $::env(VIEW_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

# With several corners loaded, every model gets the slow clock-to-output,
# which hides hold misses at the next level. Each corner therefore has a
# session of its own.
read_db $::env(VIEW_DB)
read_views [kit_flavours [db_cell_names]] $corner 0

# The kit has one set of RC rules, so every corner reads the SPEF that the
# final stage extracted. A SPEF of another database names cells that are
# not there, or leaves drivers bare. Only a driver whose net has no load,
# such as a lane's unused miss_entry[5] output, may have no parasitics.
tee -variable spef_messages -quiet [list read_spef $::env(VIEW_SPEF)]
set faults [lsearch -all -inline -regexp [split $spef_messages "\n"] {WARNING|ERROR}]
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
puts $annotation
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        if {$section ne "unannotated" && $count} { lappend faults $line }
        continue
    }
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [get_ports -quiet $name] }
    set net [get_nets -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend faults "driver $name has loads and no parasitics"
    }
}
if {[llength $faults]} {
    error "$::env(VIEW_SPEF) does not fit the database of $level: [llength $faults] faults, such as [lrange $faults 0 4]"
}

# write_timing_model adds the clock driver's delay to every arc, so the
# model is written from the SDC without a driving cell on the clock port.
set ::timing_view      1
set ::clock_tree_built 1
set ::env(SDC)         $project_root/constraints/${level}_shift.sdc
read_constraints

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_sdc -no_timestamp $views/${level}_shift.sdc
}

# The shift SDC holds no pin constant, so the clock gates pass the clock.
# A register without a clock would leave its arcs out of the model.
if {$level eq "pce_lane"} {
    sta::worst_slack_cmd max
    set unclocked {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    puts "[llength $unclocked] register clock pins without clk in shift mode"
    if {[llength $unclocked]} { error "[llength $unclocked] registers unclocked in shift mode, such as [lrange $unclocked 0 4]" }
    write_timing_model -library_name ${level}_shift_$role -cell_name $level $views/${level}_shift_$role.lib
}
