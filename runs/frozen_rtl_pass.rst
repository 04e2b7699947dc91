Frozen RTL: the top routed to GDS and signed off
================================================

The RTL was frozen after the two spine changes that the first full pass
called for (the specification, "RTL freeze and the outline"), and the top
was built again from synthesis to GDS with them, at the trial outline of
336 x 710.4 um, around the routed slice of the first full pass, whose
netlist the freeze left byte-identical. Flow and constraints are those of
commits 13a7c05 to the last one named in :doc:`index`. Slack is at the slow
corner with the specification's uncertainty and 5% derates; before
extraction it uses placement or global-routing estimates.

The spine changes
-----------------

- Each crossbar requester queue, bank port and response stage has its own
  clock gate, opened by its row's inputs and its own state. In the first
  full pass the crossbar's one gate took an OR of all sixteen slice valids
  (-47 ps at global routing).
- The result beats leave through a two-beat buffer, so ``res_ready`` reaches
  only its pointers and count; it reached the 128 result data registers
  before (-44 ps).
- The spine's assertions wait for a reset, so the gate-level runs from
  random starts are judged.

The crossbar's unit bench (``make unit-check``, now in CI) caught an
undriven ``busy`` in the first edit of the port, which the top's bench saw
only as a latency of 11 cycles. The top's bench, coverage (99.16% of lines,
98.75% of branches) and mutants (28 of 30 and 19 of 20, the same as before)
pass on the frozen RTL (``signoff run --only mutants,coverage``).

Synthesis gave 36,160 cells (35,224 before), the extra ones the buffer's 256
data flops and 24 more clock gates: the top's netlist has 37.

Top clock tree
--------------

The H-tree to the slice pins now has a buffer at least every 45 um (7 on the
trunk, 4 on each arm, 2 to each row). The trim at the port, measured in
place on placement estimates, added 11 buffers to the spine's branch::

    clock: spine registers 510.3 ps, slice registers 840.7 ps, slice insertion 345.9 ps
    clock: spine early by 330.4 ps, 1 trim buffers
    clock: spine early by 267.9 ps, 9 trim buffers
    clock: spine early by 38.2 ps, 1 trim buffers
    clock: spine registers 794.0 ps, slice registers 806.7 ps, slice insertion 345.9 ps

The tree builder counts the 35 clock gates of ``clk`` as macro sinks and
builds the 437 ungated registers a tree of their own, delayed by four
buffers to meet the gates' branches. Before repair the spine's registers
spread from 756.8 to 904.7 ps on placement estimates (median 796.9 ps), and
some leaf nets span up to 208 um of the spine's height. A trial with the
gates clustered within 50 um (``-macro_clustering_max_diameter``) gave the
same arrivals to the tenth of a picosecond, so it was not kept.

After repair the tree stage left +11.4 ps of setup and -78.6 ps of hold
(701 hold buffers; 1,919 endpoints before, from -131.0 ps), the worst at the
first flop of a scan chain behind its ``scan_in`` port.

Top routing
-----------

Global routing had no overflow (15.9% of the resources, M3 35.7%, M5
22.0%, M7 2.6%), and repair on its estimates left setup at -0.7 ps and hold
at +3.1 ps, 45,828 instances and 5,662.4 um2 of cells. The two paths of the
first full pass are gone.

A trial with global-route adjustments of 0.6 on M2, 0.5 on M3 and 0.15
above (in place of 0.25 on M2 to M7) moved demand up, from 136.6k to 92.5k
on M2 and 448.9k to 330.7k on M3, to 299k on M5 and 43.6k on M7, with no
overflow, but repair then left setup at -18.0 ps and hold at -7.7 ps, so
the routing ran on the stock adjustments.

Detailed routing (12 threads) took 1 h 44 min and 32.5 GB at its peak. It
fell to 57 violations in five iterations, stood at 43 shorts and spacing
errors on M3 through the guide iterations, and the stubborn-tile
iterations took them to 0 at the 42nd::

    0th 14,442   1st 3,157   2nd 2,611   3rd 198   4th 57
    5th-8th 47 to 43 (M3)   9th 13   11th 5   16th 3   18th-41st 1   42nd 0
    Total wire length = 507368 um.
    Total number of vias = 446797.

ECO stage
---------

On the routed and extracted top, one corner a session (the project's own
session, ``report_checks`` on OpenROAD's extraction):

=========  ===========  ===================================
corner     setup (ps)   hold (ps)
=========  ===========  ===================================
slow       +18.6        -73.9 (34 endpoints)
fast       +223.7       -48.6 (114 endpoints)
=========  ===========  ===================================

The hold misses are at scan inputs: the first flop of each chain behind its
``scan_in`` port, whose minimum input delay is zero from the mean clock
arrival while the flop's clock comes 85 ps after that mean, and flop to flop
on the chains between branches of the tree. The ECO stage's session (slow
and fast loaded) read the same -73.9 ps and mended every hold endpoint with
25 buffers (+10.0 ps). Incremental global routing of the 663 touched nets
then stopped on congestion (GRT-0116), as the slice's did in the first full
pass. With the overflow allowed, the detailed router took up every net
again over the existing wires and counted 580,839 violations a fifth of the
way through its first iteration, so it was stopped, and the stage's edits
are off (``eco_edits 0``): the final stage runs on the routed database as
it is. The hold misses above stand, and the post-route repair is the first
thing for the next pass.
