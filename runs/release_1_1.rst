Run 15: the monitor and ROUND-read mends, laid out and signed off
=================================================================

Two faults of release 1.0's RTL were found at the top's ports, and both
levels are laid out again from the mended RTL. This record gives the tests
that show each fault and its mend, the bench's new clocking, and the layout
and sign-off run.

The faults and the mends
------------------------

An arm of a slice's latency monitor that reached its requester in the cycle
of a block's control word or of ``fe_start`` was taken, since the Sobol unit
was still idle, and the monitor's read then held the Sobol unit's first
direction reads back past fetch cycle 7, so that the emit slot used a stale
v0 and paths 1 to 3 of dimension 0 got wrong points. Commit 6112332 makes
the slice refuse the arm from the block's first word (12 cycles before its
control word) to its ``fe_start`` cycle (``block_loading`` of
``mce_slice_ctrl``, read by ``mce_xreq``): an accepted arm then leaves 15
cycles to the Sobol unit's first fetch cycle, enough for a monitor read of
up to 20 cycles.

A ROUND read whose command reached ``mce_spine_access`` in the boundary cycle
held a waiting job back a frame, since the start hold took every ROUND
access. The hold now takes table accesses (refused or not) and ROUND writes
only, as the interface's frame-hold rule names them.

The tests, before and after
---------------------------

Two parts of the top bench (commit 47580c8), each run on release 1.0's
four changed modules (``mce_slice``, ``mce_slice_ctrl``, ``mce_xreq``,
``mce_spine_access`` of commit 087ea75) and on the mended RTL, in both
builds (Verilator, the sign-off command's options, seed 1). The runs on
the old RTL came before the bench's last two edits: the ROUND-read window's
start (the monitor runs) and the re-timing of later jobs after a late
start (the ROUND-read runs, which therefore stop at the next aimed access
with ``too late``).

- ``monitor_start`` rewrites direction words v0 to v7 of dimensions 0 to 3
  with random values, then runs 26 one-round jobs two frames apart; in job
  j every slice is armed one cycle later than in job j - 1, from 17 or more
  cycles before it takes its control word to 5 or more after. Before the
  mend, eight slices: results 18 to 22 differ from the model (for example
  ``result 18 beat 1: expected first 0 data
  000000008b7e6845000000014ffeb480, got first 0 data
  000000008c562948000000014e92bb00``), and the slices refuse arms only from
  offset 13 (slices 0 and 1) down to 10 (slices 6 and 7), the cycle after
  ``fe_start``; four slices: results 18 to 20 differ. After the mend every
  result is the model's in both builds, and the slices refuse from offset
  -1 (slices 0 and 1) to -4 (slices 6 and 7), their first block word.
- ``round_read`` runs 15 one-round jobs back to back, with a ROUND read
  before each whose command reaches the core from 10 cycles before the
  boundary to 3 after it, one cycle later each job. Before the mend: ``job
  11 with a ROUND read set up 4 cycles before its boundary started 4096
  cycles late``, in both builds. After it every job starts at its boundary.

``make four-slice-bench`` runs ``latency``, ``monitor_start`` and
``round_read`` on a copy of the RTL at ``NUM_SLICES`` 4 and passes (every
slice reads every bank in 8 cycles). The model's four-slice field map has a
model test of its own, which fails on release 1.0's model.

The bench's clocking
--------------------

From commit 47580c8 every part of the top bench runs with ``pclk`` at 10 ns
from a seeded phase; before, the functional parts ran ``pclk`` edge for edge
with ``clk`` unless told. The runs are split four ways. On the mended RTL,
seed 1, beside the layout run below: ``tables, latency, backpressure,
reset_core, reset_apb, workload`` 38 s, ``special, extremes, refused,
round_limit`` 55 s, ``reset_both, reset_crossing, monitor_start,
round_read`` 46 s and ``streams`` 0.1 s, all ``BENCH PASS``. With
``pclk`` following ``clk`` the old grouping took 55 s in all.

The layout run
--------------

A clean clone of commit 6112332 (``build/`` empty) ran ``make
build/tarberon_mce/final.gds abstract NUM_CORES=12`` from 18:28 (times in
UTC), beside the bench work above. Its working tree was moved to commit
ee390c8 at 19:23, while the slice's global routing began: the commits in
between change the bench, the model, the cases, design.json, the top's
sign-off configuration, the documents and one make fragment
(``flow/make/model.mk``), none of which a layout stage's key or script
reads.

The slice
---------

From the run's log: 59,042 cells after synthesis (59,036 in sign-off's
count), placement -3.1 ps at 52.22%, the clock tree +2.3 ps (setup) and
+10.6 ps (hold) at 56.30%, global routing -8.0 ps, detailed routing to 0
violations (the third optimization iteration onward), extracted before
the ECO stage +12.6 ps setup at SS and -5.1 ps hold at FF (one endpoint).
The ECO stage added 129 cells and released 258 nets; its first routing
session (764 s) met ``DRT-1231`` at ``u_payoff.euro[29]$_DFFE_PP_/SE``, and
the second, with that net released too (259), routed clean in 1,760 s.
After it: setup +4.8 ps at SS, hold +9.9 ps at FF, no slew or capacitance
miss, 57.19% utilization, SLVT 3.2% of cells.

``signoff run signoff/mce_slice.toml -j 3 --record`` on ee390c8, beside
the top's layout (21:47 to 23:03): ``SIGNOFF PASS mce_slice: 27 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
(lock was not applicable because that clone had no lock folder beside
it). Figures: setup +5.72 ps (SS), hold +9.905 ps (FF), 43.36 mW, IR drop
0.146%, coverage 99.54% of lines and of branches, mutants 26 of 30 and 19
of 20, drc 0 on 48 of 240 windows, wire length 342,308 um. One mutant
survived that the new RTL brought, ``u_ctrl.block_loading`` stuck at 0:
the slice bench then had no arm during a block's words. Commit 96b7a4f
adds that check (an arm 3 to 6 cycles into the first block's words of
each run, which must be refused); it fails in six of the seven slice
runs on release 1.0's slice RTL and passes on the mended one.
``runs/signoff.csv`` took the slice's figures from this run.

The top
-------

From the run's log: 34,634 cells after synthesis, placement -2.4 ps,
the clock tree -64.6 ps, global routing +5.8 ps (setup) at SS with no
overflow, detailed routing 22:37 to 23:53 (1 h 09 min in the router, 14,275,
2,258, 1,593, 5 and 0 violations). Extracted before the ECO stage: -30.8 ps
setup at SS over 170 endpoints, -5.2 ps hold at FF (2 endpoints), 116 pins
over the slew limit. The ECO stage added 210 cells and released 847 nets;
its first routing session (3,351 s) met ``DRT-1231`` at
``u_reduce.beat_word[490]$_DFFE_PP_/SE``, and the second, with that net
released too (848), routed clean in 3,715 s (23 and 23 minutes in the first
two iterations, which visit the whole block). After it: no hold, slew or
capacitance miss, but -34.3 ps of setup at SS over 140 endpoints: its
repairs had met setup with 11.7 ps to spare on global-route estimates for
the nets that they changed. The flow's ``make`` ended there with the
layout (02:02), since the flow does not stop on negative slack.

``signoff run signoff/tarberon_mce.toml -j 11 --record`` on that layout
(from 02:02) failed ``slack`` only: ``fail setup/func/SS: -0.034307 ns (at
least 0), command_round$_DFFE_PP_/QN to
u_reduce.beat_word[1243]$_SDFFE_PP0P_/D; 140 of 14043 endpoints miss, by
2.129 ns in all``. Every other check that ran passed (29 groups up to
``mutants``); the session ended at 03:04 before the run's last groups, so
that run has no verdict line.

The path: ``command_round`` (its register's QN, with 26 fF on it) through a
NOR2x1 of 111 ps, three gates and an inverter of fanout 36 to the start
enable, then an OR3 and eight buffers that fan the enable out to the
reduction unit's beat words. The mend of ``mce_spine_access`` put
``command_write`` beside ``command_round`` in the start hold, one gate more
on this path than in release 1.0.

The swap stage
--------------

Commit c9a4995 adds a stage between the ECO and the final stage,
``7_swap`` (``flow/scripts/swap.tcl``): on the ECO's database and its
extracted parasitics, every combinational LVT or RVT cell on a path whose
setup slack at SS is under the level's margin (5 ps at the top, 0 at the
slice) takes the SLVT cell of the same name, once its width, height and
every pin shape are found equal; it moves no cell and no wire, and the
stage fails on a hold miss or on a setup miss that it leaves. A trial
outside the flow, on the same database, with no margin, swapped 183 cells
and reached +1.7 ps. ``repair_timing -sequence vt_swap`` on a routed
database without global routes crashed in the global router's callback
(``GlobalRouter::addDirtyNet``), which is why the stage swaps by its own
loop with ``replace_cell``.

In the clone, ``make build/tarberon_mce/final.gds abstract NUM_CORES=12`` at
commit ec59a41 (04:25 to 04:42) ran the new stage and the final stage at
both levels and the slice's views again; no stage before them reran.

- Slice: 0 endpoints within 0 ps, 0 cells swapped (+4.8 ps setup at SS,
  +9.9 ps hold at FF). Its final stage and views ran again and gave the
  same netlist, DEF, metrics, LEF and Liberty of every corner, byte for
  byte (the SPEF differs in its date line only); a copy of the final stage
  at 4 threads, before, had given the same.
- Top: 154 endpoints within 5 ps, 207 cells swapped in one round (153
  OA211x2, 24 BUFx16f, 12 BUFx12f and 18 others, all to SLVT), 26 cells
  on those paths kept (no LVT or RVT cell); setup -34.3 to +12.1 ps at SS,
  hold unchanged (+24.8 ps at SS, +11.9 ps at FF). SLVT share 0.82% of the
  top's cells (``check-targets``).
- ``make check-swap-wires``: every net kept its wire at both levels (68,655
  at the slice, 40,454 at the top, 0 changed or gone).
  ``make check-swap-bad``, the stage on the top's ECO database with no
  round allowed, stopped on ``setup still missed after 0 rounds``.

Sign-off at both levels
-----------------------

All at commit ec59a41 in the clone, on the databases above, from 04:41
(times in UTC).

- ``signoff run signoff/mce_slice.toml -j 3 --release`` (04:41 to 05:57):
  ``SIGNOFF PASS mce_slice: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, release true, ``record`` 15 of 15 against the
  slice rows of ``runs/signoff.csv``. Setup +5.72 ps (SS), hold +9.905 ps
  (FF), slew at most 293 ps, IR drop 0.146% (1.02 mV), 43.36 mW, coverage
  99.54% of lines and 99.54% of branches, mutants 27 of 30 and 19 of 20
  (survivors: ``u_bridge.u_path1.u_gate.enable`` stuck at 1 at the
  256x128 SRAM's ``ce_in``; ``u_payoff.end_final`` stuck at 1; a constant
  bit of ``path_late == 2'd3`` in ``mce_payoff``; and, in the control
  draw, ``u_ctrl.icdf_rst`` stuck at 0 as the condition of ``negate <=
  8'd0`` in ``mce_icdf``), drc 0 on its windows, port skew 32.8 ps at SS
  (at most 47.15 ps).
- ``signoff run signoff/tarberon_mce.toml -j 11 --record`` beside it
  (04:41 to 06:17): every timing, layout and function check passed (setup
  +12.181 ps at SS on ``job_data[1]`` into its port register, hold
  +11.91 ps at FF, the outputs +72.2 ps, slew at most 288.8 ps, drc 0 on
  429 windows, lvs, routing, equivalence, gatesim, coverage 99.19% and
  98.79%, mutants 27 of 30 and 18 of 20), but ``levels`` failed (``no run
  of its own has judged this GDS``) and ``power`` counted the slices at
  0 mW (7.10 mW for the block): the slice's run had emptied its folder when
  it started and had not yet written its report. This run's figures are
  not used.
- ``signoff run signoff/tarberon_mce.toml -j 13 --record`` again after the
  slice's run had ended (06:18 to 07:25): ``SIGNOFF PASS tarberon_mce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``. Setup
  +12.181 ps, hold +11.91 ps, IR drop 1.59% on VDD and 1.65% on VSS
  at 354.0 mW with each slice at its own run's 43.36 mW, coverage 99.19%
  and 98.79%, mutants 27 of 30 and 18 of 20 (survivors: a
  constant bit of ``diff_ab > 8'd26`` in ``mce_fp_add``; bit 5 of ``b``
  stuck at 1 in ``mce_fp_prefix_add``'s generate term; the ``pop``
  condition of a crossbar queue's entry inverted; and, in the control
  draw, ``table_wait`` of ``mce_slice_ctrl`` stuck at 1 after a legal
  table command and ``port_valid`` inverted in a crossbar port's reset
  branch), bench figures 8 and 8 cycles of bank latency, spread 0, 1000
  path steps and 1000 result beats per kilocycle. Its figures went into
  ``runs/signoff.csv``.

The project's checks
--------------------

Run in order at ``NUM_CORES=2`` beside the sign-off runs (04:41 to 06:10),
at ec59a41:

- ``check-swap-wires`` pass and ``check-swap-bad`` stops as it must (see
  "The swap stage").
- ``check-targets`` pass: slice 57.19% utilization (bounds 54% to 58%),
  SLVT 3.50% of 67,975 cells; top SLVT 0.82% of 39,007 cells, six
  channels of 5.76 um (limit 10 um).
- ``check-clock-tree`` fails at the slice at the slow corner: the 7,664
  registers spread 65.7 ps (functional mode, 347.5 to 413.2 ps) and
  63.3 ps (shift mode) against 60 ps; 36.5 ps at FF and 46.2 ps at the
  typical corner pass (44.7 ps at SS in run 12). The earliest registers
  are the output accumulator's ``acc_data``, the latest the stepper's
  ``current_p`` and ``previous_p`` (a query of the final database's clock
  arrivals at SS). The top passes every item at every corner in both
  modes: each row's spine registers 16.8 to 21.2 ps ahead of their
  slices (limit 30 ps), branch spreads at most 29.7 ps, slice pins
  within 33.8 ps at SS.
- ``check-eco-wires`` fails at both levels: 19 changed beside 259
  released at the slice, 168 beside 848 at the top.
- ``flat-timing`` pass: func SS +4.6 / +24.8 ps, func FF +213.0 / +9.0 ps,
  shift SS +93.4 / +34.1 ps, shift FF +417.3 / +6.0 ps (setup / hold).
  Before the swap stage, the same check on the ECO's top read -34.3 ps
  at func SS (140 endpoints), as sign-off did.
- ``scan-shift`` pass: every chain of both final netlists, 0 wrong or
  unknown bits after the flush (slice 1,914 and 1,915 flops a chain; top
  8,899 flops on the longest chain).
- ``floorplan-check``, ``floorplan-check-top`` and ``bump-sources-check``
  pass.

The checks' other bad inputs (``*-bad`` targets) did not run in run 15;
their scripts are unchanged since run 14, where each failed on its bad
input.

``make handoff NUM_CORES=1`` in the clone (06:49 to 07:03, after the top's
IR drop check of its run from 06:18 had written its reports) collected the
GDS, netlists, SPEF, SDC, the slice's LEF and Liberty, the flat timing
reports and the IR reports of both levels.

