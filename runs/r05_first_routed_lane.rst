====================================
R05 First routed lane and sign-off
====================================

The lane of R04 was taken through global route with repair, detailed
route, fill, GDS and views, and then through a whole
``signoff run signoff/pce_lane.toml`` (commit 47cb43c). The stages were
started one at a time by hand, not by make, from the placed database of
R02.12. Detailed routing took 21 minutes on 8 threads and the whole sign-off
run 61 minutes, most of it in the clock check.

1. Result
=========

The verdict was SIGNOFF FAIL. Routing, DRC, LVS, equivalence, crossings,
power and IR drop pass, and the misses are in timing and clocks. The figures
are given in the following table.

==================================== ================= ===================
Figure                               Limit             R05
==================================== ================= ===================
Setup, func, SS                      0 ps              -40.0 ps, 215 endpoints
Hold, func, SS / TT / FF             0 ps              -16.8 / -16.9 / -16.2 ps
Hold endpoints missing at FF         0                 714
Clock-pin slew at TT                 60 ps             125.0 ps, 754 of 6,902 pins
Data slew at SS                      320 ps            324.2 ps, 11 pins
Port register skew at SS             44.5 ps           19.5 ps
Router violations                    0                 0
DRC, LVS                             clean             clean
Static IR drop, VSS                  0.5%              0.45%
Total power, TT, ``test=workload``   -                 19.6 mW
Utilization, final                   52%               56.6%
Insertion, own clock report, SS      300 ps            219.7 ps
Skew, own clock report, SS           80 ps             56.6 ps
SLVT share                           32% of cells      0%
Hold buffers                         under 8% of area  8.94% (6,930 BUFx2)
==================================== ================= ===================

The sign-off report's worst paths are all at the spine-facing ports::

    setup/func/SS  -0.037792 ns  fill_data[191] to u_rx.g_queue[0].data[191]$_DFF_P_/D
    output_setup/func/SS -0.040034 ns  u_sched.miss_entry[1]$_SDFF_PP0_/QN to miss_entry[1]
    hold/func/FF   -0.0162 ns  line_src[14] to u_rx.line_src_q[14]$_DFF_P_/D
    slew/func/TT   125.04 ps (at most 60)  u_tracker.g_entry[13].r_dep[13]$_SDFF_PP0_/CLK

2. Diagnosis
============

A spine-facing port has 150 ps from its pin to its register (section 6 of
the specification). On the failing inputs the port drove 8.7 fF and on
``miss_entry[1]`` the output buffer drove 12.7 fF, so the port buffers and
the boundary registers had drifted 30 to 40 um from their pins during
timing-driven global placement. Each ``fill_data`` bit feeds the two queue
registers of the lane's fill queue, which are on different clock-gate
branches. The wire left no room between the setup and hold bounds, so hold
repair could not add the buffers that these bits need without breaking
setup, and both checks failed on the same bits.

The clock-pin slew comes from the tree's balancing step, which downsized
leaves and branches to ``BUFx2`` and ``BUFx3`` while up to 32 flops hung
on a leaf (``clkleaf_99``, 32 sinks, 74 ps of slew even at FF).

The final utilization grew 4.4 points over placement, mostly from 6,930
hold buffers. The staging SRAMs lay 6 and 12 nm off the M4 track grid, so
the router found no access to their pins (DRT-0255) until the routing stage
moved them onto the tracks.

3. Fixes that follow
====================

* Port buffers and boundary registers are held at their pins during
  placement, and the quadrant registers in the strip at the west edge.
* Leaf fanout is capped and the size ladders start at a buffer that holds
  60 ps of slew at TT.
* The lane outline is grown so that the routed lane stays at 52%.
* The SRAMs are placed on the M4 track grid by the floorplan.
* An ECO stage on the routed database repairs what is left, with one corner
  loaded a session as sign-off does.

4. Not checked
==============

The figures at the SRAM pins rest on its typical-only view and are
estimates. The database was not rebuilt by make, so the stage stamps did
not hold for it. No ``runs/signoff.csv`` row was recorded, so the record
check failed too.
