=========
Run table
=========

Each run that decided something is listed in the following table. Timing is
setup at the slow corner with 5% OCV and 25 ps uncertainty; before the clock
tree the clock is ideal. Hold is at the fast corner, and from R05 on it is
the worst of the corners that sign-off checks.

====== ========== ================ ============ ============ ====== ========= ===== ================== =======
Run    Level      Stage reached    WNS (ps)     TNS (ps)     Hold   Overflow  DRC   Area (um2)         Record
====== ========== ================ ============ ============ ====== ========= ===== ================== =======
R01    pce_lane   synthesis        -            -            -      -         -     7,080 synthesized  r01
R01    pce        synthesis        -            -            -      -         -     -                  r01
R02.1  pce_lane   placement        -15.2        -18.0        -      -         -     8,120 (53.1%)      r02
R02.12 pce_lane   placement        -0.3         -0.7         -      -         -     8,161 (52.2%)      r02
R02.b1 pce        placement        -33.5        -1,207.7     -      -         -     -                  r02
R02.b2 pce        placement        +1.5         0.0          -      -         -     -                  r02
R03    pce        bench, mutants   -            -            -      -         -     -                  r03
R04    pce_lane   global route     -29.1        -5,961       -5.6   0         -     8,561 (54.8%)      r04
R05    pce_lane   sign-off         -40.0        -1,811       -16.9  0         0     8,844 (56.6%)      r05
R06    pce_lane   sign-off         -1.9         -4.1         -28.0  0         0     8,812 (51.4%)      r06
R07    pce        sign-off         -52.3        -890.9       -4.7   0         0     -                  r07
R07    flat       flat timing      -65.7        -2,336       -14.9  -         -     -                  r07
R08    both       bench, mutants   -            -            -      -         -     -                  r08
R09    pce_lane   sign-off         -76.9        -296.0       -48.0  0         0     8,797 (51.3%)      r09
R10    pce        sign-off         -8.7         -16.2        -4.8   0         0     -                  r10
R10    flat       flat timing      -8.7         -            -13.3  -         -     -                  r10
R11    pce_lane   slack, ir        -24.1        -155.5       -2.9   0         -     -                  r11
R12    pce_lane   sign-off         -44.0        -837.7       -4.3   0         0     (50.5%)            r12
R12    pce        detailed route   -1.2 (GR)    -            +0.9   0         3,756 -                  r12
R12    pce        detailed route   -            -            -      -         901   -                  r13
R13    pce_lane   global route     -20.0 (GR)   -126.7       +1.7   0         -     (50.3%)            r13
R14    pce_lane   ECO              -23.6        -428.6       -25.8  0         0     (49.3%)            r14
R15    pce_lane   ECO              -20.3        -448.2       -20.8  0         0     (49.3%)            r15
R16    pce_lane   sign-off         -11.9        -72.5        -2.2   0         0     (50.4%)            r16
R16    pce        detailed route   +0.7 (GR)    0.0          +4.0   0         705   -                  r16
R17    pce        sign-off         -45.7        -307.9       -17.8  0         1     (87.5%)            r17
R17    flat       flat timing      -45.7        -302.3       -17.8  -         -     -                  r17
R18    pce_lane   sign-off         +2.0         0.0          +0.6   0         0     (50.4%)            r18
R19    pce        ECO              +6.2 (GR)    0.0          +1.7   0         1     -                  r19
R20    pce        sign-off         -35.9        -41.3        -0.8   0         0     -                  r19
R21    pce        sign-off         +3.1         0.0          +1.1   0         1     (87.5%)            r19
R21    flat       flat timing      +2.1         0.0          -4.0   -         -     -                  r19
R22    pce        sign-off         +9.2         0.0          +1.1   0         0     (87.5%)            r22
R22    flat       flat timing      +2.1         0.0          +0.5   -         -     -                  r22
R23    pce_lane   sign-off         -0.6         -0.6         -4.7   0         0     -                  r23
R23    pce        final, = R22     -            -            -      0         0     -                  r23
R24    pce_lane   ECO (refused)    +4.4         0.0          -19.1  0         0     -                  r24
R25    pce_lane   final            +2.0         0.0          -1.2   0         0     (50.8%)            r25
R26.1  pce_lane   sign-off         +8.3         0.0          +1.5   0         0     (50.8%)            r26
R26.2  pce_lane   sign-off         +6.0         0.0          +1.5   0         0     (50.8%)            r26
R26    pce        global route     -911.1 (GR)  -59,669      -2.1   214       -     -                  r26
R27.t  pce        detailed route   -10.0 (GR)   -54.2        -1.5   0         10    -                  r27
R27    pce        detailed route   -1.3 (GR)    -1.3         -0.2   0         596   -                  r27
R28a   pce        detailed route   -11.3 (GR)   -24.7        +0.1   0         3,911 -                  r28
R28    pce        ECO              +8.3 (GR)    0.0          -9.6   0         3     -                  r28
R28    pce        sign-off         +3.4         0.0          -1.3   0         1     (87.6%)            r28
R29    pce_lane   sign-off         +2.2         0.0          +1.7   0         0     (50.6%)            r29
R29    pce        global route     +1.8 (GR)    0.0          -5.3   0         -     -                  r29
R29    pce        sign-off         +2.1         0.0          +1.2   0         0     (87.6%)            r29
R29    flat       flat timing      +2.1         0.0          -0.2   -         -     -                  r29
R30    pce        hold stage       -            -            +22.6  -         0     -                  r30
R30    pce        sign-off         +2.1         0.0          +1.2   0         0     (87.6%)            r30
R30    flat       flat timing      +2.1         0.0          +1.2   -         -     -                  r30
====== ========== ================ ============ ============ ====== ========= ===== ================== =======

The area column gives the standard-cell, tap and macro area over the core
for lanes, and for the blocks of R17, R21 and R22 with their lanes counted
whole (the figure of R21 and R22 is R17's, since their floorplan and lanes
are the same).
The block's DRC count of R17 is the router's one marker against a lane's
abstract, and those of R19 and R21 are one marker against the notch's
obstruction; the rule deck on the merged layout passes in R17, R21 and R22. The
flat rows are functional mode; in R17 shift mode missed setup by 1,129.8 ps
on the scan enable, and in R21 it meets it by 1,546.8 ps. R20's row is its
sign-off before the swap stage, and the swaps then closed its slack (a
sign-off by hand, not in the table). R23 is release 1.2 built again from
synthesis in clean clones: its lane row is the lane's whole sign-off, and
its block, built on R18's lane, gave R22's databases stage by stage and
was not signed off again. R24's row is the ECO's reading of its routed
lane, whose hold misses at SS, FF and TT were each over the 60 endpoints
that the ECO takes. R25's row is the final stage's own report on the
finished lane, which was not signed off (the swap stage's last session
read -1.8 ps of hold at FF on the same endpoint). R26's lane rows are its
whole sign-off after the hold stage (R26.1) and after its skew step
(R26.2), and its block row the first global
route of the block's route stage, whose repairs then took setup to
-1,845.1 ps and hold to -416.8 ps before the stage stopped. R27's rows are
the second global route of the route stage, after its repairs, with the
detailed router's marker count at the iteration reached when the session
ended: R27.t on a copy of the flow, R27 in the clean clone. R28a and R28
give the second global route too, R28a with the detailed router's count
when it was stopped and R28 with the ECO stage's count after its first
round; R28's second row is its whole sign-off, whose DRC count is the
router check's one marker. R29's lane row is its whole sign-off in ``make signoff``, whose four timing
audit checks ran out of time, and its block rows the second global route
of the route stage and the block's whole sign-off, whose slack,
electrical and routing checks failed only on the pending rows that they
no longer needed. R30's hold-stage row is the stage's own reading of
the 151 hops that it changed, at FF on extracted parasitics, and its
sign-off row the block's whole run with ``--record``, whose figures
``--release`` and ``make signoff`` on the same files read again. The block's TNS of R07 is the flow's
own final report, the rest of its row sign-off's. The layout pictures are
``pce_lane_route.png`` (R29, M4 to M6) and ``pce_route.png`` (R30, M4 to
M8), drawn from the GDS by ``scripts/layout_png.py`` with ``--layers``, and
``pce_lane_place.png`` and ``pce_place.png``, drawn by the same script
from the placed databases.
