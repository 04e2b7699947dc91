Run 14: the release run
=======================

Run 14 is one ``make signoff NUM_CORES=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release`` on commit c2e861e with ``build/`` emptied first,
from 23:53 (log of the run, times in UTC). It rebuilt both levels from the
RTL to GDS with their ECO stages, wrote the slice's abstract, ran the
sign-off command at both levels with its release bars (the ``record``
check compares the figures with ``runs/signoff.csv``, written by the
``--record`` runs on the databases of runs 12 and 12b), then the project's
checks and ``make handoff``. The working tree held no change to the
commit until both sign-off runs had ended; the README, the run records and
the pending list, which no stage or check reads, were then edited while the
project's checks ran.

The change
----------

Commit c2e861e differs from the flow of commit 14f5143 (runs 12 and 12b)
in one setting: the top's ECO stage runs at a fixed 6 threads
(``eco_threads`` in the eco section of the top's setup), and passes that
count on to its routing and extraction sessions, whatever ``NUM_CORES`` the
run is given. Run 12b, whose top passed sign-off, ran its ECO at 6
threads; run 13's top ECO ran at 12. The other stages stay at the run's
12 threads, as in runs 12 and 13.

The slice
---------

The slice's stages gave run 12's figures exactly: 59,371 cells after
synthesis, the same total wire length after detailed routing (343,202 um,
0 violations), and the same ECO (21 nets released, one after the first
attempt found no access point). Its Liberty views are byte for byte those
of run 12.

=================  ============  ===========  ===================================
stage              setup (ps)    hold (ps)    notes
=================  ============  ===========  ===================================
synthesis                                     59,371 cells, 2.9 min
placement                                     2.5 + 4.0 min
clock tree                                    10.8 min
global routing                                9.3 min
detailed routing   +7.3          +7.6 (FF)    extracted; 0 violations, 34.6 min
                                              at 12 threads, 23.7 GB peak
ECO                +7.0          +11.1 (FF)   21 nets released in two attempts;
                                              19.8 min
final, stream                                 2.3 min
abstract                                      2.1 min, each corner in its session
=================  ============  ===========  ===================================

The top
-------

On the same slice views the top's stages gave run 12's figures: 34,470
cells after synthesis, the same metrics after global routing (-41.7 ps
setup, +6.6 ps hold, 0 overflow) and the same total wire length after
detailed routing (579,253 um, 0 violations). The ECO at 6 threads then
gave run 12b's result exactly.

=================  ============  ===========  ===================================
stage              setup (ps)    hold (ps)    notes
=================  ============  ===========  ===================================
synthesis                                     34,470 cells, 0.6 min
placement                                     3.9 + 7.5 min
clock tree                                    3.9 min
global routing     -41.7         +6.6         0 overflow, 5.6 min
detailed routing                              0 violations, 27.8 min at 12
                                              threads, 26.5 GB peak
ECO, before        -45.6         +2.7 (FF)    extracted; 87 setup endpoints, 200
                                              pins over 80% of the slew limit
ECO, after         +4.3          +7.3 (FF)    134 drivers upsized for slew, 43
                                              slice outputs buffered, 237 cells
                                              added, 1,059 nets released, routed
                                              in the first attempt (1,659 s at 6
                                              threads); no pin over the slew or
                                              capacitance limit; 30.8 min
final, stream                                 2.4 min
=================  ============  ===========  ===================================

Sign-off
--------

Both sign-off runs used the release bars, and both report ``"release":
true``.

The slice (``signoff run signoff/mce_slice.toml -j 14 --release``, 12.8
minutes) ended in ``SIGNOFF PASS mce_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``:

=============  ======  =====================================================
check          result  figure
=============  ======  =====================================================
slack          pass    36 of 36 items; setup +7.0 ps at SS, hold +11.1 ps
                       at FF, shift mode +1,665.1 ps and +11.1 ps
clocks         pass    port skew 13.7 ps at SS (at most 47.15 ps), clock-pin
                       slew 47.8 ps at TT
drc            pass    0 violations, 571 s
lvs            pass    0 shorts, 0 of 66,559 nets open
ir             pass    0.152% on VDD, 0.142% on VSS (limit 0.3%)
power          pass    42.98 mW on the workload at TT
mutants        pass    27 of 30 and 19 of 20 caught
coverage       pass    99.53% of lines, 99.54% of branches
goals          pass    21,835 um2
record         pass    15 of 15 items within 2% of ``runs/signoff.csv``
=============  ======  =====================================================

The top (``signoff run signoff/tarberon_mce.toml -j 14 --release``, 39.8
minutes) ended in ``SIGNOFF PASS tarberon_mce: 30 passed; not applicable:
frozen, antenna, rebuilt, faults``. Its ``levels`` check read the slice's
report of the same run (``build/signoff/mce_slice/report.json says
PASS``).

=============  ======  =====================================================
check          result  figure
=============  ======  =====================================================
electrical     pass    13 of 13 items, worst slew 289.3 ps at SS (limit
                       320 ps), worst load 16.8 fF at FF (limit 23.04 fF)
slack          pass    30 of 30 items; setup +4.3 ps at SS, hold +7.3 ps at
                       FF, shift mode +96.4 ps and +7.3 ps
clocks         pass    port skew 22.1 ps at SS (at most 47.15 ps), clock-pin
                       slew 54.7 ps at TT
drc            pass    0 violations, 2,380 s
lvs            pass    0 shorts, 0 of 40,416 nets open
routing        pass    0 violations, 0 shorts, 0 of 40,414 signal nets open
ir             pass    1.58% on VDD, 1.63% on VSS (limit 1.7%) at 351.0 mW
mutants        pass    27 of 30 and 18 of 20 caught (90% each)
coverage       pass    99.19% of lines, 98.78% of branches
goals          pass    1000 path steps per kilocycle, every bank at 8 cycles,
                       207,159 um2
record         pass    20 of 20 items within 2% of ``runs/signoff.csv``
=============  ======  =====================================================

The project's checks
--------------------

=====================  ======  ================================================
check                  result  figure
=====================  ======  ================================================
xprop                  pass    600 clk and 56 pclk cycles after reset, every
                               control output known
scan-shift             pass    every chain of both final netlists
check-targets          pass    slice 56.10%, SLVT 1.69%; top SLVT 0.62%,
                               channels 5.76 um
check-clock-tree       pass    both levels, every corner and mode; slice
                               spread 44.7 ps at SS (limit 60 ps)
flat-timing            pass    func SS +4.3 / +23.5 ps, func FF +197.0 / +5.2
                               ps, shift SS +103.8 / +36.9 ps, shift FF
                               +417.1 / +5.2 ps (setup / hold)
floorplan-check        pass    both levels; block aspect 1.985 (323.04 x
                               641.28 um)
check-eco-wires        fail    slice: 21 released, 0 changed; top: 1,059
                               released, 252 changed
bump-sources-check     pass    the bump points match the grid
slice-bench            pass    every part of the slice's own bench
=====================  ======  ================================================

The wire check's figures at the top are those of run 12b, as the ECO is.
It stays a listed miss in ``signoff/pending`` after the three attempts
recorded in "Closure pass at the frozen outline" and "Run 13: make signoff
with the release bars".

Each check then failed its bad input, as it must (eleven targets), and
``make handoff`` collected the views of both levels. The run ended ``22
passed, 1 failed`` (the top's wire check) at 04:32, after 4 h 39 min.

Stage times
-----------

From the run's own log, at 12 threads (the top's ECO at 6, sign-off at 14
jobs), in minutes:

=====================================  ======  ======
stage                                  slice   top
=====================================  ======  ======
synthesis                              2.9     0.6
floorplan and power grid               0.3     0.3
global placement, placement            6.5     11.4
clock tree                             10.8    3.9
global routing                         9.3     5.6
detailed routing                       34.6    27.8
ECO                                    19.8    30.8
final and stream                       2.3     2.4
abstract (four sessions)               2.1
sign-off                               12.8    39.8
=====================================  ======  ======

The project's checks took 37 minutes (flat timing 22 of them), their bad
inputs 19 and the hand-off under one. The slice's clock tree, routing and
ECO ran beside a separate trial of 2 threads at a lower priority (nice
10, below), and took 20% to 45% longer than in run 13; that trial was
stopped while the slice's detailed routing ran, when the two together
left about 4 GB of the machine's 47 GB free. The whole run took 4 h 39
min, from 23:53 to 04:32.

Pictures of the streamed layouts of this run, M3 to M6, from
``scripts/layout_picture.py``: ``runs/images/tarberon_mce_release.png``
(the block) and ``runs/images/mce_slice_release.png`` (the slice).

Trial: a second ECO pass on run 13's top
----------------------------------------

In a separate build with its own copy of the flow, on the result of run
13b (the ECO with every wire free on run 13's routed top: -8.6 ps at SS,
9 setup endpoints, two pins at 345 ps), a second pass repaired what the
routed and extracted ECO still missed. It is not part of the flow.

The first attempt at such a pass, in run 13, had stopped in its first
repair on a global route that no longer reached all of a net's pins
(RSZ-0074). A fresh ``global_route`` on the routed database routes
nothing, since the global router leaves nets with wires alone (``Routed
nets: 0`` on the stock small design). The trial therefore estimates the
nets that its repairs change from placement, keeps the extracted
parasitics for every other net, and after the repairs routes globally the
released nets alone, which are then the only nets without wires; the
other nets get the first pass's guides back. Its steps, in sessions of
their own, on the first pass's database and SPEF:

- ``repair_design`` with 10% slew and capacitance margins, ``repair_timing
  -setup`` with a 10 ps margin, ``repair_design`` again, legalization with
  every unchanged cell held, ``repair_timing -hold`` with a 5 ps margin;
- the nets whose terminals changed lose their wires, and ``global_route
  -allow_congestion`` routed exactly those (``Routed nets: 32``);
- the detailed router's session of the ECO stage, on these 32 nets.

=====================  ============  ===========  ===============================
step                   setup (ps)    hold (ps)    notes
=====================  ============  ===========  ===============================
before (run 13b)       -8.6          +8.0 (FF)    9 setup endpoints, 2 pins over
                                                  the slew limit
edited, on estimates   +11.2         +8.0 (FF)    6 buffers in 3 nets for slew,
                                                  5 cells resized, pins swapped
                                                  on 2; no hold repair needed
routed and extracted   +2.1          +8.0 (FF)    32 nets released, 0 router
                                                  violations after 1,357 s at 8
                                                  threads; no pin over the slew
                                                  or capacitance limit
=====================  ============  ===========  ===============================

The wire check, run on the trial's database against run 13b's, counts 2
kept nets changed beside the 32 released. Sign-off was not run on the
trial. A second pass of this kind, run only when the first pass's routed
result still misses, is the next change to the ECO stage; it is not in
release 1.0, whose top the first pass closes.
