# ============================================================================
# pce_finish.tcl
# Block fill, final checks, parasitics and GDS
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

# Plain fillers only, in every flavour used. Decap cells placed after
# routing can break spacing to the wires over them.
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

# Router markers that the ECO stage left do not stop this stage. They are
# counted in the final report and stay in the layout, where sign-off's
# rule deck judges them.
set drc_report $build_dir/reports/5_eco_drc.rpt
if {![file exists $drc_report]} { error "no router DRC report at $drc_report" }
set drc_markers [regexp -all {violation type} [exec cat $drc_report]]
puts "router DRC markers: $drc_markers"

check_supplies

# Every feed point that the sign-off configuration gives must lie on a wire
# of its net on its layer, or the drop is judged on a grid fed elsewhere.
set config [exec cat $project_root/signoff/pce.toml]
set sources 0
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(\[^=\]*)\\\](?:\n|$)" $config -> points]} {
        lappend failures "no $net feed points in signoff/pce.toml"
        continue
    }
    set shapes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend shapes $box }
        }
    }
    foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
        incr sources
        set px [ord::microns_to_dbu $x]
        set py [ord::microns_to_dbu $y]
        set found 0
        foreach box $shapes {
            if {[[$box getTechLayer] getName] eq $layer && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { set found 1; break }
        }
        if {!$found} { lappend failures "$net feed point $layer ($x, $y) is on no wire of $net" }
    }
}
puts "feed points checked: $sources"

# The lane views and layout that the block is assembled from, as
# sha256sum prints them. Flat timing checks its lane netlist and SPEF
# against this list.
set lane_sources [list $::env(LANE_VIEW_DIR)/pce_lane.v $::env(LANE_VIEW_DIR)/pce_lane.spef \
    $::env(LANE_VIEW_DIR)/pce_lane.lef $::env(LANE_GDS)]
exec sha256sum {*}$lane_sources > $build_dir/reports/lane_sources.txt
puts [exec cat $build_dir/reports/lane_sources.txt]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one set of RC rules, so both corners read the same SPEF, each
# on its own, ahead of the SDC, whose port budgets count from the mean
# register arrival.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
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
puts $report [format "router markers   %d" $drc_markers]
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $report_file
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

# The kit's cells are merged first, with the lanes left empty. The lane's
# own layout already holds every cell that it uses, so it is read last in
# overwrite mode, which keeps one definition of each cell. Read in the
# stock way, the lane's copies were added on top of the kit's and every
# cell was drawn twice.
set lane_gds $project_root/$::env(LANE_GDS)
if {![file exists $lane_gds]} { error "no lane layout at $lane_gds" }
set cell_gds {}
foreach flavour $flavours {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $flavour]_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) "fakeram7_64x256|$lane_master"
exec klayout -zz \
    -rd design_name=[[ord::get_db_block] getName] \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$gds_tech \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Lane insertion. Every cell that the kit's layouts define must come out
# with exactly the kit's shapes, or it is drawn twice.
set lane_merge {
import sys
import klayout.db as db

out_file, lane_file, lane_cell = sys.argv[1:4]
kit_files = sys.argv[4:]

layout = db.Layout()
layout.read(out_file)
lane = db.Layout()
lane.read(lane_file)
if abs(lane.dbu - layout.dbu) > 1e-9:
    sys.exit(f"lane layout unit {lane.dbu} differs from the block's {layout.dbu}")
if not layout.cell(lane_cell).is_empty():
    sys.exit(f"{lane_cell} is not empty before the lane is read")

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(lane_file, options)
if layout.cell(lane_cell).is_empty():
    sys.exit(f"{lane_cell} is still empty")
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"top cells after the lane merge: {tops}")

def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())

kit = {}
for name in kit_files:
    library = db.Layout()
    library.read(name)
    for cell in library.each_cell():
        kit[cell.name] = shape_count(cell)

names = [cell.name for cell in layout.each_cell()]
doubled = [name for name in names if name in kit and shape_count(layout.cell(name)) != kit[name]]
if doubled or len(names) != len(set(names)):
    sys.exit(f"cells not drawn once: {doubled[:10]}")
print(f"lane merge: {len(names)} cells, {sum(name in kit for name in names)} kit cells each drawn once")
layout.write(out_file)
}
exec $::env(PYTHON_EXE) -c $lane_merge $build_dir/6_final.gds $lane_gds $lane_master {*}$cell_gds >@ stdout 2>@ stderr
puts "wrote $build_dir/6_final.gds"

if {[llength $failures]} {
    error "final checks failed: [join $failures {, }]"
}
