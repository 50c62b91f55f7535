=====================================================
R26 Lane hold stage and the block on the 30 ps budget
=====================================================

R26 continues ``make signoff`` in the clean clone of R25, brought forward
to each commit below. Every lane stage up to the swap stage kept its stamp
from R25, since its inputs had not changed, and the new hold stage starts
from the swap stage's database.

1. Cause
========

After the swap stage, ``u_rx.line_dst_q[6]`` read -1.8 ps of hold at FF
and +35.8 ps of setup at SS. Its path is the port, the input buffer
``input5450`` (BUFx2, RVT) and the register. A timing session on the
swap stage's database and parasitics gave these clock paths:

==================================== ================ ================
Clock path, with the derates         SS (setup)       FF (hold)
==================================== ================ ================
budget reference (a gated register)  264.6 ps, late   131.1 ps, early
``u_rx.line_dst_q[6]``               217.8 ps, early  168.4 ps, late
==================================== ================ ================

The budget's reference register sits behind a clock gate, whose delay is
38.4 ps at SS and 14.8 ps at FF, while the input register hangs from two
buffers (``clkbranch_537``, ``clkleaf_531``). Without the derates the
input register clocks 22.8 ps before the reference at SS and 22.3 ps
after it at FF. A delay cell costs about 34 ps at SS for 14 ps at FF, and
no threshold swap on the data path helps once the register is RVT.

2. Delay cell in place of the input buffer (commit 6fc88bb)
===========================================================

The first version of the stage exchanged the input buffer for HB1xp67,
which is narrower and keeps the buffer's origin. Its sessions read hold
+1.4 ps at FF and 28.4 ps of setup through the buffer at SS. The nets on
the cell were then routed again. The router stopped twice on pins
without an access point (DRT-1231, the scan-enable pins of
``u_tracker.g_entry[14].r_dst_loc[2]`` and ``g_entry[19]``), whose nets
were routed again too, and ended with::

    router markers after the resizes: 4
    Error: hold_resize.tcl, 134 4 router markers after the resizes

All four were M2 spacing markers against the root clock net
``clknet_0_clk``, far from the resized cell, unchanged over the router's
last iterations.

3. Faster clock buffers above the register (commit 3104983)
===========================================================

The stage now gives the branch and leaf buffers above a short register
their next faster twin (LVT to SLVT), which shares outline and pins, so
no wire changes. It judges each corner in a session of its own on its own
extraction, keeps the best swap for each endpoint, and at SS drops the
last swaps while setup is below 2 ps and below the swap stage's figure.
Its log (``build/pce_lane/reports/5_hold.rpt``) read::

    FF  before  setup    76.4 ps (0 endpoints), hold    -1.8 ps (1 endpoints)
    FF  hold u_rx.line_dst_q[6]$_DFF_P_/D -1.8 to 0.8 ps: clkbranch_537 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
    FF  hold u_rx.line_dst_q[6]$_DFF_P_/D 0.8 to 2.3 ps: clkleaf_531 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
    FF  after   setup    76.4 ps (0 endpoints), hold     1.5 ps (0 endpoints)
    TT  before  setup    53.8 ps (0 endpoints), hold     9.8 ps (0 endpoints)
    SS  before  setup     8.3 ps (0 endpoints), hold    12.1 ps (0 endpoints)

``clkbranch_537`` feeds four leaves of 16 input registers each. Their
earlier clock also moved setup at SS from +2.0 to +8.3 ps, since the
worst setup paths start at those registers. The stage took 243 s.

The final stage's own report:

=============== ========== ==========
Final report    R25        R26
=============== ========== ==========
setup, SS       +2.0 ps    +7.6 ps
hold, SS        +9.4 ps    +12.1 ps
hold, FF        -1.2 ps    +1.6 ps
utilization     50.76%     50.76%
=============== ========== ==========

4. Lane sign-off
================

The lane's whole sign-off ran beside the block's build
(``build/own_checks/signoff/signoff_pce_lane.log``) and ended with::

    PASS  slack        36 of 36 items passed, 132 s
    PASS  clocks       10 of 10 items passed, 2599 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its slack items, the same in func and shift mode:

========== ============================ ===========================================
Corner     Setup                        Hold
========== ============================ ===========================================
SS         +8.3 ps, ``line_src[6]``     +12.1 ps, a scan hop into tracker entry 17
TT         +53.8 ps                     +9.8 ps, ``line_dst[6]``
FF         +76.2 ps                     +1.5 ps, a scan hop into tracker entry 2
========== ============================ ===========================================

Static drop was 0.26% on VDD and 0.27% on VSS against 0.5%. The
project's own checks on the same lane::

    PASS slvt_share_pce_lane    2 of 35879 cells, 0.01 % against 32.0 %
    PASS hold_buffers_pce_lane  6867 buffers, 412.5 of 5481.5 um2, 7.53 % against under 8.0 %
    PASS insertion        242.3 ps against 300.0 ps inside the lane at SS
    FAIL skew             83.9 ps against 80.0 ps over flops and SRAM clock pins at SS
    SHIFT PASS
    XCHECK PASS

The earliest clock pins are 124 of the fill queue's input registers
(``u_rx.g_queue``, 158.4 ps) and the latest 22 registers of tracker
entry 0 (up to 242.3 ps). The clock report run on the swap stage's
database gave the same 83.9 ps, with the same two ends, so the skew comes
from the tree, the ECO and the swap stage of R24 and R25, not from the
hold stage.

5. Skew step (commit 168526d)
=============================

The hold stage got a session at SS that gives the leaves of every clock
pin later than the earliest plus 78 ps their faster twin together, as long
as the spread falls and setup stays above the check's floor. One leaf
alone was refused on a first try, since the other leaf of tracker entry 0
held pins at the same arrival. Its log read::

    SS  skew 83.9 to 77.2 ps: clkleaf_154, clkleaf_151 to the faster twin, setup 8.4 ps
    SS  before  setup     6.0 ps (0 endpoints), hold    12.1 ps (0 endpoints)
    FF  before  setup    76.5 ps (0 endpoints), hold     1.5 ps (0 endpoints)
    TT  before  setup    54.0 ps (0 endpoints), hold     9.9 ps (0 endpoints)

The skew session times the lane with its clock port undriven, as the clock
report does, and its setup did not show the move's cost (8.4 ps before
and after), most likely because the port budgets' reference arrival is
taken when the SDC is read. The check session after it, with the SDC read
again, gives +6.0 ps, so the check session is the stage's real setup
guard. A trial that moved the eleven
leaves of the fill queue's registers to RVT instead took hold at FF to
+0.1 ps and was not used.

The lane's checks, run again on the new final layout::

    SIGNOFF PASS pce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS slvt_share_pce_lane    4 of 35879 cells, 0.01 % against 32.0 %
    PASS hold_buffers_pce_lane  6867 buffers, 412.5 of 5481.5 um2, 7.53 % against under 8.0 %
    PASS insertion        235.5 ps against 300.0 ps inside the lane at SS
    PASS skew             77.2 ps against 80.0 ps over flops and SRAM clock pins at SS
    SHIFT PASS
    XCHECK PASS

Sign-off's slack items read setup +6.0 ps at SS and hold +12.1 / +9.9 /
+1.5 ps at SS / TT / FF, in both modes.

6. Block
========

The block's stages ran again from the floorplan, since the lane's views
had changed. Its route stage stopped at its own check::

    [INFO GRT-0096] Final congestion report:
    M6              343734         17399            5.06%             6 /  0 / 207
    Total          2723849        686315           25.20%             7 /  3 / 214
    slow  setup WNS    -911.1 ps
    fast  hold WNS       -2.1 ps
    Error: pce_route.tcl, 222 global route leaves setup at -1845.1 ps and hold at -416.8 ps

R22's first global route had no overflow and M6 at 2.5% usage. The worst
path of R26 is ``u_spine.u_fill_dist.input_data[198]`` to
``g_buffer[2].data_q[198]``, whose register output drives 89.7 fF, so the
net is detoured around the congestion. The overflow markers lie at
y = 357 um, in the band under the notch floor.

Hold cells of the tree stage, counted by the height of their placement:

=================== ======= =======
Rows                R22     R26
=================== ======= =======
whole block         2,796   3,579
y = 320 to 340 um   214     388
y = 340 to 360 um   288     673
y = 360 um to top   289     294
=================== ======= =======

Of the cells between y = 320 and 364 um, 752 drive a block input buffer
and 250 another hold cell in R26, against 478 and 58 in R22, so most of
the new cells sit on the mesh inputs' paths. A timing session on each
tree stage's database at FF (placement parasitics) gave for
``mesh_fill_data[12]``:

============================================ ========= =========
Hold at FF after the tree                    R22       R26
============================================ ========= =========
budget reference register, early             254.7 ps  253.0 ps
``u_spine.u_fill_dist.input_data[12]``, late 305.2 ps  312.1 ps
difference                                   50.6 ps   59.1 ps
slack after the tree's repair                +23.0 ps  +17.3 ps
============================================ ========= =========

The spine's mesh input register clocks 8.5 ps later against the reference
than in R22, so each mesh input needs more hold delay. The tree stage's
own clock figures (``build/pce/logs/cts.log``) show the block's tree
later at FF on this lane:

============================================ ========= =========
Tree stage, after the repair                 R22       R26
============================================ ========= =========
insertion at SS                              493.5 ps  495.1 ps
insertion at FF                              311.8 ps  319.0 ps
block skew at SS                             79.3 ps   84.2 ps
block skew at FF                             47.7 ps   56.9 ps
spine mean against the lanes' at SS          +15.5 ps  +17.6 ps
spine mean against the lanes' at FF          -11.1 ps  -13.8 ps
============================================ ========= =========

Why the block's tree places the mesh input registers later on this lane
was not traced.

The block was built a second time on the lane of section 5. Its tree
stage read insertion 488.8 ps at SS and 316.2 ps at FF with 77.8 ps of
block skew at SS, and its route stage stopped with the same figures as
above (-911.1 ps after the first global route, -1,845.1 ps after repair,
214 overflows).

Trial on a copy of the flow: before the tree stage's hold repair, the 43
leaves of the 418 registers fed from the mesh and tag pipeline inputs were
moved from LVT to SLVT, to bring those registers' clock earlier against
the reference. This change is not in the repository. It gave:

====================================== ============= ================
Block, lane of section 5               R26           trial
====================================== ============= ================
hold cells of the tree stage           3,579         4,095
of them above y = 320 um               1,355         1,480
first global route, overflow           214           0
first global route, setup at SS        -911.1 ps     -36.5 ps
first global route, hold at FF         -2.1 ps       -3.9 ps
after the repairs, overflow            not reached   204 (188 on M6)
after the repairs, setup at SS         -1,845.1 ps   -1,025.2 ps
====================================== ============= ================

The trial's tree-stage repair added more hold cells, also under the
notch, and still its first global route was clean. The overflow of the
band is therefore not in step with the number of cells there: a small
change of placement moves the global route between none and about 200
overflows at y = 355 um, and each overflow detours nets by hundreds of
ps. In the trial the repairs after the first global route (20 long-wire
buffers, setup repair on 321 endpoints, 145 hold cells, legalisation
moving cells up to 23.2 um) were enough to bring the overflow back in the
second global route. This is the failure that R17 met in two of three
attempts.

A second trial on a copy, with the repository's tree stage (3,579 hold
cells, as in R26) and the route stage's layer adjustment at 0.05 instead
of 0.10, gave no overflow in either global route: setup -31.1 ps and hold
-1.7 ps at FF after the first, but setup -988.5 ps after the repairs. The
worst path there is ``mesh_fill_data[190]`` to
``u_spine.u_fill_dist.input_data[190]``, whose register stands 115 um
south of its notch pin (y = 249 against 364 um, as in R22). The input
buffer ``input4291`` drives 90.6 fF to the long-wire buffer ``wire9902``
57 um away, so the second global route detours that net by several
hundred um without reporting an overflow. Of the fill distributor's 256
input registers, 60 lie below y = 300 um (R22: 58).

7. Not done
===========

* The block was not built past its route stage, so none of its checks,
  flat timing, the flat clock report or the block's scan shift ran on
  this commit.
* No release was made.
