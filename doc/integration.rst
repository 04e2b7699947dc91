Integration notes
=================

The accelerator die carries sixteen Tarberon-MCE engines. Each engine is one
hard block, ``tarberon_mce``, with eight hardened slices and a spine inside
it. All of its signal ports leave at the south end of the spine, its supply
comes in on an M9 mesh, and it runs on two clocks, ``clk`` at 943 ps and
``pclk`` at 10 ns. What the ports do is given in "Tarberon-MCE interface".

Both levels have been routed only at trial outlines (slice 146.88 x
172.8 um, block 336 x 710.4 um). The frozen outline below has not been laid
out yet, so every figure measured on a layout is not yet measured at that
outline, and the tables give the latest figure with its run. Runs are named
by their records in the run table: the first full pass ("First full pass:
clock trees, routing and sign-off") and the frozen-RTL pass ("Frozen RTL:
the top routed to GDS and signed off").

Outline and origin
------------------

The outline and every position below are in microns from the block's lower
left corner. The specification derives the outline in "RTL freeze and the
outline", and the top's floorplan script builds it from the slice's
abstract, the 40.32 um spine, the 5.76 um channels and 0.96 um edge
margins.

==================  ===========================================================
item                value
==================  ===========================================================
outline             323.04 x 641.28, 207,159 um2
core                0.54 to 322.50 in x, 0.54 to 640.71 in y
west slices (R0)    x = 0.96, rows at y = 0.96, 162.24, 323.52 and 484.80
east slices (MY)    x = 181.68, the same rows
spine               x = 141.36 to 181.68
slice               140.4 x 155.52, row pitch 161.28
==================  ===========================================================

The block is built as drawn (R0), and no other orientation has been built
or checked. The kit's tracks and rows all repeat every 8.64 um in both
directions, so an engine whose origin sits on a multiple of 8.64 um keeps
its pins, mesh and rows on the die's tracks and rows, provided the die uses
the kit's track offsets.

Pins
----

Every signal port is on the south edge (y = 0) within the spine, in four
groups from west to east. Slots are 0.096 um apart, with four empty slots
between groups, and the 385 slots are centred on the spine. The layers
alternate slot by slot between M5 and M7, and each pin sits on its layer's
track nearest to its slot. A pin is 0.3 um long and as wide as its layer's
minimum width (0.024 um on M5, 0.032 um on M7). Buses run from bit 0
upward.

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 18 10

   * - group
     - ports, west to east
     - count
     - pin centres, x (um)
     - first layer
   * - job
     - ``job_valid``, ``job_first``, ``job_data[127:0]``, ``job_ready``
     - 131
     - 143.052 to 155.532
     - M5
   * - clock and test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - 22
     - 155.984 to 158.028
     - M7
   * - result
     - ``res_valid``, ``res_first``, ``res_data[127:0]``, ``res_ready``
     - 131
     - 158.480 to 170.960
     - M7
   * - APB
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[17:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - 89
     - 171.468 to 179.916
     - M5

The positions follow from the floorplan settings of the top
(``flow/tarberon_mce/setup.tcl``) at the frozen outline. The pins are
placed by ``make top-floorplan``, and the full table of every pin's layer
and position is the PINS section of the DEF that ``make top-final`` writes
(``build/tarberon_mce/final.def``). No separate pin table is written. In the
frozen-RTL pass the same 373 ports, at the trial outline, were placed this
way and routed with no router violations.

The supply pins are the M9 stripes of the mesh, one VDD and one VSS stripe
in every 21.6 um across the block's width (see "Supply and IR drop").

Keep-outs and halos
-------------------

===============================  ============================================
where                            keep-out
===============================  ============================================
around each slice, at the top    2.88 um on every side, no top cells
around each SRAM, in the slice   1.08 um east and west, 1.35 um north and
                                 south
between slices and block edge    0.96 um, the core 0.54 um inside the edge
between slice rows               5.76 um plain channels
over the whole block             M1 to M7 carry signals and M7 to M9 power,
                                 so the die routes nothing over it
===============================  ============================================

The die's wiring reaches the ports from the south, on M5 and M7, over the
37 um stretch in the table above.

Clock
-----

``clk`` enters at its south-edge pin, and a BUFx12f root buffer just inside
it drives a trunk up the middle of the spine to a node at each row of
slices. Each node drives its row's two slices and that row's spine
registers, and the south end's registers have a branch of their own at the
root (see "Floorplan and clocking"). ``pclk`` has a small tree of its own to
the APB block.

The latest figures are from the frozen-RTL pass, at the trial outline and
with the tree of that pass, in which the spine's registers and the slices
had separate trees that met at the port. They were read by the project's
clock-tree script on the routed and extracted top, one corner a session.
The row-node tree at the frozen outline is not yet measured.

=========  ==================  =================  ===========================  ==============
corner     spine registers,    spread of spine    slices' registers after the  clock-pin slew
           mean arrival (ps)   registers (ps)     spine's mean (ps)            (ps)
=========  ==================  =================  ===========================  ==============
slow       728.1               169.3              +72.5 to +109.6              206.9
fast       463.2               147.8              +51.9 to +82.3               202.8
typical    560.2               155.5              +58.2 to +91.4               203.1
=========  ==================  =================  ===========================  ==============

A slice's registers count here as its clock pin's arrival plus its largest
published insertion delay. The slice's own tree, from the first full pass,
has an insertion delay of 344.8 ps at the slow corner (skew 47.9 ps),
211.3 ps at the fast corner (33.9 ps) and 259.5 ps at the typical corner
(38.3 ps). The clock-tree check (``make check-clock-tree``) holds the
slices' registers within 30 ps of the spine's, and the sign-off holds
clock-pin slew to 60 ps at the typical corner. Both failed on the layout
above.

The block expects this of the die's clock:

- ``clk`` at 943 ps in the functional mode and 5 ns in the shift mode,
  driven as by a BUFx4 (the SDC's driving cell on every input). The block's
  timing allows 28 ps of setup and 8 ps of hold uncertainty, which must
  cover the source's jitter.
- Every port budget counts from the mean clock arrival at the block's
  registers, not from the clock pin. The die's tree should therefore treat
  the ``clk`` pin like a macro clock pin whose insertion delay is that mean
  arrival (728.1 ps at the slow corner in the frozen-RTL pass, not yet
  measured at the frozen outline), and clock the die's registers on the job
  and result paths at that time. The APB paths count from ``pclk``'s mean
  arrival in the same way, and no run has reported that figure.
- ``pclk`` at 10 ns, asynchronous to ``clk``, and at 5 ns in the shift mode.
  No phase relation between the two clocks is assumed.

Resets
------

=============  ======  ======  ==============  ==========================
port           clock   active  minimum length  resets
=============  ======  ======  ==============  ==========================
``rst_n``      clk     low     50 ns           the core, slices included
``presetn``    pclk    low     40 ns           the APB block
=============  ======  ======  ==============  ==========================

Both may be asserted and released at any time, alone or together. Each
enters a two-flop synchronizer of its own clock, and the path from the pin
to the synchronizer is held to one core period with no hold check. The
slices in row r leave reset r + 1 cycles after the spine. While ``rst_n`` is
low, ``job_ready`` and ``res_valid`` are low, and an APB access that needs
the core ends at once with ``pslverr``. After both resets at their minimum
lengths, ``job_ready``, ``res_valid``, ``res_first``, ``apb_pready``,
``apb_pslverr`` and ``scan_out`` are known from the first cycle after
release.

A core reset alone loses every accepted job without a result, and jobs are
then refused until the host has reloaded the Sobol state and written
``ROUND``. What each reset does is given in the specification, "Resets".

Port budgets
------------

Each budget below is the outside's share of the period, as the maximum
input or output delay, counted from the mean clock arrival at the block's
registers. Every minimum delay is 0. The SDC of each mode sets these
budgets, and the top's sign-off configuration holds it to the job, result,
APB and shift figures. Both assume a BUFx4 (``BUFx4_ASAP7_75t_L``) driving
every input and 4 fF on every output, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 46 10 24 20

   * - ports
     - clock
     - functional
     - shift
   * - ``job_valid``, ``job_first``, ``job_data`` (in)
     - clk
     - 470 ps
     - 3.0 ns
   * - ``job_ready`` (out)
     - clk
     - 425 ps
     - 3.0 ns
   * - ``res_valid``, ``res_first``, ``res_data`` (out)
     - clk
     - 425 ps
     - 3.0 ns
   * - ``res_ready`` (in)
     - clk
     - 470 ps
     - 3.0 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` (in)
     - pclk
     - 4.0 ns
     - 3.0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - pclk
     - 4.0 ns
     - 3.0 ns
   * - ``scan_en`` (in)
     - clk
     - 470 ps, held low
     - held high
   * - ``test_mode`` (in)
     - clk
     - 470 ps, held low
     - 3.0 ns
   * - ``scan_in[7:0]`` (in)
     - clk
     - 94 ps
     - 3.0 ns
   * - ``scan_out[7:0]`` (out)
     - clk
     - 20 ps
     - 3.0 ns
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - pclk
     - 4.0 ns
     - 3.0 ns
   * - ``rst_n``, ``presetn`` (in)
     - its own
     - 0, path at most 943 ps
     - the same

The die must hold ``scan_en`` and ``test_mode`` low in the functional
mode and ``scan_en`` high in the shift mode, where case analysis holds them.
The chain ports 0 to 7 carry nothing that is sampled in the functional mode.
Their functional budget is a tenth of the period, because a chain starts
and ends up to 600 um from its ports.

The port paths have not been timed at the frozen outline. In the
frozen-RTL pass, flat timing across both levels missed setup by 56.7 ps at
the slow corner on 131 endpoints, from ``job_data`` to the dispatcher's
beat registers, because the mean clock arrival there included the late
slices' registers. The top's sign-off of that pass found a port register,
``u_reduce.head[0]``, clocked 125 ps after the mean arrival at the slow
corner, where at most 47 ps is allowed.

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS, and no other domain. The kit's
libraries give 0.7 V at the typical corner, 0.63 V at the slow one and
0.77 V at the fast one.

=========  ==============================================================
layer      use
=========  ==============================================================
M9         vertical VDD and VSS stripes, 1.6 um wide and 1.6 um apart,
           one pair every 21.6 um across the width, which are the block's
           supply pins
M8         horizontal stripes of the same size, one pair every 21.6 um
           up the height
M7         straps 0.544 um wide over the slices and the spine, every
           10.8 um, joined to the slices' M6 supply pins
M1, M2     rails of the spine's standard-cell rows
=========  ==============================================================

The top is fed from bumps on a 43.2 um square array, two mesh pitches,
with VDD and VSS alternating along both axes. Each bump column stands over
a pair of VSS and VDD M9 straps, the first pair centred 4.54 and 7.74 um from the
block's west edge, and the first bump row 21.6 um above its south edge
(``scripts/bump_sources.tcl`` writes the positions into the sign-off
configuration). The die's bump array must land on these positions. The IR
figures below that predate the array were computed with each net fed along
all of its M9 stripes.

The 2% static drop per rail is shared between the levels, since their drops
add: 0.3% in the slice and 1.7% at the top. Both shares count from the M9
feed points, so a drop in the die's grid ahead of the bumps is outside them.

=====  =====  ==========================================  ======================
level  share  latest figure                               run
=====  =====  ==========================================  ======================
slice  0.3%   0.27% on VDD, 0.26% on VSS at 21.6 mW,      frozen-RTL pass (the
              fed over its M6 pins                        first full pass's
                                                          layout)
top    1.7%   0.93% on VDD, 1.08% on VSS, with the        frozen-RTL pass
              slices at no power and fed over the M9
              stripes
=====  =====  ==========================================  ======================

The top's drop with the slices' power and bump positions has not been
measured, and neither level has been measured at the frozen outline.

Power
-----

Power comes from the sign-off's power check at the typical corner, on the
testbench's sustained workload (one path step a cycle), with ``clk`` at
943 ps and ``pclk`` at 10 ns. All of it is an estimate, because the SRAM
views are typical-only. No run has measured the whole engine as one figure.

==============================  =========  ===================================
part                            power      run
==============================  =========  ===================================
one slice                       21.6 mW    frozen-RTL pass, the slice's power
                                           run on the first full pass's layout
spine, the slices left out      3.05 mW    frozen-RTL pass, the top's sign-off
one engine, by addition         176 mW     eight slices and the spine
sixteen engines, by addition    2.8 W      sixteen engines
==============================  =========  ===================================

In the slice's run each SRAM takes 0.17 to 0.28 mW, because its clock is
gated by its chip enable. The IR checks count each SRAM at the
specification's figure instead (3.0 mW for a 256x128, 2.0 for a 256x64, 1.5
for a 128x64 and 1.2 for a 256x32), which is conservative. At the frozen
outline, 176 mW is about 0.85 W/mm2.

Scan
----

The block has nine scan chains, each from ``scan_in[s]`` to
``scan_out[s]``. Chains 0 to 7 run on ``clk`` and chain 8 on ``pclk``, so
no chain mixes clocks. Shifting takes ``scan_en`` high and both clocks at
5 ns (200 MHz), with 3.0 ns of each period for the tester on every port.
``test_mode`` holds every clock gate open. Every flop of the block is on a
chain, the reset synchronizers included.

=======  ======  =============================================  ==========================
chain    clock   contents                                       flops, placed top
=======  ======  =============================================  ==========================
0 to 7   clk     a share of the south end's registers, a share  772 or 773 in the spine,
                 of row s/2's spine registers, then slice s's   then 4 x 1,915 in the slice
                 four chains, with a lockup latch at each of
                 the two changes of branch
8        pclk    the APB block                                  97
=======  ======  =============================================  ==========================

These lengths are from the floorplan check on the placed top at the frozen
outline (closure pass record). The lockup latches are DLLx1 cells named
after their launching flop with ``_scan_lockup``, clocked from the
launching flop's clock net and placed beside the receiving flop or slice
pin. Scan shift through every chain has not yet run on the final netlists
of this outline.

What was not checked
--------------------

- Every layout figure at the frozen outline: timing, clock tree, IR drop,
  power, scan lengths and pin positions as built.
- The top's DRC, which did not finish on the trial-outline GDS.
- ``make signoff`` from a clean checkout, end to end. Its stages and checks
  have been run one by one.
- The top's IR drop from bump positions with the slices' power.
- Any orientation of the block other than R0, and its placement among other
  engines on the die.
- Current density in the mesh, which the sign-off does not judge.
- LVS below the metal, since the kit has no device deck, and antennas,
  since it has no antenna rules.

The SRAM views are typical-only, so every corner reads the same SRAM
timing, with a 10% derate on those instances. Timing through the SRAMs at
the slow and fast corners, and the SRAMs' power, are estimates. The top is
timed with the slice's Liberty abstract, and only flat timing sees paths
across both levels.

The hand-off (``make handoff``) gives the GDS, netlist, SPEF and SDC of
both levels and the slice's LEF and Liberty. It gives no LEF or Liberty of
the top.
