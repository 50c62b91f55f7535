# ============================================================================
# lane_views.tcl
# Lane abstract and timing model for the block
# ============================================================================

source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set views  $build_dir/views_place
set role   [dict get {SS slow TT typical FF fast} $corner]
file mkdir $views

# One corner a session, because a model written with several corners loaded
# takes the slow clock-to-output at every corner.
read_db $build_dir/4_place.odb
read_views [kit_flavours [db_cell_names]] $corner 0
set ::timing_view 1
read_constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name pce_lane_$role -cell_name pce_lane $views/pce_lane_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pce_lane.lef
}
