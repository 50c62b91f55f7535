# ============================================================================
# pce_func.sdc
# Block constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The staging SRAMs have a typical view only and are seen here only when
# the lanes are read flat. Their setup and hold times are derated too, and
# the timer scales a hold time by the early check derate, so that one is
# 1.10 as well.
set srams [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late  -cell_delay 1.10 $srams
    set_timing_derate -early -cell_check 1.10 $srams
    set_timing_derate -late  -cell_check 1.10 $srams
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off. The scan data pins of the flops keep
# their setup and hold checks, since the cell's checks do not depend on the
# enable, and only the clock gates' test enables, driven by scan_en, are
# constant.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set quad_inputs  [get_ports quad*_rd_data*]
set quad_outputs [get_ports {quad*_rd_cmd* quad*_wr_*}]
set mesh_inputs  [get_ports {mesh_req_valid mesh_req_data* mesh_mrd_credit mesh_fill_valid mesh_fill_data* mesh_fill_tag* mesh_cpl_credit}]
set mesh_outputs [get_ports {mesh_req_credit mesh_mrd_valid mesh_mrd_data* mesh_fill_credit mesh_cpl_valid mesh_cpl_data*}]
set tag_inputs   [get_ports tag_rsp_*]
set tag_outputs  [get_ports tag_lkp_*]
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Timing views are written with an undriven clock port, because write_timing_model adds the driver's delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Quadrant
set_input_delay  {*}$outside -max 480 $quad_inputs
set_input_delay  {*}$outside -min 0   $quad_inputs
set_output_delay {*}$outside -max 400 $quad_outputs
set_output_delay {*}$outside -min 0   $quad_outputs

# Mesh stop
set_input_delay  {*}$outside -max 355 $mesh_inputs
set_input_delay  {*}$outside -min 0   $mesh_inputs
set_output_delay {*}$outside -max 355 $mesh_outputs
set_output_delay {*}$outside -min 0   $mesh_outputs

# Tag pipeline
set_input_delay  {*}$outside -max 445 $tag_inputs
set_input_delay  {*}$outside -min 0   $tag_inputs
set_output_delay {*}$outside -max 445 $tag_outputs
set_output_delay {*}$outside -min 0   $tag_outputs

# Reset and scan, at the south edge
set_input_delay  {*}$outside -max 445 $other_inputs
set_input_delay  {*}$outside -min 0   $other_inputs
set_output_delay {*}$outside -max 445 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# With scan_en held at 0 a scan input reaches only deselected scan data
# pins, so its paths are false in this mode. Shift mode times them.
set_false_path -from [get_ports scan_in*]

# No partner samples a scan output in this mode, so its paths are false
# here. Shift mode times them.
set_false_path -to [get_ports scan_out*]
