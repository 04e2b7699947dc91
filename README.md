# Tarberon-MCE

Tarberon-MCE is a Heston stochastic-volatility Monte Carlo engine for an
option-pricing accelerator. Eight hardened slices (`mce_slice`) each turn a
block of four quasi-random paths into European, Asian and up-and-out barrier
payoff sums with pathwise delta and vega, and a vertical spine between them
dispatches jobs, reduces results, loads tables over APB and carries the read
crossbar to the shared Sobol direction table. It is built in ASAP7 at
1.06 GHz (943 ps) and is signed off at two levels, `mce_slice` and the top
`tarberon_mce`.

![block of release 1.0 as streamed in run 14, slices and spine, M3 to M6](runs/images/tarberon_mce_release.png)

**Status: version 1.1 is not signed off.** The RTL changed after release 1.0 (commit 6112332: a slice refuses a latency-monitor arm while a block start is under way, and a ROUND read holds no job start). Run 15 lays both levels out again from that RTL. The slice is done and signed off: `SIGNOFF PASS mce_slice: 27 passed` (a whole run with `--record`, on commit ee390c8's bench); a run with the release bars on commit 96b7a4f, whose slice bench adds the check that caught the one new surviving mutant, was under way when this was written. The top is being laid out from the same RTL and is not signed off on it; its figures below are still run 14's, of release 1.0's RTL, and say so. Run record: [runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.0 (run 14, one `make signoff NUM_CORES=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release` from a clean checkout of commit c2e861e) gave
`SIGNOFF PASS` at both levels with the release bars, with every project
check passing except the top's ECO wire check. Its record:
[runs/release_1_0.rst](runs/release_1_0.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | slice +5.7 ps (run 15); top +4.3 ps and flat +4.3 ps (run 14, release 1.0's RTL) | run 15 slice sign-off; run 14 top sign-off and `make flat-timing` |
| hold | met at every corner | slice +9.9 ps at FF (run 15); top +7.3 ps at FF and flat +5.2 ps (run 14, release 1.0's RTL) | run 15 slice sign-off; run 14 top sign-off and `make flat-timing` |
| slew and capacitance | the kit's limits (320 ps) | slice: no pin over (run 15); top: no pin over, worst 289.3 ps at SS (run 14) | sign-off `electrical` |
| sustained rate | 1 path step a cycle (8 slices) | 1000 path steps per kilocycle (bench `workload` on the mended RTL, pclk at 10 ns; run 14's top sign-off `goals` on release 1.0's) | top bench, commit 47580c8 |
| direction-table read latency | at most 8 cycles, equal for every bank | 8 cycles for every bank, spread 0, with eight slices and with four | top bench `latency`, commit 47580c8, and `make four-slice-bench` |
| slice size | about 26,000 cells, 6 macros | 59,036 cells synthesized, 67,975 placed (sign-off count, with taps), 6 macros | run 15 slice sign-off `size`, `placement` |
| top size (spine) | about 17,000 cells | 34,634 synthesized (run 15); 38,967 routed in run 14 | run 15 synthesis log; run 14 `check_targets.tcl` |
| slice utilization | 56% routed | 57.19% after the ECO stage (bounds 54% to 58%) | run 15 flow report |
| block outline | height 1.9 to 2.1 times the width, under 210,000 um2 | 323.04 x 641.28 um, 1.99, 207,159 um2 (the floorplan is unchanged) | run 14 floorplan check and top sign-off `goals` |
| SLVT share | at most 32% | 3.2% (slice, run 15); 0.62% (top, run 14) | run 15 flow report; run 14 `check_targets.tcl` |
| static IR drop | 0.3% slice, 1.7% top | slice 0.146% at 43.36 mW (run 15); top 1.58% (VDD) and 1.63% (VSS) at 351.0 mW (run 14) | sign-off `ir` |
| coverage | 90% of lines and branches | slice 99.54% and 99.54% (run 15); top 99.19% and 98.78% (run 14) | sign-off |
| mutants | 26 of 30 and 14 of 20 | slice 26 and 19 (run 15, on ee390c8's slice bench); top 27 and 18 (run 14) | sign-off |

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
make four-slice-bench           # the top bench on the four-slice build (latency, monitor_start, round_read)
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
commit b07c5cb). The release commit's run, from a clean clone of commit 53959ce with an
empty HOME on 7 threads (`CI_THREADS=7`), passed all 17 steps in 27
minutes beside an 8-thread routing trial. The top's floorplan check needs
the top placed, which would bring CI to about 30 minutes, so it runs only
with `CI_TOP_PLACE=1`.

## What is closed and what is open

Closed: specification and interface, the design review with its tests, the
full RTL at eight slices with the changes after the freeze (no clock
gate's enable crosses rows or takes a port, and every job and result
input goes straight into a register at the top's ports), the reference
model, the self-checking benches of the top and of the slice, coverage and
mutants at both levels in CI, unit benches and the four-state reset run.
The two faults of release 1.0's RTL (a monitor arm at a block start that
corrupted the block's Sobol points; a ROUND read that held a waiting job
back a frame) are mended, and the bench parts `monitor_start` and
`round_read` fail on the old RTL and pass on the new, with eight slices
and with four (`make four-slice-bench`, also in CI). In run 15 the slice
of the mended RTL routes with 0 violations, meets timing after its ECO
stage (+5.7 ps setup, +9.9 ps hold) and passes sign-off (27 checks,
`--record`).

What follows was closed by run 14 on release 1.0's RTL, and is redone for
the top by run 15: run 14, one `make signoff` from a clean checkout with
the command's release bars, signs off both levels. The slice routes with 0 violations
at 56.10%, its ECO stage releases 21 nets and changes no other, and its
sign-off passes (timing in both modes at every corner, IR drop 0.152%,
drc, lvs, the register comparison with the RTL, gatesim, power, clocks,
mutants). Its clock tree sizes the SRAM clock gates before the tree and
balances the gated parts, and the project's clock check passes it at
every corner in both modes (spread 44.7 ps at SS against 60 ps). The top
places in fences by row with the row-node clock tree and scan chains
ordered by branch, routes with no violation, and after the ECO stage
(slice-output buffers included) meets setup and hold in both modes at
every corner in sign-off and in flat timing across both levels (every
slice copy with its own SPEF). Its drc, lvs, routing, IR drop (1.58% and
1.63% against 1.7%), equivalence, crossings, power, mutants and the
levels check (the slice's report of the same run) pass, and the clock
check passes every branch at every corner in both modes. Scan shift
passes through every chain of both final netlists, and every project
check is seen to fail on its bad input. `make handoff` collects the
views of both levels from the run's final databases.

Every part of the top bench runs with `pclk` at 10 ns, asynchronous to
`clk`, from a phase that the seed gives, in sign-off's bench, gate-level,
coverage and mutant runs alike. Parts that time an access to a core cycle
(`monitor_start`, `round_read`) move one rising `pclk` edge to the time
they aim at and run on at 10 ns from there; `reset_both` adds to its
10 ns sweep one of 32 offsets with `pclk` following `clk`, the only
relation in which a reset reaches the core while it still works on the
access. The bench's four runs take about 140 s in all, against the 40 s
that the sign-off command's bench guide gives, since every table load
crosses at the APB's rate (about 80 ns a word); gate-level and mutant runs
take longer in proportion.

The top bench resets each domain alone and both together at every cycle of
a table access through the APB crossing (part `reset_crossing`), with an
access in the first cycle after each reset and each reset at its minimum
length (50 ns for `rst_n`, 40 ns for `presetn`).

Open, each in `signoff/pending` with its figure and cause:

- The mended RTL's top is not signed off: run 15 was laying it out when
  this was written, and the project's checks that need the top (flat
  timing, scan shift, targets, clock tree, ECO wires, hand-off) have not
  run on it.
- The slice of run 15 released 259 nets in its ECO stage (21 in run 14);
  its wire check has not run yet.

- The project's ECO wire check fails at the top: the router changed the
  wires of 252 nets beside the 1,059 that the ECO released (run 14, as in
  run 12b; 249 beside 973 in run 12). Holding the kept wires fixed (run
  13) made the router short into them, so the check stays open after
  three attempts. The slice passes it (0 changed beside 21).
- The top's ECO closes this routed top with 4.3 ps to spare, and repairs
  on estimates for the nets that it changes. On run 13's slightly
  different routed top the same ECO left 8.6 ps of setup and two pins
  over the slew limit (run 13b), and the flow has no stage that repairs
  what the routed ECO still misses. A trial second pass outside the flow
  (placement estimates for the nets that it changes, global routes for
  the released nets alone) took run 13b's result to +2.1 ps with no slew
  miss and 32 nets released; it is not in release 1.0.
- Surviving mutants (four at the slice, five at the top, the same draw as
  before) have no test: each was argued invisible at its level's ports,
  with simulation evidence.
- Two faulty copies of the spine pass the top bench: an APB acknowledge
  given after its request was withdrawn (the one-cycle acknowledge is
  masked by the minimum reset lengths) and a table write acknowledged
  before the slices answer (the reset follows the write up the spine one
  register behind it, so the write still lands). The reset sweep checks
  for a landed write and for no replay have not been seen to fail.
