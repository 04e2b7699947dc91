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

Synthesis: 34,634 cells. Placement -2.4 ps; global routing +5.8 ps
(setup) at SS. Detailed routing ran from about 22:45 to 23:53, its first
two optimization iterations at 14,275 and 2,258 violations.
