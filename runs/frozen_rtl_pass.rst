Frozen RTL: the top routed to GDS and signed off
================================================

The RTL was frozen after the two spine changes that the first full pass
called for (the specification, "RTL freeze and the outline"), and the top
was built again from synthesis to GDS with them, at the trial outline of
336 x 710.4 um, around the routed slice of the first full pass, whose
netlist the freeze left byte-identical. Flow and constraints are those of
commits 13a7c05 to the last one named in :doc:`index`. Slack is at the slow
corner with the specification's uncertainty and 5% derates; before
extraction it uses placement or global-routing estimates.

The spine changes
-----------------

- Each crossbar requester queue, bank port and response stage has its own
  clock gate, opened by its row's inputs and its own state. In the first
  full pass the crossbar's one gate took an OR of all sixteen slice valids
  (-47 ps at global routing).
- The result beats leave through a two-beat buffer, so ``res_ready`` reaches
  only its pointers and count; it reached the 128 result data registers
  before (-44 ps).
- The spine's assertions wait for a reset, so the gate-level runs from
  random starts are judged.

The crossbar's unit bench (``make unit-check``, now in CI) caught an
undriven ``busy`` in the first edit of the port, which the top's bench saw
only as a latency of 11 cycles. The top's bench, coverage (99.16% of lines,
98.75% of branches) and mutants (28 of 30 and 19 of 20, the same as before)
pass on the frozen RTL (``signoff run --only mutants,coverage``).

Each level is now synthesized from its own hierarchy's files only, so that
a change in one leaves the other's netlist alone. Re-synthesis from the
shorter lists gave byte-identical netlists at both levels, so the stage keys
were written again with the routed results kept, and no stage was run
again for it.

Synthesis gave 36,160 cells (35,224 before), the extra ones the buffer's 256
data flops and 24 more clock gates: the top's netlist has 37.

Top clock tree
--------------

The H-tree to the slice pins now has a buffer at least every 45 um (7 on the
trunk, 4 on each arm, 2 to each row). The trim at the port, measured in
place on placement estimates, added 11 buffers to the spine's branch::

    clock: spine registers 510.3 ps, slice registers 840.7 ps, slice insertion 345.9 ps
    clock: spine early by 330.4 ps, 1 trim buffers
    clock: spine early by 267.9 ps, 9 trim buffers
    clock: spine early by 38.2 ps, 1 trim buffers
    clock: spine registers 794.0 ps, slice registers 806.7 ps, slice insertion 345.9 ps

The tree builder counts the 35 clock gates of ``clk`` as macro sinks and
builds the 437 ungated registers a tree of their own, delayed by four
buffers to meet the gates' branches. Before repair the spine's registers
spread from 756.8 to 904.7 ps on placement estimates (median 796.9 ps), and
some leaf nets span up to 208 um of the spine's height. A trial with the
gates clustered within 50 um (``-macro_clustering_max_diameter``) gave the
same arrivals to the tenth of a picosecond, so it was not kept.

After repair the tree stage left +11.4 ps of setup and -78.6 ps of hold
(701 hold buffers; 1,919 endpoints before, from -131.0 ps), the worst at the
first flop of a scan chain behind its ``scan_in`` port.

Top routing
-----------

Global routing had no overflow (15.9% of the resources, M3 35.7%, M5
22.0%, M7 2.6%), and repair on its estimates left setup at -0.7 ps and hold
at +3.1 ps, 45,828 instances and 5,662.4 um2 of cells. The two paths of the
first full pass are gone.

A trial with global-route adjustments of 0.6 on M2, 0.5 on M3 and 0.15
above (in place of 0.25 on M2 to M7) moved demand up, from 136.6k to 92.5k
on M2 and 448.9k to 330.7k on M3, to 299k on M5 and 43.6k on M7, with no
overflow, but repair then left setup at -18.0 ps and hold at -7.7 ps, so
the routing ran on the stock adjustments.

Detailed routing (12 threads) took 1 h 44 min and 32.5 GB at its peak. It
fell to 57 violations in five iterations, stood at 43 shorts and spacing
errors on M3 through the guide iterations, and the stubborn-tile
iterations took them to 0 at the 42nd::

    0th 14,442   1st 3,157   2nd 2,611   3rd 198   4th 57
    5th-8th 47 to 43 (M3)   9th 13   11th 5   16th 3   18th-41st 1   42nd 0
    Total wire length = 507368 um.
    Total number of vias = 446797.

ECO stage
---------

On the routed and extracted top, one corner a session (the project's own
session, ``report_checks`` on OpenROAD's extraction):

=========  ===========  ===================================
corner     setup (ps)   hold (ps)
=========  ===========  ===================================
slow       +18.6        -73.9 (34 endpoints)
fast       +223.7       -48.6 (114 endpoints)
=========  ===========  ===================================

The hold misses are at scan inputs: the first flop of each chain behind its
``scan_in`` port, whose minimum input delay is zero from the mean clock
arrival while the flop's clock comes 85 ps after that mean, and flop to flop
on the chains between branches of the tree. The ECO stage's session (slow
and fast loaded) read the same -73.9 ps and mended every hold endpoint with
25 buffers (+10.0 ps). Incremental global routing of the 663 touched nets
then stopped on congestion (GRT-0116), as the slice's did in the first full
pass. With the overflow allowed, the detailed router took up every net
again over the existing wires and counted 580,839 violations a fifth of the
way through its first iteration, so it was stopped, and the stage's edits
are off (``eco_edits 0``): the final stage runs on the routed database as
it is. The hold misses above stand, and the post-route repair is the first
thing for the next pass.

Top sign-off
------------

``signoff run signoff/tarberon_mce.toml -j 8 --record`` on the final
database and GDS of this pass (flow of commit 44d8471). The first attempt,
on a final stage that had saved the ECO stage's database after extraction,
counted 23,624 minimum-area markers on M2 in ``routing``: extraction drops
the router's patches. The ECO stage now copies the routed database when its
edits are off, and the run above is on that final stage; ``routing`` passed.

The GDS of that run placed the four mirrored slices a slice's width off
their places, because the stream did not find the slice's LEF (a relative
path, read from the DEF's folder) and made a dummy macro: ``lvs`` reported 8
cells that differ between the GDS and the database. With absolute paths
(commit 86f387e) the GDS was streamed again, and ``signoff run --only
lvs,drc -j 3`` on it passed ``lvs`` (metal and vias traced to the cells'
pins; the kit has no device deck). Its ``drc`` is reported below.

The run ended ``SIGNOFF FAIL``. Most of its failures were rows of the
pending list for checks that now pass (the list still described the first
full pass, with no routed top), which sign-off counts as failures; those rows
are gone. Its figures went to ``runs/signoff.csv`` (``--record``): setup
-35.1 ps, hold -29.5 ps, 5,470.9 um2 of cells, 507,368 um of wire, 3.05 mW.

Passed: lock, size, design, bench, coverage, mutants (28 of 30 and 19 of
20), structure, grid, macros,
placement, antenna, parasitics, corners, crossings, equiv (scan enable and
the slices' scan inputs held low), rtl, gatesim (every random start and all
ones, both netlists), power, ir, routing, constrained, exceptions and goals;
lvs in the second run. ``frozen``, ``rebuilt`` and ``faults`` had nothing to
judge. The full run's own ``drc`` read the GDS with the misplaced slices and
was stopped, to give the corrected GDS's ``drc`` the machine.

Failed, each in ``signoff/pending``:

- ``slack``: setup at SS -35.1 ps (27 endpoints, -505 ps in all) at the
  crossbar ports' clock-gate enables, for instance from ``u_slice[0]/
  bks_valid`` to ``u_xbar.g_port[0].u_port.u_gate.u_icg/ENA``. The slice's
  pin sees the clock at 486.5 ps and its Liberty gives 601 ps to
  ``bks_valid``; three placement buffers then take 263 ps over the spine to
  the port's gate, whose clock arrives at 591.2 ps. The placer drew all
  eight ports and queues to the middle of the spine (see the picture), not
  beside their rows as the plan has them. Hold at FF -29.5 ps (545
  endpoints) and at TT -8.6 ps (18), from the spine's registers into the
  slices (``u_xbar.xrs_data`` to ``u_slice[3]/xrs_data``), and the same in
  shift mode: the slices' clocks arrive late against the spine's (below).
- ``clocks``: port skew of ``u_reduce.head[0]``, 125 ps after the mean clock
  arrival at SS (at most 47 ps), and clock-pin slew of 203 ps at TT at 54
  pins of the spine rows' registers (at most 60 ps).
- ``electrical``: 136 pins over the 0.32 ns slew limit at SS, the worst
  554 ps at a NOR2 input behind a placement buffer on a long spine net.
- ``sdc``: the chain ports' functional budget of [0, 0] ns; sign-off wants
  the maximum above 0.
- ``levels``: the slice's own run is not PASS.

The top's power comes from the workload run with ``pclk`` at 10 ns (the
bench's watchdog now allows for the slower table loads). The slices count
with no power of their own, since the slice's own run has no power figure
yet, so the static drop of 0.93% on VDD and 1.08% on VSS is the spine's
alone, fed over the 16 M9 pin shapes of each net rather than from bump
positions. It is not the figure that the design review asks for.

Clock trees as built
--------------------

The project's clock-tree script on the routed and extracted top, one corner
a session:

=========  ==============  ==========  ================  ==========================
corner     spine mean      spine skew  clock-pin slew    slices after the spine
=========  ==============  ==========  ================  ==========================
slow       728.1 ps        169.3 ps    206.9 ps          +72.5 to +109.6 ps
fast       463.2 ps        147.8 ps    202.8 ps          +51.9 to +82.3 ps
typical    560.2 ps        155.5 ps    203.1 ps          +58.2 to +91.4 ps
=========  ==============  ==========  ================  ==========================

The last column counts each slice's pin arrival plus its published
(largest) insertion delay. With the mean of its shortest and longest paths,
which the trim used, the slices sit 37.8 to 74.8 ps after the spine at the
slow corner. On placement estimates the trim had left them 12.7 ps after:
extracted, the spine's tree came out 66 ps faster than estimated and the
H-tree only 3 to 40 ps faster. The slice pins themselves spread 37 ps (421.1
to 458.1 ps at the slow corner), rows 0 and 1 latest, so the two arms of the
H-tree did not route alike. The trim has to be measured on extracted
parasitics, on the routed database.

Flat timing
-----------

``scripts/flat_timing.tcl`` in sta, on both levels' final netlists with each
slice copy's extracted parasitics read with ``-path``:

=================  ======================  ====================
mode and corner    setup (ps)              hold (ps)
=================  ======================  ====================
func, slow         -56.7 (131, spine)      -21.7 (9, slices)
func, fast         +157.8                  -45.4 (808)
shift, slow        +51.8                   -21.7 (7)
shift, fast        +371.4                  -39.8 (107)
=================  ======================  ====================

The setup misses are at the spine's inputs (``job_data`` to the
dispatcher's beat registers, behind the hold buffers that repair put there).
Flat, the SDC's port budgets count from a mean clock arrival over the
slices' registers too, which are late, so the outside's 470 ps ends about
45 ps later than at the top alone. 784 of the 808 hold misses at the fast
corner are from the spine's registers into the slices: the same late slice
clocks as above.

Scan shift
----------

``make scan-shift-top`` on the routed netlists: nine chains, eight of 8,429
or 8,430 flops (the spine's ``clk`` flops, then one slice's four chains) and
one of 97 on ``pclk``, every bit back after the flush.

The slice in this pass
----------------------

The slice's layout is the first full pass's; its netlist did not change.
Runs of some of its checks on it (``signoff run signoff/mce_slice.toml
--only ...``, each in a folder of its own):

- ``gatesim`` passed: the top's bench with this slice's synthesized and
  final netlists, three random starts and all ones, once its assertions and
  the spine's waited for a reset. The all-ones run on the final netlist
  needed the doubled time-outs (``patience = 2``) on the loaded machine.
- ``power`` passed on the bench's sustained workload alone (the whole main
  run found no verdict within 40 minutes on the gate-level slice). Each of
  the six SRAMs takes 0.17 to 0.28 mW, 0.13 mW of it leakage.
- ``ir`` passed: 0.27% on VDD and 0.26% on VSS at 21.6 mW, fed over the
  slice's 32 M6 pin shapes of each net, inside the 0.3% that the slice is
  given.
- ``rtl``: the 127 registers that differ were traced to names, not function.
  Every output, clock, reset and macro input was proved equal to the RTL and
  no counterexample was found. Yosys widens the stepper's state arrays (73
  registers, RTL ``[i][j]`` named ``[0][32i+j]``), recodes
  ``u_exp.result_kind`` as a one-hot state machine (32), and removes the
  constant bit 23 of ``u_exp.table_held`` (22). In a trial synthesis with
  ``-nofsm`` and the arrays mapped before widening, the names matched the
  RTL's, for 1.2% more area. The third cause needs the RTL to hold 23 bits.
  All of it changes the slice's netlist, so it waits for the next pass.
- ``mutants``: the bench now catches three of the first full pass's ten
  survivors when each is planted by hand: two of the general draw's eight
  (``u_payoff.block_open`` bit 0, ``u_rsqrt.special`` stuck at 0) and one
  of the two control ones (``u_stepper.pending`` kept through a core
  reset). That makes 24 of 30 in the general draw at best, still short of
  85%. The other six of the general draw and the other control survivor
  were read against the RTL and cannot show at the top's ports; the reasons
  are in the pending list. The check itself was not run again.
