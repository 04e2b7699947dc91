Run 13: make signoff with the release bars
==========================================

Run 13 is one ``make signoff NUM_CORES=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release`` on commit d1817ea with ``build/`` emptied first,
from 18:40. It was meant as the release run. It rebuilt both levels from
the RTL to GDS with their ECO stages, wrote the slice's abstract, ran the
sign-off command at both levels with its release bars (the ``record`` check
compares the figures with ``runs/signoff.csv``, written by the ``--record``
runs on the databases of runs 12 and 12b), then the project's checks and
``make handoff``. The slice passed with the release bars. The top failed,
because the ECO change that the run was the first to carry, fixed wires
for the nets that the ECO keeps, let the detailed router short released
nets into them. The change is taken out again (commit 5325b7b), and
the release has not been made.

The change: kept wires held fixed in the ECO's routing
------------------------------------------------------

In runs 11, 12 and 12b the project's wire check failed at the top because the
detailed router, while it cleared the violations between the released nets
and their neighbours, moved neighbours too (run 12b)::

    check_wires: 1059 nets released, 0 of them without wires, 39103 kept their wires, 252 changed and 0 are gone

The nets that the ECO does not release now go to the router with their
wires marked FIXED, which it treats as obstacles, and come back as ROUTED
afterwards. odb has no call that changes a wire's type, so
``flow/lib/wires.tcl`` (in commit d1817ea only) decodes each wire and
encodes it again with the other type. The router's patch rectangles, which
the decoder does not return, come from the raw opcodes. Encoding every wire of run 12's routed
slice (66,547 nets) and top (39,799) to FIXED and back gave the same
opcodes and data for every net, in about 30 s at the top.

The idea was first tried on the stock flow's small example design (gcd) in
ASAP7, routed by the stock flow: 20 cells upsized, placement legalized, 86
nets released and routed again.

=====================  ===========  ==============  =====================
kept wires             iterations   violations      kept nets changed
=====================  ===========  ==============  =====================
free (as before)       6            0               8 of 355
FIXED                  15           0               0 of 355
=====================  ===========  ==============  =====================

On run 12's routed top (in a separate build, 12 threads) the same ECO with
the wires fixed went from 7,351 violations after the first iteration to 21
after the seventh and stayed there, at about 45 s an iteration, where the
free router of run 12b had reached 0 after the fourth (7,374, 424, 319,
0). The trial was stopped by hand after eight iterations. The stage
therefore stops a fixed-wire attempt at 12 iterations. If violations
remain, it releases the kept nets named in them (their wires go, and they
join the released list that the wire check reads) and routes again with
the rest fixed. A third attempt frees every wire, as before, and then the
wire check counts what the router changed.

The slice
---------

Up to global routing the slice's stages gave run 12's figures exactly
(the same netlist, tree and slacks at 12 threads).

=================  ============  ===========  ===================================
stage              setup (ps)    hold (ps)    notes
=================  ============  ===========  ===================================
synthesis                                     59,371 cells, 2.0 min
placement                                     2.1 + 3.6 min
clock tree         +9.8          +14.7        8.9 min
global routing     +8.9          +15.0        0 overflow, 6.4 min
detailed routing   +7.3          +7.6 (FF)    extracted; 0 violations, 26.4 min
                                              at 12 threads, 23.5 GB peak
ECO                +7.0          +11.1 (FF)   10 cells, 21 nets released (one
                                              after the first attempt found no
                                              access point), the other 66,536
                                              wires fixed; 0 violations after
                                              the fourth iteration; 15.8 min
final, stream                                 1.8 min
abstract                                      1.9 min, each corner in its session
=================  ============  ===========  ===================================

The top
-------

=================  ============  ===========  ===================================
stage              setup (ps)    hold (ps)    notes
=================  ============  ===========  ===================================
synthesis                                     0.4 min
placement                                     3.4 + 6.6 min
clock tree                                    3.4 min
global routing     -41.6         +6.5         0 overflow, 4.5 min (run 12: -41.7,
                                              +6.6)
detailed routing                              0 violations, 26.2 min at 12
                                              threads, 25.7 GB peak
ECO, before        -43.7         +1.4 (FF)    extracted; 68 setup endpoints, 157
                                              pins over 80% of the slew limit
ECO, after         -8.3          +8.0 (FF)    229 cells, 868 nets released;
                                              first attempt 1,872 s, 13
                                              violations left; 12 kept nets in
                                              them released, second attempt 0
                                              violations; 52.8 min; 10 setup
                                              endpoints and 2 pins over the
                                              slew limit
final, stream                                 1.8 min
=================  ============  ===========  ===================================

With the wires fixed the router stalled as in the trial (13 violations
after the twelfth iteration), and the stage released the 12 kept nets in
them for its second attempt. The two pins over the slew limit
(``_35565_/A`` and ``_40754_/A``, 345.0 ps against 320 ps at SS) hang on
``_06426_``, the ``resp_select[7]`` register of row 2's bank port 1 (an
SDFHx1 with five loads), whose wire the ECO released and whose extracted
capacitance went from 14.0 fF after detailed routing to 19.7 fF after the
ECO. The worst setup path (-8.3 ps) is the cross-row request from row 0's
requester 0 queue to row 3's bank port 1 (``bank_select[7]`` to
``bkq_row[5]``), through three BUFx16f wire buffers.

The same ECO with every wire free, on this run's routed top in a separate
build at 4 threads (run 13b: 868 nets released, routed in one attempt of
2,669 s), ended at -8.6 ps with 9 setup endpoints and the same two pins
over the slew limit. These misses therefore come from the ECO's edits on
this database, not from the fixed wires. Run 13's top differs from run
12's from the slice's views on (the slice's ECO routed its 21 nets another
way), and the ECO that took run 12's top to +4.3 ps leaves this one short.
The ECO repairs on estimates for the nets that it changes, and nothing
repairs what the routed result then misses.

Sign-off
--------

The slice's sign-off with the release bars (``signoff run
signoff/mce_slice.toml -j 14 --release``, 12 minutes) ended in ``SIGNOFF
PASS mce_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with ``"release": true`` in its report:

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

The top's sign-off with the release bars (``signoff run
signoff/tarberon_mce.toml -j 14 --release``, 50 minutes) failed::

    FAIL  electrical   11 of 13 items passed, 88 s
            fail slew/func/SS: 2 pins over; worst _35565_/A 0.345 ns (at most 0.32), _40754_/A 0.3449 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed, 89 s
            fail setup/func/SS: -0.00834 ns (at least 0), u_xbar.g_row[0].g_requester[0].u_queue.bank_select[7]$_SDFFCE_PN0P_/QN to u_xbar.g_row[3].g_bank[1].u_port.bkq_row[5]$_DFFE_PP_/D; 10 of 14043 endpoints miss, by 0.05619 ns in all
    FAIL  lvs          6 of 7 items passed, 769 s
            fail shorts: 9 shorts: _05087_ to the inside of reserve_round[2]$_SDFFE_PN0P_, _14454_ to net14266 to net21331, ...
    FAIL  routing      4 of 9 items passed, 1167 s
            fail rules/Short/M2: 15 in .../routing/violations.txt: _04996_ and inst:reserve_round[15]$_SDFFE_PN0P_ at 168.642 126.171 um, ...
    FAIL  drc          3 of 4 items passed, 2802 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (176.68, 110.53) in tarberon_mce; stock blocks have none
    SIGNOFF FAIL tarberon_mce (not signed off): 25 passed; failed: routing, drc, lvs, slack, electrical

Every other check passed: hold +8.0 ps at FF, the shift mode at every
corner, port skew 23.0 ps, IR drop 1.58% on VDD and 1.63% on VSS at
351.0 mW, mutants 27 of 30 and 18 of 20, coverage 99.19% and 98.78%, and
the ``record`` check (20 of 20 items within 2% of ``runs/signoff.csv``).

The shorts and spacing faults lie on M2 and V2, and the router reported
none of them (0 violations at the end of its second attempt). Some are
between a released net and a kept one (the released ``net21331``,
``net21463`` and ``net21289`` against kept neighbours), and others are kept
nets that run over a cell that the ECO placed or moved (``_05087_`` over
``reserve_round[2]``, ``_04996_`` over ``reserve_round[15]``). To the
router a fixed wire and a placed cell are both fixed shapes, and it does
not check fixed shapes against each other. A kept wire over a new cell is
exactly what the free router moves, which is where the wire check's
changed nets come from. The stock design's trial had not been checked for
shorts (only the router's count and the wire check were read there). The
slice's ECO, with 21 released nets, came out clean in sign-off's drc, lvs
and routing checks, but by the same reasoning that was not assured.

Fixed wires are therefore taken out of the ECO stage at both levels, which
routes with every wire free again as in runs 12 and 12b, and the wire
check's miss at the top stays open in ``signoff/pending``. This was the
third attempt at it, after extraction in a session of its own and the
clock nets' spacing rule hidden from the router (both in "Closure pass at
the frozen outline").

The project's checks
--------------------

=====================  ======  ================================================
check                  result  figure
=====================  ======  ================================================
xprop                  pass    no control output unknown after reset
scan-shift             pass    every chain of both final netlists
check-targets          pass    slice 56.10%, SLVT 1.69%; top SLVT 0.47%,
                               channels 5.76 um
check-clock-tree       pass    both levels, every corner and mode
flat-timing            fail    func SS setup -9.2 ps (12 endpoints of the top),
                               hold +23.4 ps; func FF +197.3 / +5.9 ps; shift
                               SS +101.9 / +36.7 ps; shift FF +416.8 / +5.9 ps
floorplan-check        pass    both levels
check-eco-wires        pass    slice: 21 released, 0 changed; top: 880
                               released, 0 changed
bump-sources-check     pass    the bump points match the grid
=====================  ======  ================================================

The wire check passes at the top for the first time, but on wires that
short: it compares wires, and the fixed wires stayed exactly where they
were. Each check then failed its bad input, as it must (eleven targets),
and ``make handoff`` collected the views. The run ended ``21 passed, 2
failed`` (the top's sign-off and flat timing) at 23:22, after 4 h 42 min.

Stage times
-----------

From the run's own log, at 12 threads (sign-off at 14 jobs), in minutes:

=====================================  ======  ======
stage                                  slice   top
=====================================  ======  ======
synthesis                              2.0     0.4
floorplan and power grid               0.2     0.2
global placement, placement            5.7     10.0
clock tree                             8.9     3.4
global routing                         6.4     4.5
detailed routing                       26.4    26.2
ECO                                    15.8    52.8
final and stream                       1.8     1.8
abstract (four sessions)               1.9
sign-off                               12.0    46.8
=====================================  ======  ======

The build stages ran faster than in run 12 (detailed routing 26 minutes
against 45 and 36), on an otherwise idle machine. The sign-off runs and the
project's checks ran beside the separate ECO trials below (4 to 6 threads,
the second at the lowest priority).

Trials on run 13's top
----------------------

Both ran in a separate build with their own copy of the flow, beside the
run's sign-off and checks.

- A second ECO pass on run 13's ECO result, to repair what the routed ECO
  still missed, stopped in its first repair on a net whose global route
  no longer reached all its pins (``[ERROR RSZ-0074] Failed to build tree
  from global routes for pin '_52115_/Y' and net '_24729_' ... found route
  to 33 pins, expected 34``). A second pass needs fresh global routes for
  the nets of the first pass's cells, and the stage has no such pass yet.
- Run 13b, the ECO with every wire free on run 13's routed top at 4
  threads: 229 cells, 868 nets released and routed in one attempt of
  2,669 s, 0 router violations, setup -8.6 ps at SS (9 endpoints), hold
  +8.0 ps at FF and the same two pins over the slew limit. Its sign-off
  and wire check were not run.
