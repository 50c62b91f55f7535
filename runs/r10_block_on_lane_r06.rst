===============================
R10 Block on the lane of R06
===============================

The block was rebuilt by make from synthesis to GDS and views on the saved
lane of R06 (``make NUM_CORES=6 LANE_VIEW_DIR=build/pce_lane/views_r06
LANE_VIEW_TARGET= pce-views-final``), signed off whole (``signoff run
signoff/pce.toml -j 6 -D lane_views=views_r06 -D
lane_gds=build/pce_lane/views_r06/pce_lane.gds``, output
``build/signoff/pce.r10``) and timed flat with ``scripts/flat_timing.tcl``
(output ``build/own_checks/flat_r10``). The lane of R09 has the same
abstract as that of R06, byte for byte, but came too late to be built in.

1. Changes
==========

* The paths from the scan inputs and to the scan outputs are false in
  functional mode, where ``scan_en`` is 0. The bench drives random values on
  ``scan_in`` in every functional run and asserts that ``scan_en`` stays 0.
  The flow's functional hold repair then left the first spine flop of each
  chain 26 ps short at FF in shift mode, so the tree stage has a shift-mode
  hold session.
* The spine's tree is built like the lane's, from 16-flop leaves and
  branches of ``BUFx4f`` to ``BUFx16f`` under a ``BUFx12f`` trunk, and its
  delay is set on the mean of SS and FF.
* The assembled GDS draws each cell once. The lane's GDS already holds the
  kit cells that it uses, and def2stream added them again, so 127 of the
  142 kit cells were drawn twice in R07.
* The final stage lists the lane netlist, SPEF, LEF and GDS that it was
  assembled from, and flat timing fails on any other lane.
* Placement density is 0.45 instead of 0.60, because the global route
  overflowed by about 9,000 beside the notch, where the lanes' fill pins,
  the fill distributor and about 2,700 hold buffers meet. The route's layer
  adjustment is 0.10.

2. Clock means
==============

The mean register arrival of the spine and of each lane after the tree, on
placement parasitics (``build/pce/reports/5_cts_clock_means.rpt``), is given
in the following table in ps.

====== ======= ======= ======= ======= ======= =============
Corner Spine   u_lane0 u_lane1 u_lane2 u_lane3 Spine - lanes
====== ======= ======= ======= ======= ======= =============
SS     452.3   436.0   435.4   435.9   435.3   +16.6
TT     334.1   330.8   330.3   330.7   330.2   +3.6
FF     267.9   273.9   273.4   273.8   273.3   -5.8
====== ======= ======= ======= ======= ======= =============

The spine's skew fell from 74.7 to 31.2 ps at SS. The lanes' inner tree
still grows 1.57 times from FF to SS against the spine's 1.71, so the two
still part by about 22 ps between the corners.

3. Result
=========

The whole run stopped with the session that ran it, after its timing,
power, IR, LVS, routing, benches and equivalence, and before DRC, mutants,
levels and goals. Those four were run again apart (``--only
drc,mutants,levels,goals``, output ``build/signoff/pce.r10b``): DRC passed,
mutants passed with the six known survivors, levels failed on the lane of
R06, and goals could not be judged in a partial run. The verdict of the
block is therefore FAIL on electrical and ir, open on slack and levels. The
die is 223.18 × 384.75 um with the notch (85,869 um2 bounding box). The
figures before and after are given in the following table.

==================================== ================= =============== ===============
Figure                               Limit             R07             R10
==================================== ================= =============== ===============
Setup, func, SS                      0 ps              -52.3 ps        -8.7 ps (5)
Hold, func, FF                       0 ps              -4.7 ps         -4.8 ps (43)
Flat setup, SS                       0 ps              -65.7 ps        -8.7 ps
Flat hold, SS / FF                   0 ps              -7.7 / -14.9    -13.0 / -13.3
Data slew at SS                      320 ps            met             789.6 ps (36)
Static IR drop, VDD                  2.0%              1.37%           2.11%
Hold buffers, block at the tree      under 8%          8.31%           7.09%
DRC, LVS, router violations          clean             clean           clean
==================================== ================= =============== ===============

The misses, from the report::

    setup/func/SS  -0.00874 ns   u_spine.rst_q2$_DFF_P_/QN to u_spine.u_fill_dist.g_buffer[6].u_gate.u_icg/ENA; 5 of 16303 endpoints miss
    hold/func/FF   -0.004818 ns  u_spine.u_lookup.g_lane[2].line_loc_q[5]$_DFFE_PP_/QN to u_spine.u_lookup.response_data[3]$_DFF_P_/SI; 43 of 16303 endpoints miss
    slew/func/SS   36 pins over; worst u_spine.u_lookup.response_data[15]$_DFF_P_/SE 0.7896 ns
    drop/VDD       2.106 % (at most 2), 14.7 mV at u_lane1

The slew misses are on the scan enable tree. The shift-mode hold session
freed ``scan_en``, and the repair put delay cells on its tree. The session
now takes the enable's own paths out with a false path that lives in that
session only, and the block of R10 was built before that change. The VDD
drop rose because each lane now counts with the 19.95 mW of its own run,
where R07 counted the lanes at nothing. The worst flat hold is the lanes'
``miss_line`` into the spine's miss arbiter at SS, where the spine is
16.6 ps late.

The lane-model latency at placement was measured on R07 instead of being
changed. Placement was about 45 ps optimistic on lane outputs and 110 to
145 ps on lane inputs, because ideal clocks carry neither the model's
minimum clock path nor the clock OCV. The figure of 228 ps in the README was
the difference of the output arcs, not of the slack.

4. Not checked
==============

The block's hold-buffer share counts the lane's hold buffers of R06 by
name, because R06 wrote no list. The levels check cannot pass on the lane
of R06, which has no passing run. The block's shift-mode SDC holds
``scan_en`` at the port, so its shift timing sees only the free flops.
