Trial placement of both levels
==============================

The first full synthesis and placement of ``mce_slice`` and ``tarberon_mce``
at 943 ps, with the flow of 0b48b90, on a copy of the RTL taken while the
units were being finished. That copy predates the final payoff (one shared
FP32 multiplier instead of two), the pipelined-to-shared exponential, the
adder's and multiplier's last rounding changes, the reducer's reset of its
first-beat flag and the bridge's lane write, so its figures describe the
design closely but not exactly; the committed RTL is placed again below. Slack is the slow
corner's (SS Liberty, 28 ps setup uncertainty, 5% derates, 10% on the SRAMs)
with ideal clocks and placement parasitics, so it is an estimate.

Slice
-----

Synthesis counted 64,066 cells (71,933 at the very first synthesis), 8,169
um2, of which 7,981 are flip-flops. The first outline of 105 x 128 um could
not hold that area: at 56% the logic needs about 15,800 um2 beside the
5,628 um2 of macros. The slice was therefore floorplanned at 146.88 x 172.8
um (640 rows), which gives 45% at placement and leaves room for the clock
tree, hold buffers and scan growth before the 56% that the routed slice must
reach. The outline is derived again at RTL freeze.

Global placement left 182 endpoints failing by up to 63.6 ps; repair closed
them::

    worst slack max -63.6
    [INFO RSZ-0094] Found 182 endpoints with setup violations.
    worst slack max 0.2
    utilization 45.34

The SLVT share stayed at 0.1% of cells (RVT 0.6%, the rest LVT).

Top
---

The top places the eight slice abstracts (LEF and Liberty from the placed
slice) as four mirrored pairs along the spine, with 35,417 spine cells. Its
first placement read -3,835 ps worst slack and -21.5 us total, with 6,095
failing endpoints; the run after the flow's fix read::

    worst slack max -163.2
    worst slack max 11.6
    utilization 14.59

================  =========  ==========
figure            before     after
================  =========  ==========
top WNS (ps)      -3,835.4   +11.6
top TNS (ps)      -21.5 M    0
slice WNS (ps)    +1.0       +0.2
================  =========  ==========

Committed RTL
-------------

The committed RTL (ad7330f), synthesized and placed from a clean clone by the
continuous-integration script, gives a smaller slice: 58,765 cells after
synthesis (7,660 flip-flops, 7,510 um2), because the payoff now shares one
multiplier and the exponential one multiply-add unit. Global placement read
-190.1 ps before repair; placement repaired 512 failing endpoints::

    [INFO RSZ-0094] Found 512 endpoints with setup violations.
    worst slack max 0.7
    utilization 42.38

with 1.6% SLVT cells. The picture in ``runs/images/mce_slice_place.png`` is
this run. The top was not placed again on the committed RTL in this session.

Not checked in this run: hold at the fast corner, the ``shift`` mode's
timing, clock trees, routing congestion, and anything after placement. The
top's slack leaves out paths inside the slices, which only flat timing will
show.
