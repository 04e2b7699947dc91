Floorplan and clocking
======================

The block is two columns of four slices with a vertical spine between them.
Slices in the west column are placed as drawn (R0) and those in the east
column are mirrored about the vertical axis (MY). In both columns the spine
edge of the slice, which carries all its signal pins, faces the spine. The
spine holds the crossbar stages of each row beside that row's slice pins,
and the dispatcher, reducer and APB block at its south end, where the job,
result and APB ports leave the block.

Slice
-----

The slice is 140.4 x 155.52 um (325 steps of 0.432 um by 576 rows of
0.27 um), which gives 56% utilization for the routed cell area of the first
full pass. The specification derives it in "RTL freeze and the outline". The
build of run 12 routes at 56.10%. Its six macros take 5,628 um2 and are
placed as follows in that build:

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

The pins of each fakeram macro lie on one vertical edge, and each macro is
oriented with that edge toward the logic rather than the slice boundary.
Data flows from the north-west corner toward the spine: the state,
coefficient and weight memories sit along the north edge beside the Sobol
and inverse-normal logic, the two path buffers face each other across the
bridge logic, and the direction bank stands back to back with one of them,
its pins toward the spine-side logic that serves the bank port. The three
84 um macros are placed along the south edge, with 28 um of bridge logic
between them and the 42 um north row. Each macro has a halo of 1.08 um east
and west and 1.35 um north and south.

Slice utilization is the standard-cell area (all placed cells except fill
and decap) divided by the core area less the macro area. The routed slice
must reach 56%.

The signal pins of the slice run south to north along its east edge on
0.384 um slots from y = 17.1 to 138.06 um, alternating between M4 and M6.
They follow the interface order: ``acc_``, ``sts_``, ``tbl_``, ``dsp_``,
then clock, reset, scan and test, then ``bkq_``, ``bks_``, ``xrq_`` and
``xrs_``. Mirrored copies keep that order. "Integration notes", under
"Pins", gives each group's span.

Top
---

Two slice columns of 140.4 um and a spine of 40.32 um, with 0.96 um edge
margins, give a width of 323.04 um. Four slice rows of 155.52 um with
5.76 um channels and the same margins give 641.28 um. The row pitch of
161.28 um is 840 steps of 0.192 um, the least common multiple of the M4
and M6 pitches (0.048 and 0.064 um), and the slice pins of each row
therefore land on the top's tracks. Each slice has a halo of 2.88 um in
which the top places no cells.

The spine is placed in fences, one for each row of slices, reaching from
that row's lower edge to the next row's. A row's fence holds its crossbar
stages (the requester queues, bank ports and response stages of its two
slices), its spine-row registers and the clock gates that drive them. The
south-end logic (dispatcher, reducer, APB block and reset synchronizers)
takes the lower part of the row 0 band in proportion to its cell area
(0.54 to 138.03 um, with the row 0 fence above it up to row 1). The block
therefore needs no extra height for it. The fences are needed because the
placer would otherwise pull the crossbar stages to the middle of the spine,
far from the slice pins that they serve.

OpenROAD treats an inclusive region as exclusive in global and detailed
placement. Each spine cell therefore joins the group of its branch.
Registers are assigned by name or by the slice pin or port they touch, and
other logic, tie cells included, through its fan-in and fan-out. The fences
hold through global placement and are released after it. Global placement
keeps none of the buffers that its timing repair adds, because they would
belong to no group and would be placed outside all fences.

The ports leave at the spine's south end on M5 and M7, and the top's grid
has no M5 straps.

Clock trees
-----------

The slice tree is built from the ``clk`` pin on the east edge
(``flow/mce_slice/clock.tcl``). The registers of each unit sit behind a
clock gate, and each SRAM is clocked from the gate in its wrapper (24 gates
in all). The macros therefore hang on the register tree and need no separate
macro tree. The port register of the bank is the exception. It runs on the
free clock, because a gate opened by ``bkq_valid`` would put that port on
the enable of a gate clocked well ahead of its registers. Clock wires are
estimated on M5, where they are routed, because the platform's average clock
wire is almost three times as resistive and would lead the tree builder to
long chains. The tree uses LVT buffers from x4 to x12.

Each SRAM's gate drives the macro's clock pin alone, a load that an ICGx1
takes about 140 ps to drive. The six gates are therefore upsized to ICGx4
before the tree is built, and the tree is balanced with the gate size that
the clock slew limit needs. The tree builder makes a separate tree for each
gated net, and a shallow gated tree reaches its registers ahead of the deep
ones. After the tree is built, we give each gate whose registers are early
at the slow corner against the latest gated part a chain of BUFx4 ahead of
its clock pin. One buffer goes in first to measure its delay in place and
then the rest, in up to four rounds. A register that the tree builder hangs
25 ps or more ahead of the mean gets a dedicated buffer. On the final slice
of run 12 (``make signoff`` from a clean checkout) the 7,663 register clock
pins span 44.7 ps at the slow corner, 29.3 ps at the fast and 31.9 ps at the
typical, in both modes, against the 60 ps limit of the clock check
("Integration notes", under "Clock", gives each corner). Before these two
steps the SRAMs were clocked about 90 ps ahead of the flops and the span was
118.7 ps at the slow corner.

At the top (``flow/tarberon_mce/clock.tcl``) ``clk`` runs from the port up
the middle of the spine: a trunk to the point between rows 1 and 2, two arms
to the midpoints of rows 0 and 1 and of rows 2 and 3, and a node at each
row. Each node drives the two slice clock pins of its row and, through a
separate tap buffer, the spine registers and clock gates of that row. A path
between the spine registers of a row and its slices therefore shares all
buffers above the node and sees little OCV or drift between corners.

The south-end registers hang on the low arm, beside the nodes of rows 0 and
1, through a line of three trunk buffers down to a tap among them. Their
clock thus takes the same trunk and arm as the clock of the rows, and a
short chain of small buffers closes the last gap to the insertion delay of
the slices. When that chain was fed from the root, it stood in for the trunk
too and scaled apart from it between corners. When the branch was fed from
the row 0 node, it arrived after the slices.

The trunk buffers (BUFx12f) are placed at most 45 um apart (``h_tree_hop``).
The trunk delay is therefore mostly cell delay and scales with the corner as
the slice trees do. Below each tap and each clock gate the tree builder
makes an ordinary tree. The slice clock pins are excluded from the tree
builder, because it would otherwise balance the spine registers against the
longest internal path of the slices and pad all branches to it.

The tree builder makes the tree of each gated net separately from the tree
of its tap, and it splits each tap tree into a part for the gates and a part
for the registers. As a result, a shallow gated tree reaches its registers
up to about 100 ps before a deep one at the fast corner. Within each branch
we therefore give each part (the registers of a gate, or the registers on
the tap itself) that is early against the latest part of the branch a chain
of small buffers ahead of its root, in up to three rounds.

Each branch is then balanced at the registers. The registers of a slice see
its pin arrival plus its insertion delay, which is taken from its Liberty
view as the mean of the shortest and longest clock path inside it
(``min_clock_tree_path`` and ``max_clock_tree_path``). The spine registers
of a row are balanced to the slices of that row, and the south end to the
mean of all eight. The early side gets a chain of small buffers ahead of its
loads. One buffer goes in first to measure its delay in place and then the
rest, and the gap is measured again after each round. ``pclk`` has a
separate tree to the APB block.

Routing and power
-----------------

Slices route on M1 to M6 and the top on M1 to M7. The slice grid has M1 and
M2 rails and M5 and M6 straps, with its supply pins on M6. The M6 straps are
0.288 um wide at a 5.4 um pitch. The M5 straps are 0.12 um wide at a 2.7 um
pitch, half that of M6, starting from an offset of 2.796 um
(``flow/mce_slice/setup.tcl``). With M5 at 5.4 um as well, the routed slice
dropped 0.39% on VDD at its workload, mostly in the rails between vias to M5
and worst where a row starts beside a macro's halo, 3 to 4.2 um from the
next strap. The offset puts a strap pair within 1.45 um of each such row
end. The top has M7 straps 0.544 um wide every 5.4 um over the slices and
spine, no M5 straps, and an M8 and M9 mesh of 2.0 um stripes (the layers'
maximum width) every 7.2 um that carries power only. The slices draw 98% of
the block's current through their M6 pins, and the mesh is sized for them.
With 1.6 um stripes every 21.6 um and M7 every 10.8 um, the slices dropped
4.1% from the bumps. The 2% static-drop limit per rail is shared as 0.3% in
the slice and 1.7% at the top, since the drops of the two levels add.

The block is fed from bumps on a 43.2 um square array, six mesh pitches,
with VDD and VSS alternating along both axes. Each rail therefore has a bump
every 61 um along the diagonals. Each bump column stands over a pair of VSS
and VDD M9 straps, and the 16 um pad of each bump reaches the strap of its
rail. Sign-off takes three feed points on that strap for each pad
(``[power]`` sources in the top's configuration, written by
``scripts/bump_sources.tcl``).

Clocks
------

``clk`` (943 ps) clocks the slices and the spine, and ``pclk`` (10 ns)
clocks the APB block. The two clocks are asynchronous, and signals cross
between them only through the request and acknowledge handshake of
``mce_cdc_handshake`` and the reset-state synchronizer. In the ``shift``
mode both run at 5 ns with ``scan_en`` high.

Each slice port is registered next to its pin. The top's side of each slice
port gets 60% of the period and the slice's side 40%, counted from the mean
clock arrival. Because the top balances its clock to the published insertion
delay of the slices, the same budgets hold in all eight placements and both
orientations.

A path between rows runs between two branches of the tree and therefore sees
their OCV and drift between corners. No clock-gate enable crosses rows,
because a gate is clocked well ahead of the registers behind it and a long
enable path would lose that time. Where a row's registers are enabled from
another row, a load enable on the registers takes the gate's place. The
spine registers of each row take the registered reset of that row. Buses
between rows run on M7 with repeaters at most about 100 um apart.

Scan chains are ordered by branch. The spine registers of each row come
ahead of the slices of that row, and the chains of rows 0 and 1 start with
the south-end registers. A lockup latch is placed wherever a chain changes
branch, beside the launching flop or slice pin and on its clock net. The
latch clock thus stays inside the launching branch, and the hop to the next
branch is a data wire with half a cycle. The chains of rows 2 and 3 take
no south-end registers, since that hop would run 330 um and more. Hold is
repaired in the shift mode as well as the functional one.
