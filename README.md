# Tarberon-MCE

Tarberon-MCE is a Heston stochastic-volatility Monte Carlo engine for an
option-pricing accelerator. Eight hardened slices (`mce_slice`) each turn a
block of four quasi-random paths into European, Asian and up-and-out barrier
payoff sums with pathwise delta and vega, and a vertical spine between them
dispatches jobs, reduces results, loads tables over APB and carries the read
crossbar to the shared Sobol direction table. It is built in ASAP7 at
1.06 GHz (943 ps) and is signed off at two levels, `mce_slice` and the top
`tarberon_mce`.

![block routed in run 12, slices and spine, M3 to M6](runs/images/tarberon_mce_routed_twelfth.png)

**Status: not signed off; release 1.0 has not been made.** Run 13, one
`make signoff` with the command's release bars from a clean checkout of
commit d1817ea (build emptied, 12 threads, from 18:40), passed the slice
with those bars (`SIGNOFF PASS mce_slice: 29 passed`, `"release": true`)
and failed the top (`SIGNOFF FAIL tarberon_mce: 25 passed; failed:
routing, drc, lvs, slack, electrical`). That commit was the first to hold
the wires of the nets that the ECO keeps as FIXED in its detailed routing,
to close the project's wire check. The router then shorted released nets
and new cells into fixed wires without reporting them (9 lvs shorts, 27
routing-rule markers on M2, one drc marker), so fixed wires are taken out
again (commit 5325b7b, whose flow is that of 14f5143) and the ECO routes
with every wire free, as in run 12b, whose top
passed sign-off on run 12's routed database (`SIGNOFF PASS tarberon_mce:
28 passed`). Run 13's top also missed setup by 8.3 ps and the slew limit
at two pins (345 ps), and the same ECO with free wires on that routed top
(run 13b) misses them too (-8.6 ps): the ECO that closed run 12's top
leaves this slightly different one short, and no stage repairs what the
routed ECO still misses. Run records:
[runs/release_run.rst](runs/release_run.rst) and
[runs/clean_run.rst](runs/clean_run.rst). The slice figures below come
from run 13 on commit d1817ea, the same as run 12's, and the top's from
run 12b (commit 5148a0e on run 12's routed top), unless the row names
another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | slice +7.0 ps; top +4.3 ps (functional mode at SS; -45.6 ps routed and extracted before the ECO; -8.3 ps after run 13's ECO with fixed wires); flat +4.3 ps | run 13 slice sign-off; run 12b top sign-off and `make flat-timing` |
| hold | met at every corner | slice +11.1 ps at FF; top +7.3 ps at FF, met at every corner in both modes; flat +5.2 ps at FF in both modes | run 13 slice sign-off; run 12b top sign-off and `make flat-timing` |
| slew and capacitance | the kit's limits (320 ps) | no pin over at either level (top worst 289.3 ps at SS; one pin at 329 ps in run 12, two at 345 ps in run 13) | run 13 slice, run 12b top sign-off `electrical` |
| sustained rate | 1 path step a cycle (8 slices) | 1000 path steps per kilocycle | run 13 top sign-off, bench `workload` |
| direction-table read latency | at most 8 cycles, equal for every bank | 8 to 8 cycles, all 64 slice and bank pairs | run 13 top sign-off, bench `latency` |
| slice size | about 26,000 cells, 6 macros | 59,365 cells synthesized, 65,877 routed (without fill and taps), 6 macros | run 13, `check_targets.tcl` |
| top size (spine) | about 17,000 cells | 34,462 synthesized, 38,967 routed (without fill and taps) | run 12b, `check_targets.tcl` |
| slice utilization | 56% routed | 56.10% routed (bounds 54% to 58%) | run 13, `check_targets.tcl` |
| block outline | height 1.9 to 2.1 times the width, under 210,000 um2 | 323.04 x 641.28 um, 1.99, 207,159 um2 | floorplan check, run 13 sign-off `goals` |
| SLVT share | at most 32% | 1.69% (slice, run 13), 0.62% (top, run 12b) | `check_targets.tcl` |
| static IR drop | 0.3% slice, 1.7% top | slice 0.152% (VDD) and 0.142% (VSS) at 42.98 mW; top 1.58% (VDD) and 1.63% (VSS) at 351.0 mW, fed at the 180 bump points on M9, each slice at its own run's power | run 13 slice, run 12b top sign-off `ir` |
| coverage | 90% of lines and branches | top 99.19% and 98.78%, slice 99.53% and 99.54% | run 13 sign-off at both levels |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18, slice 27 and 19 | run 13 sign-off at both levels |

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
make signoff SIGNOFF_FLAGS=--release    # the same with the command's release bars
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
mutants at both levels in CI, unit benches and the four-state reset run.
The slice passes sign-off from a clean build: run 12 routed it with 0
violations at 56.10%, its ECO stage released 21 nets and changed no
other, and its whole sign-off run ended in `SIGNOFF PASS` (timing in both
modes at every corner, IR drop 0.152%, drc, lvs, the register comparison
with the RTL, gatesim, power, clocks, mutants). Run 13 rebuilt it to the
same sign-off figures and passed it with the command's release bars. Its clock tree now sizes
the SRAM clock gates before the tree and balances the gated parts, and
the project's clock check passes it at every corner in both modes
(spread 44.7 ps at SS against 60 ps). The top places in
fences by row with the row-node clock tree and scan chains ordered by
branch, routes with no violation, and after the ECO stage meets setup and
hold in both modes at every corner in sign-off and in flat timing across
both levels (every slice copy with its own SPEF). Its drc, lvs, IR drop
(1.58% and 1.63% against 1.7%), equivalence, crossings, power and mutants
pass, and the clock check passes every branch at every corner in both
modes. Scan shift passes through every chain of both final netlists, and
every project check is seen to fail on its bad input. `make signoff` has
run end to end from a clean checkout once (run 12), and it reports its
misses instead of stopping at the first. The top of run 12b passes
sign-off with the slice-output buffers in its ECO. These top figures rest
on run 12's routed top: run 13's, rebuilt on a slice whose views differ
slightly, misses setup and slew after the same ECO (see the open list).

The top bench resets each domain alone and both together at every cycle of
a table access through the APB crossing (part `reset_crossing`), with an
access in the first cycle after each reset and each reset at its minimum
length (50 ns for `rst_n`, 40 ns for `presetn`).

Open, each in `signoff/pending` with its figure and cause:

- No single `make signoff` from a clean checkout has passed at both
  levels. Run 12 failed the top on one pin (329 ps). Run 13, the attempt
  at the release run, failed the top on shorts that the router made into
  fixed wires (that change is taken out again) and on setup (-8.3 ps) and
  slew (two pins at 345 ps), which the same ECO with free wires on its
  routed top misses too (run 13b, -8.6 ps). The ECO closes run 12's top
  but not run 13's, and no stage repairs what the routed ECO still
  misses; a second ECO pass stopped on stale global routes.
- The project's ECO wire check fails at the top: the router changed the
  wires of 252 nets beside the 1,059 that the ECO released (run 12b; 249
  beside 973 in run 12). Holding the kept wires fixed (run 13) made the
  router short into them, so the check stays open after three attempts.
- Surviving mutants (four at the slice, five at the top, the same draw as
  before) have no test: each was argued invisible at its level's ports,
  with simulation evidence.
- Two faulty copies of the spine pass the top bench: an APB acknowledge
  given after its request was withdrawn (the one-cycle acknowledge is
  masked by the minimum reset lengths) and a table write acknowledged
  before the slices answer (the reset follows the write up the spine one
  register behind it, so the write still lands). The reset sweep checks
  for a landed write and for no replay have not been seen to fail.
- Release 1.0 has not been made: it needs a `make signoff` from a clean
  checkout with the command's release bars that passes both levels.
