=============================================================
R17 Block routed on the lane of R16: the band under the notch
=============================================================

R17 rebuilt the block from its floorplan on the lane of R16 (``make
pce-route``, 6 threads), with the RTL of commit 7fd10c9. Since commit
6dc2569 no block had finished its detailed route: R12's block stopped at
901 markers after 29 iterations, and R16's at 705 after 15, still falling.

1. Cause
========

R16's detailed route was run again from its saved global route, with a
marker report after each iteration. After the first iteration two thirds
of the 4,482 markers lay in a band of the spine about 10 um deep under the
notch floor (y 355 to 364 um), and after the fourth iteration 2,248 of
2,253::

    markers by 16 um of height, iteration 4:   y 352 to 368 um: 2,248   elsewhere: 5
    worst 2 x 2 um tiles:                       x 98 to 108 um and 114 to 122 um

The markers are end-of-line keep-out, shorts and spacing on M2 to M5, on
the north lanes' fill nets, the fill distributor's read data, the mesh
stop's nets and the hold chains of the mesh inputs. The band holds the
mesh inputs' registers, 725 delay cells of their hold repair and 527 port
and repeater buffers. Every mesh stop net leaves the notch through it, and
so do the nets to the north lanes' fill pins above the notch floor.

The nets whose pins lie on both sides of y = 352 um in the spine column
were counted on the placed databases::

    R10 (routed clean, lane of R06)   675 nets
    R16 (lane of R16)                 1,014 nets, of them 138 to the north lanes' fill pins (R10: 19)

The lane of R16 spreads its fill pins over y 317 to 376 um of the block,
where the lane of R06 gathered them at its top, so more of the spine's
vertical nets cross the band. Commit 6dc2569 had also doubled the M7
straps for the lanes' drop, over the spine too, which added two strap
pairs (3.3 um of the spine column's 26 um of M7).

2. Fixes
========

* Every cell in the band (the spine column from 16 um under the notch floor
  up to the top edge) except the clock tree's buffers gets one free site on
  each side at the legalization after the tree's hold repair and after the
  global route's repairs (``flow/pce_settings.tcl``, 2,020 cells).
* Every second M7 strap pair over the spine column is taken out with its
  vias after the grid is built (``flow/pce_pdn.tcl``), so the spine has M7
  every 10.8 um, as in R10, and the lanes and channels keep 5.4 um.

Two other changes were tried and dropped:

* A routing adjustment of 25% or 40% on M2 to M5 in the band left the
  global route with 1,933 and 3,841 overflows after two congestion
  iterations, against none without it, and at 25% it was still iterating
  after 32 of 50. With the region reaching over the notch, this OpenROAD
  reported negative reductions (M2 -934%) and overflowed by 11,966.
* Padding without the M7 change left the net of ``mesh_fill_data[32]``
  detoured after the global route's repairs (94.8 fF on one port buffer,
  setup -1,043.5 ps at SS), and the route stage stopped at its own check.
  Two free sites on each side with the M7 change did the same on the
  output of ``u_fill_dist.input_data[177]`` (92.9 fF, -1,045.9 ps). The
  global route's second pass after its repairs is therefore fragile in the
  band, and the padding of one site passed only with the M7 change.

3. Result
=========

The tree stage gave the same figures as in R16 (2,774 hold buffers, setup
-32.7 ps at SS before the global route's repairs), and the global route
had no overflow, with setup +25.1 ps at SS and hold +1.6 and +3.6 ps at SS
and FF on its own parasitics (271 more delay cells). The detailed route
(6 threads, 54 iterations, 89 minutes for the route stage) gave these
marker counts::

    12437 2857 2571 527 315 196 160 140 95 79 31 11 10 10 4 (x12) 3 (x5) 2 (x10) 1 (x13)

The last marker is an M2 spacing between ``lane0_fill_data[218]`` and the
obstruction of ``u_lane0``'s abstract at the lane edge. The block's new ECO
stage (``flow/pce_eco.tcl``) first routed that net again on the routed
database: two such markers were left after three iterations, and the
router then stopped on a lane pin without an access point::

    [ERROR DRT-1231] Pin u_lane0/fill_data[10] does not have access point

The stage now lists markers against a lane's abstract on M1, M2, M3 and M5
apart, since the lane's metal on those layers stays 0.54 um inside its
edge, and routes again only the nets of other markers. Sign-off's routing
check still counts the marker, and its rule deck on the merged layout
passes.

The whole sign-off of the block (``signoff run signoff/pce.toml --record``,
recorded in ``runs/signoff.csv``) gives SIGNOFF FAIL with 23 checks passed.
Its figures against R10 are given in the following table.

=============================== ======================= =======================
Figure                          R10 (lane of R06)       R17 (lane of R16)
=============================== ======================= =======================
detailed route                  clean                   1 marker (lane abstract)
rule deck, merged layout        pass                    pass
setup, SS                       -8.7 ps, 5 endpoints    -45.7 ps, 19 endpoints
hold, FF                        -4.8 ps, 43 endpoints   -17.8 ps, 21 endpoints
hold, TT                        met                     -3.1 ps, 4 endpoints
clock-pin slew, TT              met                     69.2 ps on 10 pins
data slew                       36 pins over 320 ps     met
static drop, VDD / VSS          2.11% / 1.59%           1.19% / 0.85%
die area                        85,869 um2              85,666 um2
=============================== ======================= =======================

The checks ``ir`` and ``electrical`` failed only on the rows of R10 in
``signoff/pending``, which no longer match a miss. With those rows removed,
a run of ``slack, clocks, routing, ir, electrical, levels`` alone passes
ir and electrical and leaves the others open.

The setup misses are the fill distributor's output registers of lanes 2
and 3, at the far end of the read select of its 8-beat buffer::

    read_index_q[2]/QN   -> place3996 (fanout 27) -> place3995 (35) -> place3994 (30)
                         -> place3993 (12) -> OA21x2 -> g_output[3].data_q[222]/D     -45.7 ps

Placement's repair built the select, which reaches 1,024 output
multiplexers, as a chain of four buffers (0.5 ns). The hold misses are
scan hops between the walker's descriptor slots
(``g_slot[0].src_page[9]`` to ``g_slot[1].src_page[9]/SI``), which met
hold by 3.6 ps at FF on global-route parasitics. The clock-pin slew misses
are input registers of the fill distributor under the notch: the padding
moved these flops after the tree had been built, away from their leaf
buffers, so the next run must leave clock sinks out of it as well as the
tree's buffers.

4. Flat timing and own checks
=============================

``scripts/flat_timing.tcl`` on the final block and the lane of R16 in all
four instances::

    Mode   Corner  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing
    func   SS         -45.72      -302.26       18     -17.34      -261.93       33
    shift  SS       -1129.77   -158899.77      200     -17.34      -261.93       33
    func   FF         212.62         0.00        0     -17.80      -917.47      116
    shift  FF         125.93         0.00        0     -17.80      -917.47      116

The functional figures follow the block's own. In shift mode the scan
enable reaches the lanes' clock gates through 31 BUFx24 buffers in a chain, which
placement's repair built on the enable's net in the spine (3.3 ns from the
port's 2.0 ns budget to a clock gate in ``u_lane1``). Sign-off's shift
mode holds the enable constant and does not time this path. Every session
also reports two clock drivers without parasitics: ``clkbuf_4_10__f_clk``
and ``clkbuf_4_11__f_clk``, two buffers of the block's tree whose output
nets have no load. They fail each session's annotation check, and they
are cells that serve no function, left by the tree stage.

5. Changes after the release
============================

Two causes found above were taken into the flow after release 1.0 (whose
databases predate them), and the block was built again from its floorplan
through the global route to judge them there (6 threads). Its detailed
route was not run.

* The band's padding now leaves out every cell on a clock net, the tree's
  sinks as well as its buffers: 1,496 cells were padded, against 2,020.
* The tree stage removes a tree buffer whose output has no load, with its
  net: ``clkbuf_4_10__f_clk`` and ``clkbuf_4_11__f_clk``.

The figures at the tree and the global route are given in the following
table.

================================== ================ ================
Figure                             R17              after the change
================================== ================ ================
tree, setup at SS                  -32.7 ps         -32.5 ps
tree, spine skew at SS             37.1 ps          34.5 ps
tree, block skew at SS             81.0 ps          79.3 ps
global route, overflow             0                0
global route, setup at SS          +25.1 ps         +7.0 ps
global route, hold at SS / FF      +1.6 / +3.6 ps   +8.4 / +3.2 ps
================================== ================ ================

The tree figures are on placement parasitics. Neither the clock-pin slew
nor the flat sessions' annotation can be judged before the detailed
route.
