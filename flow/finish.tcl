# ============================================================================
# finish.tcl
# Lane fill, final checks and GDS
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Load, slow and fast corners
# ----------------------------------------------------------------------------

read_db $build_dir/5_hold.odb
define_corners slow fast
set flavours [kit_flavours [db_cell_names]]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $flavours SS] $macro_libs(SS)] { read_liberty -corner slow $lib }
foreach lib [concat [kit_libs $flavours FF] $macro_libs(FF)] { read_liberty -corner fast $lib }

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, in every flavour used, since the placer matches each
# gap's threshold implant. Decap cells placed after routing can break spacing
# to the wires over them.
set fillers {}
foreach flavour $flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $flavour]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

set failures {}
if {![design_is_routed -verbose]} { lappend failures "nets left unrouted" }

set antenna_nets [check_antennas -report_file $build_dir/reports/6_final_antennas.rpt]
if {$antenna_nets != 0} { lappend failures "$antenna_nets nets with antenna violations" }

# The hold stage keeps the report of the last detailed route of the database.
set drc_report $build_dir/reports/5_hold_drc.rpt
if {![file exists $drc_report]} {
    lappend failures "no router DRC report"
} else {
    set drc_markers [regexp -all {violation type} [exec cat $drc_report]]
    puts "router DRC markers: $drc_markers"
    if {$drc_markers} { lappend failures "$drc_markers router DRC markers" }
}

check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The extracted parasitics reach the timer only through a SPEF, and are read
# ahead of the SDC, whose port budgets count from the mean register arrival.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints
set report_file $build_dir/reports/6_final.rpt
report_stage 6_final 0
set report [open $report_file a]
foreach corner {slow fast} {
    puts $report [format "%-5s setup WNS  %8.1f ps" $corner [sta::worst_slack -corner $corner -max]]
    puts $report [format "%-5s setup TNS  %8.1f ps" $corner [sta::total_negative_slack -corner $corner -max]]
    puts $report [format "%-5s hold WNS   %8.1f ps" $corner [sta::worst_slack -corner $corner -min]]
    puts $report [format "%-5s hold TNS   %8.1f ps" $corner [sta::total_negative_slack -corner $corner -min]]
}
puts $report [format "slew violations  %d" [sta::max_slew_violation_count]]
puts $report [format "cap violations   %d" [sta::max_capacitance_violation_count]]
close $report
report_clock_skew -setup >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
puts [exec cat $report_file]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written for that folder. A missing LEF there loses the vias with no more
# than a warning.
set gds_tech $build_dir/6_final.lyt
set lefs [concat [kit_lefs $flavours] $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $gds_tech \
    --lef-files {*}$lefs \
    --reference-dir $build_dir

# The fakeram has no layout and is a black box to sign-off.
set cell_gds {}
foreach flavour $flavours {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $flavour]_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) $sram_master
exec klayout -zz \
    -rd design_name=[[ord::get_db_block] getName] \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$gds_tech \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $build_dir/6_final.gds"

if {[llength $failures]} {
    error "final checks failed: [join $failures {, }]"
}
