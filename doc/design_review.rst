Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the case that failed, its severity, the fix that
the specification now carries (or why there is none), and the test or run
that covers it. Bench runs are named by their plusarg (``+test=NAME``) of
``tb/tarberon_mce_tb.sv``; model checks are in ``tests/model/``. A row whose
run has not been made yet says so in the last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Pathwise vega needs tangents of v and x, about 12 multiplies, 10 adds
       and a reciprocal each step. One multiplier and one adder give at most
       0.73 path steps a cycle.
     - serious
     - The stepper carries both tangents with two multipliers, two adders and
       a reciprocal square root in a fixed 8-cycle slot table (13 multiplies
       and 13 adds a step).
     - ``workload`` prints ``path_steps_per_kcycle``; vega is checked against
       the model in every job result.
   * - 2
     - With k counted within a job, the second job reuses the first job's
       last points.
     - serious
     - k counts rounds since ``ROUND`` was written, is kept by the dispatcher
       across jobs and sent with every block.
     - ``workload``: back-to-back jobs against the model, which continues the
       sequence.
   * - 3
     - A core reset between descriptor beats makes a parameter beat read as
       a header, and a cut result cannot be told apart.
     - serious
     - ``job_first`` and ``res_first``; after a core reset beats are dropped
       until a header; a core reset loses every accepted job.
     - ``reset_core``: resets in mid-descriptor and mid-result, then clean
       jobs.
   * - 4
     - With ``rst_n`` held, an APB access that needs the core hangs the bus;
       a reset inside the handshake can run an access twice.
     - serious
     - The core's reset state is synchronized into ``pclk``; such accesses
       end with ``pslverr`` and a pending request is withdrawn; ``rst_n`` is
       at least 50 ns.
     - ``reset_core`` (access during reset), ``reset_both`` (reset at each
       cycle of the handshake, at the minimum length).
   * - 5
     - A unit whose clock gate is closed at power-up never sees its
       synchronous reset.
     - serious
     - Every clock gate is forced open while its domain is in reset.
     - Four-state reset simulation (``make xprop``, in CI); gate-level
       simulation from three random starts and from all ones at both
       levels, on the synthesized and the final netlists (sign-off
       ``gatesim``, frozen-RTL pass).
   * - 6
     - S0 = +inf gives an infinite payoff and a NaN delta; a NaN variance
       taken as max(v, 0) by a select runs as a valid path.
     - serious
     - ``fix`` marks NaN, infinite and out-of-range values invalid; max(v, 0)
       uses the four-way compare and unordered marks the path invalid.
     - ``special``: NaN, infinite, zero and negative variance, infinite S0,
       NaN strike and barrier.
   * - 7
     - At round 2^27 - 1 the stride reads v32, which is the next
       dimension's v0.
     - serious
     - The last usable round is stated and the dispatcher refuses a job that
       would pass it (status 3).
     - ``round_limit``: state loaded three rounds before the limit.
   * - 8
     - A 100 x 126 um slice reaches about 61% once hold and scan buffers are
       counted.
     - serious
     - First outline 105 x 128 um; the frozen outline comes from a routed
       slice's measured area.
     - Utilization script on the routed slice (``make check-targets``): 45.9%
       in the trial outline of the first full pass, 8,903.5 um2 of cells,
       from which the specification derives the 140.4 x 155.52 um outline
       for 56%. The slice's third build at that outline routes at 55.91%
       (closure pass).
   * - 9
     - At 2 to 3 W/mm2 the top mesh drops 1.5 to 2.3% from bumps.
     - serious
     - 0.3% for the slice and 1.7% for the top, bump-position sources, M8 and
       M9 sized for it.
     - ``signoff`` ir at both levels. The slice's third build drops 0.15%
       on VDD and 0.14% on VSS at 42.8 mW on the slice bench's workload,
       fed over its M6 pins, inside its 0.3% (closure pass), with the M5
       straps at 2.7 um and a strap of each net within 1.45 um of every
       row end beside a macro. With the slices at their own run's power
       and the bump points as sources, the top of run 6 dropped 4.10% on
       VDD and 4.07% on VSS through its 1.6 um M8 and M9 stripes every
       21.6 um (closure pass). With the mesh at 2.0 um every 7.2 um and M7
       every 5.4 um, sign-off on the final database of run 9 reads 1.57%
       on VDD and 1.62% on VSS at 350 mW, inside the 1.7% (closure pass,
       run 9). The run in the frozen-RTL pass (0.93%
       and 1.08%) had the slices at no power and was fed over the M9 pin
       shapes.
   * - 10
     - The first result leaves about 11,776 cycles after the first frame
       boundary, not two frames later.
     - minor
     - Latency stated as R + 1.875 frames plus pipeline and reduction.
     - Testbench time-outs derived from it.
   * - 11
     - "Each point read twice" is wrong: W(128) is read 7 times.
     - minor
     - Counted as two reads and a write per new point.
     - Model check of the bisection order's access counts.
   * - 12
     - Three 24-bit coefficients do not fit a 64-bit row.
     - minor
     - 24, 22 and 18 bits, with the table's error bound in the model.
     - Model check of the inverse normal's error; every job result.
   * - 13
     - Per-slice tables fill the whole of a 16-bit address.
     - minor
     - ``apb_paddr[17:0]``, broadcast writes for the coefficient and weight
       tables, read-back by slice.
     - ``tables``.
   * - 14
     - Sobol index 0 gives u = 0 and an infinite normal.
     - minor
     - u = (x + 1/2)·2^-32.
     - Every job from a fresh state (the first block of slice 0 holds
       index 0).
   * - 15
     - A monitor read during traffic breaks the one-bank rule.
     - minor
     - The monitor arms only with the requester drained, the Sobol unit
       idle and no block start under way in the slice (from the block's
       first word), else ``pslverr``; an arm just before a block start
       leaves the Sobol unit's first reads 15 cycles.
     - ``latency`` (arm on a busy slice); ``monitor_start`` (every slice
       armed at each cycle from 17 or more before it takes its control
       word to 5 or more after, with new direction words for dimensions 0
       to 3, results against the model), in both builds.
   * - 16
     - Four slices with a 512-cycle stagger put two slices on one slice's
       two banks every cycle.
     - minor
     - Stagger (4096/N)·s and one bank port per bank.
     - ``make four-slice-bench``: the top bench on a copy of the RTL with
       ``NUM_SLICES`` at 4, runs ``latency`` (8 cycles for every slice and
       bank), ``monitor_start`` and ``round_read`` against the model's
       four-slice cases.
   * - 17
     - Reset synchronizers with an asynchronous reset cannot be scan flops
       in ASAP7.
     - minor
     - Two-flop synchronizers of scan flops; every register resets
       synchronously.
     - Scan-shift simulation through every chain (``make scan-shift``), with
       a trace of each chain in the netlist. Every chain returned its pattern
       at its traced length on the routed netlists: the slice's four chains
       of 1,915 flops (first full pass), and the top's eight core chains of
       8,429 or 8,430 and its ``pclk`` chain of 97 (frozen-RTL pass). In the
       traces of the placed netlists each synchronizer's first stage is
       followed on its chain by its own second stage, and no chain ends on a
       first stage.
   * - 18
     - The fakeram views carry about 3 mW each with a running clock, on top
       of the stated SRAM power.
     - minor
     - Each SRAM clock is gated by its chip enable in its wrapper; the rest
       is a conservative overcount.
     - ``signoff`` power instance table of the slice's run on the sustained
       workload (frozen-RTL pass): each SRAM takes 0.17 to 0.28 mW, 0.13 mW
       of it leakage, against about 3 mW with a running clock.
   * - 19
     - 84 + 42 um of macros fill a 126 um slice exactly, off the rows.
     - minor
     - Slice at least 128 um tall, a whole number of rows.
     - Floorplan check of the placed slice (``make floorplan-check``, in
       CI).
   * - 20
     - About 370 south-edge pins in 40 um exceed M5's slots.
     - minor
     - Pins on M5 and M7, no M5 straps on that stretch.
     - Top floorplan check (``make floorplan-check-top``), which holds the
       ports to the spine's south end and to the M5 and M7 tracks. In the
       frozen-RTL pass the 373 ports were placed on both layers and routed
       with no router violations. At the frozen outline the check passes
       on the placed top of run 4 (closure pass), and its bad copy fails
       every one of its 14 faults.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 21
     - The reciprocal square root of a zero truncated variance is infinite,
       so s = 0·inf is NaN and every path that touches zero variance is
       discarded; a saturated r instead puts a huge false term into vega.
     - serious
     - rsqrt(+0) is +0, so s, ds and the tangent through v+ are zero and
       the path goes on.
     - ``special`` (a job whose variance goes below zero); the model's
       rsqrt check, which includes rsqrt(+0).
   * - 22
     - A core reset restores the round index but not the Sobol state
       memories, so later jobs silently repeat points.
     - serious
     - A core reset clears the state-loaded flag; jobs are refused with
       status 2 until ``ROUND`` is written after a reload.
     - ``reset_core``: a job after reset is refused, then the reload and
       clean jobs.
   * - 23
     - With no result space reserved, a stalled result port lets slices
       overwrite the sums of jobs already started.
     - serious
     - The dispatcher reserves one of four result entries for every job
       before its first frame, held until its last beat is accepted.
     - ``backpressure``: long stalls over back-to-back one-round jobs.
   * - 24
     - A core reset between the acknowledge reaching the ``pclk``
       synchronizer and the APB completion clears the read data, and the
       read completes with zero and no error.
     - serious
     - The crossing's held data registers on the core side are not reset.
     - ``reset_both``: core reset at each cycle of the handshake.

Closure review
--------------

The frozen outline and the row-node clock plan were reviewed the same way,
with the routed top of the frozen-RTL pass beside the plan, before both
levels were laid out again at that outline.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 25
     - A slice of 140 x 156 um is 577.8 rows high and 324.07 steps of
       0.432 um wide, and a row pitch of 161.76 um is 842.5 M6 pitches, so
       rows 1 and 3 put about 146 M6 pins each half a track off the top's
       grid.
     - serious
     - The slice width is a whole number of 0.432 um steps, its height whole
       rows, and the top's row pitch a whole number of 0.192 um M6 pitches:
       140.4 x 155.52 um and a row pitch of 161.28 um.
     - Floorplan check at both levels (``make floorplan-check`` and
       ``make floorplan-check-top``): outline on the grids, pins on tracks,
       row pitch, aspect 1.9 to 2.1. Passed on the placed slice and the
       placed top at the frozen outline (aspect 1.985, every pin of every
       row on the top's tracks, row pitch 840 steps of 0.192 um), and each bad
       copy fails every listed fault (closure pass record).
   * - 26
     - With the crossbar fenced by row, the clock-gate enables built from
       the OR of the requests (each port reads all eight queues), from
       ``route_valid`` (each response stage) and from ``rst`` cross up to
       three row pitches, about 500 um, into gates clocked about 137 ps
       ahead of their registers on another branch. That is about 655 ps of
       path in about 650 ps.
     - serious
     - No clock-gate enable crosses rows, and a register with a load enable
       takes the gate's place there. Each row's spine registers take the
       row's registered reset, and cross-row buses run on M7 with repeaters
       at most about 100 um apart.
     - Top setup at SS and hold at FF in sign-off on the routed, extracted
       top, and the clock-tree check per row branch
       (``make check-clock-tree``). On the routed tops of runs 11 and 12
       at the frozen outline sign-off passes setup at SS and hold at FF
       (run 12: +2.5 ps and +7.7 ps) and the clock check passes every row
       branch (closure pass, run 11; record of run 12). On the changed spine RTL the bench passes
       with every bank at 8 cycles and 1000 path steps per kilocycle, and
       ``make xprop`` passes. At global routing of the fenced top no path
       into a gate enable from another row is among the misses; one from
       the ``job_valid`` port into the dispatcher's gate is (-42.2 ps), with
       its fix in the dispatcher's RTL.
   * - 27
     - Chains are stitched by location bands and split by count, so the
       chains of row 1's slices hold row 0's registers and chains 4 to 7
       change rows partway. Each change of branch needs about 57 ps of hold
       at FF where a direct scan hop gives about 15 ps, and hold repair used
       the functional constraints only: -39.8 ps in the shift mode at FF in
       the flat timing of the frozen-RTL pass.
     - serious
     - Chains are ordered by branch, the south end's registers first and
       then each row's spine registers before its slices, with a lockup
       latch wherever a chain changes branch. Hold is repaired in the shift
       mode as well as the functional one.
     - Shift-mode hold at FF in sign-off and in flat timing
       (``make flat-timing``), and scan shift through every chain
       (``make scan-shift``), on the routed top at the frozen outline. On
       the routed top of run 6 flat timing in the shift mode meets hold at
       both corners (+34.2 ps at SS, +11.3 ps at FF; closure pass); on
       run 9's final databases it meets hold at +18.5 ps at SS and +5.6 ps
       at FF, and sign-off's whole run passes shift-mode hold at every
       corner (closure pass, run 9). On the placed top every chain runs south, row, slice with two
       lockup latches, which the floorplan check verifies. In run 10 the
       latches stand beside their launching flops; sign-off passes the
       shift mode at every corner, and the functional mode's setup check
       on the scan inputs misses by 61.3 ps at one south-to-row-3 hop,
       half a cycle over about 450 um (closure pass, run 10). From run 11
       the chains of rows 2 and 3 start in their row and only chains 0 to
       3 take the south end's registers, so every hop out of a latch is
       short; sign-off then passes both modes at every corner, flat timing
       passes the shift mode at both corners (hold +33.1 ps at SS,
       +4.7 ps at FF) and the functional mode too (closure pass, run 11).
       Run 12 rebuilds both levels from a clean checkout: sign-off passes
       both modes at every corner, flat timing passes the shift mode (hold
       +37.0 ps at SS, +5.6 ps at FF), and scan shift passes every chain
       of both final netlists (record of run 12).

Plan faults found on the routed top
-----------------------------------

Two faults of the plan showed only once the top was routed and extracted
in the frozen-RTL pass. Both fixes are in "Floorplan and clocking".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 28
     - The spine's registers had a tree of their own and the slices an
       H-tree, and the two met only at the port. A spine-to-slice path
       therefore carried the OCV of both trees, about 800 ps of clock each
       way, and their drift between corners. Extracted, the slices'
       registers sat 72 to 110 ps after the spine's mean at SS and 52 to
       82 ps at FF (bound 30 ps), hold into the slices missed by 29.5 ps at
       FF in sign-off (545 endpoints) and by 45.4 ps in flat timing, and
       the spine's own registers spread 169 ps.
     - serious
     - One node per row drives that row's two slices and, through a tap of
       its own, that row's spine registers, balanced to the slice's
       published insertion delay. The shared registers at the south end
       (dispatcher, reducer, APB block and synchronizers) are on a branch
       of their own at the port.
     - Top hold at FF and setup at SS in sign-off, flat timing, and the
       clock-tree check per branch, on the routed and extracted top at the
       frozen outline. On the routed top of run 6 (closure pass) the
       clock check passes every row branch at every corner in both modes
       (each row's spine registers 9 to 16 ps from its slices'). Hold at
       FF is met after the ECO in the stage's own extraction (+7.5 ps)
       and misses by 2.0 ps at 22 endpoints of the top in flat timing,
       and the south branch still fails the check (see the pending list).
       On run 9's final database sign-off's hold at FF passes, every row
       branch passes the clock check at every corner (rows 12 to 22 ps from
       their slices), flat timing misses hold at FF by 10.6 ps only on the
       reducer's result ports, and the south branch still fails (63.6 ps
       ahead of the slices at FF, 113.4 ps of spread at SS; closure pass,
       run 9). On run 10's final database, with the south tap fed from
       row 0's node, every branch passes the check's arrival and spread
       limits at SS and FF in both modes (the south end 11.4 ps after the
       slices at SS and 9.1 ps at FF, spread 35.7 ps; rows 10.6 to 20.0 ps
       ahead of their slices), sign-off's clocks check passes, and hold
       passes at every corner; the check still fails at TT on the clock
       pin slew of ``u_slice[0]/clk`` (65.6 ps against 60), which row 0's
       node now shares with the south branch (closure pass, run 10). In
       run 11 the south tap hangs on the low arm beside rows 0 and 1 and
       stands among its sinks; on its final database the south end is
       9.0 ps ahead of the slices at SS and 4.2 ps at FF with a spread
       of 39.8 ps, every row is 10.4 to 20.8 ps ahead of its slices, hold
       passes at every corner in sign-off (+9.8 ps at FF) and in flat
       timing (+8.4 ps at FF), and setup passes at SS (+11.4 ps; flat
       +10.7 ps) (closure pass, run 11). In run 12 the slice's own tree is
       balanced (published insertion 360.8 ps at SS, 306.4 ps before);
       every row is 15.9 to 22.9 ps ahead of its slices and the south end
       14.4 ps at SS, hold passes at FF in sign-off (+7.7 ps) and in flat
       timing (+5.6 ps), and setup passes at SS (+2.5 ps) (record of run 12).
   * - 29
     - The plan put each row's crossbar stages beside that row's slice
       pins, but nothing held them there, and the placer drew all eight
       ports and queues to the middle of the spine. From slice 0's
       ``bks_valid`` to its port's clock-gate enable was then about 263 ps
       of buffered wire, and setup missed by 35.1 ps at SS (27 endpoints at
       the ports' gate enables) in sign-off.
     - serious
     - A placement fence per row in the spine beside its slices holds that
       row's crossbar stages and spine-row registers, and each clock gate
       sits in the fence of the registers that it drives. The south end's
       logic takes the lower part of row 0's band.
     - Top setup at SS in sign-off on the routed top at the frozen outline,
       with the placed top's picture. The fenced top places at +1.0 ps
       with ideal clocks, against -1,989 ps when the placer's kept
       buffers landed outside the fences. Routed (run 6), no path into a
       port's gate enable is among the misses, but the crossbar's
       response words miss by up to 53.4 ps after the ECO: logic that
       feeds the requesters of every row had joined the fence of the first
       row that reached it, so a bank port's word ran down to row 0's band
       and back. Run 8 puts such logic (582 cells) with its driver and
       reaches global routing at -2.6 ps. Routed and extracted (run 9),
       the worst misses (-46.6 ps) are crossbar requests from one row's
       queues to another row's bank port arbiter, about 480 um of wire,
       which the cross-row bus rule (M7 with repeaters) is meant to cover
       and the flow does not yet apply; after the ECO (-23.3 ps) six of the
       81 misses are in the crossbar (bank-port queue registers), none at a
       port's gate enable or a response word, and 65 are the dispatcher's
       parameter registers on the south branch. After run 10's ECO the
       crossbar's misses are 11 registers of row 0's bank port 1, within
       4.7 ps, and the dispatcher's parameters, now behind a gate of their
       own, meet setup (closure pass, run 10). In run 11 the cross-row
       requests into row 3's bank ports are again the worst paths before
       the ECO (-46.1 ps extracted); the ECO's setup repair with a 10 ps
       margin closes them, and sign-off passes setup at every corner
       (+11.4 ps at SS). The cross-row bus rule itself (M7 with repeaters
       at most 100 um apart) is still not applied by the flow (closure
       pass, run 11). In run 12 the ECO stage takes setup from -45.6 ps
       extracted to +2.5 ps (record of run 12), and with the slice-output
       buffers to +4.3 ps (runs 12b and 14, the release run). On run 13's
       slightly different routed top the same ECO leaves -8.6 ps on the
       cross-row request from row 0's requester 0 queue to row 3's bank
       port 1 (run 13b), so the margin on these paths stays thin while the
       flow does not apply the bus rule (records of runs 13 and 14).
