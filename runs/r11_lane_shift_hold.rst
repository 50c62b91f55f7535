========================================
R11 Lane with shift-mode hold in the flow
========================================

The lane was rebuilt by make from synthesis to its views (commit 69b9e64,
``make NUM_CORES=7 pce_lane-views-final``) with the fixes that R09 called
for. For lack of time only part of the sign-off was run
(``signoff run signoff/pce_lane.toml --only slack,electrical,ir -j 6``,
output ``build/signoff/pce_lane.r11``), and the R09 run stays the lane's
last whole run and recorded row. The routing stage took 56 minutes on
7 threads, and the abstract is the same as that of R06 and R09.

1. Changes
==========

* The functional false paths of the scan ports are cut to setup, so that
  their hold stays timed and the flow repairs the first flop of each chain.
* The spine-facing inputs keep their 20 ps minimum input delay in shift
  mode, where the same spine registers launch into them.
* Global routing repairs hold with a margin of 16 ps instead of 12, and
  design rules with a slew margin of 20%. The repair after the tree keeps a
  slew margin of 20% instead of 10%.

2. Result
=========

The figures before and after are given in the following table. The R11
figures come from the partial run, except the clock and cell-share figures,
which come from the project's scripts on the same layout.

==================================== ================= =============== ===============
Figure                               Limit             R09             R11
==================================== ================= =============== ===============
Setup, func, SS                      0 ps              -76.9 ps (33)   -24.1 ps (23)
Hold, func, SS / TT / FF             0 ps              -11.0 / -3.0    met / -0.9
                                                       / -8.5 ps       / -2.9 ps
Hold endpoints missing, func, FF     0                 236             40
Hold, shift, SS / FF                 0 ps              -48.0 / -34.6   met / -2.9 ps
Data slew at SS                      320 ps            332.3 ps (8)    350.9 ps (1)
Static IR drop, VDD / VSS            0.5%              0.30 / 0.33%    0.31 / 0.33%
Clock insertion / skew at SS         300 / 80 ps       235.1 / 54.0    233.6 / 53.1
Port registers from the mean, FF     -                 -8.7 to +5.6    -7.5 to +6.0
Hold buffers                         under 8% of area  6.72%           **8.39%**
==================================== ================= =============== ===============

The misses, from the report::

    setup/func/SS  -0.02411 ns   u_tracker.g_entry[2].r_dep[14]$_SDFF_PP0_/QN to u_sched.miss_line[26]$_SDFF_PP0_/D; 23 of 14416 endpoints miss
    hold/func/TT   -0.000898 ns  line_loc[8] to u_rx.line_loc_q[8]$_DFF_P_/D; 15 of 14432 endpoints miss
    hold/func/FF   -0.002949 ns  quad_rd_data[241] to u_stage.capture_data[241]$_DFF_P_/D; 40 of 14432 endpoints miss
    slew/func/SS   1 pin over; _25124_/B 0.3509 ns

Shift mode now misses only what functional mode misses. The staging SRAM's
write data no longer leads the setup misses, which are the miss selection
from the tracker's dependency bits into ``u_sched.miss_line``. The wider
hold margin took the hold buffers over their share, from 6.72% to 8.39% of
the standard-cell area, so the margin buys 6 to 8 ps of hold at the cost
of the area target, and the next run must spend it only where detailed
routing takes hold away.

3. Not checked
==============

The rest of the sign-off (DRC, LVS, equivalence, the benches, power,
clocks and the timing audit) was not run on this layout. The clock report
at TT was not run. The block was not rebuilt on this lane.
