# Tarberon-MCE

Tarberon-MCE is a Heston stochastic-volatility Monte Carlo engine for an
option-pricing accelerator. Eight hardened slices (`mce_slice`) each turn a
block of four quasi-random paths into European, Asian and up-and-out barrier
payoff sums with pathwise delta and vega, and a vertical spine between them
dispatches jobs, reduces results, loads tables over APB and carries the read
crossbar to the shared Sobol direction table. It is built in ASAP7 at
1.06 GHz (943 ps) and is signed off at two levels, `mce_slice` and the top
`tarberon_mce`.

![placed slice](runs/images/mce_slice_place.png)

**Status: not signed off.** The RTL, reference model and testbench are
complete and the bench passes; both levels are synthesized and placed. Clock
trees, routing, GDS and a full sign-off run are the next work. The figures
below come from the runs recorded in [runs/index.rst](runs/index.rst), with
the flow of commit 0b48b90 on an RTL copy that predates the last unit changes
(the record says which); the bench figures from
`signoff run --only lock,design,bench` on commit c1e03aa.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps at SS, 0.63 V, 100 C, OCV | placed, estimate without tree or extraction: slice WNS +0.7 ps (committed RTL), top +11.6 ps (earlier RTL copy) | runs/trial_placement.rst |
| sustained rate | 1 path step a cycle (8 slices) | 1000 path steps per kilocycle | bench `workload` |
| direction-table read latency | at most 8 cycles, equal for every bank | 8 to 8 cycles, all 64 slice and bank pairs | bench `latency` |
| slice size | about 26,000 cells, 6 macros | 58,765 cells synthesized, 6 macros (the count and the choice of eight slices are in the specification) | runs/trial_placement.rst |
| top size (spine) | about 17,000 cells | 35,417 cells synthesized | top synthesis |
| slice utilization | 56% routed | 42.4% placed, core 146.9 x 172.8 um | runs/trial_placement.rst |
| SLVT share | at most 32% | 1.6% (slice), 0.2% (top), placed | runs/trial_placement.rst |
| static IR drop | 0.3% slice, 1.7% top | not run | |
| hold at FF, APB and scan modes | met | not run | |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review |
| `rtl/` | SystemVerilog, one module per file; `mce_pkg.sv` holds `NUM_SLICES` |
| `model/` | bit-exact reference model (Python, standard library) |
| `tb/` | top-level testbench, unit testbenches, SRAM and clock-gate models, four-state reset bench |
| `tests/` | model checks, generated test cases with their generator, deliberate faults |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library, per-block setup, floorplan and grid files, make fragments |
| `scripts/` | project checks: floorplan and scan targets, four-state run |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records, layout pictures |

## Use

The tools are those of the ASAP7 flow image: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the
installed sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from it counts as signed off.

```
make slice-place top-place      # synthesis, floorplan, grid and placement of both levels
make abstract                   # slice LEF and Liberty per corner
make model-check cases-check    # the model's checks; committed cases against a fresh generation
make xprop xprop-bad            # four-state reset run, and its deliberate bad input
make floorplan-check floorplan-check-bad
signoff run signoff/tarberon_mce.toml --only lock,design,bench
```

The test command of continuous integration is `bash .ci/run`. It runs the
model's checks, `signoff run --only lock,design,bench` at both levels with
mutants at the top, the slice flow through global placement with the
floorplan check, and `signoff run --early` at both levels.

## What is closed and what is open

Closed: specification and interface, the design review with its tests,
the full RTL at eight slices, the reference model, the self-checking bench
(both figures printed, 28 of 30 and 19 of 20 mutants caught), the four-state
reset run, synthesis and placement of both levels, and the early constraint
checks of both levels (`signoff run --early`, PARTIAL with nothing failed).

Measured but over the plan: the slice synthesizes to 58,765 cells against
an estimate of 26,000, because of the FP32 datapath, so the block is about
506,000 cells and the slice outline grows to about 147 x 173 um; the top
outline grows with it. The top's placed slack leaves out the paths inside
the slices until flat timing is run.

Open, each listed in `signoff/pending`: clock trees, routing, GDS and a full
sign-off run; coverage; gate-level simulation; flat timing; scan stitching
and its shift simulation; IR drop; the derived outline at RTL freeze.
