# Bajada-PCE

Bajada-PCE is the page copy engine of one slice of a server processor's mesh
system cache. It copies 4 KB pages line by line inside the slice, looks each
line up in the slice's tag pipeline, reads hits from the data-array quadrants,
fetches misses from memory and writes each destination line whole. It is
built in ASAP7 for 1.125 GHz (889 ps) as the block `pce`: a spine of
top-level logic and four mirrored instances of the hardened lane partition
`pce_lane`, one for each data-array quadrant, with two 64 x 256 staging SRAMs
in each lane.

![Routed block of R28 with its four lanes of R26, M4 to M8](runs/pce_route.png)

The design is not signed off on this commit. Release 1.2 (tag `v1.2`) was
signed off on incremental builds: the lane `pce_lane` of R18 gives SIGNOFF
PASS in its whole `signoff run` (28 checks passed, six not applicable) and
in its `--release` run, and the block `pce` of R22, assembled from that
lane, gives SIGNOFF PASS in its whole run (29 checks passed) and in its
`--release` run, with flat timing and the project's own checks passing on
the same layouts. Release 1.2's files built again from synthesis in a
clean clone (R23, runs/r23_rebuild_release12.rst) gave the block of R22
exactly, on R18's lane, but a lane that fails sign-off on slack: hold
-4.7 ps at FF on 28 spine-facing line inputs and setup -0.6 ps at SS on one
of them. Release 1.2 is therefore not reproduced from a clean clone.

Since then the lane's hold budget on its spine-facing inputs is 30 ps, not
20 ps (see Status, R23), the lane's route stage repairs the hold of its
input ports' paths with the clock derates on (R24), and a hold stage after
the swap stage gives the clock buffers above a short register their faster
twin, for hold and for skew (R26). In clean clones of this commit's lane
files the lane gives SIGNOFF PASS in its whole `signoff run` (28 checks
passed, six not applicable) and in its `--release` run, and its own checks
pass (R28). The block built on it now routes with a tenth of each layer
held back, as R22 did (R28, runs/r28_block_route_tenth.rst). Its whole
sign-off gives SIGNOFF FAIL with 26 checks passed, DRC, LVS, IR drop and
the clock checks among them, and three misses: electrical (98 pins of
three placement buffer nets in the spine over the 320 ps slew limit at
SS), slack (hold -1.3 ps at FF on one hop into `u_lane2/dst_loc[1]`;
setup +3.4 ps at SS) and routing (one M6 spacing marker between
`mesh_fill_data[140]` and the notch's obstruction). Flat timing misses
hold at FF by 7.9 ps on 25 hops from the spine into the input registers
of lanes 2 and 3, and passes setup (+3.4 ps at SS) and every other corner.
The flat clock report, the scan shift of all 80 chains, the cell shares
and the channel check pass on the same layout. No release was made. The first table
below gives release 1.2's figures, and the second the lane of R26.

## Targets and results

The targets of the specification are given against the measured results of
release 1.2 in the following table. Lane figures come from the whole
sign-off run of R18 (commit bc7259f) and block and flat figures from the
runs of R22 (commit 6f67b13, on the lane of R18) unless the row names
another run. They were measured with a hold budget of 20 ps on the lane's
spine-facing inputs, and the lane rebuilt from synthesis on the same files
(R23) missed hold at FF by 4.7 ps and setup at SS by 0.6 ps. Figures
that rest on the SRAM's typical-only view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all-hit pages | at least 500 lines per 1,000 cycles | 500 | bench `test=workload`, R03 |
| Tag hit to quadrant read command | at most 6 cycles | 5 | bench `test=latency`, R03 |
| Quadrant read data to write-out | at most 6 cycles | 4 | bench `test=latency`, R03 |
| Lane size | about 26,000 cells (planned 25,628) | 25,638 synthesized, 35,001 placed and routed | R18 |
| Spine size | about 16,000 cells (planned 21,700) | 21,732 synthesized | R22 |
| Setup, lane, SS, 5% OCV, extracted | 0 ps | +2.0 ps | R18 |
| Hold, lane, func and shift, SS / TT / FF | 0 ps | +7.3 / +7.1 / +0.6 ps | R18 |
| Setup and hold, block (lanes by their views) | 0 ps | setup +9.2 ps at SS; hold +20.4 / +8.3 / +1.1 ps at SS / TT / FF | R22 |
| Flat timing across both levels | 0 ps | setup +2.1 ps (func) and +1,566.7 ps (shift) at SS; hold +11.1 / +8.3 / +0.5 ps at SS / TT / FF in both modes | R22 |
| Insertion delay | at most 595 ps (300 ps inside the lane) | lane 238.8 ps (own clock report); block 491.6 ps, port to the latest pin (flat, SS) | R18, R22 |
| Skew | 80 ps in a partition, 100 ps across | flat at SS: 79.9 ps in each lane, 53.2 ps in the spine, 88.8 ps across | R22 |
| Clock-pin slew at TT (sign-off's limit) | 60 ps | lane 40.0 ps; block 53.2 ps | R18, R22 |
| Hold buffers | under 8% of standard-cell area | lane 6.44%, spine 4.41%, whole block 6.09% | R18, R22 |
| SLVT share | at most 32% of cells | lane 0%; block 1 of 172,373 cells | R18, R22 |
| Lane utilization | 52% | 50.4% routed | R18 |
| Top channels | at most 12 um | 4.00 to 4.07 um | R22 |
| Static IR drop | 2.5% per rail (0.5% lane, 2.0% top) | lane 0.26% VDD, 0.24% VSS; block 1.16% VDD, 0.73% VSS | R18, R22 |
| Scan chains | at most 500 flops, every chain shifts | 432 in a lane (434 as traced through the block's ports), 396 in the spine; all 80 chains of the routed block shift | R02, R22 |
| Mutants caught | 26 of 30, 14 of 20 in control | block 27 of 30, 17 of 20 (RTL of commit 5d73cc6); lane 30 of 30, 20 of 20 (commit 634fb0d) | block and lane benches |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels (block: 578 lines, 225 branches, RTL of commit 5d73cc6) | block and lane benches |
| Outline | lane at most 17,600 um2, block at most 86,500 um2 | lane 17,389 um2; block 222.97 x 384.21 um, 85,666 um2 | R18, R22 |
| Routing | clean | lane and block clean; rule deck on the merged layout clean | R18, R22 |

The lane of R26 (commit 168526d, whole sign-off and the project's own
checks in the clean clone) gives the following figures against the lane's
targets.

| Target | Specification | Lane of R26 |
|---|---|---|
| Setup, SS, 5% OCV, extracted | 0 ps | +6.0 ps (`line_src[6]`) |
| Hold, func and shift, SS / TT / FF | 0 ps | +12.1 / +9.9 / +1.5 ps |
| Insertion delay inside the lane, SS | at most 300 ps | 235.5 ps |
| Skew inside the lane, SS | at most 80 ps | 77.2 ps (83.9 ps before the hold stage's skew step) |
| Hold buffers | under 8% of standard-cell area | 7.53% (6,867 cells) |
| SLVT share | at most 32% of cells | 4 of 35,879 cells, all clock buffers |
| Static IR drop inside the lane | 0.5% per rail | 0.26% VDD, 0.27% VSS |
| Utilization | 52% | 50.76% (final stage's report) |
| Scan chains | at most 500 flops, every chain shifts | 16 chains shift on the routed lane |
| Routing | clean | 0 violations, 0 opens |

## Status

`signoff/pending` lists the block's misses on this commit's files (R28):
electrical, slack and routing in its sign-off, and flat timing. The runs
that led there are summarized below.

**Lane (R12).** The chains keep the flops of one clock net together, and
scan data pins keep the tree's 8 ps hold margin while data pins get 16 ps,
which took the hold buffers from 8.39% to 4.22%. Setup missed by 44 ps on
the staging SRAMs' write data and on the miss selection, and hold by
4.3 ps at FF on 43 shift hops (runs/r12_lane_scan_grouping.rst).

**Lane (R13 to R15).** Each of these runs took the causes that the one
before it showed into the RTL or the flow (runs/r13_lane_select_copies.rst,
runs/r14_lane_miss_pipeline.rst, runs/r15_lane_hold_cells.rst):

* R13 selects the staging SRAMs' write data on four copies of each select
  register, keeps 30 ps of setup margin in the global route's last pass and
  gives shift hops between clock branches the data pins' hold margin. The
  quadrant pins bunched beside the SRAMs and overflowed the first global
  route, so the pins of each band are now spaced evenly, over 0.15 to 0.85
  of the west edge. Its global route left the miss path at -20.0 ps, and it
  was stopped there.
* R14 registers the miss grant, so the memory read leaves one cycle later
  and the miss path no longer misses. Its routed lane read setup -23.6 ps
  at SS after the ECO, on the tracker's dependency clear, and hold -20 to
  -26 ps on the spine-facing inputs at every corner, because the global
  route's setup passes had resized 111 delay cells into fast LVT buffers.
* R15 holds every delay cell of a hold repair through the later setup
  passes. After its ECO it reads setup -20.3 ps at SS (99 endpoints) and
  hold -9.7, -16.0 and -20.8 ps at SS, TT and FF (76 to 152 endpoints).
  Its whole sign-off (not recorded) gives the same figures, and its VSS
  drop is 0.515% against the lane's 0.5%; DRC, LVS, equivalence, the
  benches, mutants, electrical and power pass.

**Lane (R16).** R15's routed tree showed that the tree held back both its
setup and its hold: one trunk buffer drove 14 branches with 104 ps of slew,
the entries' line gates behind it arrived last, and the routed skew at SS
was 88.3 ps. The tree stage now splits every trunk net to at most four
loads, sizes the trunk's last buffers, the branches and the leaves in turn
against the median arrival of their kind, and sets the input registers
15 ps ahead of the median at the later of SS and FF
(runs/r16_lane_tree_median.rst). The routed lane read setup -10.1 ps on 16
endpoints before the ECO, against -25.7 ps on 195 in R15. Its whole
sign-off gives SIGNOFF FAIL with 25 checks passed:

* setup -11.9 ps at SS on 8 spine-facing inputs, where the ECO's hold
  repair at FF put delay cells that the early registers cannot afford at
  SS (the registers are 26 ps ahead of the mean at SS and 10.5 ps at FF);
* hold -2.2 ps at FF on 4 shift hops between tracker entries;
* clock-pin slew 62.2 ps at TT on one pin (`u_rx.fill_valid_q`), which
  the tree stage read as 57.3 ps on placement parasitics;
* record, because the run had not yet been recorded in
  `runs/signoff.csv`, and ir, only because the VSS row of R15 was no
  longer needed. The run is now recorded, the row is removed, and ir run
  alone on the same layout then passed.

The skew at SS is 79.8 ps against 80 ps, the insertion delay 238.8 ps and
the hold buffers 6.44% of the standard-cell area.

**ECO stage.** It removes every wire and guide and routes the level again,
global and detailed, since an incremental route failed (RSZ-0074, and a
crash in the router's callback). It repairs by default: slew, setup and
hold at SS, then hold at FF and TT, each followed by a clean route of about
20 minutes, and it refuses a hold repair of more than 60 endpoints. The
delay cells of every hold repair are dont-touch in its setup repair.

**Block (R12 and R16).** From commit 6dc2569 the top grid is denser (M7
and M8 at twice the density, 2 um M9 straps, for R10's 2.11% VDD drop).
The block rebuilt on the lane of R12 and on the lane of R16 had no
global-route overflow, but neither finished its detailed route (901
markers after 29 iterations, 705 after 15).

**Block (R17).** A marker report after each iteration placed all but 5 of
2,253 markers in a band about 10 um deep under the notch floor, through
which every mesh stop net and the north lanes' upper fill pins pass
(1,014 nets cross it, against 675 in R10). Cells in that band now keep a
free site on each side, and the spine column keeps M7 every 10.8 um while
the lanes keep 5.4 um. The detailed route then fell from 12,437 markers to
one in 42 iterations, an M2 spacing against the lane's abstract, which the
new block ECO stage lists apart and the merged layout's rule deck does not
show (runs/r17_block_notch_band.rst). The whole sign-off gives SIGNOFF FAIL
with 23 checks passed, with these misses:

* setup -45.7 ps at SS on the fill distributor's outputs to lanes 2 and 3,
  whose read select placement built as a chain of four buffers;
* hold -17.8 ps at FF on scan hops between the walker's descriptor slots,
  which met hold by 3.6 ps on global-route parasitics;
* clock-pin slew 69.2 ps at TT on 10 fill-distributor input registers,
  which the band's padding moved after the tree was built;
* routing, on the one marker against the lane's abstract;
* levels, because the lane of R16 is not signed off.

IR drop (1.19% VDD) and electrical now pass. Flat timing adds a shift-mode
setup miss of 1.13 ns on the scan enable, which reaches the lanes' clock
gates through a chain of 31 buffers, and the flat clock report reads 104.1
ps of skew across the block at SS.

**Lane (R18).** The routed lane of R16 went through the new swap stage
(`make pce_lane-swap`, runs/r18_lane_threshold_swaps.rst). The two flops
that its input-register leaf drove from 64 and 77 um away got a leaf of
their own, with only the three nets touched routed again, and 81 cells
moved between their RVT and LVT twins on the routed wires, each corner
judged alone on extracted parasitics. Its whole sign-off gives **SIGNOFF
PASS** with 28 checks passed: setup +2.0 ps at SS, hold +0.6 ps at FF and
+7.1 ps at TT, and 40.0 ps of worst clock-pin slew at TT. The lane's own
checks pass on the same layout, and `signoff run --release` on it passes
(29 checks).

**Block (R19 to R21).** The fill distributor's read index is copied eight
times in the RTL, the tree stage replaces placement's string of enable
buffers by a clustered scan-enable tree down to one root and repairs its
slew with the case lifted, and each side of the lane clock trunk has a
buffer half way (runs/r19_block_scan_enable_tree.rst). R19 tried these on
the lane of R16 and ended with one router marker against the notch's
obstruction. R20, on the lane of R18, routed clean, and its sign-off failed
on setup (-35.9 ps on the fill input gate's enable), hold (-0.8 ps) and
the slew of the enable tree's top nets (1.13 ns). The new block swap stage
closed its slack. R21 is R20's placement with the scan-enable tree built to
one root. Its global route had no slew violation, its detailed route ended
with one marker against the notch's obstruction, which the ECO lists apart,
and its swap stage moved 111 cells, one of them to SLVT, with hold at the
lane pins mended to 10 ps for flat timing. Its whole sign-off gives
SIGNOFF OPEN, with routing the only open check: setup +3.1 ps at SS, hold
+1.1 ps at FF, 52.9 ps of clock-pin slew at TT, IR drop 1.16% VDD and
0.73% VSS, and levels judged on the lane of R18. Flat timing meets setup
in both modes (R17: -1,129.8 ps in shift mode) and misses hold by 2.3 ps
at SS and 4.0 ps at FF on 22 endpoints, the spine's memory-read inputs from
lane 2, which the block reads at +10 ps on the lane's views.

**Block (R22).** R21's placement was routed again with two changes
(runs/r22_block_notch_walls_flat_hold.rst). The route stage keeps each
notch wall clear for 0.1 um on the layers below its pins, so that no via
lands beside the notch. While it repairs hold, the clock pins that capture
lane outputs carry 19 ps of hold uncertainty and the lanes' clock pins
12 ps, against the constraints' 8 ps, because flat timing of R21 read those
hops 16.4 ps and up to 9.8 ps worse than the block. The detailed route
converged with no marker, and the swap stage moved 188 cells (one to
SLVT). The whole sign-off gives **SIGNOFF PASS** with 29 checks passed:
setup +9.2 ps at SS, hold +1.1 ps at FF, 53.2 ps of clock-pin slew at TT,
IR drop 1.16% VDD and 0.73% VSS. Flat timing passes in both modes at SS,
TT and FF (hold +11.1, +8.3 and +0.5 ps), and the flat clocks, cell
shares, channels and the scan shift of all 80 chains pass on the same
layout.

**Rebuild of release 1.2 (R23).** Release 1.2's files were built from
synthesis in clean clones (runs/r23_rebuild_release12.rst). On the lane of
R18, every stage of the block gave R22's database again, compared as DEF
with the checkout path taken out, the merged GDS was equal by layout diff,
and `make handoff` wrote clock arrival tables equal byte for byte to the
hand-off's. The lane's stages were equal up to its tree; the tree stage's
repair step then mirrored two cells differently from R16's recorded
database, and repeated that result when run again on R16's tree, so the
recorded database is not what the step gives today. From there the routed
lane differed, its ECO left hold at FF at -2.2 ps and setup at SS at
-22.5 ps, and its swap stage mended setup to -0.6 ps but not hold. Its
whole sign-off gives SIGNOFF FAIL on slack alone: hold -4.7 ps at FF in
both modes on 28 `line_src` and `line_dst` inputs, setup -0.6 ps at SS on
`line_src[28]`. These inputs had closed R18 with about 1 ps at each end of
their window between the spine's 20 ps launch at FF and their 150 ps at SS,
and they were already RVT, so nothing was left to slow. The lane's minimum
input delay on its spine-facing ports is now 30 ps in both modes, so that
10 ps of each hop's hold delay is set by the block's hold repair on the
spine's side, where the hops have several hundred ps of setup slack
(commit 9f300dc; the integration notes, section 2.4).

**Lane on the 30 ps budget (R24).** The first lane built from synthesis on
the new budget, in a clean clone, missed hold after routing on about 450
endpoints at each corner (-19.1 ps at SS, -13.6 ps at FF), more than the
ECO takes, and was stopped (runs/r24_lane_hold_budget30.rst). The misses
are the quadrant capture registers. Their inputs are timed against a
reference register that shares only the clock port, so both clock paths'
OCV falls on their hold, while the route stage's hold passes run without
derates and leave it to a 16 ps margin. `u_stage.capture_data[233]` held
16.7 ps at SS in the second pass, took no delay cell, and read -20.1 ps
once the derates were back; in R18 and R23 the same registers had read
under 16 ps there and taken delay cells. The global step now repairs the
paths from the input ports once more with the derates on (commit
d942925). Tried on R24's tree in the global step alone, it inserted 822
delay cells, and the step's report went from hold -20.6 ps (TNS -6,990.9
ps) at SS and -9.2 ps (TNS -1,890.4 ps) at FF to +3.4 ps (TNS 0) and -9.2
ps (TNS -16.5 ps), with setup at SS at +12.9 ps before and after. The
detailed route and later stages have not been run with it, and no block
has been built on the new budget.

**Lane on the 30 ps budget, ECO and swap stage (R25).** `make signoff` in
a clean clone took the lane with the port hold pass through its route, with
no marker, and the ECO (runs/r25_lane_eco_spine_inputs.rst). The ECO's FF
session, which sees setup at FF alone, put 300 delay cells to its 10 ps
margin, many of them on line inputs that already held, and setup at SS
fell from -4.2 ps on 2 endpoints to -26.3 ps on 68 line inputs. Spine
inputs whose hold is met at the session's corner are now false for hold
during the TT and FF repairs (commit ab492a5). The ECO run again then
left setup at SS at -4.1 ps on 2 endpoints and hold at +1.6 ps at FF,
+5.0 ps at TT and +14.7 ps at SS, with the setup misses left to the swap
stage. That stage's first step, which gives the two far clock pins of
`clkleaf_536` a leaf of their own and routes the three clock nets again,
stopped on 12 router markers in the column of input registers along the
east edge, which now holds the port hold pass's delay cells. Routing the
nets of those markers again from their guides left the same 12, and the
stage now routes the whole level again in that case (commit c6bad09).
That route was clean, and the swap sessions then read setup +2.0 ps at SS,
hold +0.1 ps at TT and hold -1.8 ps at FF on one line input
(`u_rx.line_dst_q[6]`), which the ECO's FF session had left out because
it held then and which no swap helps. The finished lane's own report
reads setup +2.0 ps at SS and hold -1.2 ps at FF (one endpoint). The run
was stopped in the block's power grid stage, with the lane's sign-off
running beside it. That sign-off's slack check had ended and failed on
this endpoint alone, hold -1.8 ps at FF in both modes (1 of 14,514
endpoints); its other checks had not all ended, so no lane sign-off or
block build on the 30 ps budget has finished.

**Lane hold stage and the block (R26).** The register of
`u_rx.line_dst_q[6]` hangs from two plain buffers of the tree, while the
budget's reference register sits behind a clock gate, whose delay grows
with the corner far more than a buffer's. The input register therefore
clocks 22.8 ps before the reference at SS and 22.3 ps after it at FF, and
a delay cell (about 34 ps at SS for 14 ps at FF) costs more setup than the
path has (runs/r26_lane_hold_clock.rst). A delay cell in place of the
input buffer (commit 6fc88bb) read +1.4 ps at FF, but routing its nets
again left 4 spacing markers on the root clock net. The new hold stage
(`make pce_lane-hold`, commit 3104983) gives the branch and leaf buffers
above such a register their faster twin, which keeps every wire: two
buffers went from LVT to SLVT, and hold at FF came to +1.5 ps, with setup
at SS at +8.3 ps. The lane's whole sign-off then gave SIGNOFF PASS with 28
checks passed, and its cell shares and scan shift passed. Its clock report
failed on skew, 83.9 ps against 80 ps, from the fill queue's input
registers (158.4 ps) to tracker entry 0 (242.3 ps), as on the swap
stage's database. The hold stage now also gives the leaves of the latest
pins their faster twin while the skew is over 78 ps (commit 168526d):
the two leaves of tracker entry 0 went to SLVT, skew came to 77.2 ps and
setup at SS to +6.0 ps, and the lane's sign-off and every own check of
the lane passed again. The block built on this lane stopped in its route stage: the first global
route left 214 overflows, 207 of them on M6 in the band under the notch,
and setup at -911.1 ps at SS on the fill distributor's nets, which its
repairs took to -1,845.1 ps before the stage's own check stopped it. The
tree stage had placed 3,579 hold cells (R22: 2,796), and those above
y = 320 um, under and in the band, rose from 791 to 1,355, most of them on
the mesh inputs' paths.

**Block on the lane of R26 (R27).** The route stage's second global route,
after the repairs, detoured fill input nets through the band under the
notch. Neither a timing-critical share of nets in that route nor a repair
after it helped, and routing the repairs incrementally either stopped on
an edge usage of 65535 (GRT-0228) or left 128 gcells over capacity, where
the detailed router stalled at about 7,600 markers
(runs/r27_block_port_hold.rst). The cause is the mesh and tag inputs'
hold. On the lane of R26 their registers clock at the spine's mean at FF
instead of 5 ps before it, so the repair's cells rose from 480 to 712 in
the band. A path from one of these ports to its spine register passes no
lane, so the block's 8 ps of extra hold margin, which is there for the
lane hops, is not needed on it: while hold is repaired, those 424 capture
clock pins carry no uncertainty (commit 6f6151e). The band then holds 517
hold cells, and the route stage, with a twentieth of each layer held back,
routes with no overflow in both global routes (setup -1.3 ps at SS, hold
-0.2 ps at FF). The detailed route converges more slowly than R22's, and
when this commit landed it held 596 markers after 44 iterations in the
clean clone and 10 after 52 in a trial on a copy, so no block check has
run. The tree stage's repair steps gave a different database in each run
with 6 threads, and now run on one thread, on which the functional repair
repeats (R28).

**Block with a tenth held back (R28).** With R27's settings the detailed
route in the clean clone again stalled, at 226 to 370 markers between its
20th and 33rd iterations, where iterations past the 40th had taken up to
29 minutes each (runs/r28_block_route_tenth.rst). Once the mesh inputs'
hold repair kept to the constraints' margin, a tenth of each layer held
back, as in R22, no longer overflowed (R27's trials), so the route stage
holds a tenth back again (commit 762dafc). Its global route read setup
+8.3 ps at SS and hold -9.6 ps at FF on one fill input, and its detailed
route fell to 10 markers in 15 iterations and to 2 in 40, where it now
stops (commit a84e7cc). The ECO stage now routes again every signal net
with a pin within 1 um of a marker, then within 2 um, and the nets at a
marker against a lane's abstract too, which sign-off's routing check
counts (commits cb71a21 and bf37d5a). The swap stage first gives the
driver of a pin over its slew limit its faster twin, since the second
global route left one long spine net with 65 pins over 320 ps at SS
(commit 30839e2). The ECO's first round routed 66 nets again and left 3
markers, its second 331 and left 4. Three of them lie on M3 in the band,
on the edges of the via pads of a VSS and a VDD strap on M5 that stand
0.1 um apart, on the same nets in both rounds. On extracted parasitics the
swap stage read 111 pins over their slew limit at SS, of which its slew
swaps mended 13. After both passes the swap stage read setup +3.2 ps at
SS and hold -1.3 ps at FF on one lane input (`u_lane2/dst_loc[1]`), with
98, 89 and 90 pins over their slew limit at SS, FF and TT. The whole
sign-off gives SIGNOFF FAIL with 26 checks passed: electrical fails on
those slews (worst 430.9 ps at SS on `place3339/A`), slack is open on the
one hold miss (-1.3 ps at FF in both modes, 1 of 16,345 endpoints) with
setup +3.4 ps at SS, and routing is open on one M6 spacing marker against
the notch's obstruction. Its fresh router check does not count the three
M3 markers at the strap pads, and DRC and LVS pass. IR drop is 1.18%,
clock-pin slew at TT 53.3 ps and the record check passes. The flat clock
report passes (494.3 ps of insertion at SS, skew 77.2 ps in each lane,
53.9 ps in the spine and 78.9 ps across the block), as do the scan shift
of all 80 chains, the cell shares (hold cells 7.15% of the block's
standard-cell area, 24 SLVT cells) and the channel check. Flat timing
fails hold at FF in both modes on 25 hops from the spine into the line
and destination input registers of `u_lane2` and `u_lane3` (worst
-7.9 ps at `u_lane3/u_rx.dst_valid_q`, TNS -98.6 ps), which the block
read at -1.3 ps and better on the lane's views, and it passes setup
(+3.4 ps at SS) and hold at SS (+12.1 ps) and TT (+7.7 ps).

## Known weaknesses

- The budget's reference register shares only the clock port with a
  capturing register, so each lane port pays OCV on both whole clock paths.
- The clock tree stage checks clock-pin slew on placement parasitics.
- At the block's placement, lane inputs time about 110 to 145 ps
  optimistic and lane outputs about 45 ps, against the routed block (R07),
  because ideal clocks carry neither the model's minimum clock path nor the
  clock OCV.
- The block's functional false paths on the scan ports are full, and its
  flow repairs their hold in a session of its own.
- The functional mode holds the scan enable constant, so only the tree
  stage of each level repairs the enable's hold, in a shift-mode session
  on placement parasitics (12 ps of margin in the lane, 8 ps in the spine).
  No later stage looks at those paths, and sign-off and flat timing are
  their only check after routing. The tree stage also builds the enable's
  tree and repairs its slew with the case lifted; in R20, before that
  repair, eight top buffers on the port buffer read 1.13 ns of slew.
- The swap stages judge each corner alone and never move a cell back, so
  a swap for hold at FF can only be answered at SS by swapping other
  cells. The lane's line-source inputs keep about 1 ps at SS and at FF
  after them (R18), and in the rebuild of R23 the swap stage found no swap
  on the 28 that missed hold at FF.
- A router marker between a top-level wire and a lane's abstract on a
  layer without lane pins is not a fault of the drawn layout, because the
  abstract's obstruction reaches the lane edge while the lane's metal stays
  0.54 um inside it. Sign-off's routing check counts it, so the block's ECO
  stage routes its nets again with the others (R28), and one that is left
  is listed apart for the rule deck on the merged layout.
- The band under the notch is at the edge of the global route's capacity.
  The second global route after the repairs detoured single nets there by
  about 100 um in two of three R17 attempts (setup -1.04 ns) and in R26
  (-988.5 ps), without reporting an overflow, and the route stage stopped
  at its own check. Routing the repairs incrementally instead stopped on an
  edge usage of 65535 (GRT-0228) on one tree and left 128 gcells over
  capacity on another, where the detailed router stalled (R27). The band's
  hold cells decide it: 712 in R26 overflowed, 517 in R27 did not. With a
  twentieth of each layer held back, the detailed route of R28a still held
  370 markers after 33 iterations; with a tenth, R28's fell to 2 in 40.
  The markers that outlast the ECO stage sit in the 0.1 um M3 gap between
  the via pads of a VSS and a VDD strap in the spine column (R28).
- The route stage's design repair splits nets of more than 40 loads, and
  it drove four such nets with `BUFx2_ASAP7_75t_R`, whose 40 loads put
  185 pins over the slew limit at SS after extraction (R29). The swap
  stage's slew step mended all of them with the drivers' LVT and SLVT
  twins. No stage after the route sizes a driver up or buffers a net, so
  a net that its twin cannot mend stays over the limit.
- The mesh and tag inputs are repaired for hold to the constraints' own
  margin, with none of the 8 ps that the block keeps elsewhere, so their
  hold after routing rests on the route stage's second repair and the swap
  stage (R27).
- The block's tree stage does not repeat exactly. Two runs of its repair
  steps on the same tree database (equal bytes) with 6 threads gave
  databases that differ in the names and places of a few hold cells, and
  the route stages built on them read setup -10.0 and -1.3 ps after the
  global route (R27). On one thread the functional repair repeats, but the
  shift step placed one hold cell more in the clean clone than in two
  earlier runs (R28).
- The global route's hold repair runs with the clock derates at 1.0 and
  reconvergence pessimism removal off (it stalls the repair), so margins
  stand in for the clock paths' OCV. The input ports' paths carry the OCV
  of two whole clock paths, 36.8 ps at SS on one quadrant input in R24,
  and get a pass of their own with the derates on; the margin of 8 ps in
  that pass has been tried in the global step only. A shift hop between two clock gates'
  branches needs more than the 8 ps that scan data pins get (R12).
- The ECO stage routes the whole level again, which moves hold by a few ps
  on untouched endpoints; routing only the touched nets does not converge.
  Its FF session stands in for SS setup with a 70 ps setup margin, which
  the spine-facing inputs did not have at SS in R16, and since R25 it
  leaves out the spine inputs whose hold is met at its corner. A spine
  input that misses hold at FF still gets delay cells whose cost at SS is
  not seen in that session.
- The swap stage's far clock leaves are added on the routed lane. When the
  incremental route of their three nets is not clean, as in R25, the whole
  level is routed again, which moves hold as the ECO's route does. In R25
  that route was clean and moved one line input that the ECO had left out
  to -1.5 ps of hold at FF, so the spine inputs that the ECO leaves out
  keep no margin against the routes after it. The hold stage mends such a
  miss without a route by moving the register's branch and leaf buffers to
  a faster twin, which moves the clock of every register under them (64 in
  R26) and can only be done once per buffer.
- Routing only the nets of a resized cell on the finished lane stopped on
  pins without access points (DRT-1231) whose scan-enable nets were then
  routed again, and left spacing markers on the root clock net (R26).
- Placement's design repair builds high-fan-out select nets as chains of
  weak buffers, since neither Liberty nor the SDC limits fan-out (R12). The
  SRAM data selects and the fill buffer's read index are now copied in the
  RTL; other nets are not limited.
- The lane tree is sized on placement parasitics. Its spine-facing input
  registers hang from buffer branches while most registers sit behind
  clock gates, so they are 26 ps ahead of the mean at SS but only 10.5 ps
  at FF (R16), and up to 6.5 ps after it at FF. Delay cells for FF hold on
  those inputs then cost setup at SS, which is where R16 missed. The swap
  stage of R18 closed both with about 1 ps to spare.
- The tree stage splits the trunk's second level from the root, so the
  root's net drives 14 buffers across the lane, and its wire, which does
  not scale between corners, is the longest in the tree (R16).
- The tree stage's clock-pin slew check reads placement parasitics, and
  one pin over the limit at TT after routing (62.2 ps, R16) passed it at
  57.3 ps. The lane's swap stage gives a flop more than 60 um from its leaf
  a leaf of its own on the routed lane.
- Clearing a dependency column when its entry's event occurs takes the
  scheduler's grant, which depends on every entry's state, into every
  entry's dependency vector in the same cycle. This path missed setup at
  SS in R14 and R15, behind 134 ps of skew, and meets it in R16.
- Release 1.2's figures come from incremental builds, and the lane does
  not come out of a clean clone as R18 (R23): the tree stage's repair step
  now mirrors two cells differently from R16's recorded database, for a
  reason that was not found, and the rebuilt lane misses sign-off. The
  block's stages are reproduced exactly on R18's lane.
- The lane's closure on its spine-facing line inputs has no margin to
  spare: R18 kept about 1 ps of hold at FF and of setup at SS on them, and
  a rebuild that differed by two mirrored cells missed by 4.7 ps. On the
  30 ps budget the lane of R26 passes sign-off with +1.5 ps of hold at FF
  and +8.3 ps of setup at SS, after the hold stage.
- The lane's skew is held to 80 ps by the hold stage, which moves the
  leaves of the latest pins to a faster twin (77.2 ps in R26). The early
  end, the fill queue's input registers, is left, since moving them later
  costs hold on their fill inputs at FF (+0.1 ps in a trial on R26). The
  skew session's own setup reading did not show the move's cost in R26
  (8.4 ps, against 6.0 ps in the next session), so only the check session
  after it guards setup.
- On the lane of R26 the spine's mesh and tag input registers clock about
  5 ps later against the spine's mean at FF than in R22, for a reason that
  was not traced, and the band under the notch took 712 hold cells
  (R22: 480). With those inputs repaired to the constraints' margin it
  holds 517 (R27). A trial with the registers' leaves on SLVT added still
  more hold cells there (R26). The block's detailed route of R27, with a
  twentieth of each layer held back, converged slowly (596 markers after
  44 iterations in the clean clone, 10 after 52 in a trial), where R22's
  reached 116 after four; with a tenth, R28's reached 98 after ten and 2
  after 40.
- Yosys names the result net of a function call after its source file, so
  the netlists and databases hold the path of the checkout in one net name
  (`u_tracker.first_one$func$...pce_tracker.v:106...`) and in `src`
  attributes. Two checkouts therefore never give byte-identical databases,
  and R23 compared them as DEF with the path taken out.
- The block's hold margins on the hops between the spine and a lane (19 ps
  from a lane output, 12 ps into a lane input) rest on the differences that
  R21 showed between the block on the lane's views and flat timing. In R28
  the swap stage left hops into lanes 2 and 3 at -1.3 to +2.4 ps at FF on
  the views, under that margin, since their paths hold only RVT cells, and
  flat timing read them 4.5 to 10.3 ps worse (-7.9 ps on
  `u_lane3/u_rx.dst_valid_q`), so 25 missed. Their
  cause inside the lane's timing view was not traced, and a lane built
  again would need them measured again. Flat timing is the check: in R22
  the hop into `u_lane2/u_rx.line_valid_q` keeps +0.5 ps at FF.
- The staging SRAM has a typical view only, so every figure on its paths is
  an estimate. Its delays are derated by 10% in place of 5%, and its setup
  and hold times by 10% as well.
- The bench checks the generation bit of a memory read only where it knows
  every allocation of that tracker entry since the last reset. A line that
  hits or has a source error takes an entry that no port shows, because the
  interface leaves the choice among free entries open. After such a line,
  every entry of its lane that is not known to hold a miss, and every entry
  freed up to 8 cycles after it, goes unchecked until its next memory read.
  Over the twelve runs 8,230 of 15,013 memory reads are checked. The
  generation round of `test=reset`, which copies misses only, checks every
  entry of every lane. The fill-age case depends on the spine's fixed fill
  timing.
- The scan shift simulation has no delays, so it checks the chains'
  connections, not their timing, and it compares the LVT cells with their
  RVT models through the Liberty logic only.

## Hand-off

`make handoff` builds both levels to GDS and views and collects the
hand-off in `build/handoff/`; `make handoff-views` collects it from the
databases as they stand. Every file is copied from the stage that made it,
except the shift-mode views and SDCs, which `flow/handoff_views.tcl` writes
in one session per corner. The block's lane is compared by content with the
list that the block's final stage writes, and the hand-off stops if they
differ. The hand-off of R22 (the block of R22 and the lane of R18) was
collected by `make handoff-views` from the databases of those runs. Every
view was written, and the clock-arrival step passed (FLAT CLOCKS PASS).
Its summary is `runs/clock_arrivals.rst`. `make handoff` in a clean clone
of release 1.2, with R18's lane copied into its build folder, built the
block from synthesis and wrote every file, with clock arrival tables equal
byte for byte to these (R23). The files are given in the following table.

| File | Use |
|---|---|
| `pce_lane/pce_lane.gds` | lane layout |
| `pce_lane/pce_lane.lef` | lane abstract |
| `pce_lane/pce_lane_func_{slow,typical,fast}.lib` | lane timing views, functional mode, SS, TT and FF |
| `pce_lane/pce_lane_shift_{slow,typical,fast}.lib` | the same in scan shift mode |
| `pce_lane/pce_lane.v` | lane netlist |
| `pce_lane/pce_lane.spef` | lane parasitics; the kit has one set of RC rules, so one file serves SS, TT and FF |
| `pce_lane/pce_lane_{func,shift}.sdc` | lane constraints by mode |
| `pce/pce.gds` | block layout with the four lanes merged, each cell drawn once |
| `pce/pce.v`, `pce/pce_lane.v` | block netlist and the netlist of its lane |
| `pce/pce.spef`, `pce/pce_lane.spef` | block parasitics, and the lane's for each of `u_lane0` to `u_lane3` |
| `pce/pce_{func,shift}.sdc` | block constraints by mode |
| `clock_arrivals_{SS,TT,FF}.tsv` | clock arrival at every flop and SRAM clock pin of the four lanes and the spine |

The partition abstract, its budgets and the integration notes are in
`doc/integration.rst`.

## Release

Release 1.2 is the commit tagged `v1.2`, whose figures are those of the
table above: the lane of R18 and the block of R22. `signoff run --release`
was run on both levels on this commit's files and databases
(`build/signoff/pce_lane.release12`, `build/signoff/pce.release12`), with
these results:

| Level | Result of `--release` | Open |
|---|---|---|
| `pce_lane` | SIGNOFF PASS, 29 checks passed | none |
| `pce` | SIGNOFF PASS, 30 checks passed | none |

`signoff/pending` is empty, and flat timing, the flat clock report and the
project's own checks pass on the same layouts
(runs/r22_block_notch_walls_flat_hold.rst). `make signoff` in this
checkout, with every stage of both levels up to date on this release's
files, gave MAKE SIGNOFF PASS with 11 of 11 steps passed: both whole
sign-off runs, flat timing, the flat clock report, the final-layout check,
the cell shares, the lane's clock report, the scan shift of both routed
levels and the four-state check.

`make signoff` from a clean clone of release 1.2 was run in R23
(runs/r23_rebuild_release12.rst). It built the lane from synthesis to its
views in 10,875 s, beside a second build, and the lane's whole sign-off on
that layout gave SIGNOFF FAIL on slack (hold -4.7 ps at FF on 28 line
inputs, setup -0.6 ps at SS on one). The run was stopped in the block's
tree stage, so its own sign-off steps never ran, and release 1.2 is not
reproduced from a clean clone. In a second clean clone holding R18's lane,
the block's stages gave R22 again exactly, in 70 minutes, and `make
handoff` gave the recorded clock arrivals. Alone on the machine, a clean
`make signoff` should take about six hours: the lane about 2.5, the block
about 1.2 and the sign-off steps about 1.8 (their time in this checkout's
`make signoff`). `make signoff` now runs the lane's checks beside the
block's build and the block's checks side by side, which by those check
times takes about 80 minutes off; no full run has been timed that way.

The commits after release 1.2 raise the lane's hold budget on its
spine-facing inputs to 30 ps and add the route stage's hold pass on the
input ports' paths, the ECO's exclusion of met spine inputs, the swap
stage's full reroute, the lane's hold stage, the block's hold repair of
the mesh and tag inputs to the constraints' margin, a tenth of each layer
held back in the block's global route again, the block ECO's rounds over
the nets near each marker and the block swap stage's slew step. No
release has been made on them. The lane of R26 passes its whole
sign-off, its `--release` run and its own checks, but the block built on
it in R28 gives SIGNOFF FAIL (electrical, with slack and routing open)
and misses flat hold at FF.

Release 1.1 is the commit tagged `v1.1`, with the lane of R18 and the
block of R21. Its `--release` runs gave SIGNOFF PASS on the lane and
SIGNOFF FAIL on the block, whose routing held one marker against the
notch.

Release 1.0 is the commit tagged `v1.0`, with the lane of R16 and the block
of R17. Its `--release` runs gave SIGNOFF FAIL on both levels, on the open
items of that commit's `signoff/pending` alone (lane: slack and clocks;
block: slack, clocks, routing and levels).

## RTL freeze

The RTL is frozen from commit b98eafe. Coverage at the freeze is 100% of
lines and 99.5% of branches for the block and 100% of both for the lane
(R03, R05), and it runs in CI from the freeze on. A later change to `rtl/`
needs a reason from a report, a review or a failing test, and its commit
message names that reason. Two changes have been made since, both in the
lane, each for a setup path that the routed lane missed: four copies of
each select of the staging SRAMs' write data (commit a5f36e7, from R12) and
a registered miss grant, which makes the memory read leave one cycle later
(commit bacf9e9, from R13). A third change is in the spine: eight copies
of the fill distributor's registered read index, one for each 32-bit slice
of the read data (commit 5d73cc6, from R17's setup miss on the fill
outputs). The bench, coverage and the mutants passed on each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `sim/` | simulation model of the staging SRAM |
| `tb/` | testbench, partner models and reference model |
| `model/` | Murphi models of the ordering rules (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, plan review, models |
| `runs/` | run table, run records, recorded sign-off figures and layout pictures |

## Tools and use

The project needs the machine's `signoff` command (sign-off of both levels),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Yosys,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and for
`make model` the Debian package `rumur`. Only SIGNOFF PASS from `signoff` is
sign-off.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the block
and `lock,design,bench,coverage` on the lane, the four-state check, the
check of the integration notes' port budgets against the lane SDCs (and its
failing case), the lane flow through placement with its floorplan check (and that check's failing
case), the scan shift simulation of the placed lane and `signoff run
--early` on both levels.

`make signoff` builds both levels from a clean checkout to GDS and views
and then runs `signoff run` whole on each level, flat timing and clock
arrivals across both levels (`scripts/flat_timing.tcl`,
`scripts/flat_clocks.tcl`), the final-layout check of utilization and
channel widths, the cell shares, the lane's clock report, the scan shift
simulation of both routed levels and the four-state check. It takes hours.
`make own-checks-fail` runs each of these own checks once on a bad input,
where each must fail.

Other targets: `make bench`, `make model`, `make xcheck`, `make place-lane`,
`make place-pce`, `make pce_lane-swap`, `make pce_lane-hold` and `make
pce_lane-views-final` (lane to its threshold swaps, its hold stage, GDS and
views), `make pce-eco`, `make
pce-swap`, `make pce-final` and `make pce-views-final` (block to its ECO,
threshold swaps, GDS and views).
