Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with the specification's uncertainty and 5% derates; before
the clock tree it uses ideal clocks and estimated wire parasitics, so it is
an estimate. Area is standard-cell area without fill, decap and taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`trial_placement`
     - 0b48b90 (flow), RTL copy before 7691f88
     - ``mce_slice``
     - placement
     - +0.2
     - 0
     - not run
     - not routed
     - not routed
     - 8,800
   * - :doc:`trial_placement`
     - 0b48b90 (flow), RTL copy before 7691f88
     - ``tarberon_mce``
     - placement
     - -3,835, then +11.6
     - -21,524,866, then 0
     - not run
     - not routed
     - not routed
     - 5,034
   * - :doc:`trial_placement`
     - ad7330f
     - ``mce_slice``
     - placement
     - +0.7
     - 0
     - not run
     - not routed
     - not routed
     - 8,226
   * - :doc:`first_full_pass`
     - 5bfde2e (flow), 194d61e (constraints)
     - ``mce_slice``
     - routed, filled, GDS, sign-off run; ECO stage failed
     - +10.2 (sign-off, SS)
     - 0
     - +1.5 (sign-off, FF)
     - 0 at global routing
     - 0 router violations
     - 8,904
   * - :doc:`first_full_pass`
     - 5bfde2e (flow), 194d61e (constraints)
     - ``tarberon_mce``
     - global routing; detailed routing stopped at its second iteration
     - -40.7 (estimate)
     - -1,691
     - +14.9 (estimate)
     - 0 at global routing
     - not routed
     - 5,439 at the clock tree
   * - :doc:`frozen_rtl_pass`
     - 0853806 (RTL, netlist of 13a7c05), 44d8471 (flow), 86f387e (GDS)
     - ``tarberon_mce``
     - routed, filled, GDS, sign-off run; ECO edits off
     - -35.1 (sign-off, SS)
     - -505 (sign-off, SS)
     - -29.5 (sign-off, FF)
     - 0 at global routing
     - 0 router violations
     - 5,471 (sign-off)

   * - :doc:`closure_pass`
     - 1d90c57 (flow), signed off at 2b37718
     - ``mce_slice``
     - routed at the frozen outline, GDS, whole sign-off run (electrical and ir failed)
     - +8.7 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0 at global routing
     - 0 router violations
     - 8,886 (sign-off)
   * - :doc:`closure_pass`
     - 2b37718 (ECO stage)
     - ``mce_slice``
     - ECO stage on the routed slice: 13 hold buffers, 6 gates swapped, 44 nets routed again
     - +7.6 (extracted, SS)
     - 0
     - +10.3 (extracted, FF)
     - not run
     - 0 router violations
     - not measured
   * - :doc:`closure_pass`
     - 2f375b4 (RTL), 94f0ff2 (flow), runs 1 to 3
     - ``tarberon_mce``
     - global routing at the frozen outline, clock stage tried three ways
     - -102.0, -57.0 (estimate)
     - -382.4, -182.6
     - +15.0, +14.7 (estimate)
     - 0 at global routing
     - not routed
     - 6,678 (run 1)
   * - :doc:`closure_pass`
     - 2f375b4 (RTL), d5d9de6 (flow), run 4
     - ``tarberon_mce``
     - global routing at the frozen outline; gated parts trimmed, latches moved
     - -42.7 (estimate)
     - -42.7
     - +15.0 (estimate)
     - 0 at global routing
     - not routed
     - not measured
   * - :doc:`closure_pass`
     - d290442 (RTL), d5d9de6 (flow), run 5
     - ``tarberon_mce``
     - global routing with the dispatcher's fix
     - -57.3 (estimate)
     - -683.3
     - +12.9 (estimate)
     - 0 at global routing
     - not routed
     - not measured
   * - :doc:`closure_pass`
     - 882dee6 (flow), second build
     - ``mce_slice``
     - routed (M5 straps at 2.7 um); ECO stopped on DRT-1231
     - -20.9 (extracted, SS)
     - not measured
     - +5.4 (extracted, FF)
     - 0 at global routing
     - 0 router violations
     - not measured
   * - :doc:`closure_pass`
     - bb20954 (RTL and flow), b4b3d9f (ECO), third build
     - ``mce_slice``
     - whole sign-off run, ``SIGNOFF PASS``
     - +6.2 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 0 at global routing
     - 0 router violations, drc passed
     - 8,797
   * - :doc:`closure_pass`
     - 842215e (RTL), b4b3d9f (flow), run 6
     - ``tarberon_mce``
     - global routing with the job ports registered and the third build's views
     - -5.1 (estimate)
     - -5.1
     - +12.2 (estimate)
     - 0 at global routing
     - routing
     - 6,722 at global routing
   * - :doc:`closure_pass`
     - 842215e (RTL), b4b3d9f (flow), run 6
     - ``tarberon_mce``
     - routed (0 violations), ECO, final; ``signoff run --only`` on the final database
     - -112.8 extracted, -53.4 after the ECO
     - -9,206.8, then -1,062.9
     - -12.5 (FF), then +7.5
     - 0 at global routing
     - 0 router violations; drc passed on its GDS
     - 6,768 (final)
   * - :doc:`closure_pass`
     - 3d8cd97 (RTL), fef4e30 (flow), run 7
     - ``tarberon_mce``
     - global routing with fences by driver for shared logic; routing stopped for the grid change
     - -13.3 (estimate)
     - -13.3
     - +14.3 (estimate)
     - 0 at global routing
     - routing stopped
     - 6,383 at global routing
   * - :doc:`closure_pass`
     - 3d8cd97 (RTL), 802ab19 (flow), run 8
     - ``tarberon_mce``
     - global routing with the M8 and M9 mesh at 2.0 um every 7.2 um; detailed routing killed for memory (49 GB) at 74 violations, at 8 and at 6 threads
     - -2.6 (estimate)
     - -2.6
     - +14.2 (estimate)
     - 0 at global routing
     - not routed
     - 6,383 at global routing
   * - :doc:`closure_pass`
     - bbeef1c (RTL), 8b72172 (flow), fourth build
     - ``mce_slice``
     - routed, ECO, final; whole ``signoff run``: SIGNOFF PASS
     - +12.2
     - 0
     - +10.2 (FF)
     - 0 at global routing
     - 0 router violations; drc passed
     - 8,797 (final)
   * - :doc:`closure_pass`
     - 3d8cd97 (RTL), 8b72172 (flow), run 9 first tree stage
     - ``tarberon_mce``
     - clock tree and global routing; the tree builder's tap copy fed from ahead of the south delay chain
     - -119.9, then -121.4 at global routing
     - -245.2
     - +12.3 (estimate)
     - not read
     - not routed
     - not read
   * - :doc:`closure_pass`
     - 3d8cd97 (RTL), 68d97ea (flow), run 9
     - ``tarberon_mce``
     - routed (0 violations after 5 iterations, 51 min, 25.3 GB), ECO, final; whole ``signoff run``: SIGNOFF FAIL (slack, electrical, clocks, record; drc, lvs, ir pass), then with ``--record``: SIGNOFF OPEN (slack, clocks, electrical open; 26 passed)
     - +10.8 at global routing, -46.6 extracted, -23.3 after the ECO
     - -1,001 after the ECO
     - -2.3 (FF) extracted, +6.3 after the ECO
     - 0 at global routing
     - 0 router violations
     - 6,406 (final)
   * - :doc:`closure_pass`
     - bbeef1c (RTL), 8b72172 (flow), slice rebuilt
     - ``mce_slice``
     - the fourth build made again from the same inputs (6 threads, 142 min); whole ``signoff run``: SIGNOFF PASS (29)
     - +8.8 at global routing, +12.2 after the ECO
     - 0
     - +10.2 (FF)
     - 0 at global routing
     - 0 router violations; drc passed
     - 8,797 (cells)
   * - :doc:`closure_pass`
     - 373a256 (RTL and flow), run 10
     - ``tarberon_mce``
     - lockup latches beside their launching flops, south tap on row 0's node, block parameters behind their own gate; routed (0 violations after 7 iterations, 34 min, 26.3 GB), ECO, final; whole ``signoff run --record``: slack and electrical open
     - -17.6 at global routing, -49.6 extracted, -61.3 after the ECO (14 endpoints)
     - -94.6 after the ECO
     - +6.3 (FF) extracted, +9.6 after the ECO
     - 0 at global routing
     - 0 router violations
     - 6,366 (final)
   * - :doc:`closure_pass`
     - 69d2aab to b75a29d (flow), 373a256 (RTL), run 11
     - ``tarberon_mce``
     - south tap on the low arm among its sinks, chains of rows 2 and 3 without the south end; routed (0 violations, 36 min, 26.1 GB); ECO three times (11a: hold miss at a job port after setup repair took its buffers; 11b: setup margin, buffers kept; 11c: drivers near the slew limit upsized); whole ``signoff run --record``: SIGNOFF PASS (29); flat timing passes both modes at both corners
     - -44.7 at global routing, -46.1 extracted, +11.4 after the ECO (sign-off)
     - 0 after the ECO
     - +9.8 (FF) after the ECO; flat +8.4
     - 0 at global routing
     - 0 router violations
     - 6,378 (final)
   * - :doc:`clean_run`
     - 69cd63b (RTL and flow), run 12
     - ``mce_slice``
     - ``make signoff`` from a clean checkout: SRAM gates sized before the tree, gated parts balanced; routed (0 violations, 45 min at 12 threads), ECO (21 nets), final; ``SIGNOFF PASS`` (29); clock check passes (44.7 ps at SS)
     - +9.8 after the tree, +8.9 at global routing, +7.3 extracted, +7.0 after the ECO
     - 0
     - +11.1 (FF) after the ECO
     - 0 at global routing
     - 0 router violations
     - 8,913 (final)
   * - :doc:`clean_run`
     - 69cd63b (RTL and flow), run 12
     - ``tarberon_mce``
     - ``make signoff`` from a clean checkout, on the slice above; routed (0 violations, 36 min at 12 threads, 26.5 GB), ECO (973 nets), final; ``SIGNOFF FAIL``: electrical, one pin at 329 ps from a slice output; flat timing passes both modes at both corners
     - -41.7 at global routing, -45.6 extracted, +2.5 after the ECO (sign-off)
     - 0 after the ECO
     - +7.7 (FF) after the ECO; flat +5.6
     - 0 at global routing
     - 0 router violations
     - 6,384 (final)
   * - :doc:`clean_run`
     - 5148a0e (ECO), run 12b
     - ``tarberon_mce``
     - the ECO and final stages again on run 12's routed top, with a BUFx4 beside each slice output near the slew limit (29); 1,059 nets released, routed in one attempt; whole ``signoff run --record``: SIGNOFF PASS (28); flat timing passes both modes at both corners
     - +4.3 after the ECO (sign-off)
     - 0 after the ECO
     - +7.3 (FF) after the ECO; flat +5.2
     - 0 at global routing
     - 0 router violations
     - 6,388 (final)
   * - :doc:`release_run`
     - d1817ea (ECO with fixed wires), run 13
     - ``mce_slice``
     - ``make signoff`` from a clean checkout with the release bars; up to global routing as run 12; ECO with the kept wires FIXED (21 nets, 0 router violations); ``SIGNOFF PASS`` (29) with ``--release``
     - +9.8 after the tree, +8.9 at global routing, +7.3 extracted, +7.0 after the ECO
     - 0
     - +11.1 (FF) after the ECO
     - 0 at global routing
     - 0 router violations
     - 8,913 (final)
   * - :doc:`release_run`
     - d1817ea (ECO with fixed wires), run 13
     - ``tarberon_mce``
     - on the slice above; routed (0 violations, 26 min); ECO with the kept wires FIXED (880 nets released in two attempts); ``SIGNOFF FAIL``: lvs 9 shorts, routing 27 markers and drc 1 on M2 that the router did not report, setup -8.3 ps, two pins at 345 ps; fixed wires taken out again
     - -41.6 at global routing, -43.7 extracted, -8.3 after the ECO (sign-off)
     - -56.2 after the ECO
     - +8.0 (FF) after the ECO
     - 0 at global routing
     - 0 router violations; sign-off finds shorts
     - 6,387 (final)
   * - :doc:`release_1_0`
     - c2e861e (top ECO at 6 threads), run 14
     - ``mce_slice``
     - the release run: ``make signoff`` from a clean checkout with the release bars; every stage as in run 12 (the same netlist, routes and ECO); ``SIGNOFF PASS`` (29) with ``--release``
     - +7.3 extracted, +7.0 after the ECO
     - 0
     - +11.1 (FF) after the ECO
     - 0 at global routing
     - 0 router violations
     - 8,913 (final)
   * - :doc:`release_1_0`
     - c2e861e (top ECO at 6 threads), run 14
     - ``tarberon_mce``
     - on the slice above; routed as in run 12 (0 violations); ECO at 6 threads as in run 12b (237 cells, 1,059 nets released, one attempt); ``SIGNOFF PASS`` (30) with ``--release``; flat timing passes; the wire check fails (252 changed)
     - -41.7 at global routing, -45.6 extracted, +4.3 after the ECO (sign-off)
     - 0 after the ECO
     - +7.3 (FF) after the ECO
     - 0 at global routing
     - 0 router violations; sign-off drc 0
     - 6,389 (final)
   * - :doc:`release_1_1`
     - 6112332 (RTL, flow to the ECO), ec59a41 (swap and final stages, sign-off), run 15
     - ``mce_slice``
     - laid out again from the mended RTL (12 threads, ECO at 6); ECO 129 cells, 259 nets released in two attempts; swap stage: no path under 0 ps, nothing swapped; ``SIGNOFF PASS`` (29) with ``--release``; the project's clock check fails (spread 65.7 ps at SS) and so does the wire check (19 changed)
     - -3.1 at placement, -8.0 at global routing, +12.6 extracted, +4.8 after the ECO, +5.7 (sign-off)
     - 0 after the ECO
     - +9.9 (FF) after the ECO
     - 0 at global routing
     - 0 router violations; sign-off drc 0
     - 9,001 (final)
   * - :doc:`release_1_1`
     - 6112332 (RTL, flow to the ECO), ec59a41 (swap and final stages, sign-off), run 15
     - ``tarberon_mce``
     - on the slice above; routed (0 violations, 1 h 09 min); ECO 210 cells, 848 nets released in two attempts, -34.3 ps after it (140 endpoints); swap stage 207 cells to SLVT, no wire changed; ``SIGNOFF PASS tarberon_mce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`` with ``--record``; flat timing passes; the wire check fails (168 changed)
     - -2.4 at placement, +5.8 at global routing, -30.8 extracted, -34.3 after the ECO, +12.1 after the swap stage, +12.2 (sign-off)
     - -2129.0 after the ECO, 0 after the swap stage
     - +11.9 (FF) after the swap stage
     - 0 at global routing
     - 0 router violations; sign-off drc 0
     - 6,218 (final)

Pictures of the placed and routed levels are in ``runs/images``: placement
pictures come from the placement stage, pictures of a streamed layout from
``scripts/layout_picture.py``.
``runs/signoff.csv`` holds the main figures of the last whole sign-off run;
it is written by ``signoff run --record``, whose ``record`` check compares
later runs with it.
