==============================================
R24 Lane on the 30 ps hold budget, first build
==============================================

R24 is the lane built from synthesis in a clean clone of commit 9f300dc,
whose lane constraints count on 30 ps of the spine's launch on the
spine-facing inputs (R23 gives the reason). It ran as ``make signoff`` with
an empty ``HOME`` and was stopped at the start of the lane's swap stage,
because the routed lane missed hold on hundreds of endpoints and the ECO
had refused them.

1. Result
=========

================ ======== ==================================================
Lane stage       Time (s) Result (stage's own sessions)
================ ======== ==================================================
synthesis to     591      built
placement
tree             586      setup +7.7 ps at SS (R23: +5.0 ps), hold -15.4 ps
                          at SS as in R23, before the route stage's repairs
route            2,912    no router marker; global route's own report after
                          its repairs: hold -20.6 ps at SS (TNS -6,990.9 ps)
                          and -9.2 ps at FF (TNS -1,890.4 ps), against
                          -3.2 ps and -15.9 ps in R23
ECO              272      from the route: setup +4.4 ps at SS; hold
                          -19.1 ps at SS on 448 endpoints, -13.6 ps at FF on
                          499 and -13.9 ps at TT on 452, each over the 60 that
                          the ECO takes, so nothing was repaired
swap             -        stopped at its start
================ ======== ==================================================

The lane was not signed off, and the block was not built on it.

2. Cause
========

The misses are on the quadrant capture registers ``u_stage.capture_data``,
whose inputs ``quad_rd_data`` keep the 0 ps minimum delay of before. A
session of the route stage run again with reports at each step (a copy of
the stage's script, on R24's tree) gave for ``u_stage.capture_data[233]``:

============================================ ======== ========
Point in the route stage's global step       SS (ps)  FF (ps)
============================================ ======== ========
before the first hold pass (margin 8 ps)     +16.73   +21.07
after the second hold pass (margin 16 ps)    +16.73   +21.07
after the derates are back and the reroute   -20.08   -4.34
============================================ ======== ========

Both hold passes run with the clock derates at 1.0 and reconvergence
pessimism removal off, and their margins stand in for the clock paths'
OCV. A lane input is timed against the mean arrival of a reference
register, whose clock path shares only the clock port with the capturing
register's, so the OCV of both whole clock paths falls on its hold: with
the parasitics of the second global route, 36.8 ps at SS and 25.4 ps at FF
on this endpoint, against the 16 ps margin. In R23 and R18 the same
registers read less than 16 ps at the second pass and took two delay cells
each (+41.1 ps at SS in R23 at the same point), so the flow had closed them
by the chance of its estimates.

3. Change
=========

The route stage's global step now repairs the paths from the lane's input
ports once more after the second global route, with the clock derates on
and every path from a register or an SRAM false for hold in that pass
alone, to a margin of 8 ps. Its delay cells join the route stage's list of
hold cells, so the later setup passes keep them. The global step with
this pass was run once on R24's tree (a copy of the stage's script with
the reports of section 2 added, in a scratch build folder). The pass found
521 endpoints and inserted 822 delay cells, and
``u_stage.capture_data[233]`` then held +30.1 ps at SS and +18.5 ps at FF.
The step's own report after its last setup pass gave:

=================== ============= ============= ==================
Global route report R23           R24           R24 with the pass
=================== ============= ============= ==================
setup, SS           +14.6 ps      +12.9 ps      +12.9 ps
hold, SS            -3.2 ps       -20.6 ps      +3.4 ps
hold TNS, SS        -35.0 ps      -6,990.9 ps   0.0 ps
hold, FF            -15.9 ps      -9.2 ps       -9.2 ps
hold TNS, FF        -675.3 ps     -1,890.4 ps   -16.5 ps
=================== ============= ============= ==================

The detailed route, the ECO and the later stages were not run with it.

4. Not done
===========

* The lane of R24 was not swapped, finished or signed off, and no block
  was built on the 30 ps budget.
* The split of the 36.8 ps between the derates and the second global
  route's parasitics was not measured.
