============================
Bajada-PCE integration notes
============================

1. Design
=========

Bajada-PCE is delivered as the block ``pce``, built in ASAP7 for 1.125 GHz
(889 ps). The block holds a spine of top-level logic and four instances of
the hardened lane partition ``pce_lane``, which share one layout, one clock
tree and one set of timing views. The chip integrates the block through its
abstract, its timing views at SS, TT and FF, its netlist, its extracted
parasitics and its constraints for each mode. Function, packet formats and
ordering rules are given in Bajada-PCE specification and Bajada-PCE
interface and behaviour, and are not repeated here.

The lane's outline and pin groups in section 2 come from run R16, whose
routed lane R18 finished with its swap stage without moving a pin, and the
placement of its four instances from the block's floorplan on that lane.
The floorplans of both levels are unchanged since. The spine's clock
offset (section 2.4), the block's clock arrivals (section 3.3) and the scan
enable's timing (section 3.6) come from run R29, and the drops and known
limitations from runs R29 and R30. R30 is the block of R29 with delay
cells added on the routed block, which left its clock tree as it was, and
is the layout of the current files. The block's ports come from run R22,
the block of release 1.2, whose floorplan the current block keeps. The README gives the sign-off state of
each layout. Every figure
on a path through a staging SRAM rests on the typical-only view of the
SRAM and is an estimate.

2. Lane partition abstract
==========================

2.1 Outline and orientation
---------------------------

The lane of R16 is 93.474 × 186.030 um, with its core 0.54 um inside each
edge. It is drawn with its outward edge, which faces the data-array
quadrant, to the west and its spine-facing edge to the east. The placement
of the four instances in the block's floorplan on the lane of R16 (die
222.966 × 384.210 um) is given in the following table, with the lower-left
corner of each instance.

=========== =========== =================== =========== =================
Instance    Position    Lower left (um)     Orientation Spine-facing edge
=========== =========== =================== =========== =================
``u_lane0`` north-west  (3.996, 194.112)    R0 (N)      east
``u_lane1`` north-east  (125.496, 194.112)  MY (FN)     west
``u_lane2`` south-west  (3.996, 4.032)      R0 (N)      east
``u_lane3`` south-east  (125.496, 4.032)    MY (FN)     west
=========== =========== =================== =========== =================

The following rules hold for every instance.

* The block uses R0 and MY only. MY mirrors the lane about its vertical
  axis, so every pin keeps its height and the pins keep their order along
  each edge. The quadrant pins of ``u_lane1`` and ``u_lane3`` therefore face
  the block's east edge, and in every instance all other pins face the
  spine.
* The north pair is not flipped about the horizontal axis. Its fill pins
  lie near the notch, and no spine-to-lane hop exceeds about 170 um
  (Bajada-PCE specification, section 7.4).
* The x origin of an instance must be a multiple of the 0.054 um site,
  and its y origin a multiple of 0.192 um, the least common multiple of the
  M4 (0.048 um) and M6 (0.064 um) track pitches. Every lane pin is on a
  horizontal layer, so the y rule puts every pin on a block track. The
  detailed router cannot reach pins that are 18 or 30 nm off their tracks.
* The clock pin is at the middle of the spine-facing edge in both
  orientations, so the clock trunk of the block reaches the four pins over
  equal lengths.
* A lane does not know its index. The spine adds the lane bits to every
  address and tag that it forwards (Bajada-PCE specification, section 6.1).

2.2 Pins
--------

Every signal pin is one rectangle at the edge of the lane, 0.084 × 0.024 um
on M4 (861 pins) or 0.070 × 0.032 um on M6 (667 pins). The pins of each
group are spaced evenly along its band, so neighbouring pins on one layer
are at least 0.192 um (M4) or 0.256 um (M6) apart. The pin groups of R16
are given in the following table, with the span measured from the south
edge of the lane and the pitch given as the closest spacing on each layer.

================================== === ===== ============ ================= ======= ============
Pins                               Dir Count Edge         Span (um)         Layers  Pitch (um)
================================== === ===== ============ ================= ======= ============
``quad_rd_data``                   in  512   outward      53.71 to 158.03   M4, M6  0.192, 0.256
``quad_wr_data``                   out 512   outward      28.00 to 129.61   M4, M6  0.192, 0.256
``quad_rd_cmd*``, ``quad_wr_cmd*`` out 34    outward      87.63 to 98.38    M4, M6  1.824, 0.384
``line_*``                         in  99    spine-facing 4.11 to 62.86     M4, M6  1.344, 0.768
``dst_*``                          in  18    spine-facing 36.25 to 61.16    M4      1.344
``retire_*``                       out 4     spine-facing 65.10 to 76.30    M6      3.712
``rst_n``                          in  1     spine-facing 81.87             M6
``clk``                            in  1     spine-facing 93.04             M4
``scan_en``, ``scan_in``           in  17    spine-facing 111.61 to 122.46  M4      0.672
``scan_out``                       out 16    spine-facing 100.81 to 110.94  M4      0.672
``fill_*`` but ``fill_credit``     in  265   spine-facing 122.94 to 182.17  M4, M6  0.288, 0.512
``fill_credit``                    out 1     spine-facing 178.38            M4
``miss_*`` but ``miss_credit``     out 47    spine-facing 123.02 to 148.50  M6      0.512
``miss_credit``                    in  1     spine-facing 136.02            M6
================================== === ===== ============ ================= ======= ============

The lane has 1,528 signal pins. With 32 tracker entries ``miss_entry[5]`` is
always 0.

2.3 Port budgets
----------------

The port delays of the lane are given in the following table, in ps after
the mean register arrival, for the port groups of the lane constraints. The
reference is the register whose clock arrives nearest the mean at every
corner. The ``spine`` group holds every port outside ``quad`` and ``scan``
except ``clk``. The delays are derived in Bajada-PCE specification, section
8.3. ``make check-budgets`` fails when this table and the lane constraints
differ.

====== ======= ============================================= ========= ========= ========== ==========
Mode   Group   Ports                                         Input max Input min Output max Output min
====== ======= ============================================= ========= ========= ========== ==========
func   quad    ``quad_rd_data`` in, ``quad_rd_cmd*`` and     500       0         420        0
               ``quad_wr_*`` out
func   spine   ``line_*``, ``dst_*``, ``fill_*``,            714       30        714        0
               ``miss_*``, ``retire_*``, ``rst_n``
func   scan    ``scan_en`` and ``scan_in`` in, ``scan_out``  445       0         445        0
               out
shift  all     every port but ``clk``                        2000      -         2000       0
shift  edge    ``quad_rd_data``, ``scan_en``, ``scan_in``    -         0         -          -
shift  spine   every other input but ``clk``                 -         30        -          -
====== ======= ============================================= ========= ========= ========== ==========

In functional mode the scan group binds no path. ``scan_en`` is held at 0,
and the paths from ``scan_in`` and to ``scan_out`` are false, because a scan
input then reaches only deselected scan-data pins and a scan output carries
nothing that a partner samples. Shift mode times the scan ports with every
other port.

2.4 Hold budget of the spine-facing inputs
------------------------------------------

The minimum input delay of the ``spine`` group (section 2.3) is the hold
budget of the lane, 30 ps. It is the earliest time after the lane's mean
clock arrival at which a new value can reach a spine-facing input pin. The
spine promises its register's clock arrival, plus the minimum
clock-to-output of that register at FF, plus the minimum delay of the hop
to the lane pin, which the block's hold repair sets. The clock-to-output of
``SDFHx1_ASAP7_75t_L`` at FF is at least 26.8 ps at the lightest load and
input slew of its table, or 25.5 ps with the 5% early derate.

The block tree matches the spine's mean register arrival to the lanes'
mean taken over SS and FF, and the lanes' tree slows less from FF to SS
than the spine's, so the two means differ at each corner. The offsets of
the spine's mean against the lanes' are given in the following table for
the layout of R29, from the block's tree stage on placement parasitics and
from the flat clock arrivals of the routed block with extracted
parasitics.

====== ======================== ======================== ========================
Corner Tree stage, all lanes    Flat, all lanes          Flat, ``u_lane0``
====== ======================== ======================== ========================
SS     +20.4 ps                 +12.3 ps                 +9.4 ps
TT     +2.1 ps                  +1.2 ps                  -1.1 ps
FF     -10.6 ps                 -6.2 ps                  -8.2 ps
====== ======================== ======================== ========================

FF is the corner that binds. There the spine's registers clock up to
8.2 ps before the latest lane's mean on the routed block, and 10.6 ps
before on placement parasitics, so each hop must carry 12.7 to 15.1 ps of
its own (30 - 25.5 + 8.2 and + 10.6), not the 4.5 ps that the register
alone would leave.
The block's hold repair keeps that delay, as described below, and flat
timing checks it on the real layout. The lanes of R26 and R29 passed their
whole sign-off on this budget. Every other place in these notes and in the
specification that names the offset refers to this table.

The budget was 20 ps up to release 1.2. The lane of R18 met hold at FF on
its line inputs with about 1 ps, and their setup at SS with about 1 ps,
after the delay cells of its hold repair. The same lane rebuilt from
synthesis on the files of release 1.2 missed hold at FF by 4.7 ps on 29
``line_src`` and ``line_dst`` inputs, which its ECO could not repair within
the setup margin and its swap stage could not slow. The budget therefore
moves 10 ps of each hop's hold delay from the lane's side, where the line
inputs have no setup to spare at SS, to the spine's side, where a hop from
a register to a lane pin has several hundred ps of setup slack.

The spine guarantees the budget as follows.

* Every spine-to-lane signal leaves a spine register (Bajada-PCE
  specification, section 6.1), so its earliest arrival at the lane pin is
  made of the clock-to-output of that register and the hop alone.
* The spine's mean register arrival lies up to 10.6 ps before the lanes'
  at FF and up to 20.4 ps after it at SS (table above).
* The block repairs hold on its lane's views to 12 ps on every hop into
  the north lanes' inputs, 20 ps into the south lanes' inputs and 19 ps on
  every hop from a lane output, because flat timing read those hops worse
  than the views (R21: up to 9.8 ps and 16.4 ps; R28: up to 10.3 ps on
  the south lanes' line inputs).
* Flat hold timing across both levels at SS, TT and FF checks each path on
  the real layout (``scripts/flat_timing.tcl``).

The lane of R06 was signed off with this budget at 0 ps. It missed hold on
709 spine-facing input registers at FF, by up to 28.0 ps. The reference
register of the budget shares only the clock port with the capturing
register, so the hold check at FF carries about 14 ps of OCV on the two
clock paths, and the lane's setup at SS left no room for delay cells of that
size.

2.5 Drivers and loads
---------------------

The lane constraints drive every input except ``clk`` with
``BUFx2_ASAP7_75t_R`` and load every output with 4 fF, in both modes. The
sign-off of the lane drives ``clk`` with the same buffer. The timing views
are written with ``clk`` undriven, because the view would otherwise add the
buffer's delay to every arc, so at the block the pin is driven by the
clock trunk of the block. The pin capacitances of the timing views of R06 are
given in the following table.

============ ============ ============ ============
Pins         SS (fF)      TT (fF)      FF (fF)
============ ============ ============ ============
``clk``      8.65         8.83         9.10
inputs       0.39 to 2.27 0.40 to 2.28 0.42 to 2.31
outputs      0.07 to 1.00 0.07 to 1.00 0.07 to 1.00
============ ============ ============ ============

2.6 Clock pin and insertion delay
---------------------------------

The clock pin is on M4 at the middle of the spine-facing edge. The lane
tree runs from it to every flop and to both SRAM clock pins, which have
leaves of their own balanced to the register mean (Bajada-PCE
specification, section 5.1). Its insertion delay at each corner of R06 is
given in the following table. The earliest and latest arrivals are the
timing views' clock tree paths from the undriven pin (rising edge), and they
carry the 5% OCV derates. The mean is the mean register arrival of sign-off,
which is the reference of the port budgets, with ``clk`` driven by
``BUFx2_ASAP7_75t_R``.

====== ============= ============ ===========
Corner Earliest (ps) Latest (ps)  Mean (ps)
====== ============= ============ ===========
SS     153.6         227.5        227.0
TT     114.0         176.9        164.7
FF     92.2          151.8        130.9
====== ============= ============ ===========

The clock report of the lane alone reads the undriven pin without OCV.
Its figures for the lane of R16 are given in the following table; the
timing views of R16 have not been read for this section.

====== ============= ============ =========== =========== ========================
Corner Earliest (ps) Latest (ps)  Mean (ps)   Skew (ps)   SRAM clock pins (ps)
====== ============= ============ =========== =========== ========================
SS     158.9         238.8        197.8       79.8        184.5, 201.7
TT     125.5         182.1        151.1       56.5        140.1, 154.7
FF     107.8         155.8        126.2       48.1        115.5, 129.2
====== ============= ============ =========== =========== ========================

The spine-facing input registers of R16 are set ahead of the mean: by
26.1 ps on average at SS, 16.1 ps at TT and 10.5 ps at FF.

2.7 Supply pins
---------------

The supply pins of the lane are its M6 straps, 35 for ``VDD`` and 35 for
``VSS``. Each is 0.288 um wide and spans the core (x from 0.540 to 93.042
um). There is one pair every 5.4 um, with each ``VSS`` strap 0.384 um below
its ``VDD`` strap. The M1 and M2 rails and the M5 straps beneath stay inside
the lane.

The top must connect every M6 strap to its own grid from M7. The block does
so with M7 straps (section 3.7) that cross every lane strap, and with M6 to
M7 vias at a cut pitch of 0.078 um, because the default via arrays break
the cut spacing rule above M6. The share of the static drop taken by the
lane is 0.5% per rail, measured from these pins.

2.8 Blockages and layers
------------------------

The lane routes its signals on M2 to M6, with M1 inside the cells, and its
grid on M1, M2, M5 and M6. The abstract blocks M1 to M6 and the
threshold-voltage layers over the whole lane except two strips 0.517 um
deep along the north and south edges. The top may cross a lane on M7 only,
beside the M7 straps, and M8 and M9 carry power. Each pin is reached from
outside the edge of the lane on its own layer.

3. Block integration
====================

3.1 Ports by edge and layer
---------------------------

The block of R22 is 222.966 × 384.210 um. Its notch at the centre of the
north edge is 15.984 um wide, with its sides at x = 103.464 and 119.448 um
and its floor at y = 364.230 um. Block pins take every other track of their
layer, 0.096 um on M4 and M5 and 0.128 um on M6 and M7. Inside the block,
the layers below the notch pins (M1 to M3 at the sides, M1 to M4 at the
floor) keep 0.1 um clear of the notch. The ports of R22 are given in the
following table by edge.

===================== ========================================================= ==================== ========
Edge                  Ports                                                     Span (um)            Layers
===================== ========================================================= ==================== ========
west                  ``quad0_*``                                               y 222.11 to 352.14   M4, M6
west                  ``quad2_*``                                               y 32.08 to 162.06    M4, M6
east                  ``quad1_*``                                               y 222.11 to 352.14   M4, M6
east                  ``quad3_*``                                               y 32.08 to 162.06    M4, M6
notch, west side      ``mesh_cpl_*``, ``mesh_fill_credit``, 145 bits of         y 365.24 to 383.20   M4, M6
                      ``mesh_fill_data``
notch floor           111 bits of ``mesh_fill_data``, ``mesh_fill_tag``,        x 104.51 to 118.42   M5, M7
                      ``mesh_fill_valid``, ``mesh_mrd_credit``, 16 bits of
                      ``mesh_mrd_data``
notch, east side      48 bits of ``mesh_mrd_data``, ``mesh_mrd_valid``,         y 365.26 to 383.20   M4, M6
                      ``mesh_req_*``
south                 ``tag_*``                                                 x 100.62 to 110.32   M5, M7
south                 ``clk``                                                   x 111.47             M5
south                 ``rst_n``                                                 x 112.62             M5
south                 ``scan_*``                                                x 114.19 to 125.24   M5, M7
===================== ========================================================= ==================== ========

The pins of each quadrant lie beside its lane.

3.2 Port budgets by interface
-----------------------------

The port budgets of the block are given in the following table, in ps after
the mean register arrival of the spine. They are those of Bajada-PCE
specification, section 8.2. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

===== =============================================== ========= ========= ========== ==========
Mode  Ports                                           Input max Input min Output max Output min
===== =============================================== ========= ========= ========== ==========
func  ``quad{q}_*``                                   480       0         400        0
func  ``mesh_*``                                      355       0         355        0
func  ``tag_*``                                       445       0         445        0
func  ``rst_n`` and ``scan_*``                        445       0         445        0
shift every port but ``clk``                          2000      0         2000       0
===== =============================================== ========= ========= ========== ==========

In functional mode the scan paths are false (section 3.6), so only
``rst_n`` is timed on its row there.

3.3 Clock
---------

``clk`` enters at the middle of the south edge. A trunk of
``BUFx16f_ASAP7_75t_L`` buffers runs straight up the spine, routed on M5 to
M7 in equal hops of at most 95 um, to the centre of the four lane clock
pins. There one buffer drives the north pair and one the south pair,
each through a buffer half way, so that the two 95 um branches keep their
delay apart from how they are routed. The
spine registers hang on a tree of their own, delayed at its root so that
their mean arrival meets that of the lanes over SS and FF (Bajada-PCE
specification, section 5.1). The offset left at each corner is given in
section 2.4. The flat arrivals of R29 at SS, from the clock port driven by
``BUFx2_ASAP7_75t_R``, are given in the following table.

=========== ============= ============ ========== ==========
Sinks       Earliest (ps) Latest (ps)  Mean (ps)  Skew (ps)
=========== ============= ============ ========== ==========
``u_lane0`` 409.5         484.9        450.5      75.4
``u_lane1`` 408.8         484.2        449.8      75.4
``u_lane2`` 404.3         479.7        445.3      75.4
``u_lane3`` 404.0         479.4        444.9      75.4
spine       435.6         485.4        459.9      49.8
block       404.0         485.4                   81.5
=========== ============= ============ ========== ==========

The insertion delay of the block, from the port to its latest clock pin, is
therefore 485.4 ps at SS. The north lanes arrive 5.2 ps after the south
lanes at SS. The skew across the block is 65.2 ps at TT and 59.6 ps at FF.
The mean flop arrival of the spine is 342.6 ps at TT and 276.8 ps at FF.
The two staging SRAM clock pins of each lane arrive 6.1 ps before and
0.9 ps after the mean of its lane at SS.

3.4 Reset
---------

``rst_n`` is synchronous and active low, and it is registered at the south
edge, in the spine and at each lane (Bajada-PCE specification, section 5.2).
Its timing at the ports is given in the following table, with edge 0 the
first edge that samples ``rst_n`` low or, after the reset, high.

==================================================== =======================
Event                                                Cycle or edge
==================================================== =======================
minimum time ``rst_n`` is held low                   8 cycles
every register of the engine in reset                from edge 3
every ``_valid`` and credit output low               from cycle 4
after release, first transfer taken by the engine    cycle 4
after release, first transfer or credit pulse sent   cycle 5
==================================================== =======================

The initial credits after a reset, 4 pulses on ``mesh_req_credit`` and 8 on
``mesh_fill_credit``, are returned one in every cycle on each port from
cycle 5 until all are sent. The partners are reset with the engine
and send no transfer or credit pulse before cycle 4 (Bajada-PCE interface
and behaviour, section 7).

3.5 Partner obligations
-----------------------

The block is correct only if its partners keep the rules given in the
following table.

============= ================================================================ ===============================
Partner       Obligation                                                       Bajada-PCE interface and
                                                                               behaviour
============= ================================================================ ===============================
tag pipeline  one response for each lookup, in issue order, after 1 cycle or   section 6.1
              more, with a lookup accepted every cycle
tag pipeline  a destination lookup allocates an absent line and returns its    section 6.1
              location
tag pipeline  holds are counted, one for each location returned without        section 6.1
              error and one removed by each quadrant command to it, and a held
              location is never evicted or reassigned
tag pipeline  responses to lookups issued before a reset are discarded, and    section 6.1
              holds are cleared at edge 3 of a reset, not earlier
mesh stop     two fill beats for each memory read, tagged as the read, in any  sections 3.3 and 6.2
              order
mesh stop     fills of memory reads accepted before a reset are discarded      section 6.2
mesh stop     requests and fill beats only against the engine's credits, and   sections 2.2 and 6.2
              at most 15 ``mesh_mrd`` and 15 ``mesh_cpl`` credits outstanding
quadrant      read data exactly 3 cycles after the read command, and a write   section 6.3
              taken in the cycle of its command
============= ================================================================ ===============================

3.6 Scan
--------

Every flop is a scan flop, and the chains never cross a lane boundary. The
scan arrangement is given in the following table.

======================= ===============================================================
Quantity                Value
======================= ===============================================================
chains                  80, chain 16q + k in lane q (0 to 63) and 64 to 79 in the spine
flops in a chain        431 or 432 in a lane (R06), 395 or 396 in the spine (R07)
ports                   ``scan_in[79:0]``, ``scan_out[79:0]`` and ``scan_en``, south edge
shift mode              ``scan_en`` at 1, ``clk`` at 5 ns (200 MHz)
======================= ===============================================================

In shift mode every clock gate is open and every flop is clocked. Its
constraints hold no pin constant and time every port at 2.0 ns with a
minimum of 0 (section 3.2), with the uncertainty and derates of functional
mode, so ``scan_en`` is timed to the SE pin of every flop and clock gate. The scan ports are
valid in shift mode only. In functional mode ``scan_en`` must be
held at 0, ``scan_in`` is ignored and ``scan_out`` carries no information,
so the scan paths are false there. The chains of the north lanes run about
300 um from the south edge. ``scan_en`` reaches its 34,603 SE pins, 6,431
in the spine and 7,043 in each lane, through a tree of clustered buffers
under one root in the spine and a tree of the lane's own behind each lane
pin. In flat shift timing of R29 these paths meet the 2.0 ns budget with
811.6 ps to spare at SS and hold with 183.3 ps at FF.

3.7 Power grid
--------------

The block grid is given in the following table. The spine and the
channels also carry the M1 and M2 rails and M5 and M6 straps.

===== =========== ============================================== ==========================================
Layer Width (um)  Pitch                                          Connects
===== =========== ============================================== ==========================================
M7    0.544       a pair every 5.4 um over the lanes and           the lanes' M6 supply pins
                  channels, every 10.8 um over the spine column
M8    1.6         a pair every 10 um                             M7 to M9
M9    2.0         each rail every 40 um, 20 um apart             supply pins and feed points
===== =========== ============================================== ==========================================

The M9 straps are vertical, with ``VSS`` centred at x = 10.54 um and every 40 um
after it and ``VDD`` 20 um to the east of each. They are the supply pins of
the block. In the drop analysis the bumps of the chip are stood in for by
feed points on the M9 straps, 40 um apart along each strap, with the ``VSS``
points halfway between the ``VDD`` points (45 ``VDD`` and 54 ``VSS``
points). The bumps must feed the straps at least as densely.

The static drop of the two levels adds, so the limit of 2.5% per
rail is shared out between them. The shares and the measured drops are
given in the following table, at 0.7 V. Each staging SRAM is counted as
4 mW, which is an estimate, and so is every drop figure.

====== ============ ======================= ======================= =====
Level  Share        ``VDD``                 ``VSS``                 Run
====== ============ ======================= ======================= =====
lane   0.5%         0.27% (1.87 mV)         0.27% (1.88 mV)         R29
top    2.0%         1.28% (8.97 mV)         0.86% (6.05 mV)         R30
====== ============ ======================= ======================= =====

4. Known limitations
====================

The known limitations are given in the following table with their effect on
integration. None of them is an open item of sign-off.

================= ============================================= ============================================= =====
Item              Limitation                                    Effect                                        Run
================= ============================================= ============================================= =====
SRAM view         the staging SRAM has a typical view only,     every figure on an SRAM path or clock pin is  all
                  used at every corner, with its delays and     an estimate, and so are power and IR drop
                  its setup and hold times derated by 10% in
                  place of 5%
swapped cells     2 lane cells and 157 block cells were moved   the netlists hold RVT, LVT and a few SLVT     R29, R30
                  between threshold twins on the routed wires   cells in places that synthesis did not choose
budget reference  port budgets count from a reference register  each lane input pays about 23 ps of OCV at FF R06
                  that shares little of the capturing           (estimate) that the budgets do not show
                  register's clock path
================= ============================================= ============================================= =====
