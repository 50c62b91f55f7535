=========================================
R23 Rebuild of release 1.2 from synthesis
=========================================

R23 is the files of release 1.2 (commit fc9b2d4, tag ``v1.2``) built again
from synthesis in clean clones, with an empty ``HOME`` and only the
machine's tools. It asks whether ``make signoff`` from a clean clone gives
the lane of R18 and the block of R22 that the release's figures come from.
Two builds ran side by side on the same machine:

* the whole ``make signoff`` in a clean clone, which built the lane to its
  views and was stopped in the block's tree stage once the rebuilt lane
  had failed its sign-off;
* ``make pce-final pce-views-final`` and then ``make handoff`` in a second
  clone of the same commit, into whose build folder the lane of R18 (every
  stage file with its stamp) was copied first, so that only the block was
  built from synthesis.

Each stage's database was compared with the recorded one of the main
build. Yosys names the result net of a function call after its source
file, so one net name and the netlists' ``src`` attributes hold the path of
the checkout, and the databases of two checkouts never match byte for
byte. Each database was therefore written out as DEF and compared with the
checkout path taken out. The GDS files were compared by KLayout's layout
diff, since their header holds the date.

1. Block on the lane of R18
===========================

Every stage of the block, from synthesis to the final database, gave a DEF
equal to R22's: placement, the tree, the global route, the detailed route,
the ECO, the swap stage and the final database. The final netlist is equal
apart from the checkout path, and the merged GDS is equal by layout diff.
``make handoff`` in the same clone then wrote every hand-off file, with the
clock arrival tables of SS, TT and FF equal byte for byte to those of the
main build (FLAT CLOCKS PASS).

================= ======== ==================================
Block stage       Time (s) Against R22
================= ======== ==================================
synthesis to      288      equal (DEF of every stage, netlist
placement                  apart from the checkout path)
tree              447      equal
route             2,959    equal, global and detailed
ECO               2        equal (nothing to repair)
swap              235      equal
final             166      equal, GDS equal by layout diff
``make handoff``  1,447    clock arrivals equal byte for byte
================= ======== ==================================

The block's ``make`` took 70 minutes from synthesis to its views, on six
threads beside the lane's build on fourteen.

2. Lane
=======

The lane's synthesis, floorplan, grid, scan, placement and the first step
of its tree stage (the tree itself) gave DEFs equal to R18's. The second
step of the tree stage, timing repair with legalisation and
``optimize_mirroring``, mirrored two cells differently from the recorded
``5_cts.odb`` of R16 (``hold8314`` S for FS and
``u_rx.g_queue[1].data[100]`` N for FN; HPWL after mirroring 252,477.4 um
against 252,476.6 um). The same step run again on R16's recorded tree, in
the main checkout at 14 threads and at 8, gave the rebuild's result both
times, so the step repeats today and the cause of R16's difference was not
found. From there the lane's route differed, and its stages gave:

============= ======== ===========================================================
Lane stage    Time (s) Result (stage's own sessions)
============= ======== ===========================================================
synthesis to  435      equal to R18 (DEF of every stage)
placement
tree          455      two cells mirrored differently; tree report equal
route         3,290    no router marker (R16: none)
ECO           3,860    SS: -3.9 ps on 5 endpoints, repaired to +4.9 ps; FF: hold
                       -7.4 ps on 59 endpoints, 310 delay cells, -2.2 ps on 27
                       left; SS after it: setup -22.5 ps on 32 endpoints
swap          2,512    setup -0.6 ps at SS on 1 endpoint; hold -4.7 ps at FF on
                       28 endpoints, no swap gains on them
final, views  327      built
============= ======== ===========================================================

The lane's whole sign-off on the rebuilt layout (``signoff run
signoff/pce_lane.toml -j 7 --out build/signoff/pce_lane.rebuild`` in the
clone) gave SIGNOFF FAIL on slack alone:

* setup -0.6 ps at SS on one endpoint, ``line_src[28]`` to
  ``u_rx.line_src_q[28]``;
* hold -4.7 ps at FF in both modes on 28 endpoints, all of them
  ``line_src`` and ``line_dst`` inputs (worst ``line_src[10]``), 84.5 ps in
  all.

Every other check that applies passed: 27 passed, and slack failed alone.

3. Cause
========

The misses are the line inputs of the spine-facing group, whose window
between setup at SS and hold at FF R18 had closed with about 1 ps on each
side. Their hold budget was the spine's earliest launch of 20 ps after the
mean. Each delay cell that the lane adds for hold at FF is slower still at
SS, where the inputs had spent their 150 ps, and the inputs' buffers and registers were already RVT, so the swap stage
could slow nothing. Two cells mirrored differently in the tree stage were
enough to move the routed lane past that window. R18's closure was
therefore not robust, and release 1.2 is not reproduced from a clean
clone.

4. Change
=========

The lane's minimum input delay on its spine-facing ports is now 30 ps in
both modes (commit 9f300dc): the lane SDCs, the sign-off port budgets, the
integration notes' budget table and section 2.4, and the specification.
10 ps of each hop's hold delay thereby moves from the lane's side to the
spine's, where the block's hold repair sets it on hops from a register to
a lane pin with several hundred ps of setup slack. The change touches the
lane's inputs from synthesis on, so both levels need a full build and
sign-off on it, which has started in a clean clone and has not finished.

5. Not done
===========

* The block was not built on the rebuilt lane: the clean clone's ``make
  signoff`` was stopped in the block's tree stage, so its sign-off checks
  never ran on release 1.2.
* The cause of the recorded tree stage's two mirrored cells was not found.
* The stage times include two builds sharing the machine's 15 cores; the
  lane's route took 3,290 s here against about 35 minutes in R16.
