# Tarberon-MCE

Tarberon-MCE is a Heston stochastic-volatility Monte Carlo engine for an
option-pricing accelerator. Eight hardened slices (`mce_slice`) each turn a
block of four quasi-random paths into European, Asian and up-and-out barrier
payoff sums with pathwise delta and vega, and a vertical spine between them
dispatches jobs, reduces results, loads tables over APB and carries the read
crossbar to the shared Sobol direction table. It is built in ASAP7 at
1.06 GHz (943 ps) and is signed off at two levels, `mce_slice` and the top
`tarberon_mce`.

![routed slice](runs/images/mce_slice_routed.png)

**Status: not signed off.** The slice has been taken to GDS and through a
full `signoff run`; the top has its clock tree and global routing, and its
detailed routing was stopped unfinished to leave the session's time to the
slice's sign-off. The RTL is not
frozen yet, because the first full pass calls for two spine changes (see
below). Figures come from the runs in [runs/index.rst](runs/index.rst),
first full pass, with the flow and constraints of commit 194d61e and later
flow commits named there; bench figures from `signoff run --only
lock,design,bench` at both levels.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | slice, sign-off: +10.2 ps; top at global routing: -40.7 ps (estimate); flat, slice extracted and top estimated: -51.6 ps | runs/first_full_pass.rst |
| hold at FF | met | slice, sign-off: +1.5 ps; top at global routing: +14.9 ps (estimate); flat: -2.0 ps at FF and -23.9 ps at SS | runs/first_full_pass.rst |
| sustained rate | 1 path step a cycle (8 slices) | 1000 path steps per kilocycle | bench `workload` |
| direction-table read latency | at most 8 cycles, equal for every bank | 8 to 8 cycles, all 64 slice and bank pairs | bench `latency` |
| slice size | about 26,000 cells, 6 macros | 58,765 cells synthesized, 65,722 routed (without fill), 6 macros | runs/first_full_pass.rst |
| top size (spine) | about 17,000 cells | 35,224 synthesized, 44,816 with its clock tree and repair | runs/first_full_pass.rst |
| slice utilization | 56% routed | 45.9% routed in the trial outline of 146.88 x 172.8 um; the outline for 56% is derived in the specification | `check_targets.tcl` |
| SLVT share | at most 32% | 2.6% (slice, routed), 0.2% (top, clock tree) | `check_targets.tcl`, runs/first_full_pass.rst |
| channels between slices | at most 10 um | 5.76 um by the floorplan; not yet measured on a routed top | |
| static IR drop | 0.3% slice, 1.7% top | not finished in the slice's sign-off run; top not run | runs/first_full_pass.rst |
| coverage | 90% of lines and branches | top 99.15% and 98.73%, slice 98.92% and 98.39% | CI |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review |
| `rtl/` | SystemVerilog, one module per file; `mce_pkg.sv` holds `NUM_SLICES` |
| `model/` | bit-exact reference model (Python, standard library) |
| `tb/` | top-level testbench, scan shift bench, unit testbenches, SRAM and clock-gate models, four-state reset bench |
| `tests/` | model checks, generated test cases with their generator, deliberate faults |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library, per-block setup, floorplan, grid, clock and ECO files, make fragments |
| `scripts/` | project checks: floorplan and scan targets, utilization, SLVT and channels, clock tree, flat timing, scan shift, four-state run, and the sign-off driver |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | run table, run records, layout pictures |

## Use

The tools are those of the ASAP7 flow image: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the
installed sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from it counts as signed off.

```
make slice-final top-final      # both levels from the RTL to GDS (each stage reruns when its inputs change)
make abstract                   # slice LEF and Liberty per corner, one corner a session
make handoff                    # GDS, netlist, SPEF and SDC of both levels, the slice's LEF and Liberty
make signoff                    # all of the above, then signoff at both levels and the project's checks
make model-check cases-check    # the model's checks; committed cases against a fresh generation
make xprop xprop-bad            # four-state reset run, and its deliberate bad input
make scan-shift scan-shift-bad  # scan shift through every chain, and its bad input
make check-targets check-clock-tree flat-timing    # each also has a -bad target
```

The test command of continuous integration is `bash .ci/run`. It runs the
model's checks, `signoff run --only lock,design,bench,coverage` at both
levels with mutants at the top, the four-state run, the slice flow through
global placement with the floorplan check, and `signoff run --early` at both
levels.

## What is closed and what is open

Closed: specification and interface, the design review with its tests,
the full RTL at eight slices, the reference model, the self-checking bench
(both figures printed, 28 of 30 and 19 of 20 mutants caught), coverage at
both levels in CI, the four-state reset run, the slice through routing to
GDS with no router violations, the slice's views, the top's designed clock
tree, scan shift through every chain of the routed slice, and the project's
own checks with their bad inputs.

Open, each listed in `signoff/pending` with its figure and cause: the
test-mode port buffer; the slice's gate-level runs, which stop on a spine
assertion before the first reset; the slice-level mutant score (22 of 30);
the register comparison with the RTL (127 registers differ, equivalence
passed); power and IR drop, which had not finished;
the top's detailed routing, GDS and sign-off run; flat timing on the routed
levels; the slice utilization, which needs the derived outline; and two RTL
changes in the spine that the first full pass calls for, after which the RTL
is frozen:

- the crossbar's clock gate takes its enable straight from the slices'
  request and response pins, and the gate is clocked about 240 ps before the
  registers behind it, so its enable path missed by 47 ps at global routing;
- `res_ready` fans out to the 128 result data registers within the 470 ps
  left by the outside, which missed by up to 44 ps.
