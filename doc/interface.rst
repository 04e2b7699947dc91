Tarberon-MCE interface
======================

The top, ``tarberon_mce``, takes job descriptors and sends results over two
128-bit valid/ready streams on ``clk``, and has an APB slave on ``pclk`` that
loads every table and reads the status. A transfer takes place at a rising
edge of the stream's clock at which valid and ready are both high.

Top ports
---------

==================  =====  =====  =========================================
port                dir    width  function
==================  =====  =====  =========================================
``clk``             in     1      core clock, 943 ps
``rst_n``           in     1      core reset, active low, at least 50 ns
``pclk``            in     1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``         in     1      APB reset, active low, at least 40 ns
``job_valid``       in     1      descriptor beat valid
``job_first``       in     1      beat is a descriptor header
``job_data``        in     128    descriptor beat
``job_ready``       out    1      descriptor beat accepted when valid
``res_valid``       out    1      result beat valid
``res_first``       out    1      beat is the first of a result
``res_data``        out    128    result beat
``res_ready``       in     1      result beat accepted when valid
``apb_psel``        in     1      APB select
``apb_penable``     in     1      APB enable
``apb_pwrite``      in     1      APB write
``apb_paddr``       in     18     APB byte address
``apb_pwdata``      in     32     APB write data
``apb_prdata``      out    32     APB read data
``apb_pready``      out    1      APB ready
``apb_pslverr``     out    1      APB error
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      test mode, clock gates open
``scan_in``         in     9      chains 0 to 7 on ``clk``, chain 8 on ``pclk``
``scan_out``        out    9      chain outputs
==================  =====  =====  =========================================

Descriptors
-----------

A descriptor is four beats: a header with ``job_first`` high, then three
parameter beats with ``job_first`` low. The parameters are FP32.

=====  ==========  ==========  ==========  ==========
beat   [127:96]    [95:64]     [63:32]     [31:0]
=====  ==========  ==========  ==========  ==========
0      0           0           job id      rounds R
1      theta       kdt         x0          v0
2      rho         hdt         rdt         xi
3      0           B           K           rhoc
=====  ==========  ==========  ==========  ==========

The job id is bits [47:32] of the header, and bits [63:48] and [127:64] are
ignored. kdt is κ·dt, rdt is r·dt, hdt is dt/2, x0 is ln S0, rhoc is
sqrt(1 - ρ²) and B is the up-and-out barrier on the price. Any FP32 value is
accepted in every field. A negative strike, for example, is a legal job. A
job covers 4N·R paths, with N the slice count.

One complete descriptor is buffered. A refused job takes no frame: it is
refused two cycles after the frame boundary at which the job before it
issues its last round, or at edge n + 4 (below) if that is later, once a
result entry is free. A header beat
always starts a new descriptor, and a descriptor cut short by a header is
dropped. After a core reset, and after a complete descriptor,
beats with ``job_first`` low are dropped until the next header.
``job_ready`` is low while the core is in reset and while a complete
descriptor waits for a frame boundary and a free result entry.

Every job input goes straight into a register at the port, and
``job_ready`` comes straight from a register. The dispatcher frames a beat
in the cycle after its transfer and writes it into the descriptor store at
the second rising edge after it. The round checks take two more edges, so a
descriptor whose last beat is transferred at edge n is refused, or starts at
a frame boundary, at edge n + 4 at the earliest, and ``job_ready`` is high
again from that edge on.

Since ``job_ready`` is decided a cycle before the dispatcher sees the beat
that it answers, it is low in every cycle that follows one in which a
descriptor's last beat could have been transferred. A sender that streams a
descriptor sees no gap, and ``job_ready`` then stays low until the
descriptor starts or is refused. A sender that pauses before the last beat
sees ``job_ready`` high every other cycle until that beat comes, and a
header in place of the last beat costs one cycle.

The core reset clears ``job_ready`` at the edge at which the dispatcher
enters reset, the third rising edge of ``clk`` after ``rst_n`` falls (the
fourth when the synchronizer loses a cycle). A beat transferred at that edge
is dropped, as every accepted job is.

The dispatcher refuses a job, with an error result and no frames, when R is
zero (status 1), else when the state-loaded flag is clear (status 2), else
when its last round k + R - 1, computed without wrapping, would pass the last
usable round, 2^27 - 1 with eight slices (status 3). When several refusal
reasons apply to a job, the lowest status number is reported. Refused and
accepted jobs keep their order in the result stream.

Results
-------

A result is four beats, the first with ``res_first`` high. Sums are 64-bit
two's complement with 24 fraction bits, and counts are 32 bits. Both wrap.

=====  ===================  =====================  ==========================
beat   [127:96]             [95:64]                [63:0]
=====  ===================  =====================  ==========================
0      first round index    invalid-path count     [63:32] valid-path count,
                                                   [19:16] status,
                                                   [15:0] job id
1      Asian sum [127:64]                          European sum
2      delta sum [127:64]                          barrier sum
3      0                                           vega sum
=====  ===================  =====================  ==========================

Bits not listed read as zero.

======  =============================================
status  meaning
======  =============================================
0       completed
1       refused: zero rounds
2       refused: state not loaded since the last core reset
3       refused: would pass the last usable round
======  =============================================

A refused job's result has its job id and status, and zero in every other
field but the first round index, which holds the round index at refusal.
``res_valid`` is low while the core is in reset. A result cut short by a
core reset can be recognized because the next result starts with
``res_first`` high.

Holding ``res_ready`` low stops the result stream. No sum is lost, because
each result entry holds its job until its last beat is accepted and no job
starts without a free entry. Back-pressure therefore delays job starts, and
``job_ready`` then falls once a descriptor waits. While ``res_valid`` is
high and ``res_ready`` low, ``res_valid``, ``res_first`` and ``res_data``
hold. The beats
leave through a two-entry buffer, and a beat accepted in one cycle can be
followed by the next in the following cycle. ``res_ready`` goes straight
into a register, and the buffer takes each transfer from that register in
the next cycle, while its outputs already show the following beat. An entry
is freed in the cycle after its last beat is accepted.

APB registers
-------------

The registers marked APB are answered without wait states, except in an
access whose setup phase starts at the first rising ``pclk`` edge after
``presetn`` rises: the APB domain is then still in its synchronized reset,
and the access takes one wait state. The others
cross into the core and complete after the crossing and the access,
typically within 20 ``pclk`` cycles. Addresses are byte addresses of 32-bit
words.

=================  =======  ====  ==============================================
address            name     acc.  contents
=================  =======  ====  ==============================================
0x00000            ID       R     0x4D434501 (APB)
0x00004            STATUS   R     [0] core in reset (APB), [1] state loaded,
                                  [2] engine busy, [7:4] slice count
0x00008            ROUND    RW    round index k (a write also sets state loaded)
0x0000C            LATARM   W     arms the latency monitor of slice [18:16]
                                  for bank [13:11], row [10:3], word [1:0];
                                  other bits are ignored
0x00100 + 4s       LATRES   R     slice s: [31] done, [7:0] cycles counted;
                                  bits not listed read as zero
0x00140 + 4s       LATDAT   R     slice s: the word that the monitor read
0x10000 +          (bcast)  W     broadcast to every slice: [13:12] table,
                                  [11:2] word index
0x20000 +          (slice)  RW    [16:14] slice, [13:12] table, [11:2] word
=================  =======  ====  ==============================================

Table codes: 0 the Sobol state (256 words), 1 the inverse-normal
coefficients (512 words, word 2i + 1 is the upper half of row i), 2 the
bridge weights (256 words, the same way), 3 the direction bank (1,024 words,
word 4·row + w). Bank b of the crossbar is held by slice b. With four
slices a slice field of 4 to 7 is in the map for table 3 only, where it
selects the second direction bank of slice f mod 4 (crossbar bank
2(f mod 4) + 1); fields 0 to 3 select the first banks, crossbar bank
2f. A broadcast write
reaches the table in every slice (for table 3, every slice's first bank).

An access that needs the core ends with ``pslverr`` when the core is in
reset, when it touches a table or writes ROUND while the engine is busy,
when it arms a monitor that may not be armed (see "Latency monitor"), or
when its address is not in the map. The engine is busy (STATUS bit 2) while
a complete descriptor waits, while a job has rounds to issue or a block
runs in any slice, and while any result entry is in use (until its last
beat is accepted). Unaligned addresses, writes
to read-only registers, reads of write-only ones, a word index past the
table's size and a slice number of N or more are not in the map. Broadcast
writes need address bits [15:14] at zero. Read data is zero whenever
``pslverr`` is high.

STATUS is read through the core while it runs. While the core is in reset it
is answered at once with bit 0 set, the slice count in [7:4], zero in bits
[3:1], and no error.

An access is under way from the cycle in which its request leaves the APB
domain until its acknowledge returns. A core write cut by an APB reset may or
may not land, and its response is dropped either way.

A ``pslverr`` caused by a core reset does not tell whether the access ran.
An acknowledge that arrives before the reset state wins, but one lost to the
reset cannot be told apart. The host treats such an access as unknown and
reloads after a core reset anyway. No access runs twice, provided that the
APB master drops its transfer when ``presetn`` is asserted.

Core accesses and table writes are served one at a time, in APB order. A
job waits one frame when a table access, refused or not, or a ROUND write
is in progress at the frame boundary where it would start; a LATARM write
or a read of ROUND, STATUS, LATRES or LATDAT holds no job, and a block therefore does not
start while its slice is being loaded. A table write while a job runs does
not land. Reads of a table return what was last written there, except for
the state table, which the Sobol unit rewrites at every block.

Latency monitor
~~~~~~~~~~~~~~~

A write to LATARM sends one read from the chosen slice's requester to the
chosen bank, row and word, and counts cycles from the request register to the
input register. LATRES shows the done bit and the count, and LATDAT the
word. The arm is refused with ``pslverr`` unless the slice's requester is
drained, its Sobol unit is idle and no block start is under way in the
slice, that is from the block's first word, 12 cycles before its control
word, to the cycle after the control word. An arm taken just before that
leaves 15 cycles to the Sobol unit's first direction read, and the
monitor's read, which holds the Sobol reads back until its response is in,
may count up to 20 cycles with the block's points still right. Without contention the count is 8 for every slice and
bank. Monitors of several slices armed at one bank meet at its arbiter, and
each then reads 8 cycles or more, in round-robin order. A monitor read that
meets the Sobol read of a running slice at the same bank is also granted in
round-robin order. When the monitor wins, its read takes 8 cycles and the
Sobol read waits, a delay that the prefetch slot of the Sobol unit absorbs.

Slice ports
-----------

Every slice port is registered next to its pin inside the slice, and the
spine registers its side in the slice's row, on that row's copy of the core
reset. B is the number of direction banks a slice holds (1, or 2 with four
slices).

==================  =====  =====  =========================================
port                dir    width  function
==================  =====  =====  =========================================
``clk``             in     1      core clock
``rst``             in     1      registered core reset, active high
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      test mode
``scan_in``         in     4      scan chain inputs
``scan_out``        out    4      scan chain outputs
``dsp_valid``       in     1      block word valid
``dsp_addr``        in     4      block word index
``dsp_data``        in     32     block word
``acc_valid``       out    1      sum word valid
``acc_field``       out    3      0 European, 1 Asian, 2 barrier, 3 delta,
                                  4 vega, 5 valid count, 6 invalid count
``acc_entry``       out    2      result entry
``acc_data``        out    64     sum or count
``xrq_valid``       out    1      crossbar request
``xrq_bank``        out    3      bank
``xrq_row``         out    8      row
``xrq_word``        out    2      word of the row
``xrs_valid``       in     1      crossbar response
``xrs_data``        in     32     response word
``bkq_valid``       in     B      bank port request
``bkq_row``         in     8·B    row
``bkq_word``        in     2·B    word
``bks_valid``       out    B      bank port response
``bks_data``        out    32·B   response word
``tbl_valid``       in     1      table or monitor access
``tbl_write``       in     1      write
``tbl_table``       in     3      0 state, 1 coefficients, 2 weights,
                                  3 direction bank, 4 second direction bank,
                                  5 latency monitor
``tbl_addr``        in     10     word index
``tbl_wdata``       in     32     write data
``sts_valid``       out    1      access done
``sts_error``       out    1      access refused
``sts_rdata``       out    32     read data
``sts_busy``        out    1      a block is in flight in the slice
==================  =====  =====  =========================================

Block words. The dispatcher sends a slice 13 words before each of its
blocks: indices 0 to 10 are v0, x0, kdt, theta, xi, rdt, hdt, rho, rhoc, K
and B, index 11 the round index, and index 15 the control word ([0] first
block of the job, [1] last block, [3:2] result entry), which starts the
block. Indices 12 to 14 are unused.

Sum words. After the back end of a job's last block, the slice sends its
seven values on seven consecutive cycles, fields 0 to 6, with the entry.
Field 0 comes 8,300 cycles after that block's control word on the
``dsp_`` pins. The two counts are 32 bits, with ``acc_data[63:32]`` at
zero. ``sts_busy`` rises two cycles after a control word and stays high
while blocks follow every 4,096 cycles, up to the cycle of the last sum
word. It is low from the next cycle on.

Monitor access. With ``tbl_table`` 5, a write arms the monitor with
``tbl_wdata`` as in LATARM ([13:11] bank, [10:3] row, [1:0] word), and is
refused unless the requester is drained, the Sobol unit idle and no block
word has come since the last block start. A read of
``tbl_addr`` 0 gives LATRES, of 1 gives LATDAT and of any other index zero,
all without ``sts_error``.

Table access. One ``tbl_valid`` cycle starts an access, and the slice
answers with one ``sts_valid`` cycle, ``sts_error`` high when it refused.
The spine starts no access until the previous one has been answered. The
slice refuses an access to tables 0 to 2 while a block is in flight, a word
index past the table's size, table 4 on a slice with one bank, and table
codes 6 and 7. A refused access reads zero. A read returns the word last
written, except in the state table, which every block rewrites.

Bank port. A request on ``bkq_valid`` is answered exactly three cycles
later, with ``bks_valid`` high and the word at ``bkq_row`` and ``bkq_word``
on ``bks_data``. A request is dropped when ``rst`` is high in its cycle or
in one of the two cycles before it, and ``bks_valid`` is high only as an
answer. ``bks_data`` changes only three cycles after a request, answered or
not, and in the cycle before the ``sts_valid`` of a table read of that
bank, which returns the new word. In every other cycle it holds. A table
access of a bank waits for a cycle without a port request, and a request in
every cycle therefore holds it back. A port read of a word that a table write
is changing returns the old or the new word.

Reset. The slice registers ``rst`` at its pin, and each unit takes it one
cycle later from a local register. From the fourth cycle of a reset
(``rst`` high in that cycle and the three before it) until ``rst`` falls,
``acc_valid``, ``xrq_valid``, ``bks_valid``, ``sts_valid`` and ``sts_busy``
are low, whatever the other inputs do. A reset stops every block, and no
sum word of a stopped job follows it. The tables keep their contents, but a
stopped block leaves the state table partly advanced, and the state must be
loaded again before the next block.

Crossbar
--------

A request carries a bank, a row and a word, and returns one 32-bit word.
Without contention a read takes 8 cycles from the requester's request
register (``xrq_``) to its input register (``xrs_``), whatever the bank,
including the bank of the requesting slice:

====  ===========================================  ======================
edge  register                                     where
====  ===========================================  ======================
0     request register                             requesting slice
1     request stage                                spine, requester's row
2     bank stage, after round-robin arbitration    spine, bank's row
3     bank port register                           bank's slice
4     SRAM address sampled                         bank's slice
5     read-data register, after the word select    bank's slice
6     response stage                               spine, bank's row
7     response stage                               spine, requester's row
8     input register                               requesting slice
====  ===========================================  ======================

Each requester has 4 read credits and keeps its outstanding reads on one
bank, waiting for them before it moves to another. Under contention a request
waits in its requester's queue at the bank's arbiter, which grants one
request a cycle in round-robin order. Responses return in order, at most one
a cycle.

The queue and the edge 7 response stage sit in the requester's row, and the
arbiter, bank stage, tag delay and edge 6 response stage in the bank's row.
Each takes the reset of its row. Because the arbiter takes requests from all
rows, and the edge 7 stage takes words from all rows, both load on their
valids and have no clock gate. A queue is gated by the request of its slice
and by its occupancy, and the tag and response stages of a port by the
registers of that port. No clock-gate enable therefore comes from another row
or from ``bks_valid``. In the bank's slice the edge 3 port register runs on
the free clock and loads on ``bkq_valid``, which keeps ``bkq_valid`` away
from any clock-gate enable as well. The clock gating changes no cycle of the
table above. Between responses ``xrs_data`` holds the last word.
