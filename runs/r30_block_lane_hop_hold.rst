===============================================
R30 Block hold stage on the hops into the lanes
===============================================

R30 is the block of R29 with one new stage between the swap stage and the
final stage, on the lane of R29. It closes the one flat miss of R29, and
both levels were then signed off whole again, each with ``--record``.

1. Cause
========

Flat timing of R29 missed hold at FF by 0.18 ps on one quadrant input,
in both modes::

    quad0_rd_data[335] (in)                         258.9
    input4725/Y (BUFx2_ASAP7_75t_R)                 271.3
    u_lane0/hold12530/Y (BUFx2_ASAP7_75t_R)          283.5
    u_lane0/hold10556/Y (HB1xp67_ASAP7_75t_R)        296.2
    u_lane0/input5636/Y (BUFx2_ASAP7_75t_R)          309.5
    u_lane0/u_stage.capture_data[335]$_DFF_P_/D      309.7
    library hold time                                  5.8   required 309.8
    slack (VIOLATED)                                  -0.2

The block's own sign-off read the same hop at the lane pin on the lane's
fast view with +9.65 ps. Other hops into ``u_lane0`` and ``u_lane1`` read
8.2 to 9.9 ps worse flat than at the block, for example
``quad1_rd_data[335]`` (+10.45 ps at the block, +0.82 ps flat) and
``fill_data[243]`` of ``u_lane1`` (+12.09 ps, +2.16 ps). The route stage's
hold repair had given the north lanes' inputs 12 ps of clock uncertainty
on global-route parasitics, but after detailed routing and the swap stage
151 lane inputs held less than 14 ps at FF at the block, 79 of them less
than 13 ps. The shortfall of the lane's timing view against flat timing
was not traced further.

2. Fix
======

The new hold stage (``flow/pce_hold_eco.tcl``, ``make pce-hold``) works on
the routed block in four sessions, each at one corner:

* extraction of ``5_swap.odb`` in a session whose database is not written;
* selection at FF of every lane input with less than 14 ps of hold slack,
  which leaves 4 ps over the largest shortfall seen;
* a setup guard at SS that keeps any such input with less than 40 ps of
  setup slack as it is (none was kept, and in R29's sign-off the least
  setup slack at SS on any lane input was 107.7 ps);
* one ``HB1xp67_ASAP7_75t_R`` in front of each selected lane pin, placed
  at the hop's driver and legalized alone, and an incremental global and
  detailed route of the touched nets.

The first build of the stage opened the incremental global route after
the cells were added. The router then routed only the nets of the cells
that legalization had moved, and 45 of the 151 new nets stayed without a
route (``ODB-0232 Net lane_hold_0_net is not routed``), which the stage's
own check stopped on. The incremental route now starts first. From the
stage's report::

    lane inputs under 14.0 ps of hold slack at FF: 151
    lane inputs that take a delay cell: 151
    delay cells added: 151
    router markers after the delay cells: 0
    worst hold slack at FF on the changed hops: 22.64 ps, block hold WNS 1.17 ps

Legalization moved the new cells by 1.4 um at most. The detailed router
went from 70 markers to none in five iterations, and the stage took
1,139 s on 6 threads, the final stage 165 s and the views 104 s.

3. Results
==========

The block's figures before and after the stage are given in the following
table, from R29's and R30's whole sign-off and flat timing.

=================================== ================== ==================
Figure                              R29                R30
=================================== ================== ==================
block setup at SS                   +2.12 ps           +2.12 ps
block hold, worst corner (FF)       +1.17 ps           +1.17 ps
flat setup at SS                    +2.12 ps           +2.12 ps
flat hold at FF, both modes         -0.18 ps           +1.17 ps
flat hold at SS and TT              +8.73, +4.15 ps    +8.73, +4.15 ps
worst flat hold on a hop into lane  -0.18 ps           +3.81 ps
block power at TT (workload)        10.9 mW, no lanes  92.62 mW
block IR drop, VDD and VSS          not given          1.28%, 0.86%
=================================== ================== ==================

The worst flat hold at FF is now a spine scan hop, which reads the same
+1.17 ps at the block. The worst hop into a lane in flat timing is
``u_lane0/u_stage.capture_data[458]`` at +3.81 ps, an input that held just
over 14 ps at the block and took no cell.

The lane of R29 was signed off whole again with ``--record`` and a time
limit of twice the stock one. Its timing audit took 4,655 s, and 26
checks passed. The run ended SIGNOFF FAIL only because the clocks and
record checks found nothing under their pending rows, which were then
taken out. The block's whole run with ``--record`` passed 27 checks, with
the lane's power counted, and failed only levels, because that lane run
did not say PASS.

4. Release runs and ``make signoff``
====================================

``make signoff`` then ran in the clone where both layouts were built, and
found every stage up to date by content. Its first run overlapped the
block's ``--release`` run, and the kernel's out-of-memory killer ended the
block's whole sign-off step after 388 s (``python3`` at 10 GB), so that
run gave MAKE SIGNOFF FAIL with 10 of 11 steps passed. The same command
alone on the machine, on the same design files, passed every step. The results
are given in the following table.

======================================== ================================= =======
Run                                      Result                            Time
======================================== ================================= =======
lane, ``--release``                      SIGNOFF PASS, 28 checks passed    4,711 s
block, ``--release``                     SIGNOFF PASS, 29 checks passed    2,105 s
``make signoff``, beside ``--release``   10 of 11 steps, block step killed 2.0 h
``make signoff``, alone                  MAKE SIGNOFF PASS, 11 of 11 steps 1.7 h
======================================== ================================= =======

From the second ``make signoff``::

    PASS signoff_pce_lane     exit   0    3466 s
    PASS signoff_pce          exit   0    1647 s
    PASS flat_timing          exit   0    2419 s
    PASS flat_clocks          exit   0    1135 s
    11 passed, 0 failed
    MAKE SIGNOFF PASS

Flat timing read the same figures there as in section 3. No ``make
signoff`` from a clean checkout has been run on these files.

5. Not checked
==============

The shortfall of the lane's fast view against flat timing is measured, not
explained, so the 14 ps threshold holds only for the lane of R29. A lane
built again needs flat timing to confirm it.
