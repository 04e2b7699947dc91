Tarberon-MCE specification
==========================

Tarberon-MCE prices options under the Heston stochastic-volatility model by
quasi Monte Carlo. Eight identical slices each turn a block of four paths into
payoff and Greek sums, and a vertical spine between them dispatches jobs,
reduces results, loads tables over APB and carries the read crossbar through
which every slice reads the shared direction-number table. The block is built
in ASAP7 at 1.06 GHz (943 ps) and signed off at two levels, the hardened slice
``mce_slice`` and the top ``tarberon_mce``.

This document is the reference for the RTL, the reference model in ``model/``
and the testbench. What is visible at the ports and registers is given in
:doc:`interface`, and the floorplan and clocking in :doc:`floorplan`.

Slice count
-----------

``NUM_SLICES`` in ``mce_pkg`` is 8. The four-slice build (``NUM_SLICES`` = 4)
also compiles. Each of its slices then holds two direction banks, each with
a separate bank port.

As built at the frozen outline, the slice synthesizes to 59,365 cells and its
six macros, 7,657 of the cells flip-flops, and the spine to 38,265 cells,
6,412 of them flip-flops. Eight slices therefore come to about 513,000 cells
and 48 macros, four slices to about 276,000 cells and 28 macros. The estimate
of 26,000 cells a slice did not count the FP32 datapath at this clock: the
stepper alone, with two multipliers, two adders and the reciprocal square
root, is about 21,000 cells. The block is built with eight slices because four
would come nearer the planned 225,000 cells but not the 48 macros, and would
retire half a path step a cycle, below the required one a cycle. Neither level
was padded or cut to move the count.

Rates and the block frame
-------------------------

A block is four paths at consecutive Sobol indices. Each path has 128 time
steps of two Brownian motions, the variance motion and the log-price motion,
so a block needs 256 Sobol dimensions and 1,024 normals. A slice retires one
path step every 8 cycles, which gives 4,096 cycles per block (a frame) in
each unit.

================  ================================  ==========================
unit              work per block                    cadence
================  ================================  ==========================
Sobol             256 dimensions, 4 points each     one dimension per 16 cycles
inverse normal    1,024 normals                     one per 4 cycles
bridge            256 points, 4 paths per point     one point per 16 cycles
stepper           512 path steps                    one per 8 cycles
payoff            512 steps, 4 path ends            one step per 8 cycles
================  ================================  ==========================

The front end (Sobol, inverse normal and bridge) fills one of the two path
buffers during a frame. In the next frame the back end (stepper and payoff)
reads that buffer while the front end fills the other one, so a slice has two
blocks in flight. The back end of a block starts a fixed number of cycles
(``BACK_END_DELAY`` in ``mce_pkg``) after its front end starts. That delay is
longer than the last write of the front end, and short enough that the last
stepper read of a buffer comes before the first bridge write of the block
after next. Assertions in ``mce_slice`` check both margins.

A slice starts its next block 4096 cycles after the previous one, or later,
once its front end is idle. The block words of a block go straight into the
parameter set of the path buffer that it fills, and they must therefore not
arrive before the back end of the block two earlier has started. The frame of
the dispatcher meets both rules, and the slice checks them by assertion.

Slices run on a common frame. Slice s starts its frame (4096/N)·s cycles after
slice 0, where N is ``NUM_SLICES``. A job of R rounds gives every slice R
blocks, one per frame, and covers 4N·R paths. Its last sums are ready about
R + 1.875 frames after the first frame boundary that follows its header, plus
the pipeline and reduction delay.

Number formats
--------------

FP32
~~~~

All floating-point operations of the slice are IEEE 754 binary32 with these
rules, which the reference model follows bit for bit.

* A subnormal input is read as a zero of the same sign.
* The exact result is rounded to 24 significant bits, to nearest with ties to
  even, as if the exponent range were unbounded. A rounded result below
  2^-126 in magnitude becomes a zero with the sign of the exact result; one of
  2^128 or more becomes an infinity.
* Any NaN result is the quiet NaN ``0x7FC00000``. Infinity minus infinity and
  zero times infinity give that NaN.
* An exact zero sum is +0, except that (-0) + (-0) is -0.

``fp_add(a, b)``, ``fp_sub(a, b)`` (the sum with b's sign inverted) and
``fp_mul(a, b)`` denote these operations below. ``mce_fp_add`` and
``mce_fp_mul`` implement them with a latency of three cycles.

Comparisons use the IEEE 754 four-way compare (less, equal, greater,
unordered) of the paper on a double-precision floating-point comparator with a
parallel prefix tree, section 5, narrowed to binary32: any NaN operand gives
unordered, +0 equals -0, a subnormal operand is read as a zero of its sign,
and otherwise the order is that of the real values.
``mce_fp_cmp`` gives the four results in the same cycle.

Fixed point
~~~~~~~~~~~

``fix(y)`` converts an FP32 value to a 64-bit two's-complement integer with
the binary point at 24 bits, truncating the magnitude
(``sign(y)·floor(|y|·2^24)``). The conversion marks the path invalid when y is
a NaN or an infinity, or when ``|y|`` ≥ 2^24. All sums of the engine are in
this format and wrap modulo 2^64. The counts are 32 bits and wrap modulo
2^32.

Sobol generator
---------------

Slice s of N takes the block at indices 4(N·k + s) + 0..3 in round k. The
round index k counts rounds since the state tables were loaded (more exactly,
since the ``ROUND`` register was last written). The dispatcher keeps it across
jobs and sends it with every block start.

The state memory (``u_state``, 256x32) holds, for each dimension d, the point
x_d of the block's first index. The four points of a block are x, x^v0,
x^v0^v1 and x^v1, where v0 to v31 are the dimension's direction words, in
that path order (path 0 to path 3). After the block the state word is
replaced by x ^ v[a-1] ^ v[a+t], where t is the number of trailing ones of k
and a = log2(4N), so a = 5 with eight slices (v4 and v[5+t]) and a = 4 with
four (v3 and v[4+t]). Each dimension therefore needs four direction words and
one state read and write per block.

The last usable round is 2^27 - 1 with eight slices and 2^28 - 1 with four,
because the update after it would need v32. The dispatcher refuses a job that
would pass it. The round index is held in 32 bits; the update after the last
round reads v[(a+t) mod 32] and leaves a state that no job may use.

Dimension d's direction word j lies in bank d / 32, row (d mod 32)·8 + j / 4,
word j mod 4 of the direction table. The Sobol unit reads dimension d's four
words in one 16-cycle slot and uses them in the next, a prefetch of one slot
that rests on the 8-cycle read latency. With the frame stagger, slice s reads
bank b while slice s' reads bank b + (s - s'), and no two slices meet on a
bank port in steady state.

Inverse normal
--------------

A Sobol point x (32 bits) stands for u = (x + 1/2)·2^-32. The offset of half
an LSB keeps index 0 from giving an infinite normal. The transform works on
the lower half and mirrors:

#. q = x when x[31] is 0, else q = ~x (bitwise inverse). q < 2^31.
#. l = the number of leading zeros of q as a 31-bit number (0 to 31), and
   m = q shifted left by l as a 31-bit number (m[30] is 1 unless q is 0).
#. The segment is s = 8·l + m[29:27] (0 to 255), and the local coordinate is
   t = m[26:11], a 16-bit fraction of the segment.
#. The coefficient word of segment s holds c0 in bits [63:40] (signed, 24
   bits, LSB 2^-20), c1 in bits [39:18] (signed, 22 bits, LSB 2^-21) and c2 in
   bits [17:0] (signed, 18 bits, LSB 2^-21).
#. y = c1 + ((c2·t) >>> 16), in units of 2^-21, and z = c0 + ((y·t) >>> 17),
   in units of 2^-20, kept to 24 bits. >>> is an arithmetic shift (floor).
#. When x[31] is 1 the result is -z. The output is the FP32 value of z·2^-20,
   which is exact.

The coefficients are fitted by the host and loaded into ``u_coef``. The
table that the reference model fits and the tests load has a largest error of
9.84e-6 (10.3 units of 2^-20) against the true inverse normal, near
u = 0.2577. The 24-bit result never wraps (``|z|`` stays below 6.34, at x = 0 in
segment 248, against the 24-bit range of ±8), a zero
result is +0, and segments that no point reaches hold zero.

Brownian bridge
---------------

The bridge builds W(1) to W(128) of each motion from the normals in bisection
order. Point 0 is W(128) with both ends W(0). Level L = 1 to 7 then takes
i = 0 to 2^(L-1) - 1 in order with h = 128 / 2^L, m = (2i + 1)·h, left end
l = m - h and right end r = m + h. For point j the weight memory (``u_weight``,
128x64) holds a in bits [31:0] and sigma in bits [63:32], both FP32, and

  c = fp_sub(1.0, a)

  W(m) = fp_add(fp_add(fp_mul(a, W(l)), fp_mul(c, W(r))), fp_mul(sigma, z))

for each of the four paths, where W(0) is +0 and is never read. Dimension 2j
gives the normals of point j of the variance motion, and dimension 2j + 1
those of point j of the log-price motion. The points therefore arrive as
variance point 0, log-price point 0, variance point 1 and so on, one every 16
cycles.

A path-point word (128 bits) holds four FP32 values, path p in bits
[32p+31:32p]. W(m) of motion n (0 variance, 1 log-price) lies at address
128·n + m - 1 of a path buffer. Each new point reads its two ends (where they
are not W(0)) and is written once. The filling buffer therefore sees at most two
reads and a write per 16-cycle slot, and the draining one a read every 16
cycles.

Stepper
-------

The stepper runs the full-truncation Euler scheme for the variance v and the
log-price x, and the pathwise tangents T_v and T_x of both with respect to
the initial variance, which vega needs. It starts every path at v = v0,
x = x0, T_v = 1.0 and T_x = +0, and W(0) = +0. Step i (1 to 128) of a path is,
with dWv and dWp from the variance and log-price motions:

#. dWv = fp_sub(Wv(i), Wv(i-1)), dWp = fp_sub(Wp(i), Wp(i-1)).
#. Compare v with +0. When greater, vp = v and Tp = T_v; otherwise vp = +0
   and Tp = +0. Unordered marks the path invalid, and the path keeps stepping
   with vp = Tp = +0.
#. r = rsqrt(vp) as defined below, and rh = r/2 (exponent decreased by one;
   zero stays zero). When vp is zero, r, rh and Tp are zero, so s and ds
   below are +0 and the path goes on.
#. s = fp_mul(vp, r), q = fp_mul(xi, dWv), e2 = fp_mul(kdt, fp_sub(theta, vp)).
#. v' = fp_add(fp_add(v, e2), fp_mul(q, s)).
#. w = fp_add(fp_mul(rho, dWv), fp_mul(rhoc, dWp)).
#. x' = fp_add(fp_add(x, fp_sub(rdt, fp_mul(hdt, vp))), fp_mul(s, w)).
#. ds = fp_mul(Tp, rh).
#. T_v' = fp_add(fp_sub(T_v, fp_mul(kdt, Tp)), fp_mul(q, ds)).
#. T_x' = fp_add(fp_sub(T_x, fp_mul(hdt, Tp)), fp_mul(ds, w)).

A step is 13 multiplies and 13 additions. The stepper has two FP32
multipliers, two FP32 adders and a reciprocal square root unit, and runs the
step of each path in a fixed 8-cycle slot table with the four paths of a block
interleaved. The variance recursion of each path therefore closes within 32
cycles. The slot table is given in the header of ``mce_stepper``.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

rsqrt(+0) = +0 and rsqrt(+inf) = +0. For a positive normal vp with unbiased
exponent e and significand M (24 bits, 1.23 format as an integer):

#. If e is odd, mq = 2·M and e' = e - 1; else mq = M and e' = e. The value
   vp is mq·2^(e'-23) and mq lies in [2^23, 2^25).
#. i = mq >> 18 (32 to 127), and Y0 = ROM[i] = floor(2^24 / sqrt((i + 0.5)/32)).
#. Two Newton steps, k = 0 and 1, in integers with floor shifts:
   A = (Yk·Yk) >> 24, B = (A·mq) >> 23, C = 3·2^24 - B,
   Y(k+1) = (Yk·C) >> 25.
#. If Y2 ≥ 2^24 the result is 2^(-e'/2). Otherwise Y2 lies in [2^23, 2^24)
   and the result is Y2·2^(-24 - e'/2), an FP32 value with significand Y2.

The model checks all significands. Y2 stays within [2^23, 2^24), which means
that the first branch of the last step is not taken, and the error of r
against the true reciprocal square root is at most 1.23 units in the last
place.

Payoff
------

The payoff unit sees each path's new log-price after every step, and T_x and
the invalid flag at the path's end. With S(i) = exp(x(i)) for steps 1 to 128:

* Barrier: compare S(i) with B at every step. Greater or equal knocks the
  path out; unordered marks it invalid.
* Asian: the path's sum P = P + fix(S(i)), 64 bits.
* At the last step, with ST = S(128), compare ST with K. Unordered marks the
  path invalid. When greater, euro = fix(fp_sub(ST, K)), delta = fix(ST) and
  vega = fix(fp_mul(ST, T_x)); otherwise all three are zero.
* barrier = 0 when knocked out, else euro.
* A = P >>> 7 and Kf = fix(K), and asian = A - Kf when A > Kf, else 0.
  Because Kf is converted for each path, an infinite K, or one of 2^24 or
  more, marks every path invalid even where ST ≤ K.

Near zero variance ds = Tp·r/2 can be very large. A vega of 2^24 or more then
marks the path invalid through ``fix``, as any other value out of range does.
With v0 = 0 this happens to about one path in thirty.

A path that ends valid adds euro, asian, barrier, delta and vega to the
slice's job sums and one to the valid count. An invalid path adds one to the
invalid count and nothing to any sum. Delta is the pathwise delta of the
European call times S0 (the host divides by S0), and vega its derivative
with respect to v0.

Exponential
~~~~~~~~~~~

exp(x) = 2^(x·log2 e), computed as:

#. y = fp_mul(x, L) with L = ``0x3FB8AA3B``.
#. NaN y gives the NaN. y ≥ 128 gives +inf, y < -126 gives +0.
#. Yf = floor(y·2^24) as a signed integer, n = Yf >> 24, f = Yf mod 2^24.
#. i = f >> 18 and g = f mod 2^18. ROM[i] = round(2^23·2^(i/64)).
#. h = (g·11629080) >> 24, p = 2^24 + h + ((h·h) >> 25).
#. M = (ROM[i]·p) >> 24. If M ≥ 2^24, M = M >> 1 and n = n + 1.
#. The result has exponent n and significand M (n + 127 ≥ 255 gives +inf).

The error against 2^y is at most 7.25 units in the last place, at y =
``0xBD001161`` (about -0.0312666), where floor(y·2^24) drops 15/16 of a
unit; where y·2^24 is whole it is at most 6.61 units (f = 16,252,649,
table index 61). Rounding y
adds to it in proportion to ``|x|``, about 9 units for ``|x|`` < 5 and up to
about 68 near x = 87, which is well inside what the payoff sums resolve.

Reduction and results
---------------------

The dispatcher reserves one of four result entries in ``mce_reduce`` when it
starts a job, or when it refuses one, and the entry is held until the job's
last result beat is accepted. A job waits at the frame boundary when no entry
is free. Each slice posts its seven values (five sums and two counts) at the
end of its last block of the job, tagged with the entry, and the reducer adds
them into the entry. When all N slices have posted, the entry's result is
sent. Results leave in the order in which jobs were accepted.

Resets
------

``rst_n`` resets the core clock domain and ``presetn`` the APB domain. Both
are active low, pass through a two-flop synchronizer, and act synchronously.
While a domain is in reset, all clock gates in it are forced open.

A core reset alone loses all accepted jobs without a result, clears the round
index and the state-loaded flag, and drops descriptor beats until one with
``job_first``. Jobs are then refused with an error result until ``ROUND`` is
written, because the Sobol state memories are not restored by reset. An APB
access that needs the core completes with ``pslverr`` while the core is in
reset, and a crossing request still pending is withdrawn.

An APB reset alone returns the APB domain to idle. A core access that was
under way still completes in the core, and its response is dropped.

``rst_n`` must stay low for at least 50 ns (five ``pclk`` periods), so that
the core's reset state reaches the APB domain, the pending request is
withdrawn and the withdrawal reaches the core before the reset ends. The
handshake needs 3 ``pclk`` plus 3 ``clk`` periods, about 33 ns, or 45 ns when
each synchronizer loses a cycle to metastability.

``presetn`` must stay low for at least 40 ns (four ``pclk`` periods). 20 ns
is the least at which a ``pclk`` edge is sure to see it.

The dispatcher, reducer, register access and crossing at the south end of the
spine take the synchronized reset directly. Each spine row takes it through a
single register (``row_rst``), which resets all registers of that row and of
the crossbar stages beside it. The rows therefore enter and leave reset one
cycle after the south end. The ``rst`` of each slice is registered once more
beside its pin from the copy of its row, and all slices, in any row, leave
reset two cycles after the south end. A slice takes transfers from the first
cycle after its ``rst`` falls, and none while it is high. Its ``rst`` is at
least 2 cycles long (it follows ``rst_n``). A clock gate in a row is forced
open by that row's copy.

The rows' extra cycle is not seen at the ports. All ports are served by the
south end, which takes the reset directly, and nothing reaches a row early
enough to meet it. The dispatcher sends no block word before its first frame
boundary, 4,096 cycles after the reset, and a table access needs the APB
crossing, several ``clk`` cycles after the core's reset state has reached
the APB domain. A reply or sum word that leaves a row in the cycle after the
south end has entered reset is dropped there, as every accepted job is.

After both resets at their minimum lengths, ``job_ready``, ``res_valid``,
``res_first``, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` are known
from the first cycle after release; data outputs need only be known while
their valid is high.

RTL freeze and the outline
--------------------------

The RTL is frozen at the commit ``Spine: a clock gate per crossbar queue,
port and response stage``. A later change needs a reason from a report, a
review or a failing test, and the run record of the pass that makes it gives
that reason. The changes since the freeze are these:

- The assertions of the slice and the spine are checked once a reset has been
  seen, because gate-level runs from a random start stopped on them at
  time 0. They are for simulation only, and the netlists did not change.
- ``mce_exp``'s ``table_held`` holds 23 bits. Every entry of the table of
  2^(i/64) has bit 23 set, so synthesis removed that bit as a constant and
  sign-off's register comparison could not match 22 registers. The constant
  bit is restored where the register is read, and the function is
  unchanged.
- The dispatcher's clock gate no longer opens on ``job_valid``. Its deep
  gated tree puts the gate's clock pin about 310 ps ahead of its registers,
  so the top's report at global routing missed setup by -42.2 ps from the
  ``job_valid`` port, 470 ps into the cycle, to the gate's enable. The beat
  register ``beat_data`` now sits on the free clock and loads on
  ``accept``, and the gate opens only on ``rst``, ``beat_keep``, ``issue``
  and ``emit``, which come from registers alone. No input port reaches the
  enable any more, and the gate clocks 827 registers instead of 955. Every
  cycle at the ports is unchanged.
- The job and result ports are registered at the pins. With the change
  above, the top's fifth layout run missed setup at global routing by
  -57.3 ps (TNS -683 ps) from ``job_valid`` through ``accept`` to the 128
  load enables of ``beat_data``. That path carried five hold buffers, which
  the port's hold budget of 0 at the ports' reference register asked for at
  the fast corner, so setup and hold wanted the same net short and long. A
  port meets both ends of its budget only when it goes straight into a
  register, as at the slice's ports. ``job_valid``, ``job_first`` and
  ``job_data`` now enter flops on the free clock with no enable and no logic
  ahead of them, ``job_ready`` is a register output, and the dispatcher
  frames each beat one cycle later than before. Ready is decided a cycle
  ahead, so it is low in every cycle that follows one in which a
  descriptor's last beat could have been transferred, and no beat arrives
  behind a complete descriptor.
  ``res_ready`` reached 12 registers through logic, the result buffer's
  count and read pointer and, through the release of an entry, the ring's
  head, count and done flags. It now goes into one register as well. The
  buffer takes each transfer from that register a cycle later, and the
  outputs select the next beat by it. Both streams still carry a beat a
  cycle (see Descriptors and Results in :doc:`interface`).
- The slice's bank port register (edge 3 of the crossbar) runs on the free
  clock and loads on ``bkq_valid``. Its clock gate used to open on
  ``bkq_valid``, so the port pin reached the gate's enable, and the slice's
  second build at the frozen outline missed setup on that path at the clock
  tree (-29.7 ps). The gate now opens in the cycle after a request, for the
  word select, and the bank still answers three cycles after its request.
- The reducer's two wide selects come from one-hot registers. The routed
  top missed setup by -112.8 ps at ``u_reduce.add_old`` and at 83
  endpoints of ``u_reduce.out_data``. The binary ``acc_entry`` and
  ``acc_field`` of row 0 selected the old value out of 1,280 bits, and the
  2-bit ``load_entry`` selected the result beat, so single registers drove
  hundreds of mux inputs (``load_entry`` 1,743 before buffering) through
  chains of wide buffers. Row 0 now also registers a one-hot select of the
  28 entry and field words in the same cycle as ``acc_entry``, and the
  reducer reads the old value as an AND-OR of the words. The reducer keeps
  a one-hot copy of its beat counter, one bit per entry and beat, in two
  copies for the low and high halves of the beat. No select bit drives more
  than 65 inputs after generic synthesis, and every cycle at the ports and
  in the add stage is unchanged.
- The dispatcher's block parameters (``block_params`` and
  ``block_entry``, 354 registers) load behind a clock gate of their own,
  opened by ``start_job``. As a load enable on the dispatcher's gated clock,
  ``start_job`` reached their input selects through ten buffer stages
  (560 ps at the slow corner), and the top's run 9 missed setup after its
  ECO by -23.3 ps, at 65 of these registers among 81 endpoints.
  ``start_job`` implies ``issue``, which opens the dispatcher's own gate, so
  the registers load in the same cycles as before. The top has 23 clock
  gates.
- The spine was changed for the top's closure, as described below.

With each row's crossbar stages fenced beside its slices and clocked from
that row's node of the tree, a clock gate whose enable comes from another
row is clocked about 137 ps ahead of registers on another branch, after up
to three row pitches (about 500 um) of wire. The port enables (the OR of
the requests of all eight queues), the ``route_valid`` of the response stages
and the spine's ``rst`` were such enables, with about 655 ps of path in about
650 ps, as the closure review of the floorplan and clock plan found (see
:doc:`design_review`).
The routed top also missed setup by -35.1 ps at the ports' gate enables from
the slices' ``bks_valid`` pins. The spine was changed in three ways.

- No clock-gate enable crosses rows or reaches the south end from a row.
  The row registers, the row stages, the ports' arbiters and bank stages and
  the requesters' response stages have no clock gate and load on their
  valids instead. Each requester queue keeps its gate, opened by the request
  register of its slice and by its occupancy. Each port keeps one for its tag
  and response stages, opened only by the registers of the port, with a
  register (``data_valid``) for the cycle in which the bank answers.
  ``bks_valid`` therefore reaches only register inputs. The reducer's gate no
  longer takes ``acc_valid`` from row 0, and its add stage loads on it
  instead. This change left 22 clock gates of 37, and with the gate of the
  block parameters the top has 23.
- Each row takes the reset through a separate register (see Resets).
  Slices now leave reset two cycles after the south end in every row, where
  row r's slices used to leave it r + 1 cycles after the spine.
- Every spine register sits in its row's hierarchy, ``g_row[r]`` at the top
  and ``u_xbar.g_row[r]`` in the crossbar, and a ``keep`` attribute holds
  its name through synthesis. A register whose name begins with
  ``g_row[r].`` or ``u_xbar.g_row[r].`` is in row r, and every other one is
  at the south end. Without the attribute, synthesis named the reply
  registers of row r + 1 after the ``above_*`` inputs of row r, the queues'
  head entries after bank port 0 and the dispatcher's block words after
  row 0. The per-row reset registers are kept apart as well, since synthesis
  would otherwise merge them into one.

The read latency stays at 8 cycles for all banks, and the change to the
spine leaves the slice's files untouched. The top-level testbench passes on
the changed spine with a bank latency of 8 to 8 cycles and 1000 path steps
per kilocycle, and so do the four-state reset run and the unit testbenches of
the crossbar.

The slice outline follows from the routed slice of the first full pass. Its
standard cells (fill and decap aside, taps counted) take 8,903.5 um2. At 56%
of the core less the macros, the core needs 8,903.5 / 0.56 = 15,899.1 um2 for
cells and 5,628.0 um2 for the six macros, 21,527.1 um2 in all. Because the
block must be about twice as tall as it is wide, the slice is wide and short
rather than tall. All its dimensions sit on the PDK grids:

- The height is whole 0.27 um rows, and the row pitch at the top (slice
  height plus the 5.76 um channel) is a whole number of 0.192 um M6 pitches,
  so that the pins of each row land on the top's tracks. A height of
  155.52 um (576 rows) gives a pitch of 161.28 um (840 pitches) and a core of
  154.44 um, which still holds the 84 um path buffers below the 42 um north
  row with 28 um of bridge logic between them.
- The core is then 21,527.1 / 154.44 = 139.39 um wide and the die 140.47 um.
  On the 0.432 um step that keeps a mirrored copy on the site and the M1, M3
  and M5 tracks, 325 steps give 140.4 um, a core of 139.32 x 154.44 um and
  56.0% for the first full pass's cell area.

The slice is 140.4 x 155.52 um (21,835 um2, under the 22,000 um2 goal).
Its signed-off build routes at 55.91% by the same measure.
The block size follows from it. Two slice columns, the 40.32 um spine and
0.96 um edge margins give 2 x 140.4 + 40.32 + 2 x 0.96 = 323.04 um, and four
rows with 5.76 um channels give 4 x 155.52 + 3 x 5.76 + 2 x 0.96 = 641.28 um,
1.99 times the width and 207,159 um2 (goal 210,000 um2). The floorplan check
holds the block's height to 1.9 to 2.1 times its width.
