Run 12: make signoff from a clean checkout
==========================================

Run 12 is one ``make signoff NUM_CORES=12 SIGNOFF_JOBS=10`` on commit
69cd63b with ``build/`` emptied first. It rebuilds both levels from the RTL
to GDS, ECO stages included, writes the slice's abstract, runs the sign-off
command at both levels and then the project's checks and ``make handoff``.
It is the first run of the slice's new clock tree and of the stages that
read their constraints after their parasitics.

The change
----------

On the slice that runs 10 and 11 used, the project's clock check read a
spread of 118.7 ps at SS against its 60 ps::

    FAIL slow func: clk skew 118.7 ps over 7663 registers, limit 60.0 ps

The six SRAMs were clocked about 90 ps ahead of the flops. Their clock
gates were ICGx1 when the tree was built and balanced, and repair made them
ICGx4 afterwards to meet the clock slew limit on the macro's clock pin. The
flops alone still spanned about 64 ps, because the tree builder makes each
gated net's tree apart from the rest and the shallow gated trees come out
early. The slice's clock stage now swaps those gates to ICGx4 before the
tree is built. After the tree it gives every gate whose registers are early
at the slow corner against the latest gated part a chain of BUFx4 ahead of
its clock pin, sized from one buffer's measured delay, and a buffer of its
own to any register that the builder hung 25 ps or more ahead of the mean.

Each stage that reads the constraints now reads them after its parasitics
(the tree stage on placement estimates, global routing on its routes, the
ECO and final stages on SPEF). The port budgets count from the register
nearest the mean clock arrival, chosen as the constraints are read, so a
stage that read them first chose its reference on the previous stage's
estimates.

The slice
---------

=================  ============  ===========  ===================================
stage              setup (ps)    hold (ps)    notes
=================  ============  ===========  ===================================
synthesis                                     59,371 cells, 3.4 min
placement                                     3.0 + 5.2 min
clock tree         +9.8          +14.7        13.9 min (fourth build: +2.8, +14.8)
global routing     +8.9          +15.0        0 overflow, 56.09%, 11.2 min
detailed routing   +7.3          +7.6 (FF)    extracted; 0 violations, 45.4 min
                                              at 12 threads, 23.5 GB peak
ECO                +7.0          +11.1 (FF)   10 cells, 21 nets released (one
                                              more after the first attempt found
                                              no access point), 25.2 min
final, stream                                 3.2 min
abstract                                      3.3 min, each corner in its session
=================  ============  ===========  ===================================

The project's clock check on the final database (run by hand at 6
threads as soon as the abstract was written, ahead of the run's own
check):

=========  ==========  ==========  ==========  ===========
corner     earliest    latest      spread      clock-pin
           (ps)        (ps)        (ps)        slew (ps)
=========  ==========  ==========  ==========  ===========
slow       337.5       382.2       44.7        62.8
fast       205.6       234.9       29.3        44.3
typical    254.6       286.4       31.9        47.8
=========  ==========  ==========  ==========  ===========

The spread passes at every corner in both modes (118.7, 76.8 and 91.8 ps
before), and the clock-pin slew at the typical corner is within its
60 ps. The published insertion delay grew with the balancing: the mean of
the shortest and longest path at the slow corner is now 360.8 ps (326.6
and 395.1 ps) against 306.4 ps before.

A whole sign-off run on the final database with its own folder
(``signoff run signoff/mce_slice.toml -j 3 --out
build/signoff_early/mce_slice``, 47 minutes beside the top's build) ended
in ``SIGNOFF PASS mce_slice: 29 passed``:

=============  ======  =====================================================
check          result  figure
=============  ======  =====================================================
slack          pass    36 of 36 items; setup +7.0 ps at SS, hold +11.1 ps
                       at FF
clocks         pass    port skew 13.7 ps at SS (at most 47.15 ps), clock-pin
                       slew 47.8 ps at TT
ir             pass    0.152% on VDD, 0.142% on VSS (limit 0.3%)
power          pass    42.98 mW on the workload at TT
mutants        pass    27 of 30 and 19 of 20 caught
coverage       pass    99.53% of lines, 99.54% of branches
record         pass    15 of 15 items within 2% of ``runs/signoff.csv``
=============  ======  =====================================================

The top
-------

The top's keys were taken while the slice's views did not exist yet (the
``cat`` of each view failed and the hash went on without it), so any later
``make`` would have rebuilt the top from synthesis. Before the run's
checks called make again, the keys in this build were computed once more
from the present files by a make that held every product old (``-o``),
and each rewritten key kept its old date; no product was rebuilt. The
Makefile now makes those views before it takes the key (commit 087e50d).

=================  ============  ===========  ===================================
stage              setup (ps)    hold (ps)    notes
=================  ============  ===========  ===================================
synthesis                                     34,470 cells, 0.9 min
placement                                     6.8 + 11.2 min
clock tree         -1.8          +14.9        3,375 hold buffers, 5.4 min (run 11:
                                              -19.2, +14.6, 3,315)
global routing     -41.7         +6.6         0 overflow, 6.7 min (run 11: -44.7)
detailed routing                              0 violations, 36.3 min at 12
                                              threads, 26.5 GB peak
ECO, before        -45.6         +2.7 (FF)    extracted; 87 setup endpoints, 200
                                              pins over 80% of the slew limit
ECO, after         +2.5          +7.7 (FF)    134 drivers upsized, 194 cells, 973
                                              nets released, routed in the first
                                              attempt (1,212 s); 24.2 min; 1 pin
                                              over the slew limit
final, stream                                 2.3 min
=================  ============  ===========  ===================================

The branches of the top's tree after the tree stage, mean arrival at the
slow corner on placement estimates (slices: pin arrival plus the published
360.8 ps):

=========  ====================  =====================
branch     spine registers (ps)  slices (ps)
=========  ====================  =====================
south      793.0                 787.8 (all eight)
row 0      786.7                 792.2
row 1      783.3                 785.3
row 2      788.9                 785.8
row 3      793.8                 787.8
=========  ====================  =====================

The pin left over the slew limit is ``_42326_/B2`` (329.0 ps against
320 ps at SS), the load of ``u_slice[1]/sts_rdata[6]``, 86 um of wire from
the slice pin to one AOI22 in row 0's status mux. The ECO's slew pass
found this net and three other slices' outputs above 80% of the limit,
but a slice output cannot take a larger drive and the pass left them
(``u_slice[1] (mce_slice) drives a pin over the slew limit and has no
larger drive``); electrical repair passed the net on its estimate.

Sign-off
--------

The run's sign-off of the slice (``signoff run signoff/mce_slice.toml -j
10``, 18 minutes) passed as the hand run above did: ``SIGNOFF PASS
mce_slice: 29 passed``. The top's (50 minutes) failed on that pin alone::

    FAIL  electrical   11 of 13 items passed, 124 s
            fail slew/func/SS: 1 pins over; worst _42326_/B2 0.329 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _42326_/B2 0.329 ns (at most 0.32)
    SIGNOFF FAIL tarberon_mce (not signed off): 29 passed; failed: electrical

Every other check of the top passed:

=============  ======  =====================================================
check          result  figure
=============  ======  =====================================================
slack          pass    30 of 30 items; setup +2.5 ps at SS, hold +7.7 ps at
                       FF, shift mode +98.6 ps and +7.7 ps
clocks         pass    port skew 21.4 ps at SS (at most 47.15 ps), clock-pin
                       slew 54.7 ps at TT
drc            pass    0 violations, 3,014 s
lvs            pass    0 shorts, 0 of 40,373 nets open
ir             pass    1.58% on VDD, 1.63% on VSS (limit 1.7%) at 351.0 mW
mutants        pass    27 of 30 and 18 of 20 caught (90% each)
coverage       pass    99.19% of lines, 98.78% of branches
goals          pass    1000 path steps per kilocycle, every bank at 8 cycles,
                       207,159 um2
record         pass    20 of 20 items within 2% of ``runs/signoff.csv``
=============  ======  =====================================================

The project's checks
--------------------

The run went on through the project's checks after the top's failure, as
``scripts/run_signoff.sh`` runs every step and fails at the end:

=====================  ======  ================================================
check                  result  figure
=====================  ======  ================================================
xprop                  pass    no control output unknown after reset
scan-shift             pass    every chain of both final netlists
check-targets          pass    slice 56.10%, SLVT 1.69%; top SLVT 0.62%,
                               channels 5.76 um
check-clock-tree       pass    slice spread 44.7 ps at SS; top branches 11.3
                               to 22.9 ps ahead of their slices, spread at
                               most 40.9 ps, slew at most 54.7 ps at TT
flat-timing            pass    func SS +2.5 / +23.5 ps, func FF +197.1 /
                               +5.6 ps, shift SS +102.7 / +37.0 ps, shift FF
                               +417.1 / +5.6 ps (setup / hold)
floorplan-check        pass    both levels
check-eco-wires        fail    slice: 21 released, 0 changed; top: 973
                               released, 249 changed
bump-sources-check     pass    the bump points match the grid
slice-bench            pass    the slice's own port rules and parts
=====================  ======  ================================================

Each of these checks then ran on its bad input (``xprop-bad`` to
``slice-bench-bad``, eleven targets, 13 minutes) and failed it, as it
must. The run ended ``21 passed, 2 failed`` (the top's sign-off and the
wire check), and ``make handoff`` then collected the views of both final
databases.

The slice outputs near the slew limit
-------------------------------------

The ECO's slew pass takes every pin above 80% of the slew limit (256 ps)
and upsizes its driver. On run 12's routed database 29 such pins hang on
slice outputs (``sts_rdata``, ``acc_data``, ``sts_valid``, ``xrq_bank`` of
slices 0, 1, 3 and 6), long wires into the spine rows' status and access
muxes, and a slice output has no larger drive. The pass now puts a BUFx4
beside each such slice pin, which drives the wire in the slice's place.
The buffer is made by hand, since ``insert_buffer`` legalized the whole
design on each call (about 50 s each, and 2,768 nets released in all in
the first try), and it takes a legal site before hold repair with every
cell that the repairs left alone held in place (without that, hold repair
legalized all 38,959 cells and 2,781 nets were released).

On run 12's routed database, in a separate build at 6 threads:

=================  ============  ===========  ===================================
ECO                setup (ps)    hold (ps)    notes
=================  ============  ===========  ===================================
run 12             +2.5          +7.7 (FF)    973 nets released; 1 pin over the
                                              slew limit (329 ps)
with the buffers   +4.3          +7.3 (FF)    237 cells, 1,059 nets released,
                                              routed in the first attempt
                                              (1,477 s); no pin over the slew
                                              or capacitance limit
=================  ============  ===========  ===================================

This is run 12b: the top's ECO and final stages again, on run 12's routed
database, with the rest of run 12 as it was. Its database was then copied
into the main build, whose keys match the committed ECO script. The whole
sign-off run of the top on it (``signoff run signoff/tarberon_mce.toml -j
10 --record``, 47 minutes, in the separate build's clone) ended in
``SIGNOFF PASS tarberon_mce: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, faults, record``. The lock check had nothing to compare
there, since that clone does not stand beside the locked limits; its
limits files are those of the main checkout, which run 12's sign-off
compared and passed.

=============  ======  =====================================================
check          result  figure
=============  ======  =====================================================
electrical     pass    13 of 13 items, worst slew 289.3 ps at SS (limit
                       320 ps)
slack          pass    30 of 30 items; setup +4.3 ps at SS, hold +7.3 ps at
                       FF, shift mode +96.4 ps and +7.3 ps
clocks         pass    port skew 22.1 ps at SS, clock-pin slew 54.7 ps at TT
drc            pass    0 violations, 2,720 s
ir             pass    1.58% on VDD, 1.63% on VSS at 351.0 mW
mutants        pass    27 of 30 and 18 of 20 caught
coverage       pass    99.19% of lines, 98.78% of branches
=============  ======  =====================================================

The project's checks on the new top database, at 4 threads: the target
check passes (38,967 cells, SLVT 0.62%), the clock check passes every
branch at every corner in both modes (within 1.2 ps of run 12's figures),
scan shift passes every chain, flat timing passes in both modes at both
corners (func SS +4.3 / +23.5 ps, func FF +197.0 / +5.2 ps, shift SS
+103.8 / +36.9 ps, shift FF +417.1 / +5.2 ps), and the wire check fails
with 252 nets changed beside the 1,059 released.

The slice's figures were then recorded the same way on run 12's final
slice (``signoff run signoff/mce_slice.toml -j 12 --record``, 19 minutes,
in the same clone: ``SIGNOFF PASS mce_slice: 27 passed``, lock not
applicable for the same reason). ``runs/signoff.csv`` now holds the
figures of both levels' present databases, for the release run's
``record`` check.

Stage times
-----------

From the run's own log, at 12 threads (sign-off at 10 jobs), in minutes:

=====================================  ======  ======
stage                                  slice   top
=====================================  ======  ======
synthesis                              3.4     0.9
floorplan and power grid               0.5     0.4
global placement, placement            8.2     18.0
clock tree                             13.9    5.4
global routing                         11.2    6.7
detailed routing                       45.4    36.3
ECO                                    25.2    24.2
final and stream                       3.2     2.3
abstract (four sessions)               3.3
sign-off                               18.4    50.4
=====================================  ======  ======

The project's checks took 35 minutes (flat timing 21 of them), their bad
inputs 13 and the hand-off under one. The whole run took 5 h 25 min, from
10:48 to 16:13. The slice's sign-off by hand (47 minutes at 3 jobs) ran
beside the top's build and is not part of the run.
