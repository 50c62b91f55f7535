# ============================================================================
# pce_views.tcl
# Hand-off views of the routed block, one corner a session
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
# which hides hold misses at the next level. Each corner therefore has a
# session of its own, with the lanes' model of that corner.
read_db $build_dir/6_final.odb
read_views [kit_flavours [db_cell_names]] $corner 0

# The kit has one set of RC rules, so every corner reads the SPEF that the
# final stage extracted.
read_spef $build_dir/6_final.spef

# write_timing_model adds the clock driver's delay to every arc, so the
# model is written from the SDC without a driving cell on the clock port.
set ::timing_view      1
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name pce_$role -cell_name pce $views/pce_$role.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pce.lef
    write_verilog $views/pce.v
    file copy -force $build_dir/6_final.spef $views/pce.spef
    write_sdc -no_timestamp $views/pce.sdc
}
