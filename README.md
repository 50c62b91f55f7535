# Bajada-PCE

Bajada-PCE is the page copy engine of one slice of a server processor's mesh
system cache. It copies 4 KB pages line by line inside the slice, looks each
line up in the slice's tag pipeline, reads hits from the data-array quadrants,
fetches misses from memory and writes each destination line whole. It is
built in ASAP7 for 1.125 GHz (889 ps) as the block `pce`: a spine of
top-level logic and four mirrored instances of the hardened lane partition
`pce_lane`, one for each data-array quadrant, with two 64 x 256 staging SRAMs
in each lane.

![Routed block of R30 with its four lanes, M4 to M8](runs/pce_route.png)

The current layout is run R30, the lane of R29 with the block of R29 and
the delay cells of the block's hold stage
(runs/r30_block_lane_hop_hold.rst). Its sign-off on this commit's files
is given in the following table.

| Run | Result |
|---|---|
| `signoff run`, whole, `pce_lane` | SIGNOFF PASS, 28 checks passed |
| `signoff run`, whole, `pce` | SIGNOFF PASS, 29 checks passed |
| `signoff run --release`, `pce_lane` | SIGNOFF PASS, 28 checks passed |
| `signoff run --release`, `pce` | SIGNOFF PASS, 29 checks passed |
| `make signoff` | MAKE SIGNOFF PASS, 11 of 11 steps passed |

The two whole runs are those of `make signoff`, whose other steps are flat
timing, the flat clock report, the final-layout check, the cell shares,
the lane's clock report, the scan shift of both routed levels and the
four-state check. `signoff/pending` is empty, because no check misses.

That `make signoff` ran in the clone where these layouts were built, and
found every stage of both levels up to date by content, so it built
nothing. R29's `make signoff` had built both levels there from synthesis,
and `make pce-hold` and `make pce-final` then built the block's hold and
final stages. The project signs the design off on one `make signoff` that
builds every level from a clean checkout and passes at every level. That
run has not been made on these files, so the design is not signed off by
the project's rule, although every check passes on the layout of R30. The
block's tree stage does not repeat exactly (see Known weaknesses), so such
a run would build and judge a layout of its own.

## Targets and results

The targets of the specification are given against the measured results
of the current layout in the following table. Lane figures come from the
lane's whole sign-off and own checks (R29), block and flat figures from
the block's whole sign-off, flat timing and flat clock report (R30), all
in the `make signoff` above. Figures that rest on the SRAM's typical-only
view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all-hit pages | at least 500 lines per 1,000 cycles | 500 | bench `test=workload`, R30 |
| Tag hit to quadrant read command | at most 6 cycles | 5 | bench `test=latency`, R30 |
| Quadrant read data to write-out | at most 6 cycles | 4 | bench `test=latency`, R30 |
| Lane size | about 26,000 cells (planned 25,628) | 25,603 synthesized, 35,247 placed and routed | R29 |
| Spine size | about 16,000 cells (planned 21,700) | 21,732 synthesized | R30 |
| Setup, lane, SS, 5% OCV, extracted | 0 ps | +2.2 ps | R29 |
| Hold, lane, func and shift, worst corner | 0 ps | +1.7 ps at FF | R29 |
| Setup and hold, block (lanes by their views) | 0 ps | setup +2.1 ps at SS; hold +1.2 ps at FF | R30 |
| Flat timing across both levels | 0 ps | setup +2.1 ps (func) and +811.6 ps (shift) at SS; hold +8.7 / +4.2 / +1.2 ps at SS / TT / FF in both modes | R30 |
| Scan enable to every SE pin, flat, shift | 2.0 ns budget | 34,603 pins; setup +811.6 ps at SS, hold +183.3 ps at FF | R30 |
| Insertion delay | at most 595 ps (300 ps inside the lane) | lane 230.8 ps (own clock report); block 485.4 ps, port to the latest pin (flat, SS) | R29, R30 |
| Skew | 80 ps in a partition, 100 ps across | flat at SS: 75.4 ps in each lane, 49.8 ps in the spine, 81.5 ps across | R30 |
| Clock-pin slew at TT | 60 ps | lane 38.3 ps; block 43.4 ps (sign-off's clock check) | R29, R30 |
| Hold buffers | under 8% of standard-cell area | lane 6.92%, spine 4.21%, whole block 6.45% | R29, R30 |
| SLVT share | at most 32% of cells | lane 1 of 35,247 cells; block 6 of 173,243 | R29, R30 |
| Lane utilization | 52% | 50.63% routed | R29 |
| Top channels | at most 12 um | 3.99 to 4.13 um | R30 |
| Static IR drop | 2.5% per rail (0.5% lane, 2.0% top) | lane 0.27% VDD, 0.27% VSS; block 1.28% VDD, 0.86% VSS, with the lanes' power | R29, R30 |
| Scan chains | at most 500 flops, every chain shifts | 434 in a lane, 397 in the spine; all 80 chains of the routed block shift | R29, R30 |
| Outline | lane at most 17,600 um2, block at most 86,500 um2 | lane 17,354 um2; block 85,504 um2 | R29, R30 |
| Routing | clean | lane and block: no router marker; rule deck on the merged layouts clean | R29, R30 |

## Status

R29 is the first layout of the current RTL and constraints. Against the
layouts before it:

* the tracker takes a fill beat only for an entry whose memory read has
  been granted, and the bench's errors run sends beats to a line in Miss
  state in every lane, which fails on the tracker before the change;
* shift mode holds nothing constant, so the scan enable is timed to every
  SE pin, and the tree stage of each level repairs the enable's hold;
* the staging SRAMs' setup and hold times take a 1.10 check derate;
* the block's route stage repairs slew with a quarter of margin, splits
  nets of more than 40 loads, and keeps 20 ps of hold margin on the hops
  into the south lanes.

R30 is the block of R29 after the block's hold stage, which gives
every hop into a lane that holds less than 14 ps at FF on the routed block
one delay cell (151 in R30).

runs/runs.rst lists every run that decided something, and each has a
record in runs/.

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
  370 markers after 33 iterations; with a tenth, R28's fell to 2 in 40
  and R29's to none in 27.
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
  from a lane output, 12 ps into the north lanes' inputs and 20 ps into the
  south lanes') rest on the differences between the block on the lane's
  views and flat timing that R21 and R28 showed. Their cause inside the
  lane's timing view was not traced, and a lane built again needs them
  measured again. After routing, the block's hold stage gives every hop
  into a lane that holds less than 14 ps at FF one delay cell (151 in
  R30), because flat timing of R29 read such hops up to 9.9 ps worse than
  the block did. Flat timing is the check: in R30 the worst hop into a
  lane holds +3.81 ps at FF.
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
differ. The hand-off of R30 (the block of R30 and the lane of R29) was
collected by `make handoff-views` from the databases of those runs. Every
view was written, and the clock-arrival step passed (FLAT CLOCKS PASS).
Its summary is `runs/clock_arrivals.rst`. `make handoff` from a clean
checkout has not been run on these files. The files are given in the following table.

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

Release 1.3 is the commit tagged `v1.3`, with the lane of R29 and the
block of R30. Its design files are those of commit 0e3992c, and the
commits after that change documents only. `signoff run --release` was
run on both levels on those files and the databases
(`build/signoff/pce_lane.release13`, `build/signoff/pce.release13`), with
the results in the table at the top of this file: SIGNOFF PASS on each level, with nothing open. The hand-off
of the release is the one described above. It is not signed off by the
project's rule, for the reason given at the top.

Alone on the machine, a `make signoff` from a clean checkout should take
about five hours. R29's took about 4.5 hours after synthesis (the lane's
stages 2.3 hours, the block's 1.5 hours beside the lane's checks, and the
block's checks 40 minutes side by side), and the block's hold, final and
view stages took 23 minutes in R30.

Release 1.2 is the commit tagged `v1.2`, with the lane of R18 and the
block of R22. Its `--release` runs gave SIGNOFF PASS on both levels, and
`make signoff` in its checkout, with every stage up to date, passed 11 of
11 steps. The lane built again from synthesis in a clean clone of it
missed hold at FF by 4.7 ps (R23), so release 1.2 is not reproduced from a
clean checkout.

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
outputs). A fourth, in the tracker, takes a fill beat only for an entry
whose memory read has been granted (commit 94295df), because a beat sent
to a line in Miss state was written as that line's data; the bench round
of commit 5db9b2e fails on the tracker before it. The bench, coverage and the mutants passed on each.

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
pce-swap`, `make pce-hold`, `make pce-final` and `make pce-views-final`
(block to its ECO, threshold swaps, hold stage, GDS and views).
