=======================================================
R22 Block with clear notch walls and flat hold margins
=======================================================

R22 is R21's block, on the lane of R18, built again from its route stage
(``make pce-views-final``, commit 6f67b13) in the main checkout on six
threads. Placement and the clock tree are R21's. R21 had left two misses,
one router marker against the notch and flat hold at SS and FF.

1. Causes
=========

The marker of R21 (and of R19) is a via landing beside the notch. The
mesh stop pins stand on M4 up the notch's sides, 0.2 um deep, and the net
ran up the west side on the last M3 track (x = 103.437 um, 27 nm from the
wall at 103.464 um), then stepped onto M2 toward its pin::

    - mesh_fill_data[21] ( PIN mesh_fill_data[21] ) ( hold13037 A )
      NEW M2 ( 103257 370440 ) ( 103437 * )
      NEW M3 ( 103437 363996 ) ( * 370440 )

The M2 line end past the via reached 103.451 um, 13 nm from the notch,
against 18 nm of spacing. The router reported it and could not move it in
its last iterations, and routing the net again in R19 chose the same track.

The flat hold misses are on the hops between the spine and a lane, which
the block reads on the lane's timing views. A probe of R21's final block
at FF, against its flat timing, gave::

    Endpoint                                            Block    Flat    Difference
    u_spine.u_miss_arb.g_lane[2].input_data[36]/D      +12.32   -4.03    16.4
    u_spine.u_miss_arb.g_lane[3].input_data[12]/D      +14.65   -1.43    16.1
    u_lane2/line_valid (u_rx.line_valid_q/D)            +8.18   -1.57     9.8
    u_lane2/dst_loc[14] (u_rx.dst_loc_q[14]/D)          +7.83   -0.33     8.2

In the block, lane 2's view gives ``clk`` to ``miss_line[29]`` 180.6 ps,
and flat timing reaches the same pin 164.2 ps after the lane's clock pin.
The block's swap stage could not close the gap, since a swap only slows
the spine's side of a hop, which was already a single RVT hold buffer.

2. Fixes
========

* The route stage keeps each notch wall clear for 0.1 um on every layer
  below its pins: M1 to M3 along the sides and M1 to M4 along the floor,
  ten obstructions in all. Each pin keeps the inner half of its length
  for a via from below.
* While the route stage repairs hold, the 204 clock pins that capture lane
  outputs carry 19 ps of hold uncertainty and the four lane clock pins
  12 ps, against the constraints' 8 ps, so that the hold margin of 8 ps
  becomes 19 ps and 12 ps on those hops. The constraints' value comes back
  after the repair. A probe on R21 showed that OpenSTA applies a pin's
  uncertainty to a lane view's input checks as well as to the flops.
* The block's swap stage mends the same hops to 19 ps and 12 ps.
* The block's ECO no longer sets a marker against an obstruction apart,
  and would route its net again.

3. Results
==========

The global route's hold repair inserted 347 buffers (R21: 190) and left
setup at +1.9 ps at SS and hold at +6.0 / +2.8 ps at SS / FF. The detailed
route converged with no marker in 18 iterations (11,756, 2,102, 1,594, 116,
72, 12, 3, 3, then 1 for eight iterations, and 0), and the route stage
took 2,676 s. The ECO had nothing to repair. The swap stage took 173 s and
moved 188 cells, one of them to SLVT::

    SS  before  setup   -41.9 ps (3 endpoints), hold    20.4 ps (0 endpoints), slew 0
    SS  setup u_spine.u_fill_dist.u_input_gate.u_icg/ENA 0.8 to 9.6 ps: wire9421 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    FF  before  setup   211.3 ps (0 endpoints), hold    -3.6 ps (5 endpoints), slew 0
    FF  after   setup   211.3 ps (0 endpoints), hold     1.1 ps (0 endpoints), slew 0

133 lane-pin endpoints stayed between 10.2 and 12 ps, mostly quadrant read
data from the block's ports, since no swap slows them further.

The first whole sign-off (``build/signoff/pce.r22``) passed every check but
routing, which failed only because R21's pending row no longer matched a
marker::

    rules                           0 violations
    pending/rules/Metal_Spacing/M2  nothing fails under the pending row pce:routing:rules/Metal_Spacing/M2: remove the row

With the row removed, the whole run (``signoff run signoff/pce.toml
--record -j 9``, ``build/signoff/pce.r22b``) gave **SIGNOFF PASS** with 29 checks passed::

    setup/func/SS  0.009238 ns  mesh_fill_valid to u_spine.u_fill_dist.u_input_gate.u_icg/ENA
    hold/func/FF   0.00108 ns   u_spine.u_fill_dist.g_output[3].data_q[152]$_DFF_P_/QN to u_spine.u_fill_dist.g_output[2].data_q[232]$_DFF_P_/SI
    slew/func/TT   53.205 ps (at most 60); 0 of 6346 pins over
    drop/VDD       1.1644 % (at most 2)
    drop/VSS       0.73 % (at most 2)
    levels         build/signoff/pce_lane.release11/report.json says PASS

Flat timing (``scripts/flat_timing.tcl``) on R22 and the lane of R18 gave
FLAT TIMING PASS in every mode and corner::

    Mode   Corner  Setup WNS   Failing  Hold WNS   Failing
    func   SS          +2.05         0    +11.06         0
    shift  SS       +1566.74         0    +11.06         0
    func   TT        +138.12         0     +8.31         0
    shift  TT       +1874.15         0     +8.31         0
    func   FF        +202.24         0     +0.52         0
    shift  FF       +2056.83         0     +0.52         0

The TT sessions ran apart (``FLAT_CORNERS=TT``), before TT joined the
script's default corners.

The worst flat hop into a lane is ``u_lane2/u_rx.line_valid_q`` at
+0.52 ps at FF (block +10.16 ps), and the spine's memory-read input
``g_lane[2].input_data[36]`` reads +3.16 ps (block +19.55 ps), so the
differences of R21 held. The flat clock report passed (insertion 491.6 ps;
skew at SS 79.9 ps in a lane, 53.2 ps in the spine, 88.8 ps across the
block; at FF 60.8 ps across), and so did the own checks on the same
layout: hold buffers 6.09% of the block's cell area (spine 4.41%), one
SLVT cell of 172,373, channels 4.00 to 4.07 um, and the scan shift
simulation of all 80 chains through the block's ports.

The figures against R21 are given in the following table.

=============================== ======================= =======================
Figure                          R21                     R22
=============================== ======================= =======================
setup, SS (sign-off)            +3.1 ps                 +9.2 ps
hold, FF (sign-off)             +1.1 ps                 +1.1 ps
clock-pin slew, TT (sign-off)   52.9 ps                 53.2 ps
router markers                  1 (notch obstruction)   0
hold buffers, block / spine     6.05% / 4.23%           6.09% / 4.41%
flat setup, func, SS            +2.1 ps                 +2.1 ps
flat hold, SS / FF              -2.3 / -4.0 ps          +11.1 / +0.5 ps
verdict                         SIGNOFF OPEN, 28 passed SIGNOFF PASS, 29 passed
=============================== ======================= =======================

4. Not done
===========

The lane-pin margins rest on R21's measured differences between the block
and flat timing, and their cause inside the lane's timing view was not
traced. A lane rebuilt with another tree would need them measured again.
