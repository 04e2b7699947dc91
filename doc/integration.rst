Integration notes
=================

The accelerator die carries sixteen Tarberon-MCE engines. Each engine is one
hard block, ``tarberon_mce``, with eight hardened slices and a spine inside
it. All of its signal ports leave at the south end of the spine, its supply
comes in on an M9 mesh, and it runs on two clocks, ``clk`` at 943 ps and
``pclk`` at 10 ns. What the ports do is given in "Tarberon-MCE interface".

Both levels are laid out at the frozen outline and signed off. The figures
below come from run 15 (the run record "Run 15: the monitor and
ROUND-read mends, laid out and signed off"), which laid out both levels of
version 1.1 and signed them off with the sign-off command, unless they
name another run. The outline, the pin positions, the supply grid, the
fences and the scan order are those of the earlier runs that the text
names, since no input of the floorplan, grid or scan stitching has changed
since then; version 1.1 changed the RTL of the slice's control and
requester and of the spine's access unit, not the ports or their timing.

Outline and origin
------------------

The outline and all positions below are in microns from the block's lower
left corner. The specification derives the outline in "RTL freeze and the
outline", and the top's floorplan script builds it from the slice's
abstract, the 40.32 um spine, the 5.76 um channels and 0.96 um edge margins.
The positions were read from the database of top run 6.

==================  ===========================================================
item                value
==================  ===========================================================
outline             323.04 x 641.28, 207,159 um2
core                0.54 to 322.488 in x, 0.54 to 640.71 in y
west slices (R0)    x = 0.96, rows at y = 0.96, 162.24, 323.52 and 484.80
east slices (MY)    x = 181.68, the same rows
spine               x = 141.36 to 181.68
slice               140.4 x 155.52, row pitch 161.28
==================  ===========================================================

The core's east edge stops at 322.488 rather than 322.50 because it ends on
a whole 0.054 um site. The block is built as drawn (R0), and no other
orientation has been built or checked. Because the tracks and rows of the
PDK all repeat every 8.64 um in both directions and the mesh every 7.2 um,
an engine whose origin is on a multiple of 43.2 um (the bump pitch) keeps
its pins, rows, mesh and bumps on the die's tracks, rows and bump array,
provided the die uses the PDK's track offsets.

Pins
----

All signal ports are on the south edge (y = 0) within the spine, in four
groups from west to east. Slots are 0.096 um apart, with four empty slots
between groups, and the 385 slots are centred on the spine. The layers
alternate slot by slot between M5 and M7, and each pin sits on its layer's
track nearest to its slot. A pin is 0.3 um long and as wide as its layer's
minimum width (0.024 um on M5, 0.032 um on M7). Buses run from bit 0 upward.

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

The 373 positions in the table were read from the database of top run 6, and
they follow from the floorplan settings of the top
(``flow/tarberon_mce/setup.tcl``). The pins are placed by ``make
top-floorplan``, and the layer and position of each pin are listed in the
PINS section of the DEF that ``make top-final`` writes
(``build/tarberon_mce/final.def``). No separate pin table is written. The
project's floorplan check, which holds pin sides, layers and tracks, passed
on the final top of run 15, and the detailed router of run 15 connected
every pin of the top with no violation.

The supply pins are the 44 VDD and 45 VSS stripes of the M9 mesh (see
"Supply and IR drop").

The slice's abstract (``mce_slice.lef``) has its 292 signal pins on its east
edge, 0.3 um long from x = 140.1 to 140.4, in nine groups from south to
north. Slots are 0.384 um apart with three empty slots between groups, and
the layers alternate between M4 and M6 slot by slot, across group
boundaries too. The mirrored slices of the east column keep this order from
south to north on their west edge.

==============  ==============================================  =====  ==================
group           ports, south to north                           count  pin centres, y (um)
==============  ==============================================  =====  ==================
acc             ``acc_valid``, ``acc_field``, ``acc_entry``,    70     17.100 to 43.600
                ``acc_data``
sts             ``sts_valid``, ``sts_error``, ``sts_busy``,     35     45.136 to 58.192
                ``sts_rdata``
tbl             ``tbl_valid``, ``tbl_write``, ``tbl_table``,    47     59.728 to 77.392
                ``tbl_addr``, ``tbl_wdata``
dsp             ``dsp_valid``, ``dsp_addr``, ``dsp_data``       37     78.928 to 92.752
clock and test  ``clk``, ``rst``, ``scan_en``, ``test_mode``,   12     94.288 to 98.508
                ``scan_in[3:0]``, ``scan_out[3:0]``
bkq             ``bkq_valid``, ``bkq_row``, ``bkq_word``        11     100.044 to 103.884
bks             ``bks_valid``, ``bks_data``                     33     105.420 to 117.708
xrq             ``xrq_valid``, ``xrq_bank``, ``xrq_row``,       14     119.244 to 124.240
                ``xrq_word``
xrs             ``xrs_valid``, ``xrs_data``                     33     125.776 to 138.064
==============  ==============================================  =====  ==================

The slice's supply pins are 29 VDD and 29 VSS stripes on M6, each
139.32 um long and 0.288 um wide.

Keep-outs and halos
-------------------

===============================  ============================================
where                            keep-out
===============================  ============================================
around each slice, at the top    2.88 um on every side, no top cells
over each slice                  M1 to M6 blocked over the whole slice in its
                                 abstract, so the top crosses it on M7 only
around each SRAM, in the slice   1.08 um east and west, 1.35 um north and
                                 south
between slices and block edge    0.96 um, the core 0.54 um inside the edge
between slice rows               5.76 um plain channels
over the whole block             M1 to M7 carry signals and M7 to M9 power,
                                 so the die routes nothing over it
===============================  ============================================

The die's wiring reaches the ports from the south, on M5 and M7, over the
37 um stretch in the pin table.

Clock
-----

``clk`` enters at its south-edge pin (x = 155.984, M7), and a BUFx12f root
buffer just inside it drives a trunk up the middle of the spine to a node at
each row of slices. Each node drives the two slice clock pins of its row
and, through a separate tap, the spine registers of that row. The south-end
registers hang on the arm that feeds rows 0 and 1, through a line of three
buffers down to a tap among them (see "Floorplan and clocking"). ``pclk`` (x
= 171.468, M5) has a small separate tree to the APB block.

The slice's ``clk`` pin is on M6 at y = 94.288 on its east edge. Its Liberty
views publish the shortest and longest clock path inside the slice
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, from the
pin with no driver on it). The project's clock check measured all clock
pins of the slice's final database (7,658 flops and 6 SRAMs, the check's
7,664 registers) in the functional mode. All figures are from the slice of run 15 (the run record "Run 15: the
monitor and ROUND-read mends, laid out and signed off"), in ps.

=========  ============  ============  ================  ========  ===========  ==========
corner     shortest      longest       registers,        spread    clock-pin    ``clk``
           path, rise /  path, rise /  earliest to                 slew, worst  pin load
           fall          fall          latest                                   (fF)
=========  ============  ============  ================  ========  ===========  ==========
slow       339.6 /       425.1 /       347.5 to 413.2    65.7      62.8         17.22
           358.3         433.1
fast       208.8 /       255.6 /       213.5 to 250.0    36.5      31.2         18.13
           213.9         263.1
typical    256.7 /       317.4 /       263.4 to 309.5    46.2      41.8         17.57
           265.5         324.8
=========  ============  ============  ================  ========  ===========  ==========

The top balances each branch to the slices' pin arrival plus the mean of the
shortest and longest rising path at the slow corner, 382.3 ps. The spread
passes the project's clock check at the fast and typical corners and fails
it at the slow corner, 65.7 ps in the functional mode and 63.3 ps in the
shift mode against 60 ps (the earliest registers are the output
accumulator's, the latest the stepper's path registers); the sign-off
command's timing of the slice and of the top, and flat timing across both
levels, include these arrivals. The clock check of the sign-off command
passes on the slice. It puts the BUFx4 driver of the clock port ahead of
the pin and finds the mean clock arrival of the 289 port registers at
405.4 ps (slow), 241.0 ps (fast) and 300.2 ps (typical). All of them lie
within 32.8, 17.5 and 23.2 ps of that mean, where 47.15 ps is allowed. The
worst clock-pin slew is 35.4 ps at the typical corner in that check, where
the sign-off command holds it to 60 ps. At the slow corner the project's
check reads 62.8 ps, over that figure. The SDC sets no clock-path slew
limit, so no check applies there.

On the extracted final database of run 15, the project's clock check reads
these mean arrivals in the functional mode. The slices of each row count as
their pin arrival plus the published insertion delay (382.3 ps at the slow
corner, 232.2 ps at the fast one and 287.0 ps at the typical one).

==========  ====================  ====================  ====================
branch      slow: spine, slices   fast: spine, slices   typical: spine,
            (ps)                  (ps)                  slices (ps)
==========  ====================  ====================  ====================
south       762.3, 762.7 (all)    484.8, 484.1 (all)    586.1, 585.4 (all)
row 0       761.6, 778.4          477.7, 495.6          581.5, 598.4
row 1       760.0, 778.9          476.1, 497.3          580.4, 599.8
row 2       727.6, 745.7          450.7, 470.7          552.3, 570.7
row 3       728.8, 747.9          452.8, 472.7          553.9, 572.6
==========  ====================  ====================  ====================

At every corner and in both modes, each branch is within 30 ps of its
slices, the limit of the check (0.8 ps behind to 21.2 ps ahead). The
registers of a branch spread at most 29.7 ps, against a limit of 60 ps (the
south end at the slow corner), and the eight slice pins spread 33.8 ps at
the slow corner. The worst clock-pin slew at the typical corner is 55.1 ps,
at ``u_slice[0]/clk`` in row 0 (limit 60 ps).

The sign-off clock checks pass on the same database at every corner.

The block expects this of the die's clock:

- ``clk`` at 943 ps in the functional mode and 5 ns in the shift mode,
  driven as by a BUFx4 (the SDC's driving cell on every input). The block's
  timing allows 28 ps of setup and 8 ps of hold uncertainty, which must
  cover the source's jitter.
- Every port budget counts from the mean clock arrival at the block's
  registers, not from the clock pin. The die's tree should therefore treat
  the ``clk`` pin like a macro clock pin whose insertion delay is that mean
  arrival, and clock the die's registers on the job and result paths at
  that time. On run 15's final database the registers' mean arrival is
  754.4 ps at the slow corner, 475.8 ps at the fast one and 577.7 ps at
  the typical one, and by branch between 727 and 763 ps at the slow
  corner (table above). The APB paths count from ``pclk``'s mean arrival
  in the same way: 118.7 ps at the slow corner, 69.7 ps at the fast one
  and 87.5 ps at the typical one (run 15).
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
enters a two-flop synchronizer on its own clock, and the path from the pin
to the synchronizer is held to one core period with no hold check. Each
spine row takes the synchronized core reset through a register, and each
slice's ``rst`` is registered once more beside its pin. The slices therefore
leave reset two cycles after the south end. While ``rst_n`` is low,
``job_ready`` and ``res_valid`` are low, and an APB access that needs the
core ends at once with ``pslverr``. After both resets at their minimum
lengths, ``job_ready``, ``res_valid``, ``res_first``, ``apb_pready``,
``apb_pslverr`` and ``scan_out`` are known from the first cycle after
release.

A core reset alone drops all accepted jobs without a result, and jobs are
then refused until the host has reloaded the Sobol state and written
``ROUND``. The specification gives the behaviour of each reset in "Resets".

Port budgets
------------

Each budget below is the external share of the period, given as the maximum
input or output delay and counted from the mean clock arrival at the block's
registers. All minimum delays are 0. The SDC of each mode
(``constraints/tarberon_mce_func.sdc`` and ``tarberon_mce_shift.sdc``) sets
these budgets, and the top's sign-off configuration holds it to them. Both
assume a BUFx4 (``BUFx4_ASAP7_75t_L``) driving each input and 4 fF on each
output, in both modes. Each job input and ``res_ready`` goes straight into
one flop at its port, and ``job_ready`` comes straight from one.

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
Their functional budget is a tenth of the period in and 20 ps out, because
a chain starts and ends up to 600 um from its ports.

Inside the block all slice ports have the same budget, because each is
registered beside its pin on both sides (``constraints/mce_slice_func.sdc``
and ``mce_slice_shift.sdc``). The spine side takes 566 ps (60% of the
period) on each input and output in the functional mode and 3.0 ns in the
shift mode, counted from the slice's mean clock arrival. All minimum delays
are 0. A BUFx4 drives each input, and each output carries 4 fF. The slice's
views leave the driver off ``clk``, because the timing model would add its
delay to every arc. In run 15 the slice's sign-off meets every budget in
both modes at every corner (setup +5.7 ps and hold +9.9 ps over the whole
slice, the ports included).

On the final database of run 15, sign-off meets every port budget in both
modes at every corner (setup +12.2 ps and hold +11.9 ps over the whole
block with the ports included, the worst setup path from ``job_data[1]``
into its port register, and the outputs at +72.2 ps). Flat timing across
both levels, with the budgets counted from the reference register that the
top alone chooses, meets setup and hold in both modes at both corners
(setup +4.6 ps at the slow corner, hold +6.0 ps at the fast corner in the
shift mode and +9.0 ps in the functional mode).

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS, and no other domain. The PDK
libraries give 0.7 V at the typical corner, 0.63 V at the slow one and
0.77 V at the fast one.

=========  ==============================================================
layer      use
=========  ==============================================================
M9         vertical VDD and VSS stripes, 2.0 um wide and 1.6 um apart,
           one pair every 7.2 um across the width, which are the block's
           supply pins (VSS first, centred at x = 4.54, VDD at 8.14)
M8         horizontal stripes of the same size, one pair every 7.2 um
           up the height
M7         straps 0.544 um wide over the slices and the spine, every
           5.4 um, joined to the slices' M6 supply pins
M1, M2     rails of the spine's standard-cell rows
=========  ==============================================================

Inside each slice the grid has M1 and M2 rails, M5 straps 0.12 um wide
every 2.7 um and M6 straps 0.288 um wide every 5.4 um, and its supply pins
are the M6 straps.

The top is to be fed from bumps on a 43.2 um square array, six mesh
pitches, with VDD and VSS alternating along both axes. Each bump column
stands over a pair of VSS and VDD M9 straps, the first pair centred 4.54
and 8.14 um from the block's west edge, and the first bump row 21.6 um
above its south edge (``scripts/bump_sources.tcl`` writes the positions
into the sign-off configuration). The die's bump array must land on these
positions. The M8 and M9 mesh was sized for this array, and sign-off
computes the top's drop with these 180 points as its only sources.

The 2% static drop per rail is shared between the levels as 0.3% in the
slice and 1.7% at the top, because their drops add. Both shares count from
the feed points (the slice's M6 pins and the top's bumps) and leave out any
drop in the die's grid ahead of the bumps.

=====  =====  ============================================  ======================
level  share  figure                                        run
=====  =====  ============================================  ======================
slice  0.3%   0.146% (1.02 mV) on VDD, 0.139% (0.97 mV) on  run 15
              VSS, at 43.36 mW, fed over its 29 M6 pins of
              each net
top    1.7%   1.59% (11.2 mV) on VDD, 1.65% (11.5 mV) on    run 15 (runs 12 and 12b
              VSS, at 354.0 mW, fed at the 180 bump points  gave 1.58% and 1.63%)
=====  =====  ============================================  ======================

The top's sign-off counts each slice at the power of the slice run, 43.36 mW,
which already includes the specification's SRAM figures (see "Power"). The
worst drops of the top lie over slice 0 at (71.2, 78.0).

Power
-----

Power figures come from the power check of the sign-off command at the
typical corner, on the sustained workload of the testbench, with ``clk`` at
the slice bench's 944 ps and the top bench's 943 ps, against the 943 ps
signed off, and ``pclk`` at 10 ns. All of them are estimates, because the
SRAM views are typical-only and the activity comes from a simulation
without cell delays, which leaves out glitch power.

==============================  =========  ===================================
part                            power      run
==============================  =========  ===================================
one slice                       43.36 mW   run 15, on the slice bench's
                                           workload
the spine                       7.1 mW     run 15 (the block's 354.0 mW less
                                           eight slices at 43.36 mW)
eight slices, by addition       346.9 mW   the spine's share not included
the block                       354.0 mW   run 15, sign-off's power check,
                                           each slice at its own run's power
==============================  =========  ===================================

The slice's 43.36 mW is 19.0 mW internal, 9.8 mW switching and 0.88 mW
leakage in the cells and SRAM views (29.7 mW in the instance table), plus
the specification's SRAM figures (3.0 mW for each 256x128, 2.0 for the
256x64, 1.5 for the 128x64 and 1.2 for the 256x32, 13.7 mW in all), which
sign-off adds to the view of each SRAM. The views alone give 0.28 to 0.90 mW
per SRAM, because each SRAM's clock is gated by its chip enable. The added
figures are therefore conservative. The slice testbench keeps the slice busy
all the time, with bank reads in the background, as each slice is in a
sustained job at the top. Eight slices alone come to about 1.65 W/mm2 over
the block's outline.

Scan
----

The block has nine scan chains, each from ``scan_in[s]`` to ``scan_out[s]``.
Chains 0 to 7 run on ``clk`` and chain 8 on ``pclk``, and no chain mixes
clocks. Shifting needs ``scan_en`` high and both clocks at 5 ns (200 MHz),
and the tester has 3.0 ns of each period on each port. ``test_mode`` holds
all clock gates open. All flops of the block are on a chain, including the
reset synchronizers.

Each chain s from 0 to 7 takes a share of the spine registers of row s/2 and
then the four chains of slice s in order. Chains 0 to 3 first take a share
of the south end's registers, which lie below row 1, so that every change of
branch is a short hop. A lockup latch sits at each change of branch. The
slice's chains hold 1,914, 1,915, 1,914 and 1,915 flops (7,658 in all). The
top's lengths come from the scan stitching at global placement of run 15
(its ``scan:`` lines), the same by branch as in runs 11 and 12.

=====  =====  ============  ============  ==========  ==========  =======
chain  clock  south end     row           slice       flops       latches
=====  =====  ============  ============  ==========  ==========  =======
0      clk    918           323 (row 0)   7,658       8,899       2
1      clk    918           322 (row 0)   7,658       8,898       2
2      clk    885           355 (row 1)   7,658       8,898       2
3      clk    885           355 (row 1)   7,658       8,898       2
4      clk    none          354 (row 2)   7,658       8,012       1
5      clk    none          354 (row 2)   7,658       8,012       1
6      clk    none          353 (row 3)   7,658       8,011       1
7      clk    none          353 (row 3)   7,658       8,011       1
8      pclk   97 (APB)      none          none        97          0
=====  =====  ============  ============  ==========  ==========  =======

The latches are DLLx1 cells named after their launching flop with the suffix
``_scan_lockup``, clocked from the launching flop's clock net and placed
beside the launching flop or slice pin. The hop out of a latch has half a
cycle, which is why no chain runs from the south end to rows 2 and 3 (330 um
and more). Up to top run 10 every chain began at the south end, and that hop
to row 3 missed setup by 61.3 ps at SS. Shifting the longest chain takes
8,899 cycles, 44.5 us at 200 MHz. Scan shift through every chain passed on
the final netlists of both levels of run 15 (``make scan-shift``, with 0
wrong or unknown bits after the flush on each chain).

What was not checked
--------------------

- The project's wire check of the ECO fails at both levels, because the
  detailed router changed the wires of 168 nets at the top and 19 at the
  slice beside the 848 and 259 that the ECO released (run 15).
- The project's clock check fails on the slice's register spread at the
  slow corner (65.7 ps against 60 ps, run 15); see "Clock".
- The slice's DRC ran on 48 of its 240 windows and the top's on 429 of
  its 2,145, the windows that the command draws.
- Full equivalence. It holds with ``scan_en`` low only, and 120 of the
  23,804 compare points of the slice's register comparison with the RTL
  rest on random simulation, not proof.
- Any orientation of the block other than R0, and its placement among other
  engines on the die.
- Current density in the mesh, which sign-off does not check.
- LVS below the metal, since the PDK has no device deck, and antennas,
  since it has no antenna rules.

Because the SRAM views are typical-only, all corners read the same SRAM
timing, with a 10% derate on those instances. Timing through the SRAMs at
the slow and fast corners, the SRAMs' power, and the IR drops that rest on
it are estimates. The top is timed with the slice's Liberty abstract. Its
timing therefore leaves out the paths inside the slices, and only flat
timing sees paths across both levels.

The hand-off (``make handoff``) gives the GDS, netlist, SPEF and SDC of
both levels and the slice's LEF and Liberty. It gives no LEF or Liberty of
the top.
