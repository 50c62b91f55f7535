=============================
R06 Lane closure through make
=============================

The lane was rebuilt by make from the floorplan to its views (commit
08a2ae4, ``make NUM_CORES=7 pce_lane-views-final``) with the fixes that R05
called for, and signed off whole with ``--record`` (output
``build/signoff/pce_lane.full2``). The routing stage took 49 minutes on 7
threads. The ECO stage ran in its measuring mode only, because its repair
round had crashed in detailed routing (section 4).

1. Changes
==========

* Each spine-facing port's buffers and first or last register are packed
  into the rows beside its pin and held during timing-driven placement.
  The quadrant registers are held in the strip at the west edge.
* Clock leaves drive 16 flops at most and are never smaller than
  ``BUFx4f``. A leaf that is still early at that size gets a small buffer in
  front of it. The tree stage fails if any clock pin is over 60 ps of slew
  at TT.
* The core is sized from the synthesized area times 1.27, so that the
  routed lane lands at 52% or just under. The lane is 93.58 × 186.30 um.
* The SRAMs are placed on the M4 track grid (y = 44.256 and 95.328 um).
* The HB1 delay cell is offered to hold repair before the first repair of a
  session. The resizer fixes its buffer list at that first repair, so R05
  used no delay cell at all.

2. Result
=========

The verdict was SIGNOFF FAIL. The figures before and after are given in the
following table.

==================================== ================= =============== ===============
Figure                               Limit             R05             R06
==================================== ================= =============== ===============
Spine pin to register, mean / max    at the pins       23-50 / 80 um   5.4 / 10.9 um
Setup, func, SS                      0 ps              -40.0 ps        -1.9 ps (5)
Hold, func, SS / TT / FF             0 ps              -16.8 / -16.9   -11.3 / -19.9
                                                       / -16.2 ps      / -28.0 ps
Hold endpoints missing at FF         0                 714             709
Clock-pin slew at TT                 60 ps             125.0 ps        54.8 ps
Data slew at SS                      320 ps            324.2 ps (11)   339.5 ps (6)
Port register skew at SS             44.5 ps           19.5 ps         29.5 ps
Clock skew at SS                     80 ps             56.6 ps         57.2 ps
Static IR drop, VSS                  0.5%              0.45%           0.56%
Utilization, final                   52%               56.6%           51.4%
Hold buffers                         under 8% of area  8.94%           7.24%
Total power, TT, ``test=workload``   -                 19.6 mW         19.9 mW
DRC, LVS, router violations          clean             clean           clean
==================================== ================= =============== ===============

The remaining misses, from the report::

    setup/func/SS  -0.001917 ns  u_tracker.g_entry[9].r_hit$_DFF_P_/QN to u_sched.miss_line[30]$_SDFF_PP0_/D
    hold/func/FF   -0.027956 ns  line_dst[16] to u_rx.line_dst_q[16]$_DFF_P_/D; 709 of 14432 endpoints miss
    slew/func/SS   6 pins over; worst u_tracker.g_entry[5].u_line_gate.u_icg/ENA 0.3395 ns
    drop/VSS       0.55971 % (at most 0.5), 3.92 mV at clkbuf_4_7_0_clk

3. Diagnosis of the hold misses
===============================

On the worst path the capture register's clock arrives at 160.1 ps at FF
and the mean reference at 120.0 ps. The register's branch buffer
(``clkbranch_593``, BUFx4f) takes 55.2 ps behind a trunk buffer that drives
61.5 fF. The port registers are free flops on buffer branches, while the
mean is set mostly by flops behind clock gates, and the two scale
differently between corners: the port registers sit about 23 ps before the
mean at SS and about 7 to 40 ps after it at FF. Setup on such a path can be
as low as 19 ps at SS, and a delay cell that adds 14 ps at FF adds about
28 ps at SS, so the hold repair found no room and added 2 cells.

The fix is in the tree. The spine-port registers need leaves that land on
the mean at both corners, or faster input buffers to make room for the
delay cells. Neither was tried in this run.

4. ECO stage
============

With repairs on, the slow-corner session changed 28 cells but destroyed
the wires of no net, because the wires were destroyed after the incremental
global route had ended. The detailed route then reported 1,544,373 markers
and crashed. The wires are now destroyed before the incremental route ends, which is
the usual order for an ECO. Run again so, the slow-corner session changed
the same 28 cells and destroyed the wires of 76 nets, and the detailed
route stood at 625,601 markers at 30% of its first pass, when it was
stopped. The stage therefore measures by default (``ECO_REPAIR=0``), and
the lane's hold misses stay open.

5. Not checked
==============

The SRAM figures rest on its typical-only view and are estimates. The IR
regression was not analysed beyond its location at a clock trunk buffer.
