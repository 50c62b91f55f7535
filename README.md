# Bajada-PCE

Bajada-PCE is the page copy engine of one slice of a server processor's mesh
system cache. It copies 4 KB pages line by line inside the slice, looks each
line up in the slice's tag pipeline, reads hits from the data-array quadrants,
fetches misses from memory and writes each destination line whole. It is
built in ASAP7 for 1.125 GHz (889 ps) as the block `pce`: a spine of
top-level logic and four mirrored instances of the hardened lane partition
`pce_lane`, one for each data-array quadrant, with two 64 x 256 staging SRAMs
in each lane.

![Routed block with its four lanes, M4 to M7 (R07)](runs/pce_route.png)

The design is **not signed off**. Both levels are routed to GDS with hand-off
views and have had whole `signoff run`s, and both gave SIGNOFF FAIL. The
lane (R06) misses hold at its spine-facing inputs by up to 28 ps at FF,
setup by 1.9 ps, data slew on 6 pins and its share of the VSS drop. The
block (R07), which still holds the earlier lane of R05, misses setup on its
scan ports by 52 ps and hold by 4.7 ps, and flat timing across both levels
misses setup by 66 ps and hold by 15 ps. DRC, LVS, routing, clocks, IR drop
at the top, equivalence and the gate-level bench pass at both levels.

## Targets and results

The targets of the specification are given against the measured results in
the following table. Lane figures come from the whole sign-off run of R06
(commit 08a2ae4) unless the row names another run. Figures that rest on the
SRAM's typical-only view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all-hit pages | at least 500 lines per 1,000 cycles | 500 | bench `test=workload`, R03 |
| Tag hit to quadrant read command | at most 6 cycles | 5 | bench `test=latency`, R03 |
| Quadrant read data to write-out | at most 6 cycles | 4 | bench `test=latency`, R03 |
| Lane size | about 26,000 cells | 25,626 synthesized | R06 |
| Spine size | about 16,000 cells | 21,657 synthesized | R07 |
| Setup, lane, SS, 5% OCV, extracted | 0 ps | **-1.9 ps** (5 endpoints) | R06 |
| Hold, lane, SS / TT / FF | 0 ps | **-11.3 / -19.9 / -28.0 ps** | R06 |
| Setup and hold, block (lanes by their views) | 0 ps | **setup -52.3 ps** at SS on scan ports only, **hold -4.7 ps** at FF | R07 |
| Flat timing across both levels | 0 ps | **setup -65.7 ps** at SS, **hold -7.7 / -14.9 ps** at SS / FF | R07 |
| Insertion delay | at most 595 ps (300 ps inside the lane) | lane 217.9 ps (own clock report); block 496.4 ps, port to the latest pin (flat) | R06, R07 |
| Skew | 80 ps in a partition, 100 ps across | lane 57.2 ps; flat: 56.6 ps in each lane, 73.8 ps in the spine, 83.5 ps across | R06, R07 |
| Clock-pin slew at TT (sign-off's limit) | 60 ps | lane 54.8 ps | R06 |
| Hold buffers | under 8% of standard-cell area | lane 7.24%; spine 5.27%; **block 8.31%** with the lanes of R05 | R06, R07 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | R06, R07 |
| Lane utilization | 52% | 51.4% routed | R06 |
| Top channels | at most 12 um | 4.00 to 4.09 um | R07 |
| Static IR drop | 2.5% per rail (0.5% lane, 2.0% top) | lane **0.56%** on VSS; block 1.37% on VDD, 0.88% on VSS | R06, R07 |
| Scan chains | at most 500 flops, every chain shifts | 432 (lane), 396 (spine); the 16 chains of the routed lane and the spine's 16 in the routed block shift in `scripts/scan_shift.sh` | R02, R06, R07 |
| Mutants caught | 26 of 30, 14 of 20 in control | block 27 of 30, 17 of 20; lane 30 of 30, 20 of 20 | R08 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | R08 |

## Status

Every miss stands in `signoff/pending` with its figure and its run. The
main open items are the lane's hold at its spine-facing inputs, whose clock
lands up to 40 ps after the register mean at FF, the lane's VSS drop, and
the items of the block listed there. The routed database's ECO stage only
measures, because its repair round broke the detailed route (R06). The
block was assembled from the lane of R05, whose outline is smaller than the
lane of R06, so the block does not contain the latest lane.

The next changes follow from these runs. The lane's spine-port registers
need clock leaves that land on the register mean at both corners, so that
hold buffers fit under setup. The ECO's detailed route must keep the routed
lane intact. The lane's grid needs a finer strap pitch where the VSS drop
peaks. The block's scan ports need the lane's scan pins nearer the south
edge or repeaters on M7. The block must then be rebuilt on the lane of R06.

## Known weaknesses

- The comment in both functional-mode SDCs that scan inputs are not timed
  is wrong. Hold on the scan data pins is timed in functional mode too, and
  takes 58% of the block's hold buffers, which shift mode needs anyway.
- Port budgets count from a reference register that shares little of the
  capturing register's clock path, so each lane input pays about 23 ps of
  OCV at FF.
- The clock tree stage checks clock-pin slew on placement parasitics
  (41.7 ps against 54.8 ps at sign-off in R06).
- At the block's placement the lane's model latency is counted on top of the
  propagated clock, so placement timing on lane outputs is about 228 ps
  optimistic.
- Nothing checks that the lane netlist and SPEF read by the flat scripts are
  those that the block was assembled from. `LANE_VIEW_DIR` and
  `SIGNOFF_LANE_DB` must be set together.
- Hold buffers are counted by the instance name prefix `hold`.
- The block's GDS merge draws the lane's standard cells twice.
- The staging SRAM has a typical view only, so every figure on its paths is
  an estimate, and the block's power counts the lanes only through their
  Liberty views.
- The bench predicts the entry generation only where the entry is known,
  its fill-age case depends on the spine's fixed fill timing, and its
  failure sweep covers lane 0 only.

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
case), the scan shift simulation of the placed lane, `signoff run --early`
on both levels and the size check against the specification's estimates.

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
