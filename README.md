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

The design is **not signed off**. Both levels are routed to GDS and views,
and every check of `signoff run` has been run on each (the block's in two
runs, R10), with SIGNOFF FAIL at both. The lane
(R09) misses setup by 77 ps on one staging SRAM's write data, hold by up to
11 ps in functional mode and 48 ps in shift mode, and slew on 8 pins. The
next lane (R11), signed off in part, misses setup by 24 ps, hold by 2.9 ps
and slew on one pin, with hold buffers over their share. The
block (R10), built on the lane of R06, misses setup by 8.7 ps, hold by
4.8 ps, slew on 36 scan-enable pins and its share of the VDD drop, and flat
timing across both levels misses hold by 13 ps. DRC, LVS, routing, clocks,
equivalence, the gate-level bench and the lane's IR drop pass.

## Targets and results

The targets of the specification are given against the measured results in
the following table. Lane figures come from the whole sign-off run of R09
(commit 7e1449c) and block figures from the runs of R10 (commit 9e35bd2, on
the lane of R06) unless the row names another run. Figures that rest on the
SRAM's typical-only view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all-hit pages | at least 500 lines per 1,000 cycles | 500 | bench `test=workload`, R03 |
| Tag hit to quadrant read command | at most 6 cycles | 5 | bench `test=latency`, R03 |
| Quadrant read data to write-out | at most 6 cycles | 4 | bench `test=latency`, R03 |
| Lane size | about 26,000 cells (planned 25,628) | 25,626 synthesized | R09 |
| Spine size | about 16,000 cells (planned 21,700) | 21,657 synthesized | R07 |
| Setup, lane, SS, 5% OCV, extracted | 0 ps | **-76.9 ps** (33 endpoints); R11: **-24.1 ps** (23) | R09, R11 |
| Hold, lane, func, SS / TT / FF | 0 ps | **-11.0 / -3.0 / -8.5 ps**; R11: met / **-0.9 / -2.9 ps** | R09, R11 |
| Hold, lane, shift, SS / FF | 0 ps | **-48.0 / -34.6 ps**; R11: met / **-2.9 ps** | R09, R11 |
| Setup and hold, block (lanes by their views) | 0 ps | **setup -8.7 ps** at SS, **hold -4.8 ps** at FF | R10 |
| Flat timing across both levels | 0 ps | setup **-8.7 ps** at SS, hold **-13.0 / -13.3 ps** at SS / FF | R10 |
| Insertion delay | at most 595 ps (300 ps inside the lane) | lane 235.1 ps (own clock report); block 496.4 ps, port to the latest pin (flat) | R09, R07 |
| Skew | 80 ps in a partition, 100 ps across | lane 54.0 ps; spine 31.2 ps (placement parasitics); flat: 56.6 ps in each lane, 83.5 ps across | R09, R10, R07 |
| Clock-pin slew at TT (sign-off's limit) | 60 ps | lane 50.0 ps | R09 |
| Hold buffers | under 8% of standard-cell area | lane 6.72% (R11: **8.39%**); block 7.09% at the tree, with the lane's hold buffers of R06 taken by name | R09, R11, R10 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | R09, R10 |
| Lane utilization | 52% | 51.3% routed | R09 |
| Top channels | at most 12 um | 4.00 to 4.09 um | R07 |
| Static IR drop | 2.5% per rail (0.5% lane, 2.0% top) | lane 0.30% VDD, 0.33% VSS (R11: 0.31%, 0.33%); block **2.11%** on VDD | R09, R11, R10 |
| Scan chains | at most 500 flops, every chain shifts | 432 (lane), 396 (spine); all 80 chains of the routed block shift through its ports | R02, R07 |
| Mutants caught | 26 of 30, 14 of 20 in control | block 27 of 30, 17 of 20; lane 30 of 30, 20 of 20 | bench of commit 634fb0d |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | bench of commit 634fb0d |
| Outline | lane at most 17,600 um2, block at most 86,500 um2 | lane 17,434 um2; block 223.18 x 384.75 um, 85,869 um2 bounding box | R09, R10 |

## Status

Every miss stands in `signoff/pending` with its figure and its run. The
lane's hold misses of R06 came from the way the budgets are timed, not from
a late tree: at FF its spine-facing input registers arrive within -8.7 and
+5.6 ps of the mean (R09), but the budget's reference register shares only
the clock port with them, so the hold check carries about 14 ps of OCV. The
lane now counts 20 ps of the spine's launch as its minimum input delay,
which the block's hold repair and flat timing hold the spine to.

The lane of R11 cuts the scan ports' functional false paths to setup so
that the flow repairs their hold, keeps the spine's launch in shift mode
and repairs hold and slew with more margin. Its partial sign-off (slack,
electrical and IR only) gave setup -24.1 ps and hold -2.9 ps at FF, but its
hold buffers rose to 8.39%. The last setup and hold misses are for the ECO
stage, whose detailed
route no longer starts over (570 markers after its first pass, against
625,601) but does not yet converge, so it measures by default. The block
must be rebuilt on the final lane, and its VDD drop, which now counts each
lane's 20 mW, needs a denser top grid.

## Known weaknesses

- The budget's reference register shares only the clock port with a
  capturing register, so each lane port pays OCV on both whole clock paths.
- The clock tree stage checks clock-pin slew on placement parasitics.
- At the block's placement, lane inputs time about 110 to 145 ps
  optimistic and lane outputs about 45 ps, against the routed block (R07),
  because ideal clocks carry neither the model's minimum clock path nor the
  clock OCV.
- The block's shift-mode SDC holds `scan_en` at the port, where the timer
  stops the clock at every clock gate, so shift timing at the block sees
  only the free flops. The lane's holds it at the flops (from R09). The
  block's functional false paths on the scan ports are still full, and its
  flow repairs their hold in a session of its own.
- The block of R10 was built before the fix in `flow/pce_cts.tcl` that
  keeps the scan enable out of the shift-mode hold repair, which put delay
  cells on the enable tree (36 pins over the slew limit).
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
message names that reason. No RTL change has been made since.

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
and `lock,design,bench,coverage` on the lane, the four-state check, the lane
flow through placement with its floorplan check (and that check's failing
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
