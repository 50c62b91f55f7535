# ============================================================================
# pce_lane_func.sdc
# Lane partition constraints, functional mode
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

# The staging SRAMs have a typical view only, so they are derated twice as
# hard, their setup and hold times included. The timer scales a hold time by
# the early check derate, so that one is 1.10 too, not 0.90.
set srams [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late  -cell_check 1.10 $srams

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is held off
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set quad_inputs  [get_ports quad_rd_data*]
set quad_outputs [get_ports {quad_rd_cmd* quad_wr_*}]
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

set spine_inputs  {}
set spine_outputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match quad_* [get_name $port]] && ![string match scan_* [get_name $port]]} {
        lappend spine_inputs $port
    }
}
foreach port [all_outputs] {
    if {![string match quad_* [get_name $port]] && ![string match scan_* [get_name $port]]} {
        lappend spine_outputs $port
    }
}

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
set_input_delay  {*}$outside -max 500 $quad_inputs
set_input_delay  {*}$outside -min 0   $quad_inputs
set_output_delay {*}$outside -max 420 $quad_outputs
set_output_delay {*}$outside -min 0   $quad_outputs

# Spine, registered at both ends. The minimum input delay is the spine's
# earliest launch, 30 ps: its registers' clock-to-output at FF is at least
# 25 ps (SDFHx1 at the lightest load, early derate), and the block's hold
# repair keeps each hop at least this late against the lane's mean arrival.
# It was 20 ps. A lane rebuilt from synthesis on those constraints then
# missed hold at FF by 4.7 ps on 29 line inputs, whose delay cells had left
# them about 1 ps of setup at SS, so 10 ps of the hop's hold delay moved to
# the spine's side, where a register-to-pin hop has hundreds of ps to spare.
set_input_delay  {*}$outside -max 714 $spine_inputs
set_input_delay  {*}$outside -min 30  $spine_inputs
set_output_delay {*}$outside -max 714 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# Scan
set_input_delay  {*}$outside -max 445 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 445 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# With scan_en at 0 a scan input reaches only deselected scan-data pins, and
# a scan output carries nothing that a partner samples, so the scan ports
# are valid in shift mode only and their setup paths are false here. The
# bench drives random values on scan_in in every functional run and checks
# that no result changes. Their hold stays timed, which the flow's hold
# repair needs for the shift paths, and shift mode times them in full.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   $scan_outputs
