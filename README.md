# Tarberon-MCE

Tarberon-MCE is a Heston stochastic-volatility Monte Carlo engine for an
option-pricing accelerator. Eight hardened slices (`mce_slice`) each turn a
block of four quasi-random paths into European, Asian and up-and-out barrier
payoff sums with pathwise delta and vega, and a vertical spine between them
dispatches jobs, reduces results, loads tables over APB and carries the read
crossbar to the shared Sobol direction table. It is built in ASAP7 at
1.06 GHz (943 ps) and is signed off at two levels, `mce_slice` and the top
`tarberon_mce`.

![block of version 1.1 as streamed in run 15, slices and spine, M3 to M6](runs/images/tarberon_mce_release_1_1.png)

**Status: version 1.1 is signed off at both levels** (run 15): `SIGNOFF PASS mce_slice: 29 passed` with the command's release bars, and `SIGNOFF PASS tarberon_mce: 29 passed` in a whole run with `--record`; a run with the release bars was under way when this was written. Every figure below is run 15's unless it names another run. Its layout ran from a clean clone of commit 6112332 (whose working tree later moved to commits that changed no layout input) through the ECO stage at both levels (`make build/tarberon_mce/final.gds abstract NUM_CORES=12`); the swap stage, the final stage and the slice's views then ran on those databases at commit ec59a41, with no earlier stage's input changed, and the sign-off runs and the project's checks ran at ec59a41. The project's checks pass except two, both open in `signoff/pending`: the ECO wire check at both levels, and the clock-tree check's register spread in the slice at the slow corner (65.7 ps against 60 ps). Run record: [runs/release_1_1.rst](runs/release_1_1.rst); release 1.0's, on the RTL before the two mends of version 1.1: [runs/release_1_0.rst](runs/release_1_0.rst).

| target | specification | measured (run 15) | where |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | slice +5.7 ps; top +12.2 ps; flat across both levels +4.6 ps | sign-off `slack` at each level; `make flat-timing` |
| hold | met at every corner | slice +9.9 ps at FF; top +11.9 ps at FF; flat +9.0 ps at FF (func) and +6.0 ps (shift) | sign-off `slack`; `make flat-timing` |
| slew and capacitance | the kit's limits (320 ps) | no pin over at either level; worst 293 ps (slice) and 288.8 ps (top) at SS | sign-off `electrical` |
| sustained rate | 1 path step a cycle (8 slices) | 1000 path steps per kilocycle | top sign-off `goals` (bench `workload`, pclk at 10 ns) |
| direction-table read latency | at most 8 cycles, equal for every bank | 8 cycles for every bank, spread 0, with eight slices and with four | top sign-off `goals` (bench `latency`); `make four-slice-bench` at commit 47580c8, not in run 15 |
| slice size | about 26,000 cells, 6 macros | 59,036 cells synthesized, 67,975 placed (sign-off count, with taps), 6 macros | slice sign-off `size`, `placement` |
| top size (spine) | about 17,000 cells | 34,626 synthesized, 39,007 placed | top sign-off `size`; `make check-targets` |
| slice utilization | 56% routed | 57.19% (bounds 54% to 58%) | `make check-targets` |
| block outline | height 1.9 to 2.1 times the width, under 210,000 um2 | 323.04 x 641.28 um, 1.99, 207,159 um2 | `make floorplan-check-top`; top sign-off `goals` |
| SLVT share | at most 32% | 3.50% (slice), 0.82% (top, after 207 swaps) | `make check-targets` |
| static IR drop | 0.3% slice, 1.7% top | slice 0.146% at 43.36 mW; top 1.59% (VDD) and 1.65% (VSS) at 354.0 mW | sign-off `ir` |
| coverage | 90% of lines and branches | slice 99.54% and 99.54%; top 99.19% and 98.79% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | slice 27 and 19; top 27 and 18 | sign-off `mutants` |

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
make check-eco-wires check-swap-wires check-swap-bad    # wires that the ECO and swap stages keep; the swap stage on a bad input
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
with `CI_TOP_PLACE=1`. Continuous integration on the landing of commit 1cac734
passed in 2,074 s.

## What is closed and what is open

Closed: specification and interface, the design review with its tests, the
full RTL at eight slices, the reference model, the self-checking benches of
the top and of the slice, coverage and mutants at both levels in CI, unit
benches and the four-state reset run. A slice refuses a latency-monitor arm
from its block's first word to its `fe_start` cycle, and only table
accesses and ROUND writes hold a job start at a frame boundary; the bench
parts `monitor_start` and `round_read` check both with eight slices and
with four (`make four-slice-bench`, also in CI).

Run 15 (figures in the table above) lays out and signs off both levels. The
slice routes with 0 violations at 57.19%, meets setup and hold after its
ECO stage, and passes sign-off with the release bars (29 checks: timing in
both modes at every corner, IR drop 0.146%, drc, lvs, the register
comparison with the RTL, gatesim, power, clocks, mutants). The top places
in fences by row with the row-node clock tree and scan chains ordered by
branch, routes with 0 violations, and after the ECO stage and the swap
stage (207 cells to SLVT of the same footprint, no wire changed) meets
setup and hold in both modes at every corner in sign-off, and in flat
timing across both levels with every slice copy on its own SPEF (func SS
+4.6 / +24.8 ps, func FF +213.0 / +9.0 ps, shift SS +93.4 / +34.1 ps,
shift FF +417.3 / +6.0 ps, setup / hold). Its drc, lvs, routing, IR drop,
equivalence, crossings, power, mutants and the levels check (on the
slice's run of the same GDS) pass. The project's clock check passes every
branch of the top at every corner in both modes, scan shift passes
through every chain of both final netlists, the targets check passes
(utilization, SLVT share, channels), and the floorplan checks pass at both
levels. `make handoff` collects the views of both levels from the final
databases.

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, global and detailed routing, the ECO stage (repairs on the extracted
routed database, with new wires for the nets that they change), the swap
stage (`7_swap`: combinational cells on paths under the level's setup
margin take the SLVT cell of the same footprint, moving no cell or wire;
it stops on a hold miss or a setup miss that it leaves, `make
check-swap-bad`), and the final stage (fill, netlist, SPEF, GDS).

Every part of the top bench runs with `pclk` at 10 ns, asynchronous to
`clk`, from a phase that the seed gives, in sign-off's bench, gate-level,
coverage and mutant runs alike. Parts that time an access to a core cycle
(`monitor_start`, `round_read`) move one rising `pclk` edge to the time
they aim at and run on at 10 ns from there; `reset_both` adds to its
10 ns sweep one of 32 offsets with `pclk` following `clk`, the only
relation in which a reset reaches the core while it still works on the
access. The top bench resets each domain alone and both together at every
cycle of a table access through the APB crossing (part `reset_crossing`),
with an access in the first cycle after each reset and each reset at its
minimum length (50 ns for `rst_n`, 40 ns for `presetn`).

Open, each in `signoff/pending` with its figures and cause:

- The project's ECO wire check fails at both levels: beside the nets that
  the ECO stage released, the detailed router changed the wires of 168
  more at the top (848 released) and 19 at the slice (259 released) while
  it cleared its violations. Holding the kept wires fixed (run 13) made the
  router short into them, so the check stays open after three attempts.
  The swap stage changes no wire at either level (`make check-swap-wires`).
- The project's clock-tree check fails at the slice at the slow corner:
  its registers spread 65.7 ps (functional mode) and 63.3 ps (shift mode)
  against 60 ps; the fast and typical corners pass, and so do sign-off's
  clock checks and flat timing. Closing it means the slice's clock tree
  again and the whole top after it.
- The ECO stage repairs on global-route estimates for the nets that it
  changes; on run 15's top its routed result missed setup by 34.3 ps,
  which the swap stage closed. A miss that swaps of the same footprint
  cannot close stops the swap stage, and no stage then sizes or buffers
  on the routed database.
- The top bench's four runs take 147 s in sign-off against the 40 s
  that the command's bench guide gives (each table load crosses at the
  APB's rate), so its gate-level and mutant runs take longer in
  proportion.
- Surviving mutants (three and one at the slice, three and two at the top,
  listed in the run record) have no test.
- Two faulty copies of the spine pass the top bench: an APB acknowledge
  given after its request was withdrawn (the one-cycle acknowledge is
  masked by the minimum reset lengths) and a table write acknowledged
  before the slices answer (the reset follows the write up the spine one
  register behind it, so the write still lands). The reset sweep checks
  for a landed write and for no replay have not been seen to fail.
