Closure pass at the frozen outline
==================================

This pass lays both levels out at the frozen outline (slice 140.4 x
155.52 um, block 323.04 x 641.28 um, row pitch 161.28 um) with the changes
that the first two passes called for. Slack is at the slow corner with the
specification's uncertainty and 5% derates. Before extraction it uses
placement or global-routing estimates; "extracted" figures come from
OpenROAD's extraction read back as SPEF. Runs were made at 4 to 6 threads
beside each other on the 15-core machine.

The slice, first build
----------------------

Flow of commit 1d90c57 (outline, names kept through synthesis, the
``table_held`` change) with the later flow changes that leave the slice's
result alone (scan stitcher, fences hook, ECO scripts). The synthesized
netlist has 59,472 cells, as in the session that derived the outline.

=================  ==========  ===========  ================================
stage              WNS (ps)    utilization  notes
=================  ==========  ===========  ================================
placement          -13.4       52.29%       ideal clocks
clock tree         -2.9        55.72%       hold +14.8 ps with the margin
global routing     -12.0       56.47%       0 overflow, 26.5% of resources
detailed routing   extracted   56.47%       0 violations, 53 min at 6
                   +8.7                     threads, 20.96 GB peak
=================  ==========  ===========  ================================

Extracted, the routed slice has setup +8.7 ps (SS) and +176.4 ps (FF) and
hold +27.8 ps (SS) and +3.5 ps (FF), with no slew or capacitance misses.

The whole sign-off run on that database (``signoff run
signoff/mce_slice.toml -j 6 --record``) passed 24 checks, among them
timing at every corner in both modes (setup +8.7 ps, hold +3.4 ps), drc,
lvs, routing, gatesim, power, clocks (skew 64 ps, port skew 37 ps), the
register comparison with the RTL (the naming fix of the outline session is
confirmed), coverage and mutants (90% of the general draw, 95% of the
control draw, on the slice's own bench). ``rtl``, ``goals`` and ``record``
failed only because their pending rows had nothing left to hold, and the
rows were removed. Two items failed:

- ``electrical``: ``test_mode`` meets the clock gates with no port buffer.
  The floorplan inserts the buffer, and the buffer removal ahead of global
  placement takes it out again. The floorplan now makes it dont_touch at
  both levels.
- ``ir``: 0.39% on VDD and 0.35% on VSS at 43.1 mW, over the slice's 0.3%.
  The new bench keeps one slice busy all the time with bank requests in
  the background, so its workload draws twice the 21.6 mW of the earlier
  runs, and the density is 56.5% against 45.9%. The worst points sit on the
  M1 and M2 rails between the vias to M5, so the M5 straps now stand at
  2.7 um, half the M6 pitch.

The project's target check gives 56.47% utilization (bounds 54% to 58%)
and 2.67% SLVT.

The ECO stage on the routed slice
---------------------------------

The stage was run on the same routed database in a build of its own, with
its edits on. It swapped the six SRAM clock gates for ICGx4 and added 13
hold buffers (hold margin 10 ps), released the 44 nets that those edits
touched and routed them in 29 minutes at 4 threads, with 96 violations in
the first iteration and none at the end. ``check_wires`` found every one of
the other 67,126 nets with its wires unchanged::

    check_wires: 44 nets released, 0 of them without wires, 67126 kept their wires, 0 changed and 0 are gone
    check_wires: PASS

The check was seen to fail on the stock flow's small example design (gcd)
in ASAP7: with every net routed again it found 139 of 424 kept nets
changed, on a global-routing database in place of the ECO's result 414,
and with one released net's wire removed it failed too. Its make target's
bad input (``check-eco-wires-bad``) has not yet run on the project's
levels.

==========  ==============  ==============
extracted   before the ECO  after the ECO
==========  ==============  ==============
setup SS    +8.7 ps         +7.6 ps
setup FF    +176.4 ps       +161.3 ps
hold SS     +27.8 ps        +27.8 ps
hold FF     +3.5 ps         +10.3 ps
==========  ==============  ==============

The earlier ECO took up every net because ``extract_parasitics`` rewrites
the wires that it reads and drops the router's patches, and because the
router read the root clock nets' spacing rule as violations against their
own driver pins. Extraction now runs in a session of its own, and the rule
is hidden from the router on the nets that keep their wires. Its slack
figures had also been read with no parasitics at all, since
``extract_parasitics`` does not annotate the timer, so the ECO-stage
figures of the frozen-RTL pass are without wires.

The top: fences
---------------

OpenROAD treats an INCLUSIVE region as exclusive in both global and
detailed placement (GPL-0301, DPL-0036), so every spine cell joins the group
of its branch: registers by name, or by the slice pin or port they touch,
logic through its fan-in and fan-out. The groups are fenced in the spine by
row band and released after global placement. Tie cells have the types
CORE_TIEHIGH and CORE_TIELOW and must be grouped too, or global placement
does not converge.

Timing-driven global placement keeps the buffers that its repair inserts.
They join no group, so it placed them outside every fence: with them kept,
placement of the frozen-RTL netlist ended at -1,989 ps, with paths running
between rows through buffers in the south end. Without them (only at a
fenced level) the same netlist placed at -103.3 ps. Its worst paths ran
from a port's grant in one row to a queue in another. The scan stitcher
also stopped on that netlist, since the reset synchronizer's second stage
sat behind two buffers; it now follows any number of them.

The spine RTL change
--------------------

With the crossbar fenced, 31 of the 37 clock gates took an enable from
another row. The spine now has 22 gates and none does (the specification,
"RTL freeze and the outline"). The same fenced flow then placed the top at
+2.5 ps with ideal clocks (-0.3 ps in a trial with the slice's placement
views). The top's bench passes on it (latency 8 to 8 cycles, 1000 path
steps per kilocycle, mutants 27 of 30 and 18 of 20).

The top: clock tree
-------------------

The row-node tree (``flow/tarberon_mce/clock.tcl``) trims each branch to
its target in three rounds, with the slices' published insertion from the
final views of the first slice build (placement estimates, slow corner).
Four runs of the clock and global-routing stages decided its form; the
first three started from the same placement, the fourth from a new global
placement with the lockup latches moved:

=====  ==========================================  ===========  =========  ==========
run    clock stage                                 after tree   at global  hold at
                                                   and repair   routing    global
                                                   (ps)         (ps)       routing
=====  ==========================================  ===========  =========  ==========
1      branches trimmed by their means             -132.6       -102.0     +15.0
2      and each branch's gated and free halves     -131.4       stopped    
       (measured on a subset of the registers)
3      halves measured on every register           -129.3       -57.0      +14.7
4      every gated part trimmed to the branch's    +7.7         -42.7      +15.0
       latest; latches beside their receivers
=====  ==========================================  ===========  =========  ==========

In run 1 every branch's spine mean stood within 9 ps of its slices', but
the worst path at global routing was ``job_data[74]`` into the dispatcher
through 11 hold buffers. At the fast corner the ports' reference register
(``command_round``, below a gate with a shallow tree) was clocked about
95 ps before the dispatcher's registers (below a gate with 955 sinks), and
the port's hold budget at the reference asked for that delay. The tree
builder builds every gated net apart from its tap's tree and splits each
tap's tree into a part for the gates and a part for the registers, so the
trim by branch means left the parts of a branch up to 124 ps apart (south
branch, slow corner). The clock stage now delays every part that is early
against its branch's latest, which brought the south branch's parts within
about 23 ps in run 4. The first attempt at it (run 2) looked up the
registers by their database names, which missed every name with a bracket
in its hierarchy, and it was stopped before global routing.

Runs 1 and 3 also showed scan hops from the south end's lockup latches
into rows 2 and 3 at -53.8 and -62.0 ps: half a cycle over about 400 um,
timed in the functional mode because the scan flops' checks on SI do not
depend on scan enable. The latch now stands beside its receiving flop or
slice pin, so the long wire is in the whole-cycle hop into it; in run 4
none of those paths is among the misses. Chain 7's output from slice 7 to
its port (about 500 um) missed a 94 ps outside budget by 72 ps in run 1,
and the outputs now leave 20 ps outside, with the reason in the SDC.

After run 4 the branches stand at these means against their targets (slow
corner, placement estimates):

=======  ===================  =====================
branch   spine mean (ps)      target (ps)
=======  ===================  =====================
south    774.0                763.4 (all slices)
row 0    763.8                763.6
row 1    771.1                762.7
row 2    768.1                762.7
row 3    775.3                764.6
=======  ===================  =====================

At global routing in run 4 there is no overflow (21.9% of resources, M3
the fullest at 42.9%), hold is +15.0 ps with the flow's 15 ps margin, and
setup misses at four endpoints, -42.7 ps at worst::

    job_valid (in) -> input224 -> _37854_ (OR5x2) -> u_dispatch.u_gate.u_icg/ENA   -42.2
    u_reduce.add_old[15]$_DFFE_PP_/D                                              -11.1
    u_xbar.g_row[0].g_bank[0].u_port.bkq_word[0]$_DFFE_PP_/D                      -10.3
    u_xbar.g_row[0].g_bank[0].u_port.bank_tag[0]$_SDFFCE_PP1P_/D                   -8.8

The first is a port reaching a clock-gate enable: ``job_valid`` has 470 ps
of the period outside, and the dispatcher's gate is clocked about 310 ps
ahead of its 955 registers. It is the same hazard as the cross-row
enables, and its fix is in the RTL (the dispatcher's capture registers on
load enables, so no port reaches a gate's enable). Detailed routing of the
top waits for it. The placed top passes the project's floorplan check
(outline, aspect 1.985, pins on tracks, row pitch 161.28 um, channels,
scan chains by branch with two latches each), and the check fails each of
the 14 faults of its bad copy.

The top with the dispatcher's fix (run 5)
-----------------------------------------

The dispatcher's beat register now loads on ``accept`` from the free clock
(commit d290442), so ``job_valid`` reaches no gate enable. The top built
again from synthesis with it (views of the first slice build, flow of
commit d5d9de6) placed at -2.7 ps with ideal clocks and reached global
routing at -57.3 ps (TNS -683.3 ps), hold +12.9 ps. Every miss is now on
the new path, ``job_valid`` through ``accept`` to the 128 load enables of
``beat_data``, and that path carries five hold buffers. The beat register
now sits on the south tap's free part, which the part trim delays to the
branch's latest part, so at the fast corner it is clocked after the
ports' reference register and the port's hold budget of 0 at that
reference asks for delay on the same net that setup needs short. Both
ends of the port budget meet only if the port's first register stands at
the reference, so the next step registers each job input at its port,
as the slice does, before any logic or fan-out.

The slice, second build
-----------------------

The slice was built again from its netlist with the floorplan's
``test_mode`` buffer kept and the M5 straps at 2.7 um (flow of commit
882dee6, in a build of its own). It routed with no violations, but its
timing came out worse than the first build's at every stage:

=================  ===============  ==================
stage              first build      second build
=================  ===============  ==================
placement          -13.4 ps         -33.5 ps
clock tree         -2.9 ps          -29.7 ps
global routing     -12.0 ps         -41.2 ps
extracted, SS      +8.7 ps          -20.9 ps (8 endpoints)
hold, FF           +3.5 ps          +5.4 ps
=================  ===============  ==================

The worst path at the clock tree ran from the ``bkq_valid`` port into the
bank's clock-gate enable behind two hold buffers. The denser M5 straps
take 3.3% of the routing resources (2,124,907 against 2,198,060 at global
routing). The ECO stage's repairs added 19 cells and released 625 nets, and
its detailed routing stopped in the first iteration on a pin without an
access point (``DRT-1231`` at ``u_ctrl.block_values[0][68]``'s SE pin, a
flop that the edits did not touch). A retry that read the blocked pins from
the stage's log found none, since the log is not yet written when the
error returns, and it was taken out again. The second build is therefore
not signed off.

Its routed database, taken on without the ECO, went through the final
stage and ``signoff run --only power,ir,electrical`` (power 43.2 mW). The
IR run could not count ``test_mode``'s port buffer, whose supply pins were
on no supply net: ``global_connect`` leaves a dont_touch instance alone.
The buffer now goes in at global placement, right after ``buffer_ports``,
with no dont_touch. The electrical check then found ``scan_in[0]`` meeting
logic with no port buffer, which the first build did not show; its cause
is not yet found.

The slice, third build
----------------------

The third build (commit bb20954, with the ECO stage of b4b3d9f) differs
from the second in three ways. The bank's port register runs on the free
clock, so ``bkq_valid`` no longer reaches the bank's clock-gate enable.
Each scan input gets a port buffer of its own when its chain is stitched,
since the RTL leaves scan inputs unconnected and ``buffer_ports`` skips
them. The M5 straps keep the 2.7 um pitch, but their offset moves by 52
M5 tracks so that a strap of each net lies within 1.45 um of every row
end beside a macro's halo. In the first build the rails there reached
3 to 4.2 um to the next strap, and the worst drops sat at those ends
(0.39% at x = 18.8 um, beside ``u_bridge.u_path0``'s halo, where a clock
buffer sat 4.2 um from the nearest via).

=================  ==========  ===========  ====================================
stage              WNS (ps)    utilization  notes
=================  ==========  ===========  ====================================
placement          +1.1        51.88%       ideal clocks
clock tree         +2.8                     hold repaired with the 15 ps margin
global routing     +8.9        55.90%       0 overflow, 27.6% of resources,
                                            hold +15.0 ps
detailed routing   extracted                0 violations, 42 min at 8 threads,
                   +6.7                     22.1 GB peak
ECO                +6.2        55.91%       11 cells, 42 nets released, routed
                                            in the first attempt in 966 s
=================  ==========  ===========  ====================================

The whole flow from the power grid to GDS took 96 minutes at 8 threads (72
to the routed database, 24 for the ECO, final stage and stream). The ECO
raised extracted hold at FF from +3.8 to +10.3 ps for setup at SS from
+6.7 to +6.2 ps, with no slew or capacitance miss before or after. The
project's wire check found 5 nets outside the 42 released whose wires the
detailed router changed while it cleared its violations, so it fails
(``check_wires: 42 nets released, 0 of them without wires, 66133 kept
their wires, 5 changed and 0 are gone``).

The whole sign-off run on the final database (``signoff run
signoff/mce_slice.toml -j 6``) passed 27 checks and failed only ``ir``
and ``electrical``, each because its pending row had nothing left to hold:

- ``ir``: 0.15% on VDD and 0.14% on VSS at 42.8 mW (0.39% and 0.35% in
  the first build), within the slice's 0.3%.
- ``electrical``: every port has its buffer, and slew and capacitance meet
  their limits.
- timing: setup +6.2 ps and hold +10.3 ps; drc, lvs, gatesim, power,
  clocks, the register comparison with the RTL, coverage and mutants (27 of
  30 and 19 of 20) passed.

Both rows were removed from the pending list and the whole run was made
again on the same database and RTL (``signoff run signoff/mce_slice.toml
-j 6``, 35 minutes beside the top's detailed routing). It ended in
``SIGNOFF PASS mce_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. Its main figures:

==========================  ==========================================
item                        figure
==========================  ==========================================
setup, hold                 +6.2 ps (SS), +10.3 ps (FF), 32,190 endpoints
power                       42.8 mW on the slice bench's workload
IR drop                     0.15% (VDD), 0.14% (VSS), fed over the M6 pins
drc                         48 of 240 windows, no marker beyond a stock
                            block's rules
cells, wire                 59,365 synthesized, 8,797 um2, 342,110 um
mutants                     27 of 30 (90%), 19 of 20 (95%)
==========================  ==========================================

The mutants that survive (19, 25, 34 and 101 in the general and control
draws) were each read against the RTL and probed in simulation. Mutant
19 holds the chip enable of a path buffer's SRAM at 1, which only shows
while ``test_mode`` holds its clock gate open, and with the gates held
open the stepper's slot registers, which use their gates as load
enables, give no defined function. Mutants 25 and 34 end
``u_payoff.block_open`` at an earlier path of the block, and ``busy``
stayed the same over about 1.26 million payoff cycles. Mutant 101 leaves
a stale ``negate`` bit beside an empty slot after a short reset, and no
valid sign sample changed in 320,145. None of them is visible at the
slice's ports, so no test was added; these are arguments with simulation
evidence, not proofs.

The project's target check gives 55.91%
utilization and 1.63% SLVT. The project's clock check fails at every corner:
the registers' clock arrivals (midway between early and late) span 118.5 ps
at SS, from 244.5 to 363.0 ps (limit 60 ps). The six SRAMs come first,
since their own gates, swapped to ICGx4 by the ECO, drive them directly,
and the bank's registers come last; the flops alone span about 64 ps.
Sign-off's own clock check (port registers within 30 ps of the mean)
passes.

The top with registered job ports (run 6)
----------------------------------------

Each job input and ``res_ready`` now loads a single flop at the top's
ports, and ``job_ready`` comes from one (commit 842215e). A trial run of
this RTL to global routing, with slice views taken from the slice's
global-routing stage, came out at 0.0 ps (hold +14.8 ps), so the top was
started again with the final views of the slice's third build (run 6,
``make NUM_CORES=6 top-grt``, 40 minutes from synthesis).

=================  ==========  ==========  ===================================
stage              WNS (ps)    TNS (ps)    notes
=================  ==========  ==========  ===================================
placement          -1.2        -2.6        ideal clocks
clock tree         -4.9        -7.8        rows and slices within 12 ps
global routing     -5.1        -5.1        one endpoint, hold +12.2 ps,
                                           0 overflow, 22.58% of resources
=================  ==========  ==========  ===================================

At global routing the worst path before repair ran inside the reducer
(``u_reduce.add_old[21]``, -153.8 ps), and repair brought it to 0 before
the hold buffers (258 at FF) took 5.1 ps at one endpoint. Run 5 had
missed by 57.3 ps (TNS -683 ps) on ``job_valid``, and no path from a
port is among the misses now. The tree ends with these mean arrivals at
the slow corner on placement estimates (each row's slices at their pins
plus the slice's published mean insertion of 306.4 ps):

==========  =====================  ==========================
branch      spine registers (ps)   slices (ps)
==========  =====================  ==========================
south       762.3                  765.0 (all eight)
row 0       765.7                  765.2
row 1       772.6                  764.3
row 2       769.2                  764.2
row 3       776.5                  766.1
==========  =====================  ==========================

Usage by layer at global routing:

=====  ========  ========  =======
layer  resource  demand    usage
=====  ========  ========  =======
M2     916,772   132,531   14.46%
M3     1,126,345 488,983   43.41%
M4     878,049   69,510    7.92%
M5     840,436   333,316   39.66%
M6     596,135   21,806    3.66%
M7     544,599   60,855    11.17%
=====  ========  ========  =======

The placement picture is ``runs/images/tarberon_mce_place_sixth.png``.
Detailed routing was started at 12 threads with no overflow and timing
within 5.1 ps. After its sixth iteration (71 violations, on M3, 60
minutes in) the kernel's out-of-memory killer stopped it at 46.8 GB
resident, while the router itself reported 21.8 GB and a continuous
integration run from a clean clone shared the machine. It was started
again at 8 threads with nothing else of size beside it. That run went
through the same point 96 minutes in (71 violations after the sixth
iteration), and in the seventh iteration the router reported up to 47.2 GB
on the 47 GB machine, then came down to 15 violations and about 40 GB.
From the seventh iteration on it held between 14 and 16 violations, each
iteration taking about eight minutes.

The top, routed (run 6)
-----------------------

Detailed routing at 8 threads ended with 0 violations after 101.7 minutes
(peak 47.5 GB as the router reports it). Extracted, the routed top misses
badly, far from the 20 to 45 ps gain over global routing that smaller
blocks show:

==================  ====================  ====================
figure              slow corner           fast corner
==================  ====================  ====================
setup               -112.8 ps             0.0 ps
hold                +19.6 ps              -12.5 ps
missed endpoints    276 setup, 60 hold
slew                393 pins over the limit
==================  ====================  ====================

The worst paths run from row 0's spine registers into the reducer's
accumulator read (``u_reduce.add_old``), and one from row 3's requester::

  g_row[0].u_row.acc_entry[1]$_DFFE_PP_/QN (SDFHx4)     849.5
  wire19261/Y (BUFx16f, 61 loads)                        913.8
  load_slew19260/Y (BUFx16f, 60 loads, 55.2 fF)         1035.9
  load_slew19259/Y (BUFx16f, 58 loads, 59.6 fF)         1117.0
  load_slew19257/Y (BUFx16f)                            1245.4
  load_slew19256/Y (BUFx16f, 58 loads)                  1274.6
  _55915_/Y (OA211x2)                                   1434.6
  ...
  u_reduce.add_old[27]$_DFFE_PP_/D                      1710.3
  slack                                                 -112.8

``acc_entry`` and ``acc_field`` select a 64-bit word out of the four
entries' 1,280 bits of sums and counts, so each select bit drives about
240 mux inputs, and repair buffered it into a chain of wide buffers on
long wires whose delay the global-routing estimate put well lower. The
cause is in the reducer's RTL: the select comes straight from a spine
register of row 0 into a wide mux. The fix is to decode the select into a
one-hot register per entry and field, duplicated by bit slice, so that no
select bit meets more than a few tens of loads; that is an RTL change
after the freeze and needs the top's bench, coverage and mutants again.
Of the 300 worst endpoints, 116 are the crossbar requesters'
``response_data`` registers, 83 the reducer's ``out_data``, 18
``add_old`` and the rest the bank ports' request registers. The result
buffer's load select (``load_entry``, a 2-bit counter) had 1,743 loads
before buffering, the same kind of wide select. The requesters' paths are
a clock fault as well: from ``g_row[3].g_bank[1].u_port.resp_data[1]``,
clocked at 795.3 ps, to ``g_row[3].g_requester[0].response_data[1]``,
clocked at 688.2 ps, the capture register stands 107 ps ahead of the
launch on the same row's branch, and the data crosses three wide buffers
of about 95 ps each. The per-part trim of the clock stage was made on
placement estimates, and on extracted wires the parts of a branch no
longer line up.

The ECO stage on this database (``make NUM_CORES=8 top-eco``, 39 minutes)
added 371 cells, released 1,032 nets and routed them in the first attempt
(1,969 s, 0 violations):

==================  ====================  ====================
figure              before the ECO        after the ECO
==================  ====================  ====================
setup, SS           -112.8 ps (276)       -53.4 ps (92)
hold, FF            -12.5 ps (60)         +7.5 ps (0)
slew violations     393                   11
TNS, SS             -9,206.8 ps           -1,062.9 ps
==================  ====================  ====================

Hold and nearly all the slew misses close by repair; setup does not, since
its cause is in the reducer's RTL and the crossbar's clock trim. The wire
check finds 201 nets outside the released 1,032 whose wires the router
changed (43,420 kept theirs), so it fails at the top as it does at the
slice.

The top's final database (run 6)
--------------------------------

The final stage (fill, parasitics at three corners, GDS) took 2.4 minutes.
Three checks were then made on it, none of them a whole sign-off run.

``signoff run signoff/tarberon_mce.toml --only lock,size,structure,placement,macros,grid,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 6``
passed lock, placement, size, grid, macros, parasitics, corners,
exceptions, sdc and routing. ``clocks`` and ``levels`` passed on their
items and failed only on their pending rows, which were removed (``levels``
finds the slice's whole run passed on this GDS and RTL). ``slack`` and
``electrical`` are open on their rows. Two new failures share one cause::

  fail undriven: 3 undriven nets and pins not listed under [[allow]] what = "undriven":
    clone_1_u_access.u_gate.u_icg.CLK, clone_1_u_dispatch.u_gate.u_icg.CLK,
    clone_1_u_reduce.u_gate.u_icg.CLK
  fail clock/func: 3 register clock pins have no clock:
    u_access.reply_rdata[24]$_SDFFE_PP0P__scan_lockup/CLK, ...

The setup repair of the clock-tree stage cloned three clock gates (the
clones are in ``5_cts.odb`` and not in ``4_place.odb``) and left each
clone's clock pin undriven, so the registers and lockup latches behind the
clones have no clock. The ECO's repair already runs with
``-skip_gate_cloning``; the clock-tree and global-routing stages need it
too.

The project's clock check (``scripts/check_clock_tree.tcl``) passes every
row branch at every corner in both modes: at SS the rows' spine means
stand 9.1 to 11.2 ps before their slices' and spread 17.6 to 47.9 ps, and
the eight slice pins spread 18.4 ps (440.2 to 458.6 ps). The south branch
fails: its 3,579 registers spread 566 ps at SS (226.3 to 792.1 ps), the
latches and gates above are unclocked, and at FF its mean stands 48.3 ps
ahead of the slices' (limit 30 ps).

Flat timing (``make flat-timing``, every slice copy with its own SPEF)
in the functional mode gives setup -53.4 ps at SS (96 endpoints, all in
the top, TNS -1,053 ps) with hold met there (+23.4 ps), and hold -2.0 ps
at FF (22 endpoints, all in the top, TNS -18.2 ps) with setup met there,
with every copy annotated. The shift mode meets both: setup +81.7 ps and
hold +34.2 ps at SS, setup +401.8 ps and hold +11.3 ps at FF, so the
chains ordered by branch with lockup latches close the shift mode's hold
(-39.8 ps at FF in the frozen-RTL pass).

The top, runs 7 and 8
---------------------

Both runs take the reducer's one-hot selects (RTL of 3d8cd97) and the same
slice views as run 6.

In run 6 a bank port's response word reached the requesters of other rows
through a detour: from ``g_row[3].g_bank[1].u_port.resp_data[5]`` at
y = 495 um down to an inverter at y = 163 um and back up to row 3's own
requester at y = 497 um, six wide buffers of about 100 ps each. The
fences gave each logic cell the branch of the first register that reached
it backwards, so the inverter that feeds all eight requesters joined row 0.
A cell that feeds registers of several branches now joins its driver's
branch instead (582 cells), and the word runs once from its bank port to
every row. The 107 ps by which run 6's record put the requester's clock
ahead of the bank port's compares the derated arrivals; with the 72.4 ps of
common-path pessimism given back it is 34 ps, and the 918 ps of data path
was the cause.

The setup repair of the clock-tree stage also cloned the south tap's
buffer (``clone_1_clock_tap_south``, placed in row 2 and driving a lockup
latch clocked 240 ps early) besides the three clock gates. Marking the
tree's cells don't-touch before repair did not stop it: the clones were
made all the same, global routing's ``repair_design`` could no longer
buffer a gate's enable (RSZ-3006), and ``global_connect`` skipped every
don't-touch cell. That was dropped. The ECO stage now puts each clone's
clock input on the net of its original's (the run 6 database shows four
such pins), and the rest of each clone stays as the repair made it. Run 7
was stopped in detailed routing when the IR probe below showed the grid
had to change, and run 8 is the same with the new grid.

=================  ==========  ==========  =================================
stage              run 6       run 8       notes
=================  ==========  ==========  =================================
placement          -1.2        +1.3        new RTL and fences
clock tree         -4.9        +10.7       hold +14.7 ps
global routing     -5.1        -2.6        1 endpoint, hold +14.2, 0 overflow
=================  ==========  ==========  =================================

Wire demand at global routing fell on every vertical layer with the new
fences (M3 from 489k to 443k, M5 from 333k to 284k tracks); M7 rose from
61k to 69k with its straps at twice the density. The placement picture is
``runs/images/tarberon_mce_place_eighth.png``.

Detailed routing of run 8 at 8 threads came down to 74 violations, all on
M3, in 95 minutes, and the kernel's out-of-memory killer stopped it in the
stubborn-tiles iteration at 49.0 GB resident with nothing else on the
machine (run 6 had peaked at 47.5 GB in the same iteration and survived).
It was started again at 6 threads.

Detailed routing of run 8 at 6 threads came to the same point (74
violations on M3) in 125 minutes and was killed in the same iteration at
49.0 GB resident, so the stubborn-tiles iteration's memory does not follow
the thread count, and neither run left a routed database. A routing run in
a scratch copy meant to stop before that iteration (``-droute_end_iter
12``, 12 threads) came to 74 violations after its eleventh iteration and
was killed in its twelfth at 46.7 GB, before it wrote its violation
report, so where the 74 violations lie is still unknown. At 8 threads the
router held 23 to 26 GB up to the stubborn-tiles iteration, so a run at
8 threads that ends after about eight iterations and writes its report
(``-drc_report_iter_step``) should show them.

The top's drc (run 6's GDS)
---------------------------

``signoff run signoff/tarberon_mce.toml --only drc -j 8 --out
build/signoff/top_drc_probe`` on run 6's final GDS passed its drc items
in 2,815 s::

  FAIL  drc          3 of 4 items passed, 2815 s
          fail pending/*: nothing fails under the pending row tarberon_mce:drc: remove the row
          note: the deck ran on 429 of the die's 2145 windows; --seed draws others
          note: 304914 markers lie in 18 rules that stock blocks break too, and are not judged

The only failed item was the pending row itself, which was removed. The
command cut all 429 windows in about three minutes and then ran the deck
eight windows at a time, about one minute a window (from the times of the
windows' logs, which hold only ``DECK FINISHED``). The machine was not
idle: the top's placement, clock-tree and global-routing stages ran beside
it at 6 threads. The earlier figure of about 15 minutes a window was
measured beside the top's detailed routing, which held the machine's
memory and cores, so the time went to the load and not to the cut or the
deck.

The top's IR drop and the mesh
------------------------------

``signoff run signoff/tarberon_mce.toml --only power,ir -j 4 --out
build/signoff/top_ir_probe`` on run 6's final database counted the
slices at their own run's 42.82 mW each (349.7 mW for the block) and failed
both rails::

  fail drop/VDD: 4.1003 % (at most 1.7), 28.7 mV at u_slice[0] (71.16, 77.997)
  fail drop/VSS: 4.071 % (at most 1.7), 28.5 mV at u_slice[0] (71.16, 77.613)

Every slice read 23 to 29 mV, and the spine 2 to 13 mV (the most at the
south end). The slices carry 98% of the current, and it climbs from their
M6 pins through M7 straps every 10.8 um to an M8 and M9 mesh of 1.6 um
stripes every 21.6 um. At 0.4 ohm a square a 1.6 um stripe has 0.25 ohm
a micron, and each VDD bump serves about 10 mA, so most of the drop sits
in the mesh next to the bumps.

The mesh was sized again with PDNSim on the floorplan database, the slices
at 42.82 mW each, the sign-off resistances per layer and the bump points
as the only sources (an estimate in a scratch copy, not a project check).
That estimate gave 4.08% for the grid as it was, in line with sign-off's
4.10%:

=======================================  ==========
M8 and M9 stripes, M7 straps             VDD drop
=======================================  ==========
1.6 um every 21.6 um, M7 every 10.8 um   4.08%
1.6 um every 7.2 um, M7 every 10.8 um    2.10%
1.6 um every 7.2 um, M7 every 5.4 um     1.77%
2.0 um every 7.2 um, M7 every 5.4 um     1.57%
2.0 um every 7.2 um, M7 every 3.6 um     1.32%
=======================================  ==========

pdngen allows 2.0 um at most on M8. The grid now has 2.0 um stripes
1.6 um apart every 7.2 um on M8 and M9 and M7 straps every 5.4 um; the
pitch divides the 43.2 um bump array, so every bump stands over its own
rail's stripe as before. M7 every 3.6 um would block a third of M7 and add
via stacks through the spine's M3 to M6, so it was not taken. The bump
points in the sign-off configuration were generated again from the new
grid.

Sign-off's other checks on run 6's final database
-------------------------------------------------

``signoff run signoff/tarberon_mce.toml --only
lvs,antenna,equiv,rtl,crossings,frozen,rebuilt,goals,faults,gatesim -j 4
--out build/signoff/top_rest6`` gave:

=========  ======  ==========================================================
check      result  cause
=========  ======  ==========================================================
lvs        pass    7 of 7 items, 592 s (metal and vias traced to every pin)
crossings  fail    the three lockup latches behind the cloned clock gates
equiv      fail    run 6's netlist comes from the RTL of 842215e, and
                   ``1_synth.v`` and the RTL are now those of 3d8cd97
rtl        fail    as for equiv (320 registers of the reducer differ)
gatesim    fail    the slices' assertion ``table_one_at_a_time`` at 3.0 ns,
                   seed 1 only
goals      error   its figures come only with the bench in a whole run
=========  ======  ==========================================================

antenna, frozen, rebuilt and faults have nothing to judge. With the ECO's
clone reconnection applied to a copy of the same database (no new wires),
``crossings`` passes (5 of 5) and ``gatesim`` fails as before, so the
gatesim miss has another cause. The spine's reset synchronizer has no
asynchronous assertion and the reset reaches each slice through three more
registers (row, slice and the slice's own), so for the first few cycles
after power-up the slices' reset takes random values. Each unit's
assertions arm on the first cycle that their reset is seen high
(``reset_seen``) and are disabled only while it is high, so a random 1
followed by a random 0 arms them while the unit's state is still random.
Seeds 2 and 3 and the all-ones start pass. The fix is in the checkers, not
in the logic: each unit's assertions now arm only after eight cycles of
reset, more than that pipeline is deep. With it, ``gatesim`` on the same
copy of the database passed all 6 items (586 s). Synthesis reads none of
the checkers (``-D SYNTHESIS``), but the change is in the slice's RTL files,
so the slice's stage keys change and the signed-off slice has to be built
and signed off again from this RTL.

The top's last routing violations
---------------------------------

A scratch copy of run 8's global-routing database was routed at 8 threads
with ``-droute_end_iter 11 -drc_report_iter_step 1``, so that the router
wrote its violations after each iteration. It was stopped after its eighth
iteration (86 violations, the same count as run 8 at that point), when the
slice's detailed routing beside it brought the machine to 45 of 47 GB.
Every one of the 86 violations is on M3 and every one names VDD or VSS as
one of its two nets (55 shorts, 31 spacing); in the earlier iterations
47% (6,591 after the first), 57% (271 after the fourth) and 58% (86 after
the eighth) lie within the x range of an M7 strap, and the rest of the 86
within 0.25 um east of one. The database shows why: the grid joined the M2
rails to the M7 straps with via arrays as wide as the strap, one row of
seven cuts on every layer from V2 to V6 (``VIA23_1_7_80_80`` and the same
above), so each stack leaves a 0.508 x 0.028 um bar of M3, across 14 M3
tracks, every 0.54 um under every strap. Cells under a strap get no M3
access to their pins, and the router ends in shorts against the bars. Run
6, with straps every 10.8 um, had the same kind of residue (71 violations
after its twelfth iteration, all on M3), which its stubborn-tiles iteration
cleared at a 47.5 GB peak; with straps every 5.4 um there are twice as
many stacks and that iteration runs out of memory.

The grid now joins M2 to M7 with one cut a layer (``add_pdn_connect
-max_columns 1``): the PDNSim estimate on run 8's floorplan (the slices'
current only) shows 14,232 single stacks and the same 1.57% drop as
before, since the slices' current enters the grid from their own M6 pins.
The spine's cells draw about 2% of the block's current, so the higher
resistance of one cut in place of seven is not expected to show; sign-off's
IR check on the routed top is what measures it.

The slice, fourth build
-----------------------

The fourth build takes the checkers' new arming (RTL of bbeef1c, no
synthesized change: 59,365 cells as before) and the flow of 8b72172, whose
setup repairs after the tree leave gate cloning out. The floorplan's stage
key now hashes the synthesized netlist instead of the synthesis key, so a
change in the checkers alone would leave the layout as it is from now on;
this build still ran from the floorplan, since the keys' form changed. At
6 threads, from the netlist to GDS and the views, it took 109 minutes
(56 of them in detailed routing, 21.3 GB peak).

=================  ==========  ===========  ====================================
stage              WNS (ps)    utilization  notes
=================  ==========  ===========  ====================================
placement          +1.1        51.88%       ideal clocks
clock tree         +2.8                     hold +14.8 ps, 5,152 hold buffers
global routing     +8.8        55.90%       hold +15.0 ps, 0 overflow
ECO                +12.2       55.91%       11 cells, 42 nets released, routed
                                            in the first attempt in 1,181 s;
                                            hold +10.2 ps at FF
=================  ==========  ===========  ====================================

The whole sign-off run on its final database (``signoff run
signoff/mce_slice.toml -j 6``, 22 minutes beside the top's synthesis and
placement) ended in ``SIGNOFF PASS mce_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with setup +12.2 ps at SS, hold
+10.2 ps at FF over 32,190 endpoints, 42.81 mW, drc on 48 of 240 windows,
and mutants 27 of 30 and 19 of 20 (the same four survivors as the third
build). The project's clock check still fails (118.7 ps of clock arrival
spread at SS in the functional mode, 121.4 ps in shift, limit 60 ps), and
its wire check fails as before (5 nets changed beside the 42 released).

The top, run 9
--------------

Run 9 takes the grid with one cut a layer from M2 to M7 and the repairs
without gate cloning, from the floorplan (flow of 8b72172, RTL of 3d8cd97,
the slice's fourth build). Its clock-tree stage first ended at -119.9 ps:
``clock_tree_synthesis`` itself copies the south tap buffer and three clock
gates (``clone_1_clock_tap_south``, ``clone_1_u_reduce.u_gate.u_icg``,
``clone_2_u_reduce.u_gate.u_icg`` and ``clone_1_u_access.u_gate.u_icg``,
also with ``-repair_clock_nets`` left out, as a scratch run on the
placement database showed). The tap's copy hung on the trunk ahead of the
south branch's delay chain, so the copied reducer gate below it was
clocked about 400 ps before the registers that launch its enable
(``reserve_status[1]`` to ``clone_2_u_reduce.u_gate.u_icg/ENA``, -55.6 ps
on placement estimates, -121.4 ps after global routing's repair). Run 8's
repairs had covered that by cloning more gates, whose clock pins they left
undriven. Merging the copies back into their originals overloaded the
reducer's gate and the trims stepped the south branch to 1,593 ps, so that
was dropped. The top's tree stage now puts each copied tap on its
original's input, removes the two buffers that fed only the copy, and
counts the copy's loads in the branch and part trims (flow of 470eef9).

=================  ==========  ==========  =================================
stage              run 8       run 9       notes
=================  ==========  ==========  =================================
placement          +1.3        +1.7        ideal clocks
clock tree         +10.7       +10.1       hold +11.7 ps, 3,223 hold buffers
global routing     -2.6        +10.8       hold +14.8 ps, 0 overflow
=================  ==========  ==========  =================================

With one cut a layer the router sees 14.6% more M3 (1.20 million tracks
against 1.05) and 14% more M5, and the demand on M7 halves (32k against
69k tracks).

Detailed routing of run 9 at 8 threads (``make top-route``) ended with no
violation after its fifth iteration (14,094, 2,256, 1,683, 63, 0), in 51
minutes with a 25.3 GB peak; run 8 had 21,220 after its first iteration
and 74 after its eleventh. The router never reached its stubborn-tiles
iteration, which had held up to 49 GB.

Run 9's first ECO attempt stopped in its detailed routing on pins with no
guide (DRT-0222 at ``clock_part_5_0/Y`` and two more): the top's ECO edits
put the copied reducer and access gates' clock pins on their originals'
nets before the global router's incremental mode had opened, so the nets
that they left and joined had no new routes. The edits now come after
``global_route -start_incremental``, and only a copy's input with no net or
an undriven one is moved; the tree builder's copied gates keep their place
in the tree (flow of this record's commit).

On extracted parasitics the routed database missed setup by 46.6 ps at SS
(220 endpoints, 128 slew misses) and hold by 2.3 ps at FF. The worst paths
run from a row's requester queues to another row's bank port arbiter
(``u_xbar.g_row[0].g_requester[1].u_queue.head_valid`` to
``u_xbar.g_row[3].g_bank[0].u_port.priority_mask[3]``, about 480 um, with
one buffered wire stage of 156.5 ps). The ECO stage repaired to +1.2 ps on
its estimates, released its nets and routed them in 1,106 s; extracted
again, it ends at -23.3 ps setup at SS (81 endpoints), +6.3 ps hold at FF
and 27 slew misses. Of the 81 endpoints, 65 are the dispatcher's
``block_params`` registers: their load enable comes from
``command_status`` through ten BUFx16f stages (560 ps of the path) and
their clock arrives 112 ps before ``command_status``'s (632.4 against
744.5 ps), both on the south branch. The rest are 5 bank-port
``bkq_row`` registers, 5 ``command_rdata``, 4 dispatcher ``word_data``,
one ``bkq_word`` and the enable of one copied reducer gate.

Run 9's final database and sign-off
-----------------------------------

The ECO and final stages together took 24 minutes at 8 threads (the
final database has 127,351 instances with fill, 6,406 um2 of cells). The
whole sign-off run (``signoff run signoff/tarberon_mce.toml -j 12``, on
the fourth build's slice views) gave, before drc:

=============  ======  =====================================================
check          result  figure or cause
=============  ======  =====================================================
slack          open    setup -23.3 ps at SS (81 of 14,049 endpoints, TNS
                       -1.001 ns); every other mode and corner passes
electrical     open    27 pins over the slew limit at SS (0.41 ns against
                       0.32), 2 at TT and FF, all on the south tap's input
                       net after its delay chain
clocks         fail    clock slew 371.8 ps at TT at the scan lockup latch
                       ``u_reduce.add_old[28]$_DFFE_PP__scan_lockup`` (3
                       pins over 60 ps), on the same net
structure      fail    only its pending row: nothing fails under it
constrained    fail    only its pending row: nothing fails under it
gatesim        fail    only its pending row: nothing fails under it
ir             pass    1.57% on VDD, 1.62% on VSS at 350 mW (limit 1.7%),
                       fed at 180 bump points on M9, each slice at its own
                       run's 42.81 mW
lvs            pass    7 of 7 items, 821 s
equiv, rtl     pass    the netlist against the RTL of 3d8cd97
=============  ======  =====================================================

placement, size, design, grid, crossings, parasitics, corners, bench,
macros, coverage, exceptions, sdc, power and routing pass too, and so do
drc (429 of 2,145 windows, 2,706 s at 12 windows at a time; 581,871
markers in the 18 rules that stock blocks break too, not judged), mutants,
levels (the slice's signed-off GDS and RTL) and goals. The run ended in
``SIGNOFF FAIL tarberon_mce (not signed off): 23 passed; failed: gatesim,
structure, clocks, constrained, record; open: slack, electrical``; the
``record`` check failed because ``runs/signoff.csv`` still held the top's
figures of the frozen-RTL pass (cell area 5,470.9 um2, power 3.05 mW). The
structure, constrained and gatesim rows were removed from the pending
list, and the IR row with them. The south tap's input net runs from the
end of the south branch's delay chain to the tap, to the tree builder's
copy of the tap and to a scan lockup latch, both placed away from the
tap, and as a clock net it gets no repair buffer; that is the cause of
the slew misses.

The project's checks on the two final databases (``make check-targets
bump-sources-check check-eco-wires flat-timing`` at 3 threads beside the
sign-off run): the target check passes (slice 55.91% and 1.62% SLVT, top
0.44% SLVT, channels 5.76 um), the bump points match the grid, the wire
check fails at both levels (slice 5 nets changed beside 42 released, top
19 beside 381), and flat timing (every slice copy with its own SPEF):

=============  ==========  ==========  ==================================
mode, corner   setup (ps)  hold (ps)   notes
=============  ==========  ==========  ==================================
func, SS       -23.3       +18.5       83 setup endpoints, all in the top
func, FF       +167.4      -10.6       103 hold endpoints, all from the
                                       reducer's result registers to the
                                       ``res_data`` ports
shift, SS      +138.2      +18.5
shift, FF      +446.1      +5.6
=============  ==========  ==========  ==================================

Sign-off's hold at FF passes the same result ports; the difference between
the two readings has not been traced. The project's clock check passes
every row branch at every corner in both modes (each row's spine registers
12 to 22 ps from its slices, spreads of 13 to 34 ps; the slice pins
spread 20.3 ps at FF) and fails the south branch (113.4 ps of spread at
SS, its mean 63.6 ps ahead of the slices' at FF) and the slice (118.7 ps
at SS). Scan shift through every chain of the final netlists passed
(``make scan-shift``, 8 minutes), and ``make handoff`` collected the views
of both final databases.

Not run in this pass
--------------------

``make signoff`` from a clean checkout in one go (its stages and checks
were run one by one on the same committed inputs); the release run with
``--release``; a second closure round on the top for its setup and the
south branch's clock.
