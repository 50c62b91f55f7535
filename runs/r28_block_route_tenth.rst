==================================================
R28 Block detailed route: a tenth of each layer
==================================================

R28 built the block on the lane of R26 twice from the tree stage of
R27's clean clone, first with R27's route settings and a cap on the
detailed router's iterations (R28a), then with a tenth of each layer
held back in global routing (R28). Both ran ``make signoff``, R28a in the
clean clone of R27 and R28 in a second clone whose build folder was copied
from it, so that its stamps took every stage up to the tree as done. The
lane's stages were up to date in both, and the lane's checks passed in
both: its whole sign-off (SIGNOFF PASS, 28 checks passed), cell shares,
clock report, scan shift and the four-state check. ``signoff run
--release`` on the lane in the clean clone gave SIGNOFF PASS with 28
checks passed and six not applicable.

1. Tree stage
=============

The tree stage ran again in the clean clone with its repair and shift
steps on one thread (commit f271919). Its tree database equalled the
trial's of R27 byte for byte, and its functional repair placed the same
3,361 hold cells under the same names. The shift step then placed 300
cells, one more than in R27's two runs (``hold13617``), so the stage
repeats its functional repair but not its last shift cell. The route
stage's global step on this database read the same slack as R27's
trial, setup -11.3 ps at SS and hold +0.1 ps at FF.

2. Detailed route with a twentieth (R28a)
=========================================

The detailed router now stops after 40 iterations, because in R27 the
iterations after the 40th took up to 29 minutes each for a few markers,
and the ECO stage routes the nets of the markers that are left (commit
a84e7cc). R28a kept a twentieth of each layer held back. Its markers by
iteration::

    iterations 0 to 9    12,701  4,129  3,882  1,804  1,621  1,373  1,225  1,206  1,205  1,112
    iterations 10 to 19     805    664    454    376    357    349    338  1,026    411    337
    iterations 20 to 29     304    277    277    275    226  1,403    603    537    478    368
    iterations 30 to 33     372    371    370  3,911

R22, with a tenth held back, had fallen to 116 markers in four
iterations. R27's trials on a tenth had no overflow in either global
route once the mesh inputs' hold repair kept to the constraints' margin
(R27, section 3), so the route stage holds a tenth back again (commit
762dafc). R28a was stopped after 34 iterations, when R28 had fallen to
10 markers.

3. ECO stage
============

The ECO stage now routes again the signal nets named at each marker and
every signal net with a pin within a window around it, 1 um in a first
round and 2 um in a second, each round stopping after 20 iterations
(commit cb71a21). Markers left after both rounds no longer stop the
stage. They are counted in the final report and stay in the layout,
where sign-off's routing check and rule deck judge them. The stage was
tried on R22's routed database with a report of four markers taken from
an earlier build of the band, around (102.0, 358.5) um. It routed 99
nets again, and its markers by iteration were 489, 176, 119, 91, 20, 2,
2 and 0, in 23 minutes on 4 threads.

4. Route stage with a tenth (R28)
=================================

The route stage's global step, from the report::

    first route    slow  setup WNS  -40.8 ps   TNS -2,363.7 ps   fast  hold WNS  -5.3 ps
    second route   slow  setup WNS   +8.3 ps   TNS      0.0 ps   fast  hold WNS  -9.6 ps
    overflow       0 in both routes, 89 slew violations after the second

The route stage's hold repair placed 370 cells (R27: 470). The one hold
miss after the second route is ``mesh_fill_data[26]`` into
``u_spine.u_fill_dist.input_data[26]``, whose register clocks 70.9 ps
after the budget's reference at FF and whose path already holds an HB1
cell. Every other endpoint holds at least +0.4 ps. The detailed route's
markers by iteration::

    iterations 0 to 9    10,555  3,215  2,902  1,083  784  659  458  438  345  220
    iterations 10 to 19      98     31     25     25   10   10    4    4    4    4
    iterations 20 on          4      3      3      3      3      3      3      3      3      3
                              3      3      3      2      2      2      2      2      2

The route stage took 3,529 s, the detailed step about 45 minutes of it on
7 threads (R28a: 34 iterations in 150 minutes). It ended with two
markers, an M3 spacing between ``net4427`` and VSS at (103.5, 355.9) um
in the band, and an M2 spacing between ``lane0_fill_data[74]`` and the
abstract of ``u_lane0`` at its east edge (97.47 um). Sign-off's routing
check counted such a marker against a lane's abstract in R17, so the ECO
stage now routes the nets of both kinds again (commit bf37d5a).

5. ECO stage on R28
===================

The ECO stage's first round routed 66 signal nets again, those with a pin
within 1 um of the two markers. Its markers by iteration::

    iterations 0 to 9    616  254  216  205  137  136  113  114  112  112
    iterations 10 to 20   59   25   25    8    8    8    5    5    5    4    3

It ended with 3 markers and none against a lane's abstract, and its
second round then routed 331 nets again, those within 2 um of them::

    iterations 0 to 9    1,912  804  625  521  456  245  175  125   72   54
    iterations 10 to 19     35   35    9    9    7    7    4    4    4    4

The stage took 3,228 s and left 4 markers, which now pass to the final
report::

    Metal Spacing  net4200 and VSS                on M3 at (103.485, 354.223) um
    Metal Spacing  scan_enable_1152_net and VSS   on M3 at (103.485, 355.303) um
    Short          _02621_ and VDD                on M3 at (103.587, 356.113) um
    Metal Spacing  mesh_fill_data[140] and the notch's obstruction  on M6 at (103.403, 380.608) um

6. Cause of the last markers
============================

The spine column carries pairs of M5 straps, and each strap lands on
every rail row through pads on M2, M3 and M4. At x = 103.4 um the VSS
strap (103.380 to 103.500 um) and the VDD strap (103.572 to 103.692 um)
leave 0.102 um between their M3 pads (VSS pads end at 103.485 um, VDD
pads begin at 103.587 um). The route's first marker, the three left after
the first ECO round, and three of the four after the second lie on the
edges of those pads, on the same nets in both rounds. Routing more nets
around them did not move them, so the gap itself, or the pins under it,
holds the router. A trial ECO on a copy of R28's routed database kept the
six such gaps in the band clear on M3 by obstructions and routed the 66
nets of the first round again. Its markers by iteration were 1,102, 675,
661, 542, 463, 414, 398 and 384, since every wire already in a gap now
broke the obstruction. The machine's out-of-memory killer then ended it
while the block's checks ran beside it, so the fix is not shown.

7. Slew after extraction
========================

The swap stage extracted the ECO's database and read 111 pins over their
slew limit at SS, against 65 on the second global route's parasitics. A
timing session on that extraction grouped them by net::

    net3340                          79 pins  worst 451.6 ps  fanout 107  place3340  BUFx5 LVT
    net3145                          18 pins  worst 375.2 ps  fanout  70  place3145  BUFx6f RVT
    net3985                          10 pins  worst 355.4 ps  fanout  42  place3986  BUFx5 LVT
    g_buffer[2,4,5,6].u_gate.enable   1 pin each, 336.2 to 440.5 ps      NAND2x1 RVT

The new slew step gave 13 drivers their faster twin and left 98 pins over
the limit. The swap stage's sessions then read::

    SS  before  setup -48.3 ps (3 endpoints), hold 11.0 ps, slew 98
    FF  before  hold  -8.5 ps (39 endpoints), slew 89
    SS  after   setup  +3.2 ps, hold 17.8 ps, slew 98        (second pass)
    FF  after   hold  -1.3 ps (1 endpoint, u_lane2/dst_loc[1]), slew 89
    TT  after   setup 145.3 ps, hold 7.7 ps, slew 90, worst clock pin slew 53.3 ps

The one hold miss is a hop into a lane input, whose path holds only RVT
cells, so no swap slows it. These nets were buffered by placement's design repair, and the
route stage repairs slew on the first global route only, before its second
route takes them round the band.

8. Sign-off
===========

The final stage's report read setup +3.4 ps at SS, hold -1.3 ps at FF, 98
slew violations and 4 router markers. The whole sign-off of the block,
from the same ``make signoff``::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 98 pins over; worst place3339/A 0.4309 ns (at most 0.32)
    OPEN  slack        28 of 30 items passed
            fail hold/func/FF: -0.001344 ns, u_spine.u_lookup.g_lane[2].dst_loc_q[1]$_DFFE_PP_/QN
                 to u_lane2/dst_loc[1]; 1 of 16345 endpoints miss
    OPEN  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M6: 1, mesh_fill_data[140] and the notch's obstruction
                 at 103.434 380.624 um
    PASS  lvs, drc, ir, clocks, mutants, record and 20 more
    SIGNOFF FAIL pce (not signed off): 26 passed; failed: electrical; open: routing, slack

Its fresh router check did not count the three M3 markers at the strap
pads, and DRC found no error on the merged layout. The figures:

======================================= ==================================
Figure                                  R28
======================================= ==================================
setup at SS, func                       +3.4 ps
hold at SS, TT and FF, func             +17.8, +7.7 and -1.3 ps
clock insertion and skew (sign-off)     461.8 ps, 53.9 ps
clock-pin slew at TT                    53.3 ps
IR drop                                 1.18%
utilization, lanes counted whole        87.6%
flat clocks (own check)                 494.3 ps at SS; skew 77.2 ps a
                                        lane, 53.9 ps spine, 78.9 ps block
hold cells (own check)                  7.15% of standard-cell area
======================================= ==================================

The project's own checks on the same layout: flat clocks, the scan shift
of all 80 chains, the cell shares and the channel check passed, and the
lane's five checks passed beside the block's build. Flat timing failed
hold at FF in both modes::

    PASS func_SS_setup    WNS 3.41 ps against 0.0 ps, TNS 0.00 ps, 0 failing endpoints
    PASS func_SS_hold     WNS 12.10 ps against 0.0 ps, TNS 0.00 ps, 0 failing endpoints
    PASS func_TT_hold     WNS 7.74 ps against 0.0 ps, TNS 0.00 ps, 0 failing endpoints
    FAIL func_FF_hold     WNS -7.94 ps against 0.0 ps, TNS -98.64 ps, 25 failing endpoints
    FAIL shift_FF_hold    WNS -7.94 ps against 0.0 ps, TNS -98.64 ps, 25 failing endpoints

Every miss is a hop from the spine into an input register of ``u_lane2``
or ``u_lane3`` (``u_rx.dst_valid_q`` -7.94 ps, ``dst_loc_q[4]`` -6.77 ps,
``line_loc_q[15]`` -6.01 ps, ``dst_loc_q[1]`` -5.77 ps and 21 more). The
block keeps 12 ps of hold margin on these hops while it repairs hold, and
its swap stage found no swap on the worst of them.

``make signoff`` ended with 9 of its 11 steps passed, the block's whole
sign-off and flat timing failing, and MAKE SIGNOFF FAIL. It took 87
minutes from the ECO stage on (the ECO stage 54 of them).

9. Not done
===========

* No release was made, since the block is not signed off, and no
  ``make handoff`` was run on R28.
* The strap-gap obstruction of section 6 was not tried to its end.
* Why the mesh input registers of R26 clock 5 ps later against the mean
  at FF than those of R22 was not traced (R27), and the route stage's one
  hold miss after the second global route, ``mesh_fill_data[26]`` at
  -9.6 ps at FF, sits on a register 70.9 ps after the budget's reference.
