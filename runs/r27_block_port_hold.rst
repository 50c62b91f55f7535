=====================================================
R27 Block on the lane of R26: hold of the mesh inputs
=====================================================

R27 built the block on the lane of R26 (commit 168526d), whose route stage
had stopped at its own check in R26. The trials below ran on copies of the
flow from the databases of R26's tree stage, each in a build folder of its
own, and the fix was then built in the clean clone by ``make signoff``.

1. Second global route
======================

In R26 and in its second trial, the first global route of the route stage
was clean and the second, after the repairs, detoured fill input nets
through the band under the notch. Three changes to the second route were
tried first, on R26's tree stage with a twentieth of each layer held back:

================================== =========================================
Trial                              Result
================================== =========================================
timing-critical nets first         second route setup -1,030.9 ps at SS
(``-critical_nets_percentage 20``)
repair after the second route      the repair read -49.0 ps at SS without
                                   clock derates, then the legalization
                                   failed (DPL-0036)
repairs routed incrementally       setup -1.9 ps, hold -0.4 ps at FF, but 128
                                   gcells under the notch one to three
                                   tracks over capacity
================================== =========================================

The detailed route of the incremental trial stalled::

    iteration     0        1       2       3       4
    markers       28,431   10,035  9,671   7,758   7,642

and was stopped. On the clean clone's own tree (commit 1f2b358) the
incremental route stopped in the legalization's update, the same way with
the update split in two and with the clock cells held in place::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (188, 144) usage=65535 limit=3300

A usage of 65535 is a count below zero, so the router removed a route
that it had not counted. The second route is fresh again from commit
6f6151e.

The tree stages of the trial and of the clean clone started from the same
tree database (equal bytes) and gave different databases after their
repair steps. The repair and shift steps were then run on that tree once
more with 6 threads and twice with one thread: the three runs with 6
threads gave three different databases, each with 3,361 functional hold
cells, and the two runs with one thread gave the same bytes. The tree stage's
repair and shift steps now run on one thread. The route stage's global
step, run twice with 4 threads on the database of one thread, gave equal
databases, with no overflow in either route, setup -11.3 ps at SS and hold
+0.1 ps at FF after the second.

2. Cause
========

A timing session at FF on each tree database, before the tree stage's
repair, gave the hold slack of every mesh and tag input, counted in 5 ps
bins:

============ ====== ====== ====== ====== ====== ====== ====== ======
Slack (ps)   -45    -40    -35    -30    -25    -20    -15    -10
============ ====== ====== ====== ====== ====== ====== ====== ======
R22          5      8      51     78     101    61     18     24
R26          26     55     81     75     38     41     27     13
============ ====== ====== ====== ====== ====== ====== ====== ======

These inputs were about 5 ps worse on the lane of R26. Their registers
clock at the spine's mean at FF (median 276.8 ps against 277.6 ps), where
in R22 they clocked 5 ps before it (272.6 ps against 277.8 ps). The budget
reference is the register nearest the mean in both builds. The repair adds
an HB4 cell (about 31 ps) and then HB1 cells (12 ps) up to its margin, so
5 ps moves many ports from one or two cells to two or three. In the band
under the notch (the spine column from y = 348.2 um up) the tree stage's
databases held these cells:

============ ======== ======== ======== ========
Cells        R22      R26      3 ps     0 ps
============ ======== ======== ======== ========
hold cells   480      712      589      517
buffers      985      909      953      966
flops        462      462      462      462
other logic  116      119      183      232
============ ======== ======== ======== ========

3. Fix
======

The repairs keep 8 ps of hold margin above the constraints for the hops
between the spine and a lane, which flat timing reads worse than the block
does on the lanes' views. A path from a mesh or tag input port to its spine
register passes no lane. While the tree stage and the route stage repair
hold, the 424 clock pins that capture these ports now carry no hold
uncertainty instead of the constraints' 8 ps, so the margin stands for the
constraints' value there (``port_hold_uncertainty`` in
``flow/pce_settings.tcl``). The columns "3 ps" and "0 ps" above are the
tree stage with 3 ps and with none. With none, the tree stage placed 3,361
functional hold cells (R26: 3,579).

The route stage on that tree, on copies and in the clean clone:

============================ =============== =============== ===============
Route stage                  layers 10% held layers 5% held  5%, clean clone
============================ =============== =============== ===============
first route, overflow        0               0               0
first route, setup at SS     -47.9 ps        -31.4 ps        -32.4 ps
second route, overflow       0               0               0
second route, setup at SS    -24.9 ps        -10.0 ps        -1.3 ps
second route, hold at FF     -6.6 ps         -1.5 ps         -0.2 ps
============================ =============== =============== ===============

4. Result
=========

In the clean clone, ``make signoff`` took the lane's stages as up to date
and built the block from placement (its settings file had changed) with 6
threads. The tree stage placed
3,361 functional hold cells and 285 for shift mode, and the route stage's
hold repair 470 more (R22: 347). Its global route report::

    first route    slow  setup WNS  -32.4 ps   TNS -1,363.4 ps   fast  hold WNS  -3.2 ps
    second route   slow  setup WNS   -1.3 ps   TNS     -1.3 ps   fast  hold WNS  -0.2 ps
    overflow       0 in both routes, 14 slew violations after the second

The detailed route converges more slowly than R22's (11,756, 2,102,
1,594, 116 in its first four iterations). Its markers by iteration::

    iterations 0 to 9    15,158  4,342  3,889  1,489  1,294  1,130  983  922  902  667
    iterations 10 to 19   543  420  408  335  318  234  226  830  430  296
    iterations 20 to 29   283  236  214  214  213  697  405  231  231  183
    iterations 30 to 39   183  182  182  182  182  178  173  173  169  140
    iterations 40 to 43   140  2,052  724  596

The trial on the copy (the "layers 5% held" column above, 6 threads) gave::

    iterations 0 to 9    15,342  4,520  4,022  1,847  1,462  1,214  1,066  1,028  997  965
    iterations 10 to 19   711  438  391  278  263  259  222  222  113  83
    iterations 20 to 29   72  61  56  56  55  55  49  48  48  29
    iterations 30 to 39   28  33  26  26  26  14  14  14  13  13
    iterations 40 to 49   13  13  13  12  12  11  11  11  11  10
    iterations 50 to 51   10  10

Both were still running when this record was written, the clean clone's at 596
markers after 44 iterations and the trial's at 10 after 52. The clean
clone's last markers before the jump at iteration 41 were mostly
end-of-line keep-out, shorts and spacing on M3 to M5.

5. Not done
===========

* The block's detailed route had not ended when this record was written, so
  its ECO, swap, final and view stages and every block check, flat timing,
  the flat clock report and the block's scan shift were not run on this
  commit.
* No release was made.
* Why the mesh input registers of R26 clock 5 ps later against the mean
  at FF than those of R22 was not traced.
