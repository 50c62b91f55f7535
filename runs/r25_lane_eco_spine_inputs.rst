=====================================================
R25 Lane on the 30 ps hold budget, ECO and swap stage
=====================================================

R25 is ``make signoff`` in a clean clone with an empty ``HOME``, started
on commit d942925 (the route stage's hold pass on the input ports' paths)
and brought forward to each commit below as the run met a fault. The
stages up to the tree kept their stamps from R24, since their inputs had
not changed. The route stage's global step had ended when the previous
session stopped, so its detail step was run by hand with the stage's own
command and the stamp was written as ``flow/backend.mk`` writes it.

1. Route
========

The global step's own report after its last setup pass:

=================== ===========
Global route report R25
=================== ===========
setup, SS           +12.9 ps
hold, SS            +3.4 ps
hold, FF            -9.2 ps
hold TNS, FF        -16.5 ps
=================== ===========

The pass on the input ports' paths inserted 822 delay cells. The detailed
route took 1,639 s and ended with no marker and no antenna violation.

2. ECO, first attempt
=====================

The ECO's log (``build/pce_lane/reports/5_eco.rpt``) read::

    SS  from 5_route   setup    -3.2 ps (TNS     -3.2, 1 endpoints), hold     1.3 ps (TNS      0.0, 0 endpoints), slew 4, cap 0
    SS  after repair   setup    -4.2 ps (TNS     -5.3, 2 endpoints), hold     1.2 ps (TNS      0.0, 0 endpoints), slew 0, cap 0
    FF  from 5_eco     setup    76.1 ps (TNS      0.0, 0 endpoints), hold    -4.2 ps (TNS    -16.3, 9 endpoints), slew 0, cap 0
    FF  repaired hold: 300 cells added, 0 resized, 0 moved, 37061 nets routed again in 1832 s (detailed route 1405 s)
    FF  after repair   setup    64.1 ps (TNS      0.0, 0 endpoints), hold    -3.8 ps (TNS     -6.1, 3 endpoints), slew 0, cap 0
    SS  from 5_eco     setup   -26.3 ps (TNS   -857.0, 68 endpoints), hold    12.4 ps (TNS      0.0, 0 endpoints), slew 0, cap 0

The 68 setup misses at SS were the line inputs ``u_rx.line_src_q`` and
``u_rx.line_dst_q``. A timing session on the ECO's database and its slow
parasitics (flow constraints, no derate beyond the SDC's) gave for
``line_src[28]`` a path of two HB1 delay cells and the input buffer, of
which the first cell (34.1 ps at SS, 14.2 ps at FF) came from the FF
session and the second from the route stage. The FF session sees setup at
FF alone, where that path held 82 ps before the cell and 66.6 ps after it,
so its setup margin of 70 ps did not stop it. Its 10 ps hold margin sent
cells to line inputs that held 4 to 10 ps at FF already, such as
``line_src_q[34]`` (+10.9 ps at FF after the ECO).

**Change (commit ab492a5).** In the TT and FF sessions every spine input
whose hold is met at the session's corner is false for hold during the
repair, and keeps the route stage's delay cells. In the second attempt
the FF session left 383 of the 384 spine inputs out.

3. ECO, second attempt
======================

==================== ===================================== ==============
ECO session          Setup                                 Hold
==================== ===================================== ==============
SS, from the route   -3.2 ps (1 endpoint)                  +1.3 ps
SS, after repair     -4.2 ps (2 endpoints)                 +1.2 ps
FF, before repair    +76.1 ps                              -4.2 ps (9)
FF, after repair     +75.7 ps (244 delay cells)            +1.6 ps
TT                   +54.3 ps                              +5.0 ps
SS, last reading     -4.1 ps (TNS -5.0 ps, 2 endpoints)    +14.7 ps
==================== ===================================== ==============

The stage took 3,892 s. The two setup misses at SS are left to the swap
stage, as in R18.

4. Swap stage, first attempt
============================

The stage's first step gives a leaf of its own to two far clock pins
(``u_rx.fill_valid_q`` and ``u_rx.miss_credit_q`` of ``clkleaf_536``) and
routes the three clock nets again. The router then stopped with::

    [INFO DRT-0199]   Number of violations = 12.
    router markers after the clock leaves: 12
    Error: vt_swap.tcl, 106 12 router markers after the clock leaves

The markers were shorts and spacings on M2, M3 and M5 near x = 90 um
between ``clkbranch_538_clk``, ``clkleaf_536_clk`` and ``clknet_0_clk``
and the signal wires beside them, and their count stayed at 12 over the
router's last 50 iterations.

**Change (commit f4bc241).** Every net named in a marker loses its wires
and is routed again from its guides, up to three times, before the stage
stops.

5. Swap stage, second attempt
=============================

With that change the router again ended on 12 markers and named the same
11 nets (``_03034_``, ``_06539_``, ``_06544_``, ``_11588_``, ``_19626_``,
``_23055_``, ``net5099``, ``net5213`` and the three clock nets). Once
their wires were removed and routed again from their guides, the count
was again 12 after 64 iterations, so the guides themselves leave no room.

The markers lie in the column of input registers along the east edge
(x about 90 um), where ``clkbranch_538`` (90.6, 52.9 um) feeds
``clkleaf_536`` (90.2, 72.1 um), whose far flops sit at y = 135.8 and
148.8 um. That column also holds the delay cells of the route stage's
port hold pass, which R18 and R23 did not have.

**Change (commit c6bad09).** The retry is replaced: when the incremental
route of the new leaves leaves a marker, every wire and guide is removed
and the level is routed again from the start, as the ECO stage routes it.
The later sessions of the swap stage then judge the new wires.

The full route ended with no marker (``router markers after the clock
leaves: 0``), and the swap sessions then read
(``build/pce_lane/reports/5_swap.rpt``)::

    SS  before  setup   -13.6 ps (19 endpoints), hold     9.2 ps (0 endpoints), slew 0
    SS  after   setup     2.0 ps (0 endpoints), hold     9.2 ps (0 endpoints), slew 0
    FF  before  setup    76.4 ps (0 endpoints), hold    -1.5 ps (1 endpoints), slew 0
    FF  hold u_rx.line_dst_q[6]$_DFF_P_/D at -1.5 ps, no swap gains
    TT  hold u_rx.line_dst_q[6]$_DFF_P_/D -2.0 to 0.1 ps: u_rx.line_dst_q\[6\]$_DFF_P_ SDFHx4_ASAP7_75t_L to SDFHx4_ASAP7_75t_R
    FF  before  setup    76.4 ps (0 endpoints), hold    -1.8 ps (1 endpoints), slew 0
    FF  hold u_rx.line_dst_q[6]$_DFF_P_/D at -1.8 ps, no swap gains
    TT  after   setup    51.4 ps (0 endpoints), hold     0.1 ps (0 endpoints), slew 0

The full route moved setup at SS from -4.1 ps to -13.6 ps (19 endpoints),
which two swaps to LVT mended to +2.0 ps. It also moved the line input
``u_rx.line_dst_q[6]`` to -1.5 ps of hold at FF, on a path that the ECO's
FF session had left out because it held then, and that no swap to a
slower cell helps once its register is RVT. Worst clock-pin slew at TT is
35.0 ps.

6. Not done
===========

* The swap stage took 4,075 s, the final stage 142 s and the views
  132 s. The final stage's own report reads setup +2.0 ps at SS, hold
  +9.4 ps at SS and -1.2 ps at FF (TNS -1.2 ps), no slew or capacitance
  violation and 50.76% utilization. The run was stopped in the block's
  power grid stage, with the lane's sign-off running beside it, so
  neither level was signed off and no block was built on the 30 ps
  budget.
* ``u_rx.line_dst_q[6]`` misses hold at FF by 1.8 ps in the swap stage's
  own reading. The spine inputs that the ECO leaves out keep no margin
  against the whole-level routes that follow it (the ECO's own and the
  swap stage's fallback), so a miss of this kind can come back on any of
  them.
* The detailed route of the route stage was resumed by hand at its detail
  step (section 1); every later stage ran under ``make``.
* The lane's whole sign-off was running when the run was stopped. Its
  slack check had ended, with 34 of 36 items passed and these two
  failing (``build/own_checks/signoff/signoff_pce_lane.log``)::

      fail hold/func/FF: -0.001823 ns (at least 0), line_dst[6] to u_rx.line_dst_q[6]$_DFF_P_/D; 1 of 14514 endpoints miss, by 0.001823 ns in all
      fail hold/shift/FF: -0.001823 ns (at least 0), line_dst[6] to u_rx.line_dst_q[6]$_DFF_P_/D; 1 of 14614 endpoints miss, by 0.001823 ns in all

  Setup at SS and hold at SS and TT passed in both modes. The checks that
  had not ended (among them clocks, ir, lvs and record) have no result.
