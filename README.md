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

**Status: not signed off.** The RTL is frozen (specification, "RTL freeze and
the outline"). Both levels are routed to GDS at the trial outlines (slice
146.88 x 172.8 um, block 336 x 710.4 um) and both have been through
`signoff run`; neither says `SIGNOFF PASS`. Every miss is in
`signoff/pending` with its figure and cause. Figures come from the runs in
[runs/index.rst](runs/index.rst): the slice's from the first full pass
(flow of commit 5bfde2e, RTL unchanged since in its netlist), the top's from
the frozen-RTL pass (RTL of commit 0853806, whose netlists are those of the
freeze at 13a7c05; flow of commit 44d8471, GDS stream of commit 86f387e); bench figures from `signoff run --only
lock,design,bench` at both levels.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | slice, sign-off: +10.2 ps; top, sign-off: -35.1 ps (27 endpoints, crossbar gate enables); flat, both levels extracted: -56.7 ps | runs/first_full_pass.rst, runs/frozen_rtl_pass.rst |
| hold | met at every corner | slice, sign-off: +1.5 ps at FF; top, sign-off: -29.5 ps at FF (545 endpoints, spine to slice inputs); flat: -45.4 ps at FF | runs/first_full_pass.rst, runs/frozen_rtl_pass.rst |
| sustained rate | 1 path step a cycle (8 slices) | 1000 path steps per kilocycle | bench `workload` |
| direction-table read latency | at most 8 cycles, equal for every bank | 8 to 8 cycles, all 64 slice and bank pairs | bench `latency` |
| slice size | about 26,000 cells, 6 macros | 58,765 cells synthesized, 65,722 routed (without fill), 6 macros | runs/first_full_pass.rst |
| top size (spine) | about 17,000 cells | 36,160 synthesized, 39,252 routed (without fill and taps) | runs/frozen_rtl_pass.rst |
| slice utilization | 56% routed | 45.9% routed in the trial outline; the outline for 56% (126.576 x 172.8 um) is derived in the specification and not yet laid out | `check_targets.tcl` |
| SLVT share | at most 32% | 2.6% (slice), 0.08% (top), routed | `check_targets.tcl` |
| channels between slices | at most 10 um | 5.76 um, all six, routed top | `check_targets.tcl` |
| static IR drop | 0.3% slice, 1.7% top | slice: 0.27% (VDD) and 0.26% (VSS) at 21.6 mW; top: 0.93% and 1.08%, with the slices at no power and fed over the M9 pins, not from bumps | runs/frozen_rtl_pass.rst |
| coverage | 90% of lines and branches | top 99.16% and 98.75%, slice 98.92% and 98.39% | CI |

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
make unit-check                 # unit benches of the crossbar and of the Sobol generators
make xprop xprop-bad            # four-state reset run, and its deliberate bad input
make scan-shift scan-shift-bad  # scan shift through every chain, and its bad input
make check-targets check-clock-tree flat-timing    # each also has a -bad target
```

The test command of continuous integration is `bash .ci/run`. It runs the
model's checks, the unit benches, `signoff run --only lock,design,bench,coverage` at both
levels with mutants at the top, the four-state run, the slice flow through
global placement with the floorplan check, and `signoff run --early` at both
levels.

## What is closed and what is open

Closed: specification and interface, the design review with its tests, the
full RTL at eight slices and its freeze, the reference model, the
self-checking bench (both figures printed; at the top 28 of 30 and 19 of 20
mutants caught), unit benches of the crossbar and Sobol generators,
coverage at both levels in CI, the four-state reset run, both levels routed
with no router violations and streamed to GDS, the slice's views, the top's
designed clock tree, scan shift through every chain of both routed
netlists, the project's own checks with their bad inputs, and gate-level
runs from random starts at the top.

Open, each listed in `signoff/pending` with its figure and cause:

- Top timing after routing: setup -35.1 ps at the crossbar ports' gate
  enables and hold -29.5 ps at FF into the slices. The placer drew the
  crossbar to the middle of the spine instead of beside each row, and the
  slices' clocks arrive 52 to 110 ps after the spine's, because the trim at
  the port was measured on placement estimates. Repair on the routed
  database is off: the ECO stage's detailed routing took up every net again.
- Top electrical (136 pins over the slew limit on the extracted routing),
  clock-pin slew and port skew in the spine's register tree, and the chain
  ports' zero functional budget (sdc).
- The slice: its utilization (45.9%, the derived outline not yet laid out),
  the test-mode port buffer (electrical), the register comparison with the
  RTL (naming after synthesis; cause found, fix needs a rebuild), the mutant
  score (22 of 30 caught in the last run; two more, and one control
  mutant, caught by hand since).
- Flat timing across both levels, and the top's IR drop from real bump
  positions with the slices' power.
- The top's drc, which did not finish: the deck takes about 15 minutes a
  window and the top has 490 windows.
- `make signoff` exists but has not been run end to end; its stages and
  checks were run one by one, as the run records say.

The next pass lays out both levels at the derived outline with: the
crossbar's stages fenced beside their rows, the trim measured on extracted
parasitics, post-route repair that routes only the changed nets, the slice
synthesized with its register names kept, and the test-mode port buffer in
the slice.
