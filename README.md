# Tarberon-MCE

Tarberon-MCE is a Heston stochastic-volatility Monte Carlo engine for an
option-pricing accelerator. Eight hardened slices (`mce_slice`) each turn a
block of four quasi-random paths into European, Asian and up-and-out barrier
payoff sums with pathwise delta and vega, and a vertical spine between them
dispatches jobs, reduces results, loads tables over APB and carries the read
crossbar to the shared Sobol direction table. It is built in ASAP7 at
1.06 GHz (943 ps) and is signed off at two levels, `mce_slice` and the top
`tarberon_mce`.

![block routed in run 11, slices and spine, M3 to M6](runs/images/tarberon_mce_routed_eleventh.png)

**Status: both levels pass sign-off; two of the project's checks fail and
the release is not made.** Both levels are laid out at the
frozen outline (slice 140.4 x 155.52 um, block 323.04 x 641.28 um, the
specification's "RTL freeze and the outline"). The slice, rebuilt from the
inputs of its fourth build (RTL of bbeef1c, flow of 8b72172), is signed
off: its whole `signoff run` ended in `SIGNOFF PASS` (29 checks, setup
+12.2 ps, hold +10.2 ps). The top's eleventh run (RTL of 373a256, flow of
b75a29d, on that slice) is routed with no violation, through the ECO
stage and streamed, and meets setup and hold in both modes at every
corner in sign-off: +11.4 ps setup at SS and +9.8 ps hold at FF in the
functional mode. Its whole sign-off run (`signoff run
signoff/tarberon_mce.toml -j 9 --record`, 76 minutes) ended in `SIGNOFF
PASS tarberon_mce: 29 passed`, and flat timing across both levels passes
in both modes at both corners. The project's own checks still fail in two
places (the slice's clock spread and the ECO wire check at both levels),
`make signoff` has not been run end to end from a clean checkout, and
release 1.0 is not made (run records:
[runs/closure_pass.rst](runs/closure_pass.rst), "The top, run 11"). Every
open item is in `signoff/pending` with its figure and cause. The slice's
figures come from its whole sign-off run on the rebuilt database; the
top's from run 11's stage logs and its whole sign-off run on commit
8b313d1; bench, coverage and mutant figures from the function runs of CI
on commit 111b157 and, for the top, that sign-off run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | slice, sign-off: +12.2 ps; top run 11, sign-off: +11.4 ps (functional mode at SS; -46.1 ps routed and extracted before the ECO); flat, run 11: +10.7 ps (functional mode at SS) | runs/closure_pass.rst |
| hold | met at every corner | slice, sign-off: +10.2 ps at FF; top run 11, sign-off: +9.8 ps at FF, met at every corner in both modes; flat, run 11: +8.4 ps at FF (functional mode), +4.7 ps in shift | runs/closure_pass.rst |
| sustained rate | 1 path step a cycle (8 slices) | 1000 path steps per kilocycle | top bench `workload` |
| direction-table read latency | at most 8 cycles, equal for every bank | 8 to 8 cycles, all 64 slice and bank pairs | top bench `latency` |
| slice size | about 26,000 cells, 6 macros | 59,365 cells synthesized, 65,500 routed (without fill and taps), 6 macros | slice sign-off |
| top size (spine) | about 17,000 cells | 34,470 synthesized, 38,851 routed (without fill and taps) | top run 11, `check_targets.tcl` |
| slice utilization | 56% routed | 55.91% routed (bounds 54% to 58%) | `check_targets.tcl` |
| block outline | height 1.9 to 2.1 times the width, under 210,000 um2 | 323.04 x 641.28 um, 1.99, 207,159 um2 | floorplan check |
| SLVT share | at most 32% | 1.62% (slice, routed), 0.52% (top, run 11 routed) | `check_targets.tcl` |
| static IR drop | 0.3% slice, 1.7% top | slice: 0.15% (VDD) and 0.14% (VSS) at 42.8 mW; top run 11: 1.57% (VDD) and 1.62% (VSS) at 349.7 mW, fed at the 180 bump points on M9, each slice at its own run's 42.81 mW | slice sign-off; top run 11 sign-off `ir` |
| coverage | 90% of lines and branches | top 99.19% and 98.78% (run 11 sign-off), slice 99.53% and 99.53% (CI on 111b157) | sign-off, CI |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18 (run 11 sign-off), slice 27 and 19 (CI on 111b157) | sign-off, CI |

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

The test command of continuous integration is `bash .ci/run`. It runs four
groups side by side with their own thread shares: the model's checks, the
unit benches and the four-state run; `signoff run --only
lock,design,bench,mutants,coverage` at each level; and the slice flow through
placement with the floorplan check, the slice's abstract, the top's
synthesis and `signoff run --early` at both levels. A whole run from a
clean clone of commit 5874f41 (the floorplan stage keyed on the netlist)
with an empty HOME passed all 17 steps in 32 minutes on 6 threads, beside
the top's sign-off run at 14 threads; one from commit 111b157 passed in 30
minutes on 6 threads on an otherwise idle machine. The longest step is the
top's function run with mutants. The last run on all 15 threads, from a
clean clone of commit ad18d67 with an empty HOME, passed all 17 steps in
22 minutes beside a slice build at 3 threads (about 19 minutes alone on
commit b07c5cb). The top's floorplan check needs
the top placed, which would bring CI to about 30 minutes, so it runs only
with `CI_TOP_PLACE=1`.

## What is closed and what is open

Closed: specification and interface, the design review with its tests, the
full RTL at eight slices with the changes after the freeze (no clock
gate's enable crosses rows or takes a port, and every job and result
input goes straight into a register at the top's ports), the reference
model, the self-checking benches of the top and of the slice, coverage and
mutants at both levels in CI, unit benches, the four-state reset run, and
the slice at the frozen outline from the present RTL: routed with 0
violations at 55.91%, the ECO stage on its routed database (11 cells, 42
nets released and routed in one attempt), and its whole sign-off run,
`SIGNOFF PASS` (timing in both modes at every corner, IR drop 0.15%, drc,
lvs, the register comparison with the RTL, gatesim, power, clocks,
mutants). The top places in fences by row with the row-node clock tree and
scan chains ordered by branch, each lockup latch beside its launching
flop; run 11 routes it with no violation and, after the ECO stage, meets
setup and hold in both modes at every corner in sign-off (+11.4 ps setup
at SS, +9.8 ps hold at FF) and in flat timing across both levels (every
slice copy with its own SPEF: +10.7 ps setup at SS, +8.4 ps hold at FF).
Its whole sign-off run on the final database ends in `SIGNOFF PASS`
(drc on 429 windows in 4,412 s, lvs, IR drop 1.57% on VDD and 1.62% on
VSS against 1.7%, equiv, rtl, gatesim, crossings, power, mutants), and
the project's clock check passes
every branch of the top at every corner in both modes (the south end 9.0
ps ahead of the slices at SS, clock-pin slew 52.9 ps at TT). Scan shift
passes through every chain of both final netlists.
The top bench resets each domain alone and both together at every cycle of
a table access through the APB crossing (part `reset_crossing`).

Open, each in `signoff/pending` with its figure and cause:

- The project's clock check fails on the slice: its registers' clock
  arrivals span 118.7 ps at SS against the check's 60 ps. The six SRAMs
  are clocked about 90 ps ahead of the flops, since their gates were
  ICGx1 while the tree was built and balanced and repair made them ICGx4
  afterwards, and the flops alone span about 64 ps between the tree's
  gated parts. A slice tree that sizes those gates first and balances the
  gated parts reads 47.3 ps at SS on placement estimates in a separate
  build; it is not yet committed, routed or signed off.
- The project's ECO wire check fails at both levels: the router changed
  the wires of 5 nets beside the 42 that the ECO released at the slice, and
  of 188 beside 814 at the top (run 11).
- Surviving mutants (four at the slice, five at the top) have no test: each
  was argued invisible at its level's ports, with simulation evidence, and
  two of the top's were proved equivalent.
- Two faulty copies of the spine pass the top bench: an APB acknowledge
  given after its request was withdrawn (the one-cycle acknowledge is
  masked by the minimum reset lengths) and a table write acknowledged
  before the slices answer (the reset follows the write up the spine one
  register behind it, so the write still lands). The reset sweep checks
  for a landed write and for no replay have not been seen to fail.
- `make signoff` from a clean checkout has not been run end to end, and
  release 1.0 has not been made.
