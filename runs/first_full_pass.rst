First full pass: clock trees, routing and sign-off
==================================================

Both levels were taken from their placed databases through the clock tree,
global and detailed routing, the ECO stage and the final stage, with the
flow of this pass (commits 387dd36 to the last flow commit named in
:doc:`index`). Slack is at the slow corner with the specification's
uncertainty and 5% derates; before extraction it uses placement or global
routing estimates.

Slice clock tree
----------------

The first tree came out 323 ps apart between the clock gates and the
registers behind them, which the gates' enable paths pay for::

    Clock clk
     429.46 source latency bank_rst$_DFF_P_/CLK ^
    -133.89 target latency u_stepper.u_gate.u_icg/CLK ^
     323.56 setup skew

That figure is the gate's own position at the top of its branch, not skew
between registers. At the typical corner, with placement estimates, the
registers' latency ran from 256 to 337 ps (81 ps of skew) and the worst
clock-pin slew among the flops and gates was 44.8 ps. Repair after the tree
closed setup (-23.1 to +8.4 ps) and hold (-60.8 to +14.6 ps, with a 15 ps
margin) with 5,423 hold buffers, most of them on scan paths between flops of
different branches. The SRAM clock pins, behind the wrapper gates, were not
in that slew figure: on a test copy they read about 150 ps at the typical
corner, against the sign-off's 60 ps, so the ECO stage upsizes those six
gates.

Global routing of the slice had no overflow (22% of the resources used, M4
to M6 under 13%). Its first attempt stalled for over 15 minutes in
electrical repair on the scan enable net, which still had 7,662 loads
because the functional constraints hold it constant. The stage now buffers
that net on placement estimates before routing (303 buffers in 53 s), and
repair on the routes then left +6.7 ps of setup and +14.6 ps of hold, at
45.9% utilization.

Top clock tree
--------------

The tree builder counts each slice's published insertion delay
(``max_clock_tree_path`` in its Liberty) and pads every other branch to it.
With the slices on the same net as the spine's registers it put the spine's
registers at 1,080 ps and the slices' registers at about 854 ps, which left
2,544 hold misses at the interface, down to -212 ps::

    Clock clk
    1079.53 source latency g_row[0].u_row.slice_dsp_valid[1]$_SDFF_PN0_/CLK ^
    -398.91 target latency u_slice[1]/clk ^

The top's tree is now built in two branches (:doc:`../doc/floorplan`): the
spine's tree alone, then an H-tree of its own to the eight slice pins, and a
chain of small buffers at the port on the early branch, measured in place::

    clock: spine registers 499.7 ps, slice registers 849.0 ps, slice insertion 402.3 ps
    clock: spine early by 349.4 ps, 1 trim buffers
    clock: spine early by 287.5 ps, 10 trim buffers
    clock: spine early by 32.2 ps, 1 trim buffers
    clock: spine registers 808.9 ps, slice registers 815.6 ps, slice insertion 402.3 ps

The H-tree to the slice pins takes 413 ps, most of it wire on the 640 um
from the port to the farthest row; with shorter hops it could come down,
and the whole clock latency of the top with it.

After the tree, the top missed setup by 190.6 ps on the chain outputs only
(TNS -765.6 ps): ``u_slice[7]``'s last chain flop drives ``scan_out[7]``
600 um away, against a 425 ps outside budget that the functional constraints
had given the chain ports. Scan enable is held low in the functional mode,
so those ports carry nothing that is sampled, and the shift mode holds them
to the tester's 3.0 ns; their functional budget is now zero. Hold repair
added 4,012 buffers (+14.8 ps).

Slice routing and the final stage
---------------------------------

Detailed routing (8 threads, with the top's routing beside it) took 84
minutes and 23 GB, most of it in the first two iterations::

    [INFO DRT-0199]   Number of violations = 16995.
    [INFO DRT-0199]   Number of violations = 1963.
    [INFO DRT-0199]   Number of violations = 1348.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 345607 um.
    Total number of vias = 654049.

The flow's final session, with the slow, fast and typical corners loaded
together, read +70.2 ps of setup and a hold miss of 58.7 ps at the table
address register behind the ``tbl_`` pins (``tab_addr[0]``). The sign-off
run, one corner a session on its own extraction, reads both as met::

    func SS setup  +10.2 ps   hold +15.9 ps
    func FF setup +162.9 ps   hold  +1.5 ps
    shift SS setup +1633.5 ps hold +15.9 ps
    shift FF setup +1785.9 ps hold  +1.5 ps

The flow's figures of several corners in one session are therefore not used
for decisions; the ECO stage below acted on them. The slice's cells take
8,903.5 um2, 45.9% of the core less the macros, with 2.6% SLVT.

The ECO stage upsized the six SRAM clock gates and repaired hold to -21.8 ps
(781 endpoints, +0.5% area, short of the 10 ps margin), then stopped when
incremental global routing reported congestion::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR GRT-0116] Global routing finished with congestion.

So the final stage of this pass ran on the routed database without the ECO
(the ECO stage's database is the routed one, copied). The SRAM clock pins
keep their slew: 150.8 ps at the typical corner by the project's clock-tree
script. The sign-off's clocks check passed all the same, and no SDC of the
project limits clock-path slew, so it stands as a weakness, not a miss.
The hold repair that the ECO attempted came from the several-corner
session and was not needed. The ECO stage needs one corner a session for
its repairs, and incremental routing that gets past the congestion report.

Top routing
-----------

Global routing of the top had no overflow (16% of the resources used). On
its estimates the top misses setup by 40.7 ps (TNS -1,691 ps), on two kinds
of path that repair could not mend:

- the crossbar's clock gate enable, an OR of the eight slices' request and
  response valids straight from their pins; the gate's clock pin is at
  566 ps and the registers behind it at about 809 ps, so the enable has
  243 ps less than a register would (-47.0 ps at ``u_xbar.u_gate.u_icg/ENA``);
- ``res_ready`` to the 128 result data registers: after the outside's 470 ps
  the input fans out to all of them, and hold repair had put four buffers on
  the way (-44.0 ps at ``res_data[21]``).

Both are RTL changes in the spine, listed in the specification as the
condition for RTL freeze. Hold was met on the estimates (+14.9 ps).

Detailed routing of the top ran beside the slice's: its first iteration took
31 minutes (14,278 violations after it) and the second was at 80% with
5,611 violations after 45 minutes more, at 22 GB. It was stopped there, 80
minutes in, so that the slice's sign-off and flat timing could finish within
the session; the top has no routed database, GDS or sign-off run from this
pass.

Clock trees as built
--------------------

The project's clock-tree script on the routed and extracted slice, one
corner a session (``build/mce_slice/clock_tree.txt``):

=========  ==============  ===========  ==========  ==================
corner     insertion (ps)  range (ps)   skew (ps)   clock-pin slew
=========  ==============  ===========  ==========  ==================
slow       344.8           322 - 370    47.9        233.3 ps
fast       211.3           197 - 231    33.9        107.4 ps
typical    259.5           243 - 282    38.3        150.8 ps
=========  ==============  ===========  ==========  ==================

The worst slew in each row is at an SRAM clock pin, behind its wrapper's
ICGx1; the flops and gates stay under 45 ps at the typical corner.

The top's tree, on its global-routing database with placement estimates
and the routed slice's views: the eight slice pins see 387.1 to 388.1 ps at
the slow corner, and with the published insertion of 379.5 ps the slices'
registers sit 1.3 to 2.2 ps after the spine's mean of 765.4 ps. At the fast
corner they sit 33.2 to 34.0 ps after it, over the script's 30 ps bound,
because the trim chain was sized at the slow corner only; the check fails
there, as listed.

Flat timing
-----------

``scripts/flat_timing.tcl`` in sta, on the routed slice's netlist and
extracted parasitics for each of the eight copies, with the top's netlist
and placement-estimated parasitics from its global-routing database (the
top has no routed netlist in this pass):

=================  ==============  =============
mode and corner    setup (ps)      hold (ps)
=================  ==============  =============
func, slow         -51.6 (132)     -23.9 (138)
func, fast         +141.7          -2.0 (1)
shift, slow        +83.4           +32.6
shift, fast        +381.4          +3.0
=================  ==============  =============

Setup misses only at ``res_data``, the ``res_ready`` fan-out above. The hold
misses run from the slices' ``acc_data`` port registers to the reducer's
registers in the spine: those port registers sit early in the slice's tree
compared with the mean insertion that the top balances to, and the clock
paths on either side share little, so 5% derates on about 800 ps of clock
each way cost more than the top alone saw. Balancing the top to the port
registers' latency and a shorter H-tree are the next step.

Slice sign-off
--------------

``signoff run signoff/mce_slice.toml -j 6`` on the routed slice of this pass.
Every check that had finished when these figures were taken passed except
``electrical``, which found ``test_mode`` meeting logic with no port buffer;
the flow's port buffering skips inputs held by case analysis. The checks
that passed were lock, size, design, bench, coverage, placement, structure,
grid, macros, routing, antenna (the kit has none), lvs (metal traced to the
cells' pins; the kit has no device deck), equiv (with ``scan_en`` at 0),
crossings, parasitics, corners, slack, clocks, sdc, constrained,
exceptions and drc (the deck on 54 of the die's 270 windows; 17,203 markers
in 15 rules that stock blocks break too, which the check does not judge).
``gatesim`` stopped at time 0 in every random-start run, on the spine
assertion ``one_post_per_cycle`` in ``mce_spine_row``: it is disabled only
while ``rst`` is high, so it reads the gate-level slice's random sums before
the first reset. The assertion must wait for a reset; until then the
netlist's behaviour in those runs is not judged.

Two more checks of the slice's run failed. ``mutants`` caught 22 of 30
(73.3%, at least 85% asked) with the top's bench seen through
``u_slice[0]``; the survivors include ``u_ctrl.bank_rst`` stuck at 0,
``u_payoff.block_open`` bit 0 and the latency monitor's read-back select in
``u_xreq``, which need better tests. ``rtl`` found 127 of 7,696 registers
whose next state differs from the RTL's, in ``u_payoff`` and ``u_stepper``,
with 23 and 18 registers unpaired, while ``equiv`` passed on the same
netlist; the cause is not diagnosed yet. ``power`` and ``ir`` had not
finished when these figures were taken, so the IR-drop figures of the design
review are still missing.
