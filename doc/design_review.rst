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
       simulation from random starts (sign-off ``gatesim``). The first full
       pass's slice run stopped at time 0 on a spine assertion that checked
       the slices' sums before the first reset; the spine's and the slice's
       assertions now wait for a reset. In the frozen-RTL pass ``gatesim``
       passed at both levels, on the synthesized and the final netlists,
       from three random starts and from all ones (runs/frozen_rtl_pass).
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
       from which the specification derives the 126.576 x 172.8 um outline
       for 56%. That outline is not laid out yet.
   * - 9
     - At 2 to 3 W/mm2 the top mesh drops 1.5 to 2.3% from bumps.
     - serious
     - 0.3% for the slice and 1.7% for the top, bump-position sources, M8 and
       M9 sized for it.
     - ``signoff`` ir at both levels. The slice (frozen-RTL pass, 21.6 mW on
       the sustained workload, fed over its M6 pins) drops 0.27% on VDD and
       0.26% on VSS, inside its 0.3%. The top's run gave 0.93% on VDD and
       1.08% on VSS, but with the slices at no power (their figure came from
       a run of their own, after the top's) and fed over the M9 pin shapes
       rather than bump positions, so the finding is not yet answered at
       the top.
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
     - The monitor arms only with the requester drained and the Sobol unit
       idle, else ``pslverr``.
     - ``latency`` (arm on a busy slice).
   * - 16
     - Four slices with a 512-cycle stagger put two slices on one slice's
       two banks every cycle.
     - minor
     - Stagger (4096/N)·s and one bank port per bank.
     - Four-slice build elaborated; its latency run is not in the bench
       (the bench runs the eight-slice build).
   * - 17
     - Reset synchronizers with an asynchronous reset cannot be scan flops
       in ASAP7.
     - minor
     - Two-flop synchronizers of scan flops; every register resets
       synchronously.
     - Scan-shift simulation through every chain (``make scan-shift``), with
       a trace of each chain in the netlist. On the placed netlists every
       chain returned its pattern at its traced length (slice 4 x 1,915
       flops; top 8 chains of 8,412 or 8,413 and the ``pclk`` chain of 97).
       ``u_core_reset_sync`` sits at position 118 of chain 0 and
       ``u_apb_reset_sync`` at position 0 of chain 8, each first stage
       followed by its own second stage, and no chain ends on a first
       stage. The routed slice's netlist of the first full pass passed too
       (4 x 1,915 flops, every bit back after 1,915 cycles); the top was not
       routed in that pass.
   * - 18
     - The fakeram views carry about 3 mW each with a running clock, on top
       of the stated SRAM power.
     - minor
     - Each SRAM clock is gated by its chip enable in its wrapper; the rest
       is a conservative overcount.
     - ``signoff`` power instance table of the slice's run, which holds the
       SRAMs. On the sustained workload (frozen-RTL pass) each SRAM takes
       0.17 to 0.28 mW, 0.13 mW of it leakage, against about 3 mW with a
       running clock. The top's table counts the slices as blocks with no
       power of their own, since their figure is in the slice's run.
   * - 19
     - 84 + 42 um of macros fill a 126 um slice exactly, off the rows.
     - minor
     - Slice at least 128 um tall, a whole number of rows.
     - Floorplan check in CI.
   * - 20
     - About 370 south-edge pins in 40 um exceed M5's slots.
     - minor
     - Pins on M5 and M7, no M5 straps on that stretch.
     - Top placement and pin check.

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
     - ``special`` (a job whose variance goes below zero); the stepper's unit
       test; the model's rsqrt check.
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
