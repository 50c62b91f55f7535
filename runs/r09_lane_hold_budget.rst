================================
R09 Lane with the spine's launch
================================

The lane was rebuilt by make from synthesis to its views (commit 7e1449c,
``make NUM_CORES=7 pce_lane-views-final``) and signed off whole with
``--record`` (``signoff run signoff/pce_lane.toml -j 4 --record``, output
``build/signoff/pce_lane``). The ECO stage measured only. The routing stage
took 48 minutes on 7 threads.

1. Diagnosis of the hold misses of R06
======================================

The clock report was run at each corner on the routed lane of R06
(``CLOCK_CORNER=SS|TT|FF scripts/clock_report.tcl``). Against the mean of
every clock pin, the spine-facing input registers arrive as given in the
following table.

========= ================ ================
Corner    Mean             Range
========= ================ ================
SS        -6.9 ps          -18.3 to +8.1 ps
FF        -1.3 ps          -10.6 to +14.4 ps
========= ================ ================

The port registers therefore do not lag the mean at FF as a group. The
hold miss comes from how the budget is timed. The reference register of
``at_mean_arrival`` shares only the clock port with the capturing register,
so no common path is credited, and at FF the two clock paths carry about
14 ps of OCV between them. With 8 ps of uncertainty and a minimum input
delay of 0 ps, a port register a few picoseconds late needs 20 to 30 ps of
delay at FF, which costs twice that of setup at SS.

A first tree in this run hung the free flops from AND gates with one input
tied high, so that they would sit behind a two-stage gate like the gated
flops. It was dropped: the arrivals above show no corner mismatch to cure,
and the SRAM leaves, which hang from the free branches, came out 65 and
70 ps late behind the new gates. A tied clock gate was tried first and
gives no clock at all in the timer, which stops the clock at a gate whose
enable is constant.

2. Changes
==========

* The spine-facing inputs have a minimum input delay of 20 ps, the part of
  the spine's launch that the lane counts on. A spine register's
  clock-to-output at FF is at least 25.5 ps (``SDFHx1_ASAP7_75t_L``,
  lightest load and slew, early derate). The derivation is in the
  specification, section 8.4, and the integration notes, section 2.4.
* The scan ports' paths are false in functional mode.
* In shift mode ``scan_en`` is held at the flops' SE pins. Held at the port,
  it held every clock gate's SE at 1, and the timer left the 6,288 gated
  registers unclocked, so shift-mode timing had checked only the free
  flops in every earlier run.
* The M5 straps are 2.7 um apart instead of 5.4 um.
* Placement repairs setup with 40 ps of margin. It reached 11.4 ps.
* Slew is repaired again after the tree, because the tree moves each clock
  gate to the centre of its flops.
* Each hold repair writes the names of the cells that it inserted, and the
  cell-share script counts hold buffers from those lists.

3. Result
=========

The verdict was SIGNOFF FAIL, with 25 checks passed, slack and electrical
open on their pending rows, and ir failed only because nothing fails any
more under its pending row. The whole run took 61 minutes on 4 jobs, most
of it in the timing audit. The figures before and after are given in the
following table.

==================================== ================= =============== ===============
Figure                               Limit             R06             R09
==================================== ================= =============== ===============
Setup, func, SS                      0 ps              -1.9 ps (5)     -76.9 ps (33)
Hold, func, SS / TT / FF             0 ps              -11.3 / -19.9   -11.0 / -3.0
                                                       / -28.0 ps      / -8.5 ps
Hold endpoints missing, func, FF     0                 709             236
Hold, shift, SS / FF                 0 ps              not timed       -48.0 / -34.6 ps
Data slew at SS                      320 ps            339.5 ps (6)    332.3 ps (8)
Static IR drop, VDD / VSS            0.5%              0.40 / 0.56%    0.30 / 0.33%
Utilization                          52%               51.4%           51.3%
Total power, TT, ``test=workload``   -                 19.9 mW         20.1 mW
Clock insertion / skew at SS         300 / 80 ps       217.9 / 57.2    235.1 / 54.0
Port registers from the mean, FF     -                 -10.6 to +14.4  -8.7 to +5.6
Hold buffers                         under 8% of area  7.24%           6.72%
DRC, LVS, router violations          clean             clean           clean
==================================== ================= =============== ===============

The misses, from the report::

    setup/func/SS  -0.076946 ns  u_rx.read_pointer$_SDFF_PP0_/QN to u_stage.u_sram0.u_macro/wd_in[182]; 33 of 14416 endpoints miss
    hold/func/SS   -0.011028 ns  dst_loc[1] to u_rx.dst_loc_q[1]$_DFF_P_/D; 71 of 14416 endpoints miss
    hold/func/FF   -0.008516 ns  quad_rd_data[16] to u_stage.capture_data[16]$_DFF_P_/D; 236 of 14416 endpoints miss
    hold/shift/SS  -0.04804 ns   scan_in[8] to u_tracker.g_entry[5].r_src_loc[1]$_DFF_P_/SI; 653 of 14532 endpoints miss
    hold/shift/FF  -0.034591 ns  scan_in[8] to u_tracker.g_entry[5].r_src_loc[1]$_DFF_P_/SI; 854 of 14532 endpoints miss
    slew/func/SS   8 pins over; worst u_tracker.g_entry[5].u_line_gate.u_icg/ENA 0.3323 ns

The worst setup path is the staging SRAM's write data, selected from the
fill queue by ``u_rx.read_pointer``. The pointer fans out through a buffer
tree with slews of 104 to 128 ps, and an ``OR2x2`` near the end drives
37 fF with a slew of 249 ps into the SRAM's write multiplexer. Global
routing put the path at +4.1 ps, and the extracted wires took 81 ps more.
The other setup misses are the ``miss_line`` registers (-20 ps) and the
tracker's dependency bits (-22 ps).

Shift mode is timed for the first time, and its hold misses are the
spine-facing inputs, which had no minimum input delay in shift mode, and
the first flop of each chain behind ``scan_in``, whose hold the functional
false path took out of the flow's repair.

The VSS drop map, as the worst drop in mV over 31 um squares of the lane
(north at the top, the quadrant edge on the left), is given below for both
runs. The peak of R06 under the two trunk buffers is gone, and the worst
drop of R09 is at the leaf buffer of the second SRAM::

    R06                    R09
    0.00  0.03  1.46       0.00  0.87  0.92
    2.11  0.80  1.91       2.29  0.59  0.95
    1.21  2.96  0.85       1.99  1.44  0.53
    1.75  2.24  0.72       2.14  1.44  0.66
    0.47  0.38  3.92       0.25  0.19  1.09
    0.00  0.04  0.58       0.00  0.06  0.34

4. Next
=======

The functional false paths of the scan ports are cut to setup only, so
that the flow repairs their hold, and the spine-facing inputs keep their
20 ps in shift mode. Global routing repairs hold with 16 ps of margin and
design rules with 20% of slew margin. The SRAM write-data path and the
other setup misses are for the ECO stage, whose detailed route still
starts over on the whole lane.

5. ECO stage
============

The ECO stage was run apart on a copy of the routed lane of R06
(``ECO_REPAIR=1``, SS, 3 threads). Its session extracted the parasitics
before the repair, and extraction drops the router's patches and rewrites
every net's wires: the written DEF went from 60,633 patch rectangles to
none. The detailed route then had to mend every net, which gave the
625,601 markers of R06. Extraction now runs in a session of its own that
writes only the SPEF, and the repair session reads the database fresh.

With that change the same repair (3 buffers, 25 resized cells, 76 nets
rerouted) gave 570 markers after the first pass of the detailed route
instead of 625,601, and 21 after the second. The route did not converge:
it held at 10 markers (M1 and M2 spacing) from the 3rd to the 16th
iteration and then rose to 60 to 67, and it was stopped at the 39th
iteration after 86 minutes. The router also stopped once on a pin without
access (DRT-1231) on a net that the repair had not touched. The stage
therefore still measures by default, and the misses above stay open.

6. Not checked
==============

The SRAM figures rest on its typical-only view and are estimates.
