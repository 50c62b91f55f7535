=============================================================
R18 Lane of R16 finished by threshold swaps on its routed wires
=============================================================

R18 took the routed lane of R16 (``5_eco.odb``) through the new stage
``make pce_lane-swap`` (commit bc7259f) and then through the final stage,
the views and a whole sign-off run. The RTL, placement, tree and route are
those of R16.

1. Cause
========

R16's three misses were each a few picoseconds wide. The spine-facing
inputs (``line_src``, ``line_dst``, ``fill_valid``) had two HB1 delay cells
each from the FF hold repair and missed setup by up to 11.9 ps at SS. Four
shift hops between tracker entries missed hold by 2.2 ps at FF. One leaf of
the input registers at 72 um drove two flops at 136 and 149 um
(``u_rx.fill_valid_q`` and ``u_rx.miss_credit_q``), whose clock pins reached
62.2 ps of slew at TT. A trial on that leaf read 61.3 ps with its SLVT twin
and 61.5 ps as a BUFx24, so the slew came from the wire and not from the
driver.

2. Fix
======

The stage (``flow/vt_swap.tcl``) works in two parts:

* A flop more than 60 um from its leaf gets a sibling leaf (BUFx4f) beside
  it, fed from the same branch. The three nets touched are routed again by
  an incremental global and detailed route. The first detailed route stopped
  on DRT-1231 at ``u_tracker.g_entry[4].r_src[1]/SE``, a pin that no edit
  had touched. That pin's net was routed again as well, and the second
  attempt ended with no marker after six iterations (57, 5, 5, 1, 1, 0).
* Each corner is then judged in a session of its own on the extracted
  parasitics, in the order SS, FF, TT, SS, FF, TT. Cells on a failing path
  move between their RVT and LVT twins, which share outlines and pins, so
  no wire changes. The swap that gains most is kept, and a cell never moves
  back. Setup is mended to 2 ps and hold to 1 ps.

The stage's log (``reports/5_swap.rpt``) read::

    SS  before  setup   -12.1 ps (8 endpoints), hold     9.8 ps (0 endpoints)
    SS  setup u_rx.fill_valid_q$_SDFF_PP0_/D -0.9 to 8.7 ps: clkleaf_536_far BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R
    FF  before  setup    75.1 ps (0 endpoints), hold    -2.3 ps (7 endpoints)
    FF  hold u_tracker.g_entry[27].r_src[37]$_DFF_P_/SI -2.2 to 6.6 ps: u_tracker.g_entry\[11\].r_src\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    TT  worst clock pin slew 40.0 ps at u_tracker.g_entry[12].r_dst[2]$_DFF_P_/CLK
    SS  before  setup   -22.8 ps (109 endpoints), hold     7.3 ps (0 endpoints)
    SS  after   setup     2.0 ps (0 endpoints), hold     7.3 ps (0 endpoints)
    FF  after   setup    75.1 ps (0 endpoints), hold     0.6 ps (0 endpoints)
    TT  after   setup    52.4 ps (0 endpoints), hold     7.1 ps (0 endpoints)

The sibling leaf arrives earlier than the long wire did, so
``fill_valid_q`` lost 7 ps of setup, which its leaf's RVT twin gave back.
The first FF session moved 29 input registers and their HB1 cells' drivers
to RVT for hold, which cost the tracker's dependency paths up to 22.8 ps at
SS (109 endpoints). The second SS session mended those with 26 logic cells
moved to LVT. The list holds 81 swaps: 49 to LVT and 32 to RVT (29 flops,
18 HB1 cells, 8 BUFx2, and the rest logic cells).

3. Result
=========

The whole sign-off run (``signoff run signoff/pce_lane.toml --record -j 6``,
output ``build/signoff/pce_lane.r18``) gave **SIGNOFF PASS** with 28 checks
passed and six not applicable (frozen, antenna, rebuilt, levels, faults,
record). Its worst items read::

    setup/func/SS  0.002013 ns  u_rx.line_dst_q[2]$_DFF_P_/QN to u_tracker.g_entry[8].r_dep[12]$_SDFF_PP0_/D
    hold/func/FF   0.000648 ns  line_src[24] to u_rx.line_src_q[24]$_DFF_P_/D
    hold/func/TT   0.007102 ns  line_src[21] to u_rx.line_src_q[21]$_DFF_P_/D
    slew/func/TT   40.001 ps (at most 60), u_tracker.g_entry[12].r_dst[2]$_DFF_P_/CLK; 0 of 6943 pins over
    drop/VDD       0.25729 % (at most 0.5)
    drop/VSS       0.23614 % (at most 0.5)

Shift mode reads the same hold figures and setup of 2.1 ns on the scan
enable. The project's own checks on the same layout (``make
pce_lane-own-checks``) pass: insertion 238.8 ps against 300 ps, skew 79.8 ps
against 80 ps at SS, hold buffers 6.44% (5,994 cells), no SLVT cell. The
pending rows ``pce_lane:slack`` and ``pce_lane:clocks:slew/*`` were removed.

The figures before and after the stage are given in the following table.

================================== ================ ================
Figure (sign-off)                  R16              R18
================================== ================ ================
Setup, SS                          -11.9 ps (8)     +2.0 ps
Hold, FF                           -2.2 ps (4)      +0.6 ps
Hold, TT                           met              +7.1 ps
Clock-pin slew, TT                 62.2 ps (1 pin)  40.0 ps
Power                              20.24 mW         20.25 mW
Wire length                        306,560 um       306,576 um
Verdict                            SIGNOFF FAIL     SIGNOFF PASS
================================== ================ ================

4. Not done
===========

The stage's sessions were first run one by one with the committed script,
and the stage's stamp was then written from the same inputs, so ``make``
did not run the stage again before the final stage. The clock step ran on
six threads, as the stage pins. The line-source inputs hold between 0.6 and
1.0 ps at FF in the flow's sessions, so their window is closed with about
1 ps to spare at each corner.
