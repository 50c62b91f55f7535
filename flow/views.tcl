# ============================================================================
# views.tcl
# Hand-off views of the routed lane, one corner a session
# ============================================================================

source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set role   [dict get {SS slow TT typical FF fast} $corner]
set views  $build_dir/views
file mkdir $views

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

# With several corners loaded, every model gets the slow clock-to-output,
# which hides hold misses at the top. Each corner therefore has a session of
# its own.
read_db $build_dir/6_final.odb
read_views [kit_flavours [db_cell_names]] $corner 0

# The extracted parasitics reach the timer only through a SPEF, and are read
# ahead of the SDC, whose port budgets count from the mean register arrival.
# The kit has one set of RC rules, so every corner writes the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/pce_lane_$role.spef
read_spef $views/pce_lane_$role.spef

# write_timing_model adds the clock driver's delay to every arc, so the
# model is written from the SDC without a driving cell on the clock port.
set ::timing_view      1
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name pce_lane_$role -cell_name pce_lane $views/pce_lane_$role.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pce_lane.lef
    write_verilog $views/pce_lane.v
    file copy -force $views/pce_lane_$role.spef $views/pce_lane.spef
    write_sdc -no_timestamp $views/pce_lane.sdc
}
