# ============================================================================
# pce_lane_shift.sdc
# Lane partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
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

# Nothing is held constant in this mode. The scan enable is timed from its
# port to the SE pin of every flop and every clock gate, against the port
# budget below, and the functional data pins keep their checks at this
# period. A constant 1 on scan_en would take those enable paths out, and the
# timer would pass no clock through the clock gates.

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

# The spine's registers launch into the spine-facing inputs in this mode too,
# so those inputs keep the minimum delay of functional mode.
set spine_inputs {}
set edge_inputs  {}
foreach port [all_inputs -no_clocks] {
    if {[string match quad_* [get_name $port]] || [string match scan_* [get_name $port]]} {
        lappend edge_inputs $port
    } else {
        lappend spine_inputs $port
    }
}

set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    $edge_inputs
set_input_delay  {*}$outside -min 30   $spine_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
