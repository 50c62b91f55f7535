===================================================================
R19 to R21 Block with the scan-enable tree, index copies and swaps
===================================================================

R19 was a trial of the block's fixes on the lane of R16, built from
synthesis through the ECO in a second checkout on six threads (commits
5d73cc6 and 4d6a9a8), so that the fixes could be judged at the global
route while the lane was finished. R20 is the block built again from its
synthesis on the lane of R18 (``make pce-views-final``, commit 23c89db).
R21 is R20's placement with the scan-enable tree of commit 245f864, built
again from the tree stage in a second checkout, then swapped, finished,
signed off whole, timed flat and handed off.

1. Causes
=========

R17 left four causes in its record:

* The fill distributor's registered read index drove all 264 read
  multiplexers. Placement built it as a chain of four buffers, and the
  output registers of lanes 2 and 3 missed setup by 45.7 ps at SS.
* Placement's repair strung 31 BUFx24 up the spine on ``scan_en``. In flat
  shift timing the enable reached a lane's clock gate 3.3 ns after its
  port, 1,129.8 ps late.
* The lane clock trunk's north and south branches were single 95 um hops.
  After routing the north's arrived 20.4 ps after the south's at SS
  (``clock_north/Y`` 81.0 ps against ``clock_south/Y`` 60.6 ps, each
  including its input wire), so the block's skew was 104.1 ps. The same
  20 ps made the flat hold misses of lane 3's memory-read outputs at the
  spine (-17.3 ps at SS).
* The band's padding moved clock sinks after the tree (fixed in dba68bc).

2. Fixes
========

* ``rtl/pce_fill_dist.v`` holds eight copies of the registered read index,
  one for each 32-bit slice, kept apart by the keep attribute.
* The tree stage removes the enable's buffer string and builds a tree of
  clustered buffers under the port buffer: 6,435 loads, groups of up to 24
  on BUFx4f, then groups of up to six on BUFx12f and BUFx16f, eight
  buffers on the port buffer (141 string buffers removed in R20).
* Each side of the lane clock trunk has a buffer half way.
* The block's ECO lists a marker against the notch's obstruction apart,
  and gives the nets that it routes again a new global route.

3. R19, the trial
=================

The global route of R19 had no overflow and read setup +6.2 ps at SS and
hold +1.7 / +2.8 ps at SS / FF. Its detailed route took the route stage to
48 minutes and left one marker::

    violation type: Metal Spacing
        srcs: obstruction: ... net:mesh_fill_data[139]
        bbox = (103.4510, 374.1300) - (103.4640, 374.1480) on Layer M2

The net runs up the notch's west wall on M3 to its pin at 382.7 um, and
an M2 landing at 374.1 um ends 13 nm from the notch's obstruction. Routing
the net again on its old guide, and then with a new global route, left the
same marker. The trial was stopped once R20's route had ended, since R20
holds the lane that is signed off.

4. R20
======

R20's tree stage removed the two load-less tree buffers and padded 1,506
cells in the band (1,518 after the global route's repair). The figures at
the tree, on placement parasitics, read::

    slow  spine registers   451.6 to  486.1 ps, mean  469.1 ps, skew  34.5 ps
    slow  insertion         493.5 ps, block skew  79.3 ps, spine mean +15.4 ps from the lanes'
    fast  insertion         311.8 ps, block skew  47.7 ps, spine mean -11.2 ps from the lanes'

The global route had no overflow and read setup +6.6 ps at SS and hold
+6.8 / +1.7 ps at SS / FF. The detailed route converged with no marker in
37 iterations (12,330, 2,004, 1,452, 112, 19, 3, then 2 until the 35th,
1 and 0), and the route stage took 43 minutes on six threads. The ECO had
nothing to repair.

The whole sign-off of R20 (``signoff run signoff/pce.toml --record -j 9``,
``build/signoff/pce.r20``) gave SIGNOFF FAIL with 24 checks passed. Routing,
clocks and levels passed, and failed only on the pending rows of R17,
which no longer matched a miss. Two misses were real::

    setup/func/SS  -0.035853 ns  mesh_fill_valid to u_spine.u_fill_dist.u_input_gate.u_icg/ENA; 2 of 16345 endpoints miss
    hold/func/FF   -0.00078 ns   u_spine.u_cpl.retire_slot_q[5]$_SDFF_PN0_/QN to u_spine.u_lookup.outstanding[5]$_SDFF_PN0_/SI
    slew/func/SS   7 pins over; worst scan_enable_1348/A 1.136 ns (at most 0.32)

The global route had read +6.2 ps on the same enable path. After the
detailed route the enable's last wire, from ``OR2x6`` to the gate, gave
it 119.8 ps of slew, and the gate's setup time rose to 104.1 ps. The slew
misses were the eight top buffers of the scan-enable tree, all on the port
buffer across the spine, which no repair had looked at because the
functional mode holds the enable at 0.

5. Block swaps
==============

``pce-swap`` (commit 245f864) runs the lane's swap sessions on the block,
with SLVT allowed, since the block has no SLVT cell. On R20 it read::

    SS  setup u_spine.u_fill_dist.u_input_gate.u_icg/ENA -35.9 to -23.3 ps: wire2629 BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L
    SS  setup u_spine.u_fill_dist.u_input_gate.u_icg/ENA -23.3 to -11.7 ps: wire9421 BUFx10_ASAP7_75t_R to BUFx10_ASAP7_75t_L
    SS  setup u_spine.u_fill_dist.u_input_gate.u_icg/ENA -11.7 to -2.7 ps: place4111 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
    SS  setup u_spine.u_fill_dist.u_input_gate.u_icg/ENA -2.7 to 5.5 ps: _34467_ OR2x6_ASAP7_75t_L to OR2x6_ASAP7_75t_SL
    FF  hold u_spine.u_lookup.outstanding[5]$_SDFF_PN0_/SI -0.8 to 9.9 ps: u_spine.u_cpl.retire_slot_q\[5\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R

A whole sign-off of R20 with these swaps (``build/signoff/pce.r20s``, the
sessions run by hand with the committed script) passed slack in every mode
and corner, and failed electrical on the same seven scan-enable pins.

6. R21
======

R21 started again from R20's placement with the scan-enable tree built down
to one root and its slew repaired with the case lifted. Its global route
had no overflow and no slew violation, and read setup +2.4 ps at SS and
hold +6.0 / +1.2 ps at SS / FF. The detailed route took the route stage to
46 minutes and ended with one marker against the notch's obstruction, on
``mesh_fill_data[21]`` at (103.451, 370.431 um), the same kind as R19's.
The ECO listed it apart.

Flat timing of R20 with its swaps had read hold -7.6 ps at FF on the
spine's memory-read inputs from lane 2, 9.5 ps worse than the block on the
lane's views. R21's swap stage therefore mends hold on paths that start or
end at a lane pin to 10 ps. It moved 111 cells (one to SLVT)::

    SS  before  setup   -41.9 ps (1 endpoints), hold    21.2 ps (0 endpoints), slew 0
    SS  setup u_spine.u_fill_dist.u_input_gate.u_icg/ENA 0.6 to 9.3 ps: wire9421 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    FF  after   setup   213.4 ps (0 endpoints), hold     1.1 ps (0 endpoints), slew 0
    SS  before  setup     3.1 ps (0 endpoints), hold    20.5 ps (0 endpoints), slew 0

The whole sign-off (``signoff run signoff/pce.toml --record -j 9``,
``build/signoff/pce.r21``) gave SIGNOFF OPEN with 28 checks passed and
routing open on its pending row::

    setup/func/SS  0.003141 ns  mesh_fill_valid to u_spine.u_fill_dist.u_input_gate.u_icg/ENA
    hold/func/FF   0.001097 ns  u_spine.u_fill_dist.g_read[0].index_q[1]$_DFF_P_/QN to u_spine.u_fill_dist.g_buffer[2].meta_q[3]$_DFF_P_/SI
    slew/func/TT   52.939 ps (at most 60); 0 of 6346 pins over
    drop/VDD       1.1644 % (at most 2)
    drop/VSS       0.73129 % (at most 2)
    levels         build/signoff/pce_lane.release11/report.json says PASS
    rules/Metal_Spacing/M2  1: mesh_fill_data[21] and obstruction

Flat timing (``scripts/flat_timing.tcl``) on R21 and the lane of R18::

    Mode   Corner  Setup WNS   Failing  Hold WNS   Failing
    func   SS         +2.05          0     -2.33         1
    shift  SS      +1546.84          0     -2.33         1
    func   FF       +204.40          0     -4.03        22
    shift  FF      +2039.49          0     -4.03        22

The hold misses are the spine's memory-read inputs from lane 2
(``u_spine.u_miss_arb.g_lane[2].input_data[36]`` at -4.03 ps) and one lane
input from the spine (``u_lane2/u_rx.line_valid_q`` at -1.57 ps). The own
checks on the same layout pass: hold buffers 6.05% of the block's cell
area (spine 4.23%), one SLVT cell of 172,216, channels 4.00 to 4.07 um, and
the scan shift simulation of all 80 chains through the block's ports.

The figures against R17 are given in the following table.

=============================== ======================= =======================
Figure (sign-off)               R17 (lane of R16)       R21 (lane of R18)
=============================== ======================= =======================
setup, SS                       -45.7 ps, 19 endpoints  +3.1 ps
hold, FF                        -17.8 ps, 21 endpoints  +1.1 ps
clock-pin slew, TT              69.2 ps on 10 pins      52.9 ps
static drop, VDD / VSS          1.19% / 0.85%           1.16% / 0.73%
router markers                  1 (lane abstract)       1 (notch obstruction)
flat setup, func / shift, SS    -45.7 / -1,129.8 ps     +2.1 / +1,546.8 ps
flat hold, FF                   -17.8 ps                -4.0 ps
verdict                         SIGNOFF FAIL, 23 passed SIGNOFF OPEN, 28 passed
=============================== ======================= =======================

7. Not done
===========

R21's tree, route, ECO and swap stages ran in a second checkout on six
threads with the same committed files, and its build folder was then taken
as the main one. The flat hold misses were not mended, since a swap can
slow the spine's side of those hops by a few picoseconds only, and the
lane's side is inside its signed-off layout. The notch marker needs the
router to keep its last M3 track's vias clear of the wall, or a blockage
along the wall from the floorplan on; neither was tried.
