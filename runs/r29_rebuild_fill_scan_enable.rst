==============================================================
R29 Both levels rebuilt: fill beats, scan enable, SRAM checks
==============================================================

R29 built both levels from synthesis with ``make signoff`` in a clean
clone, on three changes that each needed a new layout:

* the tracker takes a fill beat only for an entry whose memory read has
  been granted, so a beat sent to a line in Miss state is dropped and the
  line fails (commit 94295df), with a bench round that sends such beats
  in every lane (commit 5db9b2e);
* shift mode holds nothing constant, so the scan enable is timed from its
  port to the SE pin of every flop and clock gate, and the tree stage of
  each level repairs the enable's hold in a session of its own (commits
  6fa50f0, daa9b49);
* the staging SRAMs' setup and hold times take a 1.10 check derate at both
  levels and in flat timing (commit 6fa50f0).

The block's route stage also took two changes against R28's misses
(commit d118350): its design repair keeps a quarter of slew margin and
splits nets of more than 40 loads, and its hold repair gives the south
lanes' clock pins 20 ps of hold uncertainty instead of 12.

1. Shift session of the lane's tree stage
=========================================

The first version of the session repaired every shift path. It placed
2,816 delay cells, nearly all on paths that are also functional and that
the later stages repair, and its hold at SS fell from +8.5 to -8.2 ps.
The build was stopped in the route stage that followed. A timing session on the same tree, with the
shift constraints and the derates on, read 405 hold misses at FF, of
which 22 were SE pins, 25 scan data pins and 334 functional data pins,
the last the same misses as in functional mode before the route stage's
repair. The session now makes register-launched paths and every input
but ``scan_en`` false for hold, in that session only (commit daa9b49)::

    shift slow  enable hold WNS before     14.6 ps, 6 endpoints
    shift fast  enable hold WNS before     -3.4 ps, 6 endpoints
    [INFO RSZ-0032] Inserted 3 hold buffers.
    shift slow  enable hold WNS after      44.6 ps
    shift fast  enable hold WNS after       9.0 ps

The three cells sit between the port buffer and SE pins that it drives
directly. The block's shift session now excludes the same paths, and
placed 30 cells (hold +9.4 ps at FF after it).

2. Lane
=======

The lane's stages, from their logs and reports, are given in the
following table.

========== ======== ==============================================================
Stage      Time (s) Result
========== ======== ==============================================================
tree       569      4,245 hold cells in the functional repair, 3 in the shift one;
                    clock-pin slew 51.3 ps at TT
route      2,532    second global route: setup +7.7 ps at SS, hold -8.4 ps at FF;
                    1,905 hold cells; no router marker
ECO        3,215    SS: setup -8.7 ps on 6 endpoints, 5 cells resized, +4.4 ps;
                    FF: hold -13.8 ps on 18 endpoints, 179 cells, +0.3 ps;
                    SS measured again: -4.8 ps on 3 endpoints
swap       1,429    SS: -5.4 ps to +2.2 ps by one swap; FF: +0.3 to +1.7 ps
hold       480      skew at SS from 80.0 to 75.4 ps by one leaf's faster twin
========== ======== ==============================================================

The final lane holds 35,247 cells, with 6,332 hold cells (6.92% of the
standard-cell area) and one SLVT cell. Its own clock report reads an
insertion delay of 230.8 ps and a skew of 75.4 ps at SS, with the SRAM
clock pins 6.2 ps before and 0.9 ps after the register mean.

3. Block
========

The block's tree stage read the following mean register arrivals on
placement parasitics::

    Corner     Spine  u_lane0  u_lane1  u_lane2  u_lane3  Spine - lanes
    SS         469.8    450.1    448.9    449.6    449.0          +20.4
    TT         346.9    345.5    344.4    345.0    344.5           +2.1
    FF         277.8    289.0    287.9    288.5    288.0          -10.6

In the route stage the design repair found 3 slew and 83 fanout
violations and inserted 119 buffers in 100 nets. Hold repair placed
1,010 cells. The second global route read setup +1.8 ps at SS, hold
-5.3 ps at FF and 222 slew violations. A global route of the saved
database in a separate session read 151, all on four nets of 40 loads
that the fanout split had given a ``BUFx2_ASAP7_75t_R`` driver::

    net11800   41 pins over   fanout 40   fanout11833 BUFx2_ASAP7_75t_R   8 x 23 um
    net11874   41 pins over   fanout 40   fanout11907 BUFx2_ASAP7_75t_R   12 x 42 um
    net11823   38 pins over   fanout 40   fanout11856 BUFx2_ASAP7_75t_R   18 x 36 um
    net11849   31 pins over   fanout 40   fanout11882 BUFx2_ASAP7_75t_R   8 x 16 um

The nets are short, so the slew comes from the weak driver and its 40
loads, not from a detour. The detailed router went from 12,633 markers to
none in 27 iterations, so the ECO stage had nothing to route. The swap
stage's slew step read 185 pins over the limit on extracted parasitics
and cleared all of them by giving six of these drivers their LVT and then
SLVT twin. Its sessions then read::

    SS  before  setup     2.1 ps (0 endpoints), hold     9.4 ps (0 endpoints), slew 0
    FF  before  setup   221.5 ps (0 endpoints), hold    -4.0 ps (8 endpoints), slew 0
    FF  after   setup   221.5 ps (0 endpoints), hold     1.2 ps (0 endpoints), slew 0
    TT  after   setup   144.0 ps (0 endpoints), hold     4.1 ps (0 endpoints), slew 0

The final stage's report reads setup +2.1 ps at SS, hold +1.2 ps at FF,
no slew violation and no router marker, at 87.56% utilization with the
lanes counted whole. The hold cells of the spine take 4.03% of its area
(2,933 cells) and those of the whole block 6.42%.
