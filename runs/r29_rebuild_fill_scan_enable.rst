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

4. Sign-off and own checks
==========================

``make signoff`` ended with MAKE SIGNOFF FAIL, 9 of its 11 steps passed.
The lane's whole sign-off gave SIGNOFF FAIL with 23 checks passed, slack
(36 of 36 items), electrical, DRC, LVS, IR drop and routing among them.
Its four timing audit checks stopped at the tool's one-hour limit, with
the functional SS audit at 1,468 of its 1,525 ports, while the block's
route stage and a trial global route shared the machine, and its record
check then lacked three figures::

    ERROR sdc          0 of 1 items passed, 3941 s
            error run: openroad had not finished after 60 minutes
    FAIL  record       13 of 14 items passed, 0 s
            fail measured: 3 recorded figures were not measured: excepted_endpoints, exceptions, timed_endpoints

The lane's configuration now gives every tool twice its stock time (commit
7a39b28). The block's whole sign-off gave SIGNOFF FAIL with 24 checks
passed. Its electrical, slack and routing checks failed only because
their pending rows from R28 had nothing left to hold::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row pce:electrical: remove the row
    FAIL  levels       0 of 1 items passed
            fail pce_lane: no run of its own has judged this GDS
    FAIL  record       14 of 17 items passed
            fail exceptions: 3, recorded as 4 (within 0.02)
            fail power_mw: 10.916, recorded as 92.06 (within 1.84)
            fail timed_endpoints: 43825, recorded as 37479 (within 750)

The levels check and the block's power both read the lane's own run,
whose folder a second lane run had emptied when the block's check reached
them, so the block's IR drop of this run counts no lane power. The shift
mode's new paths raise the timed endpoints and take out one exception,
so both levels need their figures recorded again.

The project's own checks, in the same run::

    PASS  cell shares, lane        hold cells 6.92%, 1 SLVT cell of 35,247
    PASS  clock report, lane       insertion 230.8 ps, skew 75.4 ps at SS
    PASS  scan shift, lane and block, four-state check, final layout
    PASS  cell shares, block       spine 4.03%, block 6.42%, 6 SLVT cells of 173,092
    PASS  flat clocks              insertion 485.4 ps at SS; skew 75.4 ps (lane),
                                   49.8 ps (spine), 81.5 ps (block)
    FAIL  flat timing              hold -0.18 ps at FF, both modes, one endpoint

Flat timing, with the scan enable's figures that it now gives::

    func   SS  setup    2.12  hold  8.75        shift  SS  setup   811.60  hold  8.75
    func   TT  setup  146.30  hold  4.15        shift  TT  setup 1,294.35  hold  4.15
    func   FF  setup  213.43  hold -0.18        shift  FF  setup 1,571.46  hold -0.18
    scan_en in shift at SS: setup 811.60 ps over 34603 SE pins, hold 275.88 ps over 34603 SE pins
    scan_en in shift at FF: setup 1571.46 ps over 34603 SE pins, hold 183.29 ps over 34603 SE pins

The one miss is ``quad0_rd_data[335]`` into
``u_lane0/u_stage.capture_data[335]``. The input delay counts from the
flat mean register arrival (258.0 ps at FF), and this register clocks at
296.0 ps, so the path's 51.7 ps of port buffer, two lane delay cells and
input buffer fall 0.18 ps short. The same path into ``u_lane1`` holds
+0.8 ps. Every hop between the spine and a lane passes, those into the
south lanes included.

5. Not done
===========

* The lane's whole sign-off was started again with ``--record`` after
  the block's checks. Its result, and the block's run after it, are not in
  this record.
* No fix of the flat quadrant-input miss was tried. The lane's own
  quadrant budget is the same 0 ps minimum, and its sign-off passes, so
  the difference lies in the flat reference and the lane's clock arrival
  at that register.
* The block's IR drop was not measured with its lanes' power.
* The route stage's fanout split picks the weakest buffer for its new
  nets. Only the swap stage's twins mended their slew.
* No ``--release`` run, hand-off or tag was made on R29.
