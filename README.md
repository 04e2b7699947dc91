# Tarberon-MCE

Tarberon-MCE is a Heston stochastic-volatility Monte Carlo engine for an
option-pricing accelerator. Eight hardened slices (`mce_slice`) each turn a
block of four quasi-random paths into European, Asian and up-and-out barrier
payoff sums with pathwise delta and vega, and a vertical spine between them
dispatches jobs, reduces results, loads tables over APB and carries the read
crossbar to the shared Sobol direction table. It is built in ASAP7 at
1.06 GHz (943 ps) and is signed off at two levels, `mce_slice` and the top
`tarberon_mce`.

![block placed in run 8, slices and fenced spine](runs/images/tarberon_mce_place_eighth.png)

**Status: not signed off.** Both levels are laid out at the frozen outline
(slice 140.4 x 155.52 um, block 323.04 x 641.28 um, the specification's
"RTL freeze and the outline"). The slice's third build (RTL of bb20954)
is signed off: its whole `signoff run` ended in `SIGNOFF PASS` (29 checks).
Commit bbeef1c since changed the assertions in the slice's RTL files (no
synthesized logic), so the slice has to be built and signed off again from
the present RTL. The top's sixth run was routed and streamed: sign-off's
drc and lvs passed on its GDS, but
it missed setup by 53.4 ps after the ECO stage and IR drop by 4.1% against
1.7%. Its eighth run takes the reducer's one-hot selects, fences that keep
the crossbar's response words off detours, and a denser M8 and M9 mesh; it
reached global routing at -2.6 ps, but the kernel's out-of-memory killer
stopped its detailed routing at 49 GB twice, at 8 and at 6 threads, with
74 violations left. The top's whole sign-off run has not been made. Every
open item is in `signoff/pending` with its figure and cause. Figures come from
[runs/closure_pass.rst](runs/closure_pass.rst): the slice's from its whole
sign-off run on the database built by the flow of commit b4b3d9f (RTL of
bb20954), the top's routed figures from its sixth run (RTL of 842215e,
flow of b4b3d9f) and its global-routing figure from the eighth (RTL of
3d8cd97, flow of 802ab19); bench, coverage and mutant figures from the
function runs of CI on commit 111b157.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | slice, sign-off: +6.2 ps; top run 6: -112.8 ps routed and extracted, -53.4 ps after the ECO (92 endpoints, `signoff run --only`); top run 8: -2.6 ps at global routing (estimate, not yet routed); flat, run 6: -53.4 ps (functional mode) | runs/closure_pass.rst |
| hold | met at every corner | slice, sign-off: +10.3 ps at FF; top run 6: -12.5 ps at FF routed and extracted, +7.5 ps after the ECO; top run 8: +14.2 ps at global routing (estimate); flat, run 6: -2.0 ps at FF (functional mode, 22 endpoints) | runs/closure_pass.rst |
| sustained rate | 1 path step a cycle (8 slices) | 1000 path steps per kilocycle | top bench `workload` |
| direction-table read latency | at most 8 cycles, equal for every bank | 8 to 8 cycles, all 64 slice and bank pairs | top bench `latency` |
| slice size | about 26,000 cells, 6 macros | 59,365 cells synthesized, 65,500 routed (without fill and taps), 6 macros | slice sign-off |
| top size (spine) | about 17,000 cells | 38,068 placed (without fill and taps) | top early check |
| slice utilization | 56% routed | 55.91% routed (bounds 54% to 58%) | `check_targets.tcl` |
| block outline | height 1.9 to 2.1 times the width, under 210,000 um2 | 323.04 x 641.28 um, 1.99, 207,159 um2 | floorplan check |
| SLVT share | at most 32% | 1.63% (slice, routed), 1.2% (top, global routing) | `check_targets.tcl`, stage record |
| static IR drop | 0.3% slice, 1.7% top | slice: 0.15% (VDD) and 0.14% (VSS) at 42.8 mW; top run 6: 4.10% (VDD) and 4.07% (VSS) at 349.7 mW, with the former mesh; the present mesh is estimated at 1.57% and not yet signed off | slice sign-off; `signoff run --only power,ir` on run 6 |
| coverage | 90% of lines and branches | top 99.18% and 98.77%, slice 99.53% and 99.53% | CI on 111b157 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18, slice 27 and 19 | CI on 111b157 |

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
clean clone of commit a28863b (the checkers' new arming) with an empty HOME
passed all 17 steps in 72 minutes on 3 threads, beside a routing run at 12
threads; one from commit 111b157 passed in 30 minutes on 6 threads. The
longest step is the top's function run with mutants. The
last run on all 15 threads, from a clean clone of commit b07c5cb, took
about 19 minutes. The top's floorplan check needs
the top placed, which would bring CI to about 30 minutes, so it runs only
with `CI_TOP_PLACE=1`.

## What is closed and what is open

Closed: specification and interface, the design review with its tests, the
full RTL at eight slices with the changes after the freeze (no clock
gate's enable crosses rows or takes a port, and every job and result
input goes straight into a register at the top's ports), the reference
model, the self-checking benches of the top and of the slice, coverage and
mutants at both levels in CI, unit benches, the four-state reset run, and
the slice at the frozen outline: routed with 0 violations at 55.91%, the
ECO stage on its routed database (11 cells, 42 nets released and routed in
one attempt), and its whole sign-off run, `SIGNOFF PASS` (timing in both
modes at every corner, IR drop 0.15%, drc, lvs, the register comparison
with the RTL, gatesim, power, clocks, mutants). The top places in fences by
row with the row-node clock tree and scan chains ordered by branch, and
reaches global routing with no overflow at -2.6 ps. The top bench resets
each domain alone and both together at every cycle of a table access
through the APB crossing (part `reset_crossing`).

Open, each in `signoff/pending` with its figure and cause:

- The top of run 6 (RTL of 842215e) is routed, streamed and through the
  ECO stage, and sign-off's drc passed on its GDS (429 windows, 47
  minutes at 8 windows at a time), but it misses setup by 53.4 ps after the
  ECO (92 endpoints; -112.8 ps extracted before it), IR drop by 4.10%
  against 1.7%, and structure and constrained on clock gates that the
  repairs cloned with their clock pins undriven. Flat timing in the
  functional mode gives -53.4 ps of setup at SS and -2.0 ps of hold at FF.
- Run 8 carries the fix of each cause: the reducer's one-hot selects (RTL
  of 3d8cd97), fences that put logic feeding several rows with its driver
  (run 6's crossbar response words went through row 0's band and back),
  the ECO's reconnection of cloned clock gates, and M8 and M9 stripes of
  2.0 um every 7.2 um with M7 every 5.4 um (estimated at 1.57% of drop).
  It reached global routing at -2.6 ps with hold +14.2 ps and no overflow.
  Its detailed routing came down to 74 violations on M3 and was then
  killed by the out-of-memory killer at 49 GB in the router's
  stubborn-tiles iteration, at 8 threads and again at 6, so the top of this
  RTL is not routed; its ECO, final stage, whole sign-off run, flat timing,
  clock check and scan shift on the final netlist are open.
- The top's gate-level bench (sign-off's gatesim, on run 6) failed from one
  random start: the slices' reset comes through a synchronizer and three
  registers that start random, and the units' assertions armed on the first
  cycle they saw their reset high. They now arm after eight cycles of reset
  (commit bbeef1c), and gatesim passed on a copy of run 6's database; the
  change is in the slice's RTL files, so the slice needs its build and
  sign-off again. On the same database lvs passed, and crossings passed
  once the cloned gates were reconnected.
- The project's clock check fails on the slice: its registers' clock
  arrivals span 118.5 ps at SS against the check's 60 ps, since the six
  SRAMs are clocked 50 to 65 ps ahead of the flops by their own gates.
- The project's ECO wire check fails at both levels: the router changed
  the wires of 5 nets beside the 42 that the ECO released at the slice, and
  of 201 beside 1,032 at the top.
- Surviving mutants (four at the slice, five at the top) have no test: each
  was argued invisible at its level's ports, with simulation evidence, and
  two of the top's were proved equivalent.
- Two faulty copies of the spine pass the top bench: an APB acknowledge
  given after its request was withdrawn (the one-cycle acknowledge is
  masked by the minimum reset lengths) and a table write acknowledged
  before the slices answer (the reset follows the write up the spine one
  register behind it, so the write still lands). The reset sweep checks
  for a landed write and for no replay have not been seen to fail.
- `make signoff` from a clean checkout has not been run end to end.
