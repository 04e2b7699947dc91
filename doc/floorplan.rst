Floorplan and clocking
======================

The block is two columns of four slices with a vertical spine between them.
Slices in the west column are placed as drawn (R0) and those in the east
column mirrored about the vertical axis (MY), so every slice has its spine
edge, which carries all its signal pins, toward the spine. The spine holds
the crossbar stages of each row beside that row's slice pins, and the
dispatcher, reducer and APB block at its south end, where the job, result and
APB ports leave the block.

Slice
-----

The plan's first slice of 105 x 128.25 um cannot hold the synthesized slice
(about 7,500 um2 of cells before placement growth), so the slice is
floorplanned at 146.88 x 172.8 um (640 rows of 0.27 um), which places at
42% and leaves room for the clock tree, hold and scan growth before the 56%
that the routed slice must reach. Its six macros take 5,628 um2:

=================  ==========  =====================  ==============
instance           macro       size (um)              area (um2)
=================  ==========  =====================  ==============
u_bridge/u_path0   256x128     16.72 x 84.0           1,404
u_bridge/u_path1   256x128     16.72 x 84.0           1,404
u_bank[0]/u_dir    256x128     16.72 x 84.0           1,404
u_icdf/u_coef      256x64      16.72 x 42.0           702
u_bridge/u_weight  128x64      16.72 x 21.6           361
u_sobol/u_state    256x32      8.36 x 42.0            351
=================  ==========  =====================  ==============

The fakeram pins all lie on one vertical edge of each macro, so every macro
faces the logic with that edge and none faces the slice boundary. Data flows
from the north-west corner toward the spine: the state, coefficient and weight
memories sit along the north edge beside the Sobol and inverse-normal logic,
the two path buffers face each other across the bridge logic, and the
direction bank stands back to back with one of them, its pins toward the
spine-side logic that serves the bank port.

Slice utilization is standard-cell area (every placed cell but fill and
decap) over core area less macro area. With a core of 105 x 128.25 um that
would leave 7,838 um2 for cells, and 56% of it is 4,389 um2, about half of
what the slice needs. The outline is fixed at RTL freeze from a routed
slice's measured cell area.

The slice's signal pins run south to north on its east edge in interface
order: ``acc_``, ``sts_``, ``tbl_``, ``dsp_``, then clock, reset, scan and
test, then ``bkq_``, ``bks_``, ``xrq_`` and ``xrs_``, alternating M4 and M6
on 0.384 um slots. Mirrored copies keep that order.

Top
---

Two slice columns of 146.88 um and a spine of 40.32 um, with 0.96 um edge
margins, give a width of 336 um. Four slice rows with 5.76 um channels, plus
the south end of the spine for the dispatcher, reducer and APB block and
their ports, give 710.4 um. The ports at the south end use M5 and M7, and the grid keeps its M5
straps off that stretch.

Clock trees
-----------

The slice's tree is built from its ``clk`` pin on the east edge
(``flow/mce_slice/clock.tcl``). Every unit's registers sit behind their own
clock gate, and each SRAM's clock comes from the gate in its wrapper, so the
macros hang on the register tree and need no macro tree of their own. Clock
wires are estimated on M5, where they are routed, because the platform's
average clock wire is almost three times as resistive and would make the
builder choose long chains. The tree uses LVT buffers from x4 to x12.

At the top (``flow/tarberon_mce/clock.tcl``) the tree has two branches from
the ``clk`` port. The spine's registers and clock gates get a tree of their
own. The eight slice clock pins are taken off the port net while it is built,
because the tree builder otherwise balances the spine's registers against the
slices' longest internal path and pads every branch to it. The slices then
get an H-tree up the middle of the spine: a trunk from the port to the point
between rows 1 and 2, two arms to the midpoints of rows 0 and 1 and of rows 2
and 3, and one buffer per row that drives its two slices. Every slice pin is
the same distance from that centre, so the eight placements and both
orientations see one arrival. Its buffers (BUFx12f) stand at most 45 um
apart (``h_tree_hop``): 7 on the trunk, 4 on each arm and 2 to each row. In
the first full pass the hops were up to 180 um long; their wire delay, which
does not scale with the corner, left the slices 33 ps late at the fast
corner when the slow corner was balanced, and the placement estimate put it
about 120 ps above what the global routes gave.

The crossbar's stages in the spine each have a clock gate of their own (one
per requester queue, bank port and response stage), and the top's netlist
has 37 clock gates in all.

The two branches are then balanced at the registers: a slice's registers see
its pin arrival plus its insertion delay, taken from its Liberty as the mean
of the shortest and longest clock path inside it (``min_clock_tree_path`` and
``max_clock_tree_path``). The early branch gets a chain of small buffers at
the port. One buffer is added first to measure its delay in place, then the
rest, and the gap is read again after each round.

Routing and power
-----------------

Slices route on M1 to M6 and the top on M1 to M7. The slice grid has M1 and
M2 rails and M5 and M6 straps, with its supply pins on M6. The top has M7
straps over the slices and spine and an M8 and M9 mesh that carries power
only. The 2% static-drop limit per rail is shared as 0.3% in the slice and
1.7% at the top, since the drops of the two levels add.

Clocks
------

``clk`` (943 ps) clocks the slices and the spine, ``pclk`` (10 ns) the APB
block; the two are asynchronous and cross only through the request and
acknowledge handshake of ``mce_cdc_handshake`` and the reset-state
synchronizer. In the ``shift`` mode both run at 5 ns with ``scan_en`` high.

Every slice port is registered next to its pin, and the top's side of every
slice port gets 60% of the period and the slice's side 40%, counted from the
mean clock arrival. The top balances its clock to the slices' published
insertion delay, so the same budgets hold in all eight placements and both
orientations.
