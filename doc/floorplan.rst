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

The slice is 140.4 x 155.52 um, 325 steps of 0.432 um by 576 rows of
0.27 um, which gives 56% utilization to the routed cell area of the first
full pass. The specification derives it in "RTL freeze and the outline".
The signed-off build routes at 55.91%. Its six macros take 5,628 um2, and
stand as placed in that build:

==================  ==========  =============  ===========  ======  ===============
instance            macro       size (um)      area (um2)   orient  lower left (um)
==================  ==========  =============  ===========  ======  ===============
u_bridge.u_path0    256x128     16.72 x 84.0   1,404        MY      0.54, 0.576
u_bridge.u_path1    256x128     16.72 x 84.0   1,404        R0      43.18, 0.576
u_bank[0].u_dir     256x128     16.72 x 84.0   1,404        MY      60.98, 0.576
u_icdf.u_coef       256x64      16.72 x 42.0   702          MY      0.54, 112.896
u_bridge.u_weight   128x64      16.72 x 21.6   361          R0      34.54, 133.296
u_sobol.u_state     256x32      8.36 x 42.0    351          MY      52.34, 112.896
==================  ==========  =============  ===========  ======  ===============

The fakeram pins all lie on one vertical edge of each macro, so every macro
faces the logic with that edge and none faces the slice boundary. Data flows
from the north-west corner toward the spine: the state, coefficient and weight
memories sit along the north edge beside the Sobol and inverse-normal logic,
the two path buffers face each other across the bridge logic, and the
direction bank stands back to back with one of them, its pins toward the
spine-side logic that serves the bank port. The three 84 um macros stand on
the south edge, and 28 um of bridge logic separates them from the 42 um
north row. Each macro has a halo of 1.08 um east and west and 1.35 um north
and south.

Slice utilization is standard-cell area (every placed cell but fill and
decap) over core area less macro area, and the routed slice must reach 56%.

The slice's signal pins run south to north on its east edge in interface
order: ``acc_``, ``sts_``, ``tbl_``, ``dsp_``, then clock, reset, scan and
test, then ``bkq_``, ``bks_``, ``xrq_`` and ``xrs_``, alternating M4 and M6
on 0.384 um slots from y = 17.1 to 138.06 um. Mirrored copies keep that
order. "Integration notes", under "Pins", gives each group's span.

Top
---

Two slice columns of 140.4 um and a spine of 40.32 um, with 0.96 um edge
margins, give a width of 323.04 um. Four slice rows of 155.52 um with
5.76 um channels and the same margins give 641.28 um. The row pitch of
161.28 um is 840 M6 pitches, so every row's slice pins land on the top's
tracks. Each slice has a halo of 2.88 um in which the top places no cells.

The spine is placed in fences, one for each row of slices, reaching from
that row's lower edge to the next row's. A row's fence holds its crossbar
stages (the requester queues, bank ports and response stages of its two
slices), its spine-row registers and the clock gates that drive them. The
south end's logic (dispatcher, reducer, APB block and reset synchronizers)
takes the lower part of row 0's band, in proportion to its cell area, so the
block needs no extra height for it (0.54 to 138.03 um, with row 0's fence
above it up to row 1). The fences are needed because the placer otherwise
draws the crossbar stages to the middle of the spine, far from the slice
pins that they serve.

OpenROAD treats an inclusive region as exclusive in global and detailed
placement, so every spine cell joins the group of its branch: registers by
name or by the slice pin or port they touch, other logic through its fan-in
and fan-out, tie cells included. The fences hold through global placement
and are released after it. Global placement keeps none of the buffers that
its timing repair adds, because they would join no group and land outside
every fence.

The ports leave at the spine's south end on M5 and M7, and the top's grid
has no M5 straps.

Clock trees
-----------

The slice's tree is built from its ``clk`` pin on the east edge
(``flow/mce_slice/clock.tcl``). Every unit's registers sit behind their own
clock gate, and each SRAM's clock comes from the gate in its wrapper (24
gates in all), so the macros hang on the register tree and need no macro
tree of their own. The bank's port register is the exception. It runs on
the free clock, because a gate opened by ``bkq_valid`` put that port on the
enable of a gate clocked well ahead of its registers. Clock wires are
estimated on M5, where they are routed, because the platform's average
clock wire is almost three times as resistive and would make the builder
choose long chains. The tree uses LVT buffers from x4 to x12.

Each SRAM's gate drives the macro's clock pin alone, a load that an ICGx1
takes about 140 ps to drive. The six gates are therefore made ICGx4 before
the tree is built, so the tree is balanced with the gate that the clock
slew limit needs. The tree builder makes each gated net's tree apart from
the rest, and a shallow gated tree reaches its registers ahead of the deep
ones. After the tree we give every gate whose registers are early at the
slow corner against the latest gated part a chain of BUFx4 ahead of its
clock pin, one buffer first to measure its delay in place and then the
rest, in up to four rounds. A register that the builder hangs 25 ps or
more ahead of the mean gets one buffer of its own. On the final slice of
run 12 (``make signoff`` from a clean checkout) the 7,663 register clock
pins span 44.7 ps at the slow corner, 29.3 ps at the fast and 31.9 ps at
the typical, in both modes, against the clock check's 60 ps. Before these two
steps the SRAMs were clocked about 90 ps ahead of the flops and the span
was 118.7 ps at the slow corner ("Integration notes", under "Clock",
gives each corner).

At the top (``flow/tarberon_mce/clock.tcl``) ``clk`` runs from the port up
the middle of the spine: a trunk to the point between rows 1 and 2, two arms
to the midpoints of rows 0 and 1 and of rows 2 and 3, and a node at each row.
Each node drives its row's two slice clock pins and, through a tap buffer of
its own, that row's spine registers and clock gates. A path between a row's
spine registers and its slices therefore shares every buffer above the node,
and sees little OCV or drift between corners. The south end's registers hang
on the low arm, beside the nodes of rows 0 and 1, through a line of three
trunk buffers down to a tap among them, so that their clock takes the same
trunk and arm as the rows' and a short chain of small buffers closes the
last gap to the slices' insertion delay (fed from the root, that chain
stood in for the trunk too and scaled apart from it between corners; fed
from row 0's node, the branch came out after the slices). The trunk's buffers (BUFx12f) stand at
most 45 um apart (``h_tree_hop``), so its delay is mostly in cells and
scales with the corner as the slices' own trees do. Below each tap and each
clock gate the tree builder makes an ordinary tree. The slice pins are kept
away from the tree builder, because it would otherwise balance the spine's
registers against the slices' longest internal path and pad every branch to
it.

The tree builder makes each gated net's tree apart from its tap's tree and
splits each tap's tree into a part for the gates and a part for the
registers, so a shallow gated tree reaches its registers up to about
100 ps before a deep one at the fast corner. Within each branch we
therefore give every part (a gate's registers, or the registers on the tap
itself) that is early against the branch's latest part a chain of small
buffers ahead of its root, in up to three rounds.

Each branch is then balanced at the registers. A slice's registers see its
pin arrival plus its insertion delay, taken from its Liberty as the mean of
the shortest and longest clock path inside it (``min_clock_tree_path`` and
``max_clock_tree_path``). A row's spine registers are balanced to that row's
slices, and the south end to the mean of all eight. The early side gets a
chain of small buffers ahead of its loads, one buffer first to measure its
delay in place and then the rest, and the gap is read again after each
round. ``pclk`` has a tree of its own to the APB block.

Routing and power
-----------------

Slices route on M1 to M6 and the top on M1 to M7. The slice grid has M1 and
M2 rails and M5 and M6 straps, with its supply pins on M6. The M6 straps
are 0.288 um wide every 5.4 um. The M5 straps are 0.12 um wide every
2.7 um, half the M6 pitch, from an offset of 2.796 um
(``flow/mce_slice/setup.tcl``). With M5 at 5.4 um as well, the routed slice
dropped 0.39% on VDD at its workload, mostly in the rails between vias to
M5 and worst where a row starts beside a macro's halo, 3 to 4.2 um from the
next strap. The offset puts a strap pair within 1.45 um of every such row
end. The top has M7 straps 0.544 um wide every 5.4 um over the slices and
spine, no M5 straps, and an M8 and M9 mesh of 2.0 um stripes (the layers'
maximum width) every 7.2 um that carries power only. The slices draw 98% of
the block's current through their M6 pins, so the mesh is sized for them:
with 1.6 um stripes every 21.6 um and M7 every 10.8 um the slices dropped
4.1% from the bumps. The 2% static-drop limit per rail is shared as
0.3% in the slice and 1.7% at the top, since the drops of the two levels
add.

The block is fed from bumps on a 43.2 um square array, six mesh pitches,
with VDD and VSS alternating along both axes, so each rail has a bump every
61 um on the diagonals. Each bump column stands over a pair of VSS and VDD
M9 straps, and a bump's 16 um pad reaches its own rail's strap. Sign-off
takes three feed points on that strap for each pad (``[power]`` sources in
the top's configuration, written by ``scripts/bump_sources.tcl``).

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

A path between rows runs between two branches of the tree, so it pays their
OCV and corner drift. No clock-gate enable crosses rows, because a gate is
clocked well ahead of the registers behind it and a long enable path would
lose that time. Where a row's registers are enabled from another row, a
load enable on the registers takes the gate's place. Each row's spine registers take that
row's registered reset, and buses between rows run on M7 with repeaters at
most about 100 um apart.

Scan chains are ordered by branch: each row's spine registers ahead of
that row's slices, and for the chains of rows 0 and 1 the south end's
registers first. A lockup latch stands wherever a chain changes branch,
beside the launching flop or slice pin and on its clock net, so that the
latch's clock stays inside the launching branch and the hop to the next
branch is a data wire with half a cycle. The chains of rows 2 and 3 take
no south-end registers, since that hop would run 330 um and more. Hold is
repaired in the shift mode as well as the functional one.
