==========================
R07 First routed block
==========================

The block was taken from synthesis to GDS and views on the routed lane of
R05 (``LANE_VIEW_DIR=build/pce_lane/views_r05``, commit fa09565), and signed
off whole (``signoff run signoff/pce.toml -D lane_views=views_r05 -D
lane_gds=build/pce_lane/views_r05/pce_lane.gds``, output
``build/signoff/pce.full``). The lane of R06 came too late for a second
block pass, so the block holds the older, smaller lane. The outline is
214.87 × 368.01 um with the notch, and the spine has 21,657 synthesized
cells.

1. Stages
=========

Each stage needed a fix before it passed, as the following table gives.

==================== ================================================ ==============================================
Stage                Seen                                             Fix
==================== ================================================ ==============================================
placement            29 slew misses on one tie cell that drove 29     each load gets its own tie cell
                     constant mesh output buffers from 150 um (420
                     ps)
floorplan            every one of the 1,528 pins of each lane lay     lanes are placed on the block's tracks
                     off the block's routing tracks
clock tree           balanced at SS, the lanes were 17 ps late at FF  the spine's mean is matched to the lanes' at FF
                     and 1,820 quadrant inputs needed hold buffers
global route, 1      overflow 586 beside the notch                    rows in the strips beside the notch are cut
global route, 2      GRT-0228 (edge usage 65535) in the repair's      the tree's non-default rules are removed
                     incremental route                                before routing
global route, 3      hold repair with incremental routing too slow,   repairs run on the first route's parasitics,
                     then GRT-0116                                    and the route is then made afresh
south pins           pins sharing one track stopped the global        the south pin ranges no longer overlap
                     router (GRT-0080)
==================== ================================================ ==============================================

Detailed routing went from 9,083 markers after its first pass to 1,058 and
then 0. The routing stage took 65 minutes on 6 threads.

2. Result
=========

The block's figures are given in the following table. The flat figures come
from ``scripts/flat_timing.tcl`` and ``scripts/flat_clocks.tcl`` on the same
databases with the R05 lane's netlist and SPEF.

==================================== ================== ========================
Figure                               Limit              R07
==================================== ================== ========================
Setup, block, SS (lane by its views) 0 ps               -52.3 ps, scan ports only
Hold, block, FF                      0 ps               -4.7 ps (24 endpoints)
Setup, flat, func, SS                0 ps               -65.7 ps (281 endpoints)
Hold, flat, SS / FF                  0 ps               -7.7 / -14.9 ps
Hold endpoints missing flat at FF    0                  1,492
Insertion, port to latest pin, SS    595 ps             496.4 ps
Skew in each lane / spine / block    80 / 80 / 100 ps   56.6 / 73.8 / 83.5 ps
Top channels                         12 um              4.00 to 4.09 um
Static IR drop, VDD / VSS            2.0%               1.37% / 0.88%
Hold buffers, spine / block          under 8% of area   5.27% / 8.31%
Router violations, LVS               clean              clean
Sign-off verdict                     SIGNOFF PASS       SIGNOFF FAIL
==================================== ================== ========================

The worst setup paths are the scan ports in functional mode. The north
lanes' scan pins are about 300 um from the scan ports at the south edge,
and the lane's own ``scan_out`` arc is 420 to 486 ps, so the 445 ps budget
of the port is spent before the top-level wire starts. The worst flat hold
paths run from the lanes' memory-read outputs into the spine's miss
arbiter, because the spine's mean arrival is about 25 ps later than the
lanes' at SS. The other flat hold misses lie inside the lanes, as in R05.

The whole run passed 27 checks, among them DRC, LVS, routing, IR drop,
clocks, electrical, equivalence and the bench on the gate-level netlist. It
failed ``slack`` with the figures above and ``levels``, because no current
lane run judges the R05 lane's GDS that the block holds, and it had no
recorded figures to compare (``record``). A later run with ``--only`` and
``--record`` (output ``build/signoff/pce.record``) wrote the block's row in
``runs/signoff.csv``.

3. Not checked
==============

The lane's figures inside the block are those of R05, which missed hold
and slew by itself. The block's final stage and views were written again
by make afterwards (``make pce-views-final LANE_VIEW_DIR=build/pce_lane/views_r05``),
which gave the same database and netlist. The feed-point check of the finishing stage was not seen to fail on a bad
input. The GDS merge adds the lane's copies of the standard cells over the
kit's, so the shapes are drawn twice.
