# Bajada-PCE

Bajada-PCE is the page copy engine of one slice of a server processor's mesh
system cache. It copies 4 KB pages line by line inside the slice, looks each
line up in the slice's tag pipeline, reads hits from the data-array quadrants,
fetches misses from memory and writes each destination line whole. It is
built in ASAP7 for 1.125 GHz (889 ps) as the block `pce`: a spine of
top-level logic and four mirrored instances of the hardened lane partition
`pce_lane`, one for each data-array quadrant, with two 64 x 256 staging SRAMs
in each lane.

![Placed block](runs/pce_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans. The lane has a first clock tree and a global
route without overflow, with setup 29 ps short after the tree. Detailed
routing, GDS and a whole `signoff run` are not done yet.

## Targets and results

The targets of the specification are given against the measured results in
the following table. Timing figures before the clock tree use ideal clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, all-hit pages | at least 500 lines per 1,000 cycles | 500 | bench `test=workload`, R03 |
| Tag hit to quadrant read command | at most 6 cycles | 5 | bench `test=latency`, R03 |
| Quadrant read data to write-out | at most 6 cycles | 4 | bench `test=latency`, R03 |
| Lane size | about 26,000 cells | 25,628 synthesized | R01 |
| Spine size | about 16,000 cells | 20,516 synthesized | R01 |
| Setup, placed lane, SS, OCV, ideal clock | worst slack at least -45 ps at placement | -0.3 ps (TNS -0.7 ps) | R02.12 |
| Setup, placed block, SS, OCV, ideal clock | worst slack at least -45 ps at placement | +1.5 ps, 18 input slew misses | R02.b2 |
| Lane utilization | 52% | 52.2% placed | R02.12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | R03 |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | R03 |
| Scan chains | at most 500 flops, every chain shifts | 432 (lane), 396 (spine); all 32 chains shift in `scripts/scan_shift.sh` | R02 |
| Insertion delay | at most 595 ps (300 ps inside the lane) | lane about 270 ps after the first tree, from the tree stage's balancing lines; not on a final layout | R04 |
| Skew | 80 ps in a partition, 100 ps across | lane flops spread 46 ps, SRAM pins within 12 ps of the mean (first tree, before repair) | R04 |
| Hold buffers | under 8% of cell area | not measured | |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only at placement) | R02 |
| Static IR drop | 2.5% per rail (0.5% lane, 2.0% top) | not measured | |
| Top channels | at most 12 um | 4.0 to 4.05 um | R02.b2 |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the plan
review table (`doc/design_review.rst`), the Murphi models of the ordering
rules (`doc/model.rst`), the RTL of both levels, the self-checking testbench
with its reference model, constraints by mode for both levels, and the flow
through placement with scan insertion.

`signoff/pending` lists the open sign-off items found so far. The stages not
reached yet are the clock trees, routing, GDS and hand-off views, the whole
sign-off runs, flat timing across both levels and IR drop.

## RTL freeze

The RTL is frozen from the commit that added this section. Coverage at the
freeze is 100% of lines and 99.5% of branches for the block and 100% of
both for the lane (R03, R05), and it runs in CI from the freeze on. A later
change to `rtl/` needs a reason from a report, a review or a failing test,
and its commit message names that reason.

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
| `runs/` | run table, run records and layout pictures |

## Tools and use

The project needs the machine's `signoff` command (sign-off of both levels),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), and for `make model` the
Debian package `rumur`. Only SIGNOFF PASS from `signoff` is sign-off.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the block
and `lock,design,bench,coverage` on the lane, the four-state check, the lane flow
through placement with its floorplan check (and that check's failing case),
the scan shift simulation of the placed lane, `signoff run --early` on both
levels and the size check against the specification's estimates.

Other targets: `make bench`, `make model`, `make xcheck`, `make place-lane`,
`make place-pce`.
