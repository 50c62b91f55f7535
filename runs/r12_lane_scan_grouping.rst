==========================================================
R12 Lane with shift hops kept on one clock net
==========================================================

The lane was rebuilt by make from its scan stitching to its views (commits
5b68156 and 6dc2569, ``make NUM_CORES=7 pce_lane-route``, then
``make NUM_CORES=8 pce_lane-views-final`` with the ECO stage measuring
only) and signed off whole with ``--record`` (``signoff run
signoff/pce_lane.toml -j 8 --record``, output ``build/signoff/pce_lane``).
Routing took 42 minutes on 7 threads. The abstract is the same as that of
R06, R09 and R11, byte for byte.

1. Cause
========

The hold buffers of R11 were counted by what each one drives, following
each chain of delay cells to the first pin that is not a delay cell
(a script over ``6_final.odb`` and the repair lists)::

    6,212  flop QN to a scan flop's SI pin (shift hops)
      685  flop to OAI21x1 A2
      654  input port to its input buffer
      483  logic to a flop's D pin
    8,197  in all

Three in four sat on shift hops. Chains stitched by location alone changed
clock net, from one clock gate's output to another's, at 3,811 of the
lane's 6,886 hops, and the tree builder balances each gate's branch apart,
up to the lane's skew of about 50 ps. The global route's hold repair then
gave every endpoint 16 ps, which took a delay cell on almost every hop,
since a hop's whole delay is the flop's clock-to-output.

2. Changes
==========

* ``flow/scan_stitch.tcl`` keeps the flops of one clock net together
  within each half of a band's walk, in the order in which the walk first
  meets them. The lane's chains now change clock net at 737 hops. Chain
  lengths are the same (431 and 432 flops).
* ``flow/route.tcl`` repairs every endpoint to 8 ps at global route, the
  margin of the tree's repair, and then the functional data pins alone to
  16 ps. The scan data pins are excluded from the second pass by a false
  path that lives only in that session.
* ``flow/eco.tcl`` no longer routes only the touched nets: it removes every
  wire and guide and routes the lane again, global and detailed. An
  incremental global route in the repair session failed (RSZ-0074, and a
  crash in the router's callback without it). The stage measures only by
  default (``ECO_REPAIR=0``); see section 5.

3. Result
=========

================================== ================= =============== ===============
Figure                             Limit             R11             R12
================================== ================= =============== ===============
Cells                              -                 38,547          34,356
Hold buffers                       under 8% of area  8.39% (8,197)   **4.22%** (3,952)
Setup, func, SS                    0 ps              -24.1 ps (23)   **-44.0 ps** (145)
Hold, func, SS / TT / FF           0 ps              met / -0.9      met / met
                                                     / -2.9 ps       / **-4.3 ps** (43)
Hold, shift, FF                    0 ps              -2.9 ps         **-4.3 ps** (43)
Data slew at SS                    320 ps            350.9 ps (1)    met
Static IR drop, VDD / VSS          0.5%              0.31 / 0.33%    0.30 / 0.33%
Clock insertion / skew at SS       300 / 80 ps       233.6 / 53.1    237.2 / 52.9
Port registers from the mean, FF   -                 -7.5 to +6.0    -9.1 to +0.2
================================== ================= =============== ===============

The clock and cell-share figures come from the project's scripts on the
same layout (``CLOCK_CORNER=SS|TT|FF scripts/clock_report.tcl``,
``scripts/cell_shares.tcl``). The misses, from the report::

    setup/func/SS  -0.044047 ns  u_rx.read_pointer$_SDFF_PP0_/QN to u_stage.u_sram0.u_macro/wd_in[182]; 145 of 14416 endpoints miss
    hold/func/FF   -0.004286 ns  u_tracker.g_entry[4].r_slot[1]$_DFF_P_/QN to u_tracker.g_entry[1].r_slot[0]$_DFF_P_/SI; 43 of 14432 endpoints miss
    hold/shift/FF  -0.004286 ns  the same path; 43 of 14532 endpoints miss

The run's verdict is SIGNOFF FAIL with 26 checks passed: slack is open
(its pending row), and electrical failed only because its pending row for
slew had nothing left to cover, since no pin is over the limit. That row
is removed, and ``--only electrical`` then passes
(``build/signoff/pce_lane.r12_electrical``). DRC, LVS, equivalence, the
benches, coverage, mutants (30 of 30, 20 of 20), IR drop, clocks and the
die-area goal (17,434 um2) pass; power is 20.17 mW, utilization 50.5%.

4. What limits the lane now
===========================

* **Setup.** The worst paths run from two select registers,
  ``u_rx.read_pointer`` and ``u_sched.stage_valid[5]``, through chains of
  three and four buffers with fan-outs of 25 to 66 and slews of 100 to
  180 ps, into the write data of the staging SRAMs. One of them also
  carries a hold delay cell (86 ps) in front of the SRAM pin, whose hold
  needs about 50 ps. The second group ends at ``u_sched.miss_line``, whose
  last gate (AOI21x1, the largest of its kind) drives 16 fF to a register
  placed at the spine edge. Global route predicted 0.0 ps at SS, so the
  routed lane lost 44 ps on these nets. Placement's design repair builds
  these trees without a fan-out limit, since neither Liberty nor the SDC
  sets one; a fan-out limit in the flow's repair, and a copy of each
  select register for each SRAM, are the next step.
* **Hold.** The 43 misses are shift hops that change clock net, between
  tracker entries behind different clock gates (34 ps apart at FF). The
  global route's repair runs with the clock derates at 1.0 and reconvergence
  pessimism removal off, so the OCV of the two divergent clock paths, about
  12 ps here, is not seen there. Hops that change clock net need the 16 ps
  margin of the data pins; hops on one clock net do not.

5. ECO stage
============

The stage ran on the routed lane and measured each corner (the figures of
section 3, within 0.1 ps of sign-off's). Two repairs were tried:

* **SS, setup** (the stage itself, ``ECO_REPAIR=1``): the repair took
  25 minutes to bring setup from -44.0 to about -19 ps over 358 endpoints
  within its margin, resizing only, since its buffering was refused
  (RSZ-0075, ``makeBufferedNet failed``). It was stopped before its route.
* **FF, hold**, on a copy of the routed lane
  (``BUILD_DIR=/var/cache/bajada-build/pce_lane_eco``, ``ECO_CORNER=FF``):
  218 delay cells for the 43 missing endpoints and those within 3 ps, no
  cell moved, every wire and guide removed and the lane routed again,
  global and detailed, in 36 minutes with 0 router markers. Its own
  extraction then read hold -3.9 ps at FF on 51 endpoints (setup +76.4 ps
  at FF), against -4.3 ps on 43 before: the new route moved hold by a few
  ps on endpoints that the repair had not touched. The stage now works as
  a scripted stage, but its hold margin must exceed that spread.
* **FF, hold, 10 ps margin**, on the same copy from the same routed lane:
  736 delay cells, routed clean in 28 minutes on 12 threads (0 markers,
  317,888 um). Its own extraction then read hold +1.9 ps at FF with no
  endpoint missing, setup +74.0 ps at FF, and 5 pins over the slew limit
  at FF. The hold buffers would rise to about 4,690 (about 5%). The margin
  of the stage is now 10 ps. ``ECO_REPAIR`` stays 0, because the slow
  corner's setup repair does not converge in useful time, so the
  signed-off lane of R12 has no ECO; SS, TT, sign-off and the slew of
  this trial were not run.

Routing only the touched nets, with every other wire kept, is the
intended way of an ECO; it left about 60 markers after 39
iterations (R11) and stays unsolved.

6. Trial for the next run
=========================

Both fixes of section 4 were tried on a scratch copy of the lane from its
stitched placement (``/var/cache/bajada-build/r13``, not committed): a
fan-out limit of 20 in the sessions of legalization and placement repair,
and the first hold margin only for scan data pins whose launching flop
hangs below the same clock gate (4,610 pins; the others, and the data
pins, got 16 ps).

* The fan-out limit added 777 buffers on 213 nets at legalization, and the
  placement's setup repair then started from -428 ps (R12: -163 ps). After
  the tree, setup was -6.2 ps at SS (R12: +1.0 ps).
* The global route's hold repair found 1,198 endpoints within the second
  margin and added 597 delay cells (R12: 679 and 594).
* The global route after the repairs stopped on congestion (GRT-0232), so
  the trial gave no routed figures. The limit of 20 is too tight for this
  placement as it stands; a copy of each select register, in the RTL, is
  the fix that the next run should weigh first.

7. Block on this lane
=====================

The block was rebuilt by make on this lane (flow of commit 6dc2569).
Its global route had no overflow, with setup -1.2 ps at SS and hold
+0.9 ps at FF, but its detailed route did not converge: 14,910 markers
after the first iteration, 498 after the 24th and 3,756 after the 25th,
mostly shorts and end-of-line spacing on M2 to M5. The run was stopped
there, without a sign-off.
