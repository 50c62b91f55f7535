==========================================================
R16 Lane clock tree balanced to the median
==========================================================

R16 built the lane's clock tree again from its placement (commit 648e743,
``make pce_lane-final`` on 14 threads) and routed it through the ECO. The
RTL is that of commit 7fd10c9. R15 had shown that the tree, not the data
paths, held back both its setup and its hold.

1. Cause
========

R15's tree was measured at its routed corners before any change. The trunk
that the tree builder made from clusters of up to 20 sinks left one of its
last buffers with 14 branches over 52 um::

    clkbuf_4_5_0_clk   BUFx12f   fanout 14   83 fF   slew 103.5 ps   SS
    clkbranch_595      BUFx4f    51.5 um from its trunk buffer, 29.4 ps of wire at SS, 32.7 ps at FF

Its branches were the entries' line gates (ICGx6p67DC, eight leaves each),
which the stage sizing could not make faster, so their flops arrived last
(the launch of the worst setup path at 319 ps against a capture at 185 ps)
and the routed skew at SS was 88.3 ps against the 80 ps limit. The stage
sized each branch to a common delay from its own input, so a late trunk
buffer passed on its lateness, and the leaves were then sized to a median
that 161 leaves at the foot and 257 at the top of their ladder could not
reach. The spine-facing input registers spread from 25 ps before to 17 ps
after the mean at SS.

2. Fix
======

``flow/cts.tcl`` now works as follows:

* every trunk net is split to at most four loads, deepest first, with each
  new buffer driven from the same input, so every branch stays at the
  same depth (the root stays whole, since a second root would load the
  clock port);
* the trunk's last buffers (``BUFx10`` to ``BUFx24``), the branches and the
  leaves are sized in turn, three passes, against the median arrival of
  their kind at the leaf inputs or flops they reach, and an early gate or
  buffer at the foot of its ladder gets a small buffer in front of its
  clock input;
* the input registers have leaves of their own and are set 15 ps ahead of
  the median, measured at the later of SS and FF;
* a deep gate of input registers (the quadrant's capture gate, and the
  line-command queue's two gates) goes up two trunk levels instead of one.

The last point came from a first R16 attempt, in which the capture gate
sat on the median. The capture registers then missed hold at FF, the
global route's repair put 1,338 delay cells on the quadrant inputs, and
the route of the repaired nets overflowed at the west edge beside the
quadrant pins (186 overflows, GRT-0116, after GRT-0232 from the
incremental route). ``flow/route.tcl`` now routes every net again when the
incremental route gives up.

3. Result
=========

The routed figures before the ECO come from the ECO stage's extraction at
SS, and the clock figures from ``scripts/clock_report.tcl`` on the routed
database (clock port undriven).

================================== ================ ================
Figure                             R15 routed       R16 routed
================================== ================ ================
Setup, SS                          -25.7 ps (195)   -10.1 ps (16)
Hold, SS                           -18.6 ps (55)    -2.1 ps (1)
Skew, SS                           88.3 ps          76.2 ps
Insertion, SS                      246.9 ps         234.6 ps
Spine-facing inputs, SS            -15.3 ps         -26.6 ps
Spine-facing inputs, FF            -6.5 ps          -10.7 ps
Hold buffers, tree and route       3,389 + 1,557    3,971 + 1,709
================================== ================ ================

The spine-facing rows give the mean of those 648 registers against the
mean of every clock pin. At FF they still spread from 18.5 ps before to
6.9 ps after the mean. The detailed route took 34 minutes and converged in
seven iterations (13,788, 2,467, 2,022, 52, 10, 17, 0 markers).

4. ECO
======

The ECO stage repaired SS (3 cells added, 4 resized: setup -10.1 to
+4.3 ps, hold -2.1 to +7.2 ps, 10 slew pins to none), then hold at FF
(312 delay cells for 8 endpoints at -5.2 ps, with its 10 ps margin). Each
session routed the whole lane again in about 22 minutes with no marker
left. TT needed nothing. The last SS measure read::

    FF  after repair   setup    72.2 ps (0 endpoints), hold    -2.2 ps (1 endpoints)
    SS  from 5_eco     setup   -11.9 ps (TNS    -72.5, 8 endpoints), hold     9.8 ps

The eight SS endpoints are spine-facing inputs (``line_src_q``,
``line_dst_q``, ``fill_valid_q``). Each has one or two HB1 delay cells of
31 ps at SS, put there for FF hold, and its register is 50 ps ahead of
the budget's reference register at SS, which leaves about 80 ps from the
pin to the register::

    line_src[27] (in)             979.5
    hold12731/Y (HB1xp67)          28.4   1007.8
    hold8136/Y  (HB1xp67)          31.5   1039.3
    input5493/Y (BUFx2)            31.0   1070.3
    required                              1058.5    slack -11.9

The FF session sees setup at FF alone, where these paths kept 72 ps
against its 70 ps stand-in margin.

5. Sign-off
===========

``signoff run signoff/pce_lane.toml -j 11``, output
``build/signoff/pce_lane.r16``, recorded in ``runs/signoff.csv``::

    setup/func/SS  -0.011934 ns  line_src[27] to u_rx.line_src_q[27]$_DFF_P_/D; 8 of 14498 endpoints miss
    hold/func/FF   -0.00224 ns   u_tracker.g_entry[11].r_src[8]$_DFF_P_/QN to u_tracker.g_entry[27].r_src[37]$_DFF_P_/SI; 4 of 14514 endpoints miss
    slew/func/TT   62.162 ps (at most 60), u_rx.fill_valid_q$_SDFF_PP0_/CLK; 1 of 6943 pins over
    drop/VDD       0.25729 % (at most 0.5), 1.8 mV at clkbuf_0_clk
    drop/VSS       0.23614 % (at most 0.5), 1.65 mV at clkleaf_sram1

The verdict is SIGNOFF FAIL with 25 checks passed. Slack is open (the
pending row), clocks failed on the one clock pin above, ir failed only
because the VSS row of R15 was no longer needed (removed), and record
failed because the run was not yet recorded. DRC, LVS, equivalence, the
benches, gate-level simulation, coverage, mutants, electrical, routing,
placement, the grid, the SDC checks and the die-area goal (17,389 um2)
passed; power is 20.24 mW. The project's own checks on the same layout
(``make pce_lane-own-checks``) pass: insertion 238.8 ps against 300 ps,
skew 79.8 ps against 80 ps at SS, hold buffers 6.44% (5,994 cells,
349.6 um2), no SLVT cell.

================================== ================ ================
Figure                             R12 sign-off     R16 sign-off
================================== ================ ================
Setup, SS                          -44.0 ps (145)   -11.9 ps (8)
Hold, FF                           -4.3 ps (43)     -2.2 ps (4)
Clock-pin slew, TT                 46.9 ps          62.2 ps
Skew, SS (own report)              52.9 ps          79.8 ps
Hold buffers                       4.22%            6.44%
================================== ================ ================

6. Next
=======

The spine-facing inputs need a window that holds at both corners: their
registers should scale with the gated registers between SS and FF, or
the ECO's FF session should check SS setup on the paths it delays. A
session with both corners' extracted parasitics loaded (not part of the
flow) read the worst of them, ``line_src[27]``, at -12.1 ps setup at SS
and +12.7 ps hold at FF. An HB1 delay cell takes about 30 ps at SS and
12 ps at FF, so a cell about 16 ps faster at SS in place of one of its
two would leave roughly +4 ps of setup and +6 ps of hold. The
tree stage's second-level splits should hang from their own parent rather
than from the root, and its slew check needs a margin for routing.
