# Bajada-PCE

Bajada-PCE is the page copy engine of one slice of a server processor's mesh
system cache. It copies 4 KB pages line by line inside the slice, looks each
line up in the slice's tag pipeline, reads hits from the data-array quadrants,
fetches misses from memory and writes each destination line whole. It is
built in ASAP7 for 1.125 GHz (889 ps) as the block `pce`: a spine of
top-level logic and four mirrored instances of the hardened lane partition
`pce_lane`, one for each data-array quadrant, with two 64 x 256 staging SRAMs
in each lane.

![Routed block of R10 with its four lanes of R06, M4 to M8](runs/pce_route.png)

The design is **not signed off**. Both levels are routed to GDS and views
and every check of `signoff run` has been run on each, with SIGNOFF FAIL at
both. The lane's last whole run (R16) passes DRC, LVS, equivalence, the
benches, coverage, mutants, IR drop, electrical, its skew and insertion
limits and its die-area goal, and misses setup by 11.9 ps at SS (8
spine-facing inputs), hold by 2.2 ps at FF (4 shift hops) and the TT
clock-pin slew limit on one pin (62.2 ps against 60 ps). The block's last
whole sign-off (R10, on the lane of R06) misses setup by 8.7 ps, hold by
4.8 ps, slew on 36 scan-enable pins and its share of the VDD drop, and
flat timing across both levels misses hold by 13 ps. The block has been
rebuilt on the lane of R16 through its global route, without a sign-off
yet (see Status).

## Targets and results

The targets of the specification are given against the measured results in
the following table. Lane figures come from the whole sign-off run of R16
(commit 648e743) and block figures from the runs of R10 (commit 9e35bd2, on
the lane of R06) unless the row names another run. Figures that rest on
the SRAM's typical-only view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all-hit pages | at least 500 lines per 1,000 cycles | 500 | bench `test=workload`, R03 |
| Tag hit to quadrant read command | at most 6 cycles | 5 | bench `test=latency`, R03 |
| Quadrant read data to write-out | at most 6 cycles | 4 | bench `test=latency`, R03 |
| Lane size | about 26,000 cells (planned 25,628) | 25,638 synthesized, 35,001 placed and routed | R16 |
| Spine size | about 16,000 cells (planned 21,700) | 21,657 synthesized | R07 |
| Setup, lane, SS, 5% OCV, extracted | 0 ps | **-11.9 ps** (8 endpoints) | R16 |
| Hold, lane, func, SS / TT / FF | 0 ps | met / met / **-2.2 ps** (4 endpoints) | R16 |
| Hold, lane, shift, SS / FF | 0 ps | met / **-2.2 ps** (4 endpoints) | R16 |
| Setup and hold, block (lanes by their views) | 0 ps | **setup -8.7 ps** at SS, **hold -4.8 ps** at FF | R10 |
| Flat timing across both levels | 0 ps | setup **-8.7 ps** at SS, hold **-13.0 / -13.3 ps** at SS / FF | R10 |
| Insertion delay | at most 595 ps (300 ps inside the lane) | lane 238.8 ps (own clock report); block 496.4 ps, port to the latest pin (flat) | R16, R07 |
| Skew | 80 ps in a partition, 100 ps across | lane 79.8 ps; spine 31.2 ps (placement parasitics); flat: 56.6 ps in each lane, 83.5 ps across | R16, R10, R07 |
| Clock-pin slew at TT (sign-off's limit) | 60 ps | lane **62.2 ps** (one pin) | R16 |
| Hold buffers | under 8% of standard-cell area | lane 6.44%; block 7.09% at the tree, with the lane's hold buffers of R06 taken by name | R16, R10 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | R16, R10 |
| Lane utilization | 52% | 50.4% routed | R16 |
| Top channels | at most 12 um | 4.00 to 4.09 um | R07 |
| Static IR drop | 2.5% per rail (0.5% lane, 2.0% top) | lane 0.26% VDD, 0.24% VSS; block **2.11%** on VDD | R16, R10 |
| Scan chains | at most 500 flops, every chain shifts | 432 (lane), 396 (spine); all 80 chains of the routed block shift through its ports | R02, R07 |
| Mutants caught | 26 of 30, 14 of 20 in control | block 27 of 30, 17 of 20; lane 30 of 30, 20 of 20 | bench of commit 634fb0d |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | bench of commit 634fb0d |
| Outline | lane at most 17,600 um2, block at most 86,500 um2 | lane 17,389 um2; block 223.18 x 384.75 um, 85,869 um2 bounding box | R16, R10 |

## Status

Every miss stands in `signoff/pending` with its figure and its run.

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

**Block.** The block was rebuilt by make on the lane of R12 (flow of
commit 6dc2569) with a denser top grid (M7 and M8 at twice the density,
2 um M9 straps, for R10's 2.11% VDD drop), a shift-mode SDC that holds
scan_en at the flops, 8 ps of hold margin for flat timing, and its spine
chains regrouped by clock net within windows of 24 flops. Its global route
had no overflow, but its detailed route did not converge: 901 markers were
left after 29 iterations (about two hours), mostly shorts and end-of-line
spacing on M2 to M5, where R10 routed clean (runs/r13_lane_select_copies.rst).
The spine's 5,440 hold buffers at the tree and the M7 tracks that the
denser grid takes were the first suspects.

The block was then rebuilt by make on the lane of R16 (commit 8f1a88f).
Its spine took 2,774 hold buffers at the tree and 355 in the global route,
and its global route had no overflow, with setup +0.7 ps at SS and hold
+7.6 and +4.0 ps at SS and FF on global-route parasitics. Its detailed
route fell from 14,482 markers to 705 over 15 iterations and was still
falling when it was stopped (runs/r16_lane_tree_median.rst). The block has no sign-off on a lane after R06, so its
figures in the table above are still those of R10.

## Known weaknesses

- The budget's reference register shares only the clock port with a
  capturing register, so each lane port pays OCV on both whole clock paths.
- The clock tree stage checks clock-pin slew on placement parasitics.
- At the block's placement, lane inputs time about 110 to 145 ps
  optimistic and lane outputs about 45 ps, against the routed block (R07),
  because ideal clocks carry neither the model's minimum clock path nor the
  clock OCV.
- The block of R10 was signed off with a shift-mode SDC that held
  `scan_en` at the port, where the timer stops the clock at every clock
  gate, so its shift timing saw only the spine's free flops. The SDC now
  holds the flops' SE pins, as the lane's does, but no signed-off block
  has it yet. The block's functional false paths on the scan ports are
  still full, and its flow repairs their hold in a session of its own.
- The block of R10 was built before the fix in `flow/pce_cts.tcl` that
  keeps the scan enable out of the shift-mode hold repair, which put delay
  cells on the enable tree (36 pins over the slew limit).
- The global route's hold repair runs with the clock derates at 1.0 and
  reconvergence pessimism removal off (it stalls the repair), so margins
  stand in for the clock paths' OCV. A shift hop between two clock gates'
  branches needs more than the 8 ps that scan data pins get (R12).
- The ECO stage routes the whole level again, which moves hold by a few ps
  on untouched endpoints; routing only the touched nets does not converge.
  Its FF session stands in for SS setup with a 70 ps setup margin, which
  the spine-facing inputs did not have at SS in R16.
- Placement's design repair builds high-fan-out select nets as chains of
  weak buffers, since neither Liberty nor the SDC limits fan-out (R12). The
  SRAM data selects are now copied in the RTL; other nets are not limited.
- The lane tree is sized on placement parasitics. Its spine-facing input
  registers hang from buffer branches while most registers sit behind
  clock gates, so they are 26 ps ahead of the mean at SS but only 10.5 ps
  at FF (R16), and up to 6.5 ps after it at FF. Delay cells for FF hold on
  those inputs then cost setup at SS, which is where R16 misses.
- The tree stage splits the trunk's second level from the root, so the
  root's net drives 14 buffers across the lane, and its wire, which does
  not scale between corners, is the longest in the tree (R16).
- The tree stage's clock-pin slew check reads placement parasitics, and
  one pin over the limit at TT after routing (62.2 ps, R16) passed it at
  57.3 ps.
- Clearing a dependency column when its entry's event occurs takes the
  scheduler's grant, which depends on every entry's state, into every
  entry's dependency vector in the same cycle. This path missed setup at
  SS in R14 and R15, behind 134 ps of skew, and meets it in R16.
- The staging SRAM has a typical view only, so every figure on its paths is
  an estimate.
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
differ. No hand-off of the final layouts has been built yet. The first,
from the block of R07 and the lane of R05, gave the clock arrivals in
`runs/clock_arrivals.rst`. The files are given in the following table.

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
`doc/integration.rst`. Release 1.0 has not been made: it waits for the
final layouts of both levels.

## RTL freeze

The RTL is frozen from commit b98eafe. Coverage at the freeze is 100% of
lines and 99.5% of branches for the block and 100% of both for the lane
(R03, R05), and it runs in CI from the freeze on. A later change to `rtl/`
needs a reason from a report, a review or a failing test, and its commit
message names that reason. Two changes have been made since, both in the
lane, each for a setup path that the routed lane missed: four copies of
each select of the staging SRAMs' write data (commit a5f36e7, from R12) and
a registered miss grant, which makes the memory read leave one cycle later
(commit bacf9e9, from R13). The bench and the mutants passed on both.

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
`make place-pce`, `make pce_lane-views-final` (lane to GDS and views),
`make pce-final` and `make pce-views-final` (block to GDS and views).
