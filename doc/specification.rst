epazote_ibc specification
=========================

epazote_ibc refines AV1 intra block copy vectors for one encoder core. For each 8x8 or 16x16 luma block it takes
up to four hash seeds, drops the seeds that break the AV1 validity rules or leave the reconstruction window, and
moves each surviving seed by integer neighbor steps until the center wins or the step limit runs out. The best
vector of the block goes to mode decision. The block is one flat level in ASAP7 with a core clock of 709 ps
(1.41 GHz), 16 window banks of ``fakeram_256x128`` and one source buffer of ``fakeregfile_64x64``.

This document is the behavioral contract of the block. The port and register tables, with the outcome of requests
that meet, are in the interface reference.

Units
-----

=====================  ================================  ========================================================================================================
unit                   module                            contents
=====================  ================================  ========================================================================================================
seed intake            ``ibc_seed_intake``               seed link receiver, block table of four blocks, seed legality and readiness
reconstruction window  ``ibc_recon_window``              16 banks behind ``ibc_window_bank``, write path, collision detect, written-area map, row select, aligner
source buffer          ``ibc_source_buffer``             one two-port macro behind ``ibc_source_ram``, circular store of blocks
SATD lane              ``ibc_satd_lane``                 difference, row Hadamard, column accumulation, absolute sum, quadrant sum
step control           ``ibc_step_control``              slot scheduler, rate and cost, compare tree, neighbor legality, results, mode decision link
vector check           ``ibc_vector_check``              legality, readiness and touched areas of one candidate
ring node              ``ibc_ring_node``                 ring frames, registers, configuration and status crossings
stall control          ``ibc_stall_control``             registered stall causes
clock gate             ``ibc_clock_gate``                wrapper of the integrated clock gate cell
synchronizers          ``ibc_sync``, ``ibc_reset_sync``  two-flop synchronizer, reset synchronizer
=====================  ================================  ========================================================================================================

``LANES`` is the top-level sizing parameter and takes 4 or 8.

Coordinates
-----------

Positions are luma pixels relative to the top-left corner of the tile. A block position ``(bx, by)`` has
``bx`` in 0 to 511 and ``by`` in 0 to 4095. A vector ``(dx, dy)`` is a pair of signed 16-bit integers, and the
reference block of a candidate has its top-left pixel at ``(bx + dx, by + dy)``. All vector arithmetic is exact
(no wrap) in the legality rules. ``n`` is the block size, 8 or 16.

The tile is ``TW`` pixels wide and ``TH`` high, both multiples of 8 as AV1 tile edges are, taken from the TILE_SIZE
register in units of 8 pixels (``TW`` from 8 to 512, ``TH`` from 8 to 4096). It is ``W = ceil(TW / 64)``
superblocks of 64x64 wide. The superblock row of a pixel row ``y`` is ``y >> 6`` and its superblock column
``x >> 6``.

Legality of a candidate
-----------------------

Let ``x0 = bx + dx``, ``y0 = by + dy``, ``x1 = x0 + n - 1``, ``y1 = y0 + n - 1``, the active superblock
``ar = by >> 6``, ``ac = bx >> 6``, and the source superblock ``sr = y1 >> 6``, ``sc = x1 >> 6``. A candidate is
legal when all of these hold:

#. inside the tile: ``x0 >= 0``, ``y0 >= 0``, ``x1 < TW``, ``y1 < TH``;
#. inside the window: ``x1 <= 511`` and ``(y0 >> 6) >= ar - 1``;
#. already coded, with the delay of four 64x64 superblocks (256 pixels):
   ``sr * W + sc < ar * W + ac - 4``;
#. wavefront: ``sr <= ar`` and ``sc < ac - 4 + 5 * (ar - sr)``.

These are the AV1 rules for integer vectors with 64x64 superblocks (the delay of four superblocks and the wavefront
gradient of five). Rules 3 and 4 are evaluated with signed arithmetic. A candidate with ``sr = ar - 1`` has
``sc < min(ac + 1, W + ac - 4)``, and one with ``sr = ar`` has ``sc < ac - 4``.

Readiness of a candidate
------------------------

``rec_ptr`` counts the superblocks of the tile whose reconstruction is complete, in raster order, modulo 256.
``rec_ptr`` restarts from 0 for a new tile only once every block of the previous tile has left the unit, and the
send rule counts the new tile. The index of the superblock ``(r, c)`` is ``(r * W + c) mod 256``. A legal candidate
is ready when its bottom-right superblock ``(sr, sc)`` has an index ``i`` with ``(rec_ptr - i - 1) mod 256 < 128``.
A candidate that is legal but not ready stalls the block (see Stall) until ``rec_ptr`` moves. It is never dropped
for this reason.

Written-area map
----------------

The window holds 16 areas of 64x64 pixels, indexed ``{y[6], x[8:6]}``. An area is marked when its top-left word
(window row ``y[5:0] = 0``, word ``x[8:4]`` a multiple of 4) is written while the core is out of reset. A core reset
clears every mark. The map is read after the readiness test has passed. A seed whose own reference block touches an unmarked area is
dropped before its center pass. In a step, each neighbor whose reference block touches an unmarked area is masked
like an illegal one. The reconstruction link must write each superblock's top-left word first, so an area that was
partly written across a core reset stays unmarked until it is written again from its start.

Seed link
---------

A block is three transfers on ``seed_data`` with ``seed_valid`` and ``seed_ready``, in this order.

========  =======  ==================================================================================
transfer  bits     field
========  =======  ==================================================================================
header    [8:0]    ``bx``; the low 3 bits (4 bits for 16x16) are taken as zero
header    [20:9]   ``by``; the low 3 bits (4 bits for 16x16) are taken as zero
header    [21]     size: 0 for 8x8, 1 for 16x16
header    [24:22]  seed count, 0 to 4; larger values count as 4
header    [30:25]  tag, returned with the result
header    [31]     reserved, ignored
header    [47:32]  predicted vector ``pdx``, signed
header    [63:48]  predicted vector ``pdy``, signed
seeds 0   [15:0]   seed 0 ``dx``; [31:16] seed 0 ``dy``; [47:32] seed 1 ``dx``; [63:48] seed 1 ``dy``
seeds 1   [15:0]   seed 2 ``dx``; [31:16] seed 2 ``dy``; [47:32] seed 3 ``dx``; [63:48] seed 3 ``dy``
========  =======  ==================================================================================

Seeds at or beyond the seed count are absent. A seed below the seed count whose 32-bit vector field equals that of
a lower-index seed of the same block is a duplicate. Of equal vectors only the lowest index is therefore refined.
A duplicate is dropped at intake and is handled from then on like an illegal seed: it takes no slot and no lane
pass, and it never waits for ``rec_ptr``. Seeds of different blocks are never compared. While the window rows
that a block reads do not change during the block, a duplicate would have ended exactly as its lower-index
equal, which wins the tie, so the result is the same as if every seed were refined. A reconstruction write to
those rows while the block is in the unit (see Reconstruction link) can make two equal seeds end differently,
and the result is then that of the lower index. ``seed_ready`` is low while the core is in reset and until the
core holds a configuration set. A header also waits while the block table holds four blocks, but the two seed transfers
of a taken header are never refused. A block leaves the table when its result enters the result queue. The
configuration in force when the header transfer is taken (LAMBDA, STEP_LIMIT, TILE_SIZE) applies to the whole block.

The intake checks the seeds of the blocks in block order through a single check, one seed an edge and four edges a
block whatever its seed count. The check of a block starts at the second edge after its last seed transfer, or four
edges after the check of the block ahead of it started if that is later. The block is checked, and visible to the
step control, from the seventh edge after its check starts, which is the ninth edge after its last seed transfer
when the check does not wait.

A block is sent only when ``rec_ptr`` has reached at least the index of the block's own superblock minus four.
Every candidate then waits only on superblocks whose blocks have left the unit, so a readiness stall always ends.

Source link
-----------

A block's source pixels follow on ``src_data`` with ``src_valid`` and ``src_ready``, in block order: four
transfers for an 8x8 block, each holding rows ``2t`` (bits 63:0) and ``2t + 1`` (bits 127:64), and sixteen for a
16x16 block, each holding row ``t`` with pixels 0 to 7 in bits 63:0 and 8 to 15 in bits 127:64. Pixel ``i`` of an
eight-pixel half lies in bits ``8i+7:8i``. The source buffer is a circular store of 64 words of eight pixels. A
block takes 8 words (8x8) or 32 words (16x16) in block order, and transfer ``t`` fills the block's words ``2t`` and
``2t + 1``. The buffer takes a block's transfers once the block's header has been taken and its words are free, and
frees them when the block leaves the table. It therefore holds up to four 8x8 blocks or two 16x16 blocks.
``src_ready`` rises at the second edge after the header transfer of the block, so the block's first source transfer
is taken at the third edge after its header at the earliest. Where the block waits for words, ``src_ready`` rises at
the edge after the release that frees them, and the first transfer into them is taken at the second edge after the
release at the earliest. The two words of a transfer are written at successive edges, so a block is loaded from the
second edge after its last source transfer. ``src_ready`` may be low in any cycle. The link carries no block marker,
so both senders restart at the same block after a core reset (see Resets).

Reconstruction link
-------------------

``rec_valid`` writes ``rec_data`` (16 pixels, pixel ``i`` in bits ``8i+7:8i``) to window word ``rec_addr``, whose
bits are ``{y[6], y[5:0], x[8:4]}``. The link has no backpressure and every write is performed, one cycle after the
transfer. ``rec_ptr`` is sampled every cycle and may count a superblock from the edge that takes its last write.

Word ``{y[6:0], w[4:0]}`` lies in bank ``{w[0], y[2:0]}`` at bank address ``{y[6], y[5:3], w[4:1]}``. A read of
one unit row takes words ``w`` and ``w + 1`` of three consecutive rows, which lie in six different banks.

The window holds two superblock rows: a pixel ``(x, y)`` with ``y[6]`` equal lies in the same window row. The
reconstruction must not start superblock row ``N + 1`` while a block of row ``N`` is in the unit or still to be
sent, which after a core reset includes the blocks that the senders send again, since that row overwrites row
``N - 1``.

SATD and cost
-------------

For each 8x8 unit the difference ``d = source - reference`` is formed per pixel (9-bit signed). With ``H`` the
8x8 Hadamard matrix of entries +1 and -1 (any row order), ``T = H * D * H`` and ``SATD = sum |T[u][v]|``, with no
normalization and no rounding. A 16x16 candidate's SATD is the sum of its four 8x8 SATDs, quadrants at
``(0,0), (8,0), (0,8), (8,8)``.

The rate of a candidate is ``rate(dx - pdx) + rate(dy - pdy)`` with ``rate(0) = 1`` and
``rate(d) = 2 * floor(log2 |d|) + 3`` otherwise. Its cost is ``SATD + ((LAMBDA * rate) >> 8)``, truncated.

Refinement of a seed
--------------------

A legal seed first has its center pass, which gives the cost of the seed itself. A seed whose center pass touches
an unmarked area is dropped. Then, while fewer than STEP_LIMIT steps have been taken, a step evaluates the eight
neighbors of the current center, in the order (-1,-1), (0,-1), (1,-1), (-1,0), (1,0), (-1,1), (0,1), (1,1)
(neighbor 0 to 7). An illegal neighbor, or one that touches an unmarked area, is masked and cannot win. The neighbor
with the lowest cost wins if that cost is strictly below the center's, and the lowest neighbor index wins a tie
among neighbors. The winner becomes the new center and the step counts. The seed ends when the center wins (cost
equal to or below every unmasked neighbor), when every neighbor is masked, or after STEP_LIMIT steps. STEP_LIMIT 0
gives the seed's own cost.

Result of a block
-----------------

The block's result is the ended seed with the lowest cost, and the lowest seed index among equal costs. Of two
seeds with the same vector only the lower index is refined (see Seed link). A block with no legal seed, or whose
seeds were all dropped, gives a result without a vector, and its source rows are still taken in and released.
Results leave in block order.

A block's result enters the result queue at the second edge after the end of its last seed is decided. A block none of
whose seeds takes a slot has its result enter the queue at the first non-stall edge that is no sooner than the edge at
which it is checked, the third edge after its last source transfer and the edge after the entry of the block ahead of
it. Results enter the queue in block order, at most one an edge. ``md_valid`` is high in every cycle in which the queue
holds a result, except the cycle after each transfer, so it rises at the edge at which a result enters an empty queue.

=======  ==============================================
bits     field of ``md_data``
=======  ==============================================
[15:0]   best ``dx`` (0 without a vector)
[31:16]  best ``dy`` (0 without a vector)
[55:32]  best cost, 24 bits (all ones without a vector)
[56]     1 when the block has a vector
[57]     size, as in the header
[63:58]  tag, as in the header
=======  ==============================================

A result is taken when ``md_valid`` and ``md_ready`` are both high at a clock edge. A taken result leaves the
queue, and its count, at the edge after its transfer. ``md_ready`` is registered
beside its pin, so ``md_valid`` falls for at least one cycle after each transfer and a result leaves at most every
second cycle. ``md_valid`` and ``md_data`` stay unchanged while a result waits.

Step schedule
-------------

The lanes work in units of eight source rows, one row per cycle. A unit is a center pass or a pass over neighbors
of an 8x8 block, or one quadrant of either for a 16x16 block. At 8 lanes, lane ``k`` evaluates neighbor ``k``. At
4 lanes a step is two passes, the first over neighbors 0 to 3 and the second over 4 to 7. A 16x16 pass is four
quadrant units in quadrant order, and at 4 lanes the first pass's four quadrants come before the second pass's.

Time is divided into frames of three slots of eight cycles. A slot starts at the edge at which the window macros
capture the address of its first row. The frames start at the first edge after the core's synchronized reset rises,
so a slot starts at that edge and at every eighth non-stall edge after it. Each slot carries at most one started
seed and issues only that seed's units, so a seed's next unit always starts 24 cycles after its previous one. The
step control chooses the seed of a free slot at the sixth edge before the slot starts. It takes the next waiting
legal seed, in block order and then seed order, if the seed's block is checked (see Seed link) and loaded (see
Source link) at that edge. A slot therefore starts no sooner than 9 edges after the last source transfer and 15
edges after the last seed transfer of the block whose seed it takes. A seed leaves its slot when it ends, and the
slot can take the next seed at the same edge. Because every slot belongs to one seed, a seed that joins never delays
another seed's next step.

A seed that is dropped at its center pass because it touches an unmarked area holds its slot until the edge before
its first address is due, at which it ends. The slot then issues nothing and stays empty for that frame.

A center pass is read with its origin moved by (+1,+1), so that the pick of neighbor 0 lands on the seed and the
other lanes are masked.

Pipeline and step turnaround
----------------------------

For each row of a unit the window macros and the source macro capture the address at one clock edge, and the lane
input registers hold the row after the third edge from it. The step turnaround of a seed is the number of clock
edges, stall edges excluded, from the edge that loads the last row of a step (the last row of its last unit) into
the lane input registers to the edge at which the window macros capture the first address of that seed's next step.
A center pass counts as a step here. With the slot schedule it is exactly 14 whenever a seed goes on, and it must
never exceed 14. The loop from the lane input registers to the next address therefore holds at most 13 register
stages. The end of a seed is decided at the eighth edge after the last row of its last step is loaded into the lane
input registers, which is the edge at which its slot chooses its next seed. The ring register MAX_TURNAROUND holds
the longest value seen.

Stall
-----

A stall has three causes, each registered:

#. a unit whose first address is four edges away has a legal candidate that is not ready with ``rec_ptr`` as
   sampled at this edge; the test is repeated at every held edge;
#. a reconstruction write goes to one of the banks that the window reads at that edge (the write is performed, and
   that read is lost);
#. the result queue holds three of its four entries (one short of full, to leave room for a result pushed on the
   edge that registers the cause).

Every register of the refinement pipeline (slot scheduler, window and source read stages, lanes, cost, compare and
seed state) holds on every edge after one at which a cause is registered, until the edge after one at which none is.
A candidate that is not ready holds the whole pipeline rather than its own slot, as the readiness contract of the
seed link keeps that wait short.
While held, the window and source macros are given, at every edge, the addresses that they were given at the last
edge before the hold, so that their outputs at the end of the hold belong to the held stage. A write that meets
such a re-read is a collision like any other and extends the stall by one edge. The reconstruction write path, the
seed and source links, the result queue output and the ring node never stall. The stall never changes a result.

Clocks and resets
-----------------

``clk`` (709 ps) clocks everything but the ring node, which runs on ``ring_clk`` (10 ns, asynchronous). Each domain
has a reset synchronizer of two plain flops, so the domain's reset asserts and releases at its second clock edge
after the pin changes. Every register that needs a reset uses the synchronized reset synchronously. ``test_mode``
takes the reset from the pin.

The synchronized reset of a domain is low from the second edge after its pin falls to the second edge after the pin
rises, and the domain's registers reset at every edge at which it is low. ``seed_ready``, ``src_ready`` and
``md_valid`` are low in every cycle in which the core's synchronized reset is low, so no transfer is taken at a
reset edge. A transfer taken before that is lost with the state it entered. A reconstruction write at an edge at
which the synchronized reset is low is ignored. A write taken one edge earlier is still performed at the next edge,
but marks no area. The first edge after the synchronized reset rises takes transfers again.

``rst_n`` must be low for at least 64 ``clk`` cycles, more than three ``ring_clk`` periods, so that the ring node
sees each handshake signal of the core low before the core starts again. ``ring_rst_n`` must be low for at least
four ``ring_clk`` cycles, which is many more ``clk`` cycles.

A core reset alone clears the block table, source buffer slots, lanes, seed state, result queue, counters and the
written-area map, and drops the core's configuration set. ``seed_ready``, ``src_ready`` and ``md_valid`` are low
during it, and reconstruction writes are ignored. After it, ``seed_ready`` stays low until the core has received a
committed configuration set from the ring node. The seed and source senders must both restart at the first block whose result had not been taken on the mode
decision link, since neither link marks a block's start. The ring node keeps
running and answers frames.

A ring reset alone returns the ring registers to their reset values and clears the committed set's valid flag.
``ring_out_valid`` is low during it and frames that arrive are lost. The node keeps following ``ring_in_valid``
through the reset, so a frame that starts after an idle cycle, even the first cycle after the reset, is taken, and
the rest of a frame cut by the reset is ignored. The core keeps its configuration set and keeps
working. Software must write and commit the whole set again.

Both resets together behave as each alone. The configuration and status crossings recover from a reset of either
side at any point of a transfer, without a torn value, because each side drops its half of the handshake in reset,
loads its data register of a transfer only out of reset, and never resets it.

Configuration and status crossings
----------------------------------

The ring node keeps staged values of LAMBDA, STEP_LIMIT and TILE_SIZE, written by ring frames, and a committed set,
copied from the staged values by a write of CONTROL with the commit bit. The committed set is valid from the first
commit after a ring reset. While it is valid the ring node transfers it to the core again and again with a
four-phase request and acknowledge, each crossing through a two-flop synchronizer, and the core applies every set it
receives. Each transfer has its own data register, loaded from the committed set only out of reset and while the
request and the synchronized acknowledge are both low, and held while the request is high. A partly programmed set
therefore never reaches the core. A commit with the clear bit marks a clear pending. The next transfer carries it,
the mark is removed when that transfer is acknowledged, and the core clears its counters when it applies a set that
carries a clear.

The core likewise transfers a snapshot of its counters to the ring node again and again. A ring read of a counter
returns it from the last complete snapshot, so it is never torn. Two counters read in two frames may come from
different snapshots, so software reads them while the unit is idle to compare them.

Ring node
---------

A frame is two transfers on ``ring_in_valid`` and ``ring_in_data`` in consecutive cycles: a header and a data word.
A transfer that follows a cycle without ``ring_in_valid`` is a header, whether or not the node was in reset in that
cycle, and while ``ring_in_valid`` stays high the transfers alternate between header and data word. A transfer that
follows a valid cycle in which the node was in reset is ignored, and so are the transfers after it until an idle
cycle.

=======  ========================================================================
bits     header field
=======  ========================================================================
[7:0]    register address
[21:8]   reserved, passed on unchanged
[23:22]  kind: 0 read request, 1 write request, 2 read response, 3 write response
[31:24]  hop count
=======  ========================================================================

The node sends every frame on, one ``ring_clk`` cycle later, on ``ring_out_valid`` and ``ring_out_data``. A request
with a hop count other than zero leaves with the count decreased by one. A request with a hop count of zero is for
this node: it leaves as the matching response with a hop count of zero, carrying the register value (read) or the
write request's data word as received (write), and a write is performed when its data word arrives. A header that is
not followed at once by its data word performs nothing. Responses pass unchanged. The node has no backpressure. The
registers are listed in the interface reference. Writes to read-only registers are ignored, counters wrap, and
MAX_TURNAROUND holds its 8-bit maximum.

The counters LANE_BUSY and WORK_CYCLES leave stall cycles out, and the lane occupancy of a run is LANE_BUSY over
WORK_CYCLES.

Verification of KEEP_DUPLICATES
-------------------------------

A result does not show the bit, since a refined duplicate ends where its lower-index equal ends. The testbench
therefore judges the bit by the unit rows that LANE_BUSY counts for each block and by the cycle of each block's last
result, in its own run ``keep_duplicates``. With the bit committed, a block with duplicate seeds must take exactly the
cycles, lane rows and WORK_CYCLES of the same block in which each duplicate is replaced by a distinct seed with the
same number of steps, and the duplicates workload must take the cycles of release 1.0's RTL on the same inputs.
Written alone, the bit reads back at once and changes nothing in the core until a commit.

A commit passes to the core within a bounded time. Every header taken before the cycle in which the commit's data
word is offered on the ring keeps the old set, every header taken 10 ``ring_clk`` cycles or more after it has the new
one, and the blocks between switch once, in block order. The bound holds the worst case seen, 7.8 ``ring_clk``
cycles from that cycle to the core's capture over 1,160 commits at periods of 600 to 800 ps, with two cycles to
spare.

Scan
----

Scan has 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted with ``scan_en`` and ``test_mode`` high.
Chain 15 holds the ring domain and chains 0 to 14 the core domain, balanced within 10%. The synchronizer flops stay
off the chains. Every clock gate takes ``scan_en`` on its test enable. In the RTL the scan outputs are tied low and
the chains are inserted by the flow.

Floorplan
---------

The block is a rectangle 1.6 times as wide as high. The core was sized for 63% starting utilization, counted as
the standard cells of the synthesized netlist, every flop at the size of its scan twin, plus the macros, over the
core area. The margin m of 2.16 um between die and core is a common multiple of the row height and the M4 pitch.
For a core area A the core height h solves (1.6 (h + 2m) - 2m) h = A, and is then rounded to whole rows of
0.27 um, with the width rounded to whole sites of 0.054 um. In run R8, at ``LANES = 4``, synthesis gave
11,008 um2 of cells and the macros take 22,706 um2, so A is 53,514 um2 and the core 293.91 x 182.08 um before
rounding.

The outline was frozen at RTL freeze with the rounded figures of R8:

========  ================  ==========  ================================
outline   size um           area um2    rows and sites
========  ================  ==========  ================================
die       298.08 x 186.30   55,532
core      293.76 x 181.98   53,458      674 rows of 5,440 sites
========  ================  ==========  ================================

The floorplan script takes these numbers and prints the starting utilization of the netlist that it places, with
the core that the derivation would give. The floorplan check requires a die and core equal to the frozen ones, and
a starting utilization of 62 to 64% on the frozen core (63.06% in R8).

The window fills the west 206.56 um of the core in two rows of eight banks, flush with the north and south core
edges. The north row holds the even-word banks 0 to 7 and the south row the odd-word banks 8 to 15, so each read
takes three words from each row. In each row the banks form four pairs whose pins face one channel of 18.2 um,
which holds the pair's address, write and row-select logic. Rows start 2 um from a macro and a row piece under
14 um gets no tap. The channel leaves 14.2 um between its halos, which the site grid of 0.054 um cuts to 262 sites
(14.15 um), so every channel keeps its rows. Back-to-back pairs abut. The 14 um band between the bank rows carries
the reconstruction write bus from the west pins, which enter on M6 at its height. Each macro is moved inward by
less than one M4 pitch so that its pins lie on the M4 tracks.

The source buffer sits at the north edge of the logic region, 70% of the way across it, under the source link
pins. The seed link pins lie west of them on the north edge, the mode decision pins in the middle of the east edge,
and the ring, clock, reset and scan pins along the south edge of the logic region. The lanes, step control and
result queue fill the logic region east of the window. Signal routing uses M2 to M7.

Clocking
--------

``clk`` reaches the registers and the 17 macro clock pins through one tree, built with a skew bound of 30 ps
within the 60 ps budget. Each macro clock pin gets a buffer of its own beside it before the tree is built, so that
the tree builder balances the macros with the registers instead of giving them a tree of their own, which had
clocked the banks 80 to 140 ps after their channel registers. The pipeline registers sit behind 69 integrated clock
gates, whose enables carry the stall. ``ring_clk`` has its own tree for the ring node.

Each stage has about 510 ps for logic after clock-to-output, setup, 21 ps of uncertainty, 60 ps of skew and the 5%
derate. The derate is taken on the data path alone: with the 69 ps clock-to-output and 24 ps setup of the scan flop
``SDFHx1`` at SS (20 ps slew, 2.9 fF), (709 - 21 - 60 - 24) / 1.05 - 69 gives 506 ps. The window read stage holds the
macro read (240 ps derated), the row-select AND-OR and the wire to the register. The port budgets leave 425 ps inside
for the seed and source links, 390 ps for the reconstruction link and 248 ps for the mode decision link, whose ready
is caught in a flop beside its pin.

The 60 ps skew is therefore read as the sign-off timing charges it to a path. For every pair of ``clk`` sinks
(register and macro clock pins) joined by a timed path, the setup skew is the late arrival at the launching sink
less the early arrival at the capturing sink, less the credit for the part of the tree that both share (clock
reconvergence pessimism removal). The hold skew is the late capture against the early launch, taken the same way.
Uncertainty is not part of either. The worst pair must be within 60 ps in both directions at SS and at FF. The
clock gate enables are not pairs of sinks, because the gates are nodes of the tree and the paths into their enables
are timed as stall paths. The ports have their own budget against the mean arrival.

The reason is the budget above. Its derate item leaves the clock out, so the derate of the launch and capture
branches below their common point has to come out of the 60 ps, and that is exactly what the sign-off timing
charges to every path: 5% late on the launch branch and 5% early on the capture branch, with the shared trunk given
back. The spread of arrivals within one analysis leaves the branch derate out, and would let a tree pass that
breaks the stage budget. The latest late arrival against the earliest early arrival of any two sinks charges the
derate of the shared trunk as well, which no path pays, and pairs sinks that no path joins. It is reported for
information only. On the release layout the worst pair is 51.7 ps at SS and 31.6 ps at FF, against 28.1 ps within
one analysis and 71.8 ps latest late against earliest early (run R15).

Timing margins of the layout stages
-----------------------------------

The ECO stage of release 1.0 and the functional ECO of release 1.1 judge slack in the layout tool, on its own
extraction of the routed wires. Sign-off extracts the same wires with the open extractor and the same rules. The
layout tool gives them 7.4% more capacitance in total, about 24% more on nets under 1 um and 4% more on nets over
50 um, so its reading departs from sign-off's by the make-up of the path. Deep logic on short nets reads up to 25 ps
low in setup, while paths on long nets or macro pins read high, by up to 12 ps in setup at SS and 21 ps in hold at
FF (run R20, on release 1.1's final layout and its sign-off run R19). No option of the layout tool's extraction
closes the gap.

The recovery of release 1.2 therefore times each stage on parasitics from the open extractor, written from the
stage's own layout, and keeps its margins in that timing. Each margin is the largest optimism seen on those
parasitics, that is the layout tool's slack less sign-off's at the same endpoint, rounded up to a whole ps, plus
3 ps for wiring that the measured layout does not have.

=====  ======  ==================================================  ==========  ==========  ======
check  corner  endpoints compared                                  optimism,   optimism,   margin
                                                                   own         open
                                                                   parasitics  parasitics
=====  ======  ==================================================  ==========  ==========  ======
setup  SS      the 100 worst of each path class and every          +11.6 ps    +1.4 ps     5 ps
               endpoint within 50 ps, functional mode
hold   FF      the same, and the worst hold path through each      +8.0 ps     +0.7 ps     4 ps
               hold cell, functional and shift modes
=====  ======  ==================================================  ==========  ==========  ======

The setup margin binds a threshold swap or a downsizing, and the hold margin the removal of hold cells. A recovery
must not take the slack of an endpoint below the margin, and must leave an endpoint that is already below it no
worse. On the layout tool's own parasitics the margins would be 15 ps and 11 ps. The ECO stages of releases 1.0 and
1.1 keep their 5 ps margins on the layout tool's own extraction, since a change would rebuild those frozen
layouts; both passed sign-off with those margins.

Power
-----

Rails on M1 and M2 follow the rows. Straps on M5 (5.4 um pitch) and M6 (5.4 um) join the macros' M4 rails, and a
mesh of 1.6 um straps on M8 and M9 at a 21.6 um pitch, fed down through sparse M7 straps, carries the supply across
the block. Static drop is held to 3% of each rail with every bank counted at 1.8 mW and the source buffer at
1.0 mW. These macro figures are estimates on abstract models.

The 1.55 GHz grade
------------------

The grade is the same block at a 645 ps period: release 1.1's function, four lanes, 16 window banks and the source
buffer at full size, the same corners, derates, uncertainty, port budgets as shares of the period, ring and scan
clocks, skew budget, stall and step schedule, and the outline and pin placement of the 1.41 GHz grade. It is built
from the RTL with its own change on top of release 1.1's, through every stage of the flow.

Stage budget
~~~~~~~~~~~~

With the same clock-to-output, setup, uncertainty, skew and derate as in the clocking section,
(645 - 21 - 60 - 24) / 1.05 - 69 gives 445 ps of logic a stage, 61 ps less than at 709 ps. A port path loses the
share of the 64 ps that lies inside the block: 38 ps for the seed and source links, 35 ps for the reconstruction
link and 22 ps for the mode decision link. The table takes each class's worst sign-off slack on release 1.1's layout
(run R20, on the parasitics of R19) and subtracts that loss, which is what the same netlist would give at 645 ps.

======================  ============  ============  ========================================================
class                   slack at      same netlist  change in the grade
                        709 ps        at 645 ps
======================  ============  ============  ========================================================
rest of the core        +19.9 ps      -44.1 ps      aligner controls duplicated, seed legality as synthesized
lane datapath           +30.5 ps      -33.5 ps      synthesized at 645 ps
validity test           +30.7 ps      -33.3 ps      tile width in superblocks and row base taken out of it
compare tree            +41.0 ps      -23.0 ps      slot selection moved into the cost sums stage
reconstruction link     +28.0 ps      -7.2 ps       hold delay in the data ports' buffers
source link             +33.7 ps      -4.7 ps       hold delay in the data ports' buffers
cost sums               +61.2 ps      -2.8 ps       synthesized at 645 ps, takes the slot selection
mode decision in        +21.9 ps      -0.5 ps       synthesized at 645 ps
seed link               +52.5 ps      +14.1 ps
bank inputs             +95.5 ps      +31.5 ps
mode decision out       +57.3 ps      +34.9 ps
window read             +121.8 ps     +57.8 ps
======================  ============  ============  ========================================================

Synthesis at 645 ps maps the deep stages for delay and takes back most of the shortfall by itself. A trial of
release 1.1's RTL synthesized at 645 ps and laid out with release 1.0's scripts (run R27, timed after routing on
the open extractor's parasitics) left one class short: the aligner of the window, at -71.4 ps, where each of the
four offset bits and the swap bit of its second control stage drives the select of 240 segment bits across the
window. The other internal classes came out at +8.6 ps (window read) to +20.7 ps (validity test), short of the
layout stages' needs.

Changes by stage
~~~~~~~~~~~~~~~~

The turnaround loop keeps its 13 register stages and its step schedule, so every cycle figure of release 1.1
stands. No stage is added inside or outside the loop. Logic moves out of the tight stages into stages with slack.

- Window aligner. The second control stage (``offset_b``, ``swap_b``) is held in one copy for each segment row
  and slice, each loaded from the first stage as before, so no copy drives more than a slice of the select.
- Lane column stage. It is left as in release 1.1. Holding two partial sums a column, for frequencies 0 to 3 and
  4 to 7, and adding the sixteen halves in the block stage moved the worse of the two stages by -10.7 ps in one
  trial layout and +4.1 ps in another, inside the 20 to 40 ps by which trial layouts of one netlist differ, for 480
  more registers.
- Compare tree. The slot's center cost, second-pass flag and the first pass's best are selected with the cost
  stage's slot and held beside ``cost_held``, so the compare starts from registers. A slot writes these values
  only at its own update edges, which come one edge after a unit's decision edge and 24 edges apart, and every
  register of the pipeline holds in a stall, so the values selected at the cost edge are those that the decision
  edge would select. An assertion in the step control checks it in every simulation.
- Compare tree, comparators. Written as plain operators, the compare against the center cost became a chain of
  seven OA332 gates. Each of the 23-bit comparisons is written as a parallel-prefix carry of ``a - b``, with the
  Sklansky tree that underlies "Design of a 32-bit Fast Adder for Short Vectors" (section 4). A Kogge-Stone tree with
  its fanout bounded to two ("Advanced Parallel Prefix Adder Based on Kogge-Stone Architecture", section 3) gained
  about as much on the trial layouts, for 2,006 more cells, and the Sklansky tree took 863 cells fewer than the plain
  operators. The cost adder keeps the plain operator, since the cost sums stage holds 50 to 80 ps without a prefix
  form.
- Validity test. The tile width in superblocks, the row base of the active superblock row and the row base of the
  row above are loaded with the other check registers in the prepare stage, so the test starts after the multiply.
  The intake's legality check, which shares the vector check, takes the tile width as before and does not use the
  readiness output.

Clock tree and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input delays count from the register nearest the mean clock arrival, and the minimum input delay of 0 then
meets the port register's late arrival without common-path credit. About 25 ps at FF is needed on every short input
path, which release 1.2 put into 1,136 hold cells after the port registers' load muxes, where they also delayed the
muxes' enables. Sign-off holds registers on port paths within 5% of the period or 30 ps of the mean arrival at every
corner, so port registers cannot be given leaves early enough to remove that need without breaking the rule at SS.
The tree therefore stays balanced with a 30 ps skew bound, and the delay goes into the input ports' own buffers.
After the tree, each input port's buffer becomes the smallest of the four hold-buffer cells that meets hold through
it at the hold margin, as long as the port keeps 30 ps of setup slack through it. The delay then sits on the data
leg ahead of each load mux, and the link valid inputs, whose paths meet hold without it, keep fast buffers.

Margins and stages
~~~~~~~~~~~~~~~~~~

Once the tree is built, the scan chains are stitched again in its order within each chain's own flops, by the rules
of release 1.2's scan stage: the flops of one leaf net follow each other, the next leaf net is chosen by clock
arrival, and a long link gets a buffer beside its launching flop. Chains 0 to 14 stay within 10% of each other and
chain 15 holds the ring domain alone. The shift links then need almost no hold delay before routing.

The tree and routing stages repair setup with a 15 ps margin and hold with 5 ps on the layout tool's estimates.
Every post-route stage times the layout on the open extractor's parasitics with the margins of the previous section
(5 ps setup, 4 ps hold), and so do the grade's skew and stall-path checks. After routing, the stages are: setup and
hold repair with the port buffers sized again, every hold cell removed and hold repair at the margin, threshold swaps
from SLVT to LVT, downsizing, and a last stage for skew and electrical limits. That stage takes the leaf buffer at
the capture end of the worst timed pair one size down while the pair is charged over 55 ps at SS and the leaf's
slew stays under 50 ps, since the tree builder gave the row-select registers' clock gate one buffer level more than
its neighbours and their pairs into the segment registers reached 60.9 ps (run R31). It then repairs slew and
capacitance with a 5% margin on the Liberty limits, since the downsizing left one driver 5.6 ps over its 320 ps
limit at SS in sign-off run R30. Synthesis maps to LVT only,
so SLVT comes from repair alone, and the threshold stage returns it where slack allows. The routed-layout check holds
the SLVT share to 25%.

Floorplan and power grid are those of the 1.41 GHz grade. The window read and bank input paths set the macro
placement, and the trial's window read class passed at +8.6 ps with it. The grade's routing reports 13 congestion
markers after repair, against 2,061 on release 1.0's layout, since the grade's hold margin before routing is
smaller.

Spare cells
-----------

Release 1.4 implements the 1.55 GHz grade's RTL again, unchanged, with spare cells, so that a later functional
change can go in through the metal and via masks alone. The base keeps the grade's die, pins, constraints and
stages. Its spares are inserted after the timed global placement, once the tie cells of the logic have been split,
and are legalized with the rest.

Each cluster holds the kinds that a control bit or a small datapath fix needs: flops to hold state, inverters and
a buffer, the two-input gates, and the complex gates that make an enabled register, a select or a masked term in
one level.

=====  ===================  =====  ============================================================
kind   cell                 count  use
=====  ===================  =====  ============================================================
dff    DFFHQNx1             3      a new register (data in D, inverted output)
inv    INVx1                2      polarity, inverted select
buf    BUFx2                1      a long or heavily loaded new net
nand2  NAND2x1              2      decode, gating
nor2   NOR2x1               2      decode, gating
and2   AND2x2               1      qualifier
or2    OR2x2                1      added term
ao22   AO22x1               1      two-way select, register load with hold
aoi22  AOI22x1              1      select into an inverted flop output
ao21   AO21x1               1      term added to an AND
oa21   OA21x2               1      term masked into an OR
xor2   XOR2x1               1      parity, inverted sense
=====  ===================  =====  ============================================================

The 17 spares of a cluster and its tie cell stand side by side in one row, starting 4 um left of the cluster's
point, and span about 8 um. A change placed anywhere in the core should find a whole cluster within 25 um, so that
the new wires stay local. On a square grid of pitch ``p`` the farthest point lies ``p / sqrt(2)`` from a node, and
the farthest corner of a cluster lies about 4 um beyond its node, since the cluster is centred on it. A grid of 10
columns by 7 rows over the 293.76 x 181.98 um core has a pitch of 29.4 x 26.0 um and a half diagonal of 19.6 um,
which gives about 23.6 um. Grid points that fall on a macro or its halo move onto the nearest row, so the window
channels, the ring logic at the south-east corner and the port registers along the edges each have clusters of
their own, and clusters are added wherever a row point is still farther than 25 um from a node (none were needed).
70 clusters of 17 give 1,190 spare cells and 70 tie cells, 1.5% of the placed cells. The floorplan check of the base
(``make GRADE=spare check-floorplan``) measures, for every row point, the distance to the farthest corner of the
nearest cluster and holds it to 25 um.

Every input of a spare, other than a flop's clock, is tied low to its cluster's own TIELO cell, so each spare has a
constant output and no switching. The tie cells and the combinational spares are marked dont_touch, so repair
neither resizes nor removes them. The flops have no reset or scan pins. Their clock pins are on ``clk`` from the
start, so the tree builder takes them as ordinary sinks and an ECO needs no new clock branch for a core register;
their D pins are tied low. The flops of a cluster take ``ring_clk`` where at least a fifth of the registers within
10 um are ring registers, which gives the one cluster among the ring logic three ring flops, and ``clk`` elsewhere.
A flop that an ECO takes keeps its clock pin, and gets its D from spare gates. Where no flop of the right clock is
near, the ECO moves the clock pin to the nearest leaf net of the other tree. A register that
needs a reset takes the synchronized reset through a gate on D, as every register of the design does. The flops
stay out of the scan chains, both in the base and after an ECO, so an ECO's registers are not scan-tested.

The spares need no exception in timing, equivalence or power. A tied input starts no timing path and an open
output ends none, so the flops' D pins are constrained endpoints without a path. The spare flops hold a constant
and drive nothing, so the equivalence proofs find no output or register that depends on them. In power they count
with their leakage and, for the flops, the clock pin's internal power, which the sign-off power figure includes.

The metal-only ECO
------------------

Release 1.4's ECO adds the ring control bit ``KEEP_DUPLICATES`` (``STEP_LIMIT`` bit 16) to the base through the
metal and via masks alone. With the bit at its reset value of 0, release 1.1's duplicate-seed drop stays on and every
figure of release 1.3 holds. With it set, every seed is refined as in release 1.0, for a chip that must match a
software encoder bit for bit (finding CR-2 of the design review, and the interface reference's row for two seeds
with the same vector). The bit is chosen because the locked testbench never writes it: every ``STEP_LIMIT`` write of
the testbench carries a 16-bit field, zero-extended. The bit changes no result: a duplicate that is refined ends
where its lower-index copy ends, and the lower index wins the tie, so ``md_data`` is the same either way. It
changes the block's cycles and the ``LANE_BUSY`` and ``WORK_CYCLES`` counts, which is what a chip that schedules
its encoder cores from release 1.0's timing needs back.

The bit is staged like ``STEP_LIMIT[3:0]``, committed with the configuration set, and carried to the core as bit 38
of the configuration transfer word, under the same four-phase handshake and qualified capture as the other 38 bits.
The core's copy is taken into the block table entry with the other configuration fields when a block's header is
taken, so it applies from the next header taken. In the intake, a seed equal to a lower seed of its block is dropped
unless its entry's bit is set.

============================================  ==========  ============================================================
register                                      domain      loaded
============================================  ==========  ============================================================
``u_frame.keep_duplicates``                   ring_clk    by a ``STEP_LIMIT`` write; cleared by the ring reset
``u_frame.committed_keep_duplicates``         ring_clk    by a commit; not reset
``u_frame.config_data[38]``                   ring_clk    at the start of a configuration transfer; not reset
``u_core.cfg_keep_duplicates``                clk         on the capture of a transfer; not reset
``u_intake.keep_duplicates[0..3]``            clk         when the entry's header is taken
============================================  ==========  ============================================================

Logic in spare kinds
~~~~~~~~~~~~~~~~~~~~

Synthesis flattened and restructured the logic, so the nets that the new gates tap are found by function: every
register output, input port and macro output of the base's netlist takes random values, the combinational logic is
simulated, and a net is taken when it equals a target written from the RTL (or its inverse) in every pattern. Among
equal nets the stage takes one with at least 40 ps of setup slack that arrives first at the spare. The new gates
take the free spare of their kind in the cluster nearest their tap points. After the edit the stage simulates the
changed netlist again against the patched RTL's next-state functions of the new registers, of ``a_present`` and of
``ring_out_data[16]``, and stops when one differs. The ECO's new netlist is the base's synthesized netlist with the
same gate table applied (``eco/patch_netlist.py``): its taps are found by function on that netlist, each gate takes
the name of the spare that the connect stage took for it, and its next states are checked in the same way. The
final netlist is proved equal to the new netlist, by sign-off's ``equiv`` (the new netlist is its synthesized
netlist) and by the project's own proof. Sign-off's comparison of the final netlist with the patched RTL proves
every register that the ECO adds or changes, and ``ring_out_data``; the points that rest on its random runs are
datapath registers that the ECO leaves alone. A proof of the final or the new netlist against the patched RTL
itself stayed undecided.

======================================  ====== =========================================================================
gate                                    kind   function and reason
======================================  ====== =========================================================================
staged bit                              dff    ring_clk; D from the write-or-hold select below
write or hold                           aoi22  step write enable with the inverted input register bit 16, or the
                                               register's own inverted output, in one gate
reset                                   and2   the ring's synchronized reset clears the bit
committed bit                           dff    ring_clk; stores the bit itself, like every register
load or hold                            nor2,  loaded on a commit, held otherwise, with the staged and committed bits
                                        ao21,  made true by the cluster's two inverters; the cluster's one aoi22
                                        inv    serves the staged bit
crossing word bit 38                    dff    ring_clk; loaded at a transfer start
load or hold                            inv,   from the transfer start's unloaded copy through an inverter, since
                                        nand2, the inverted start's net carries 39 loads near its slew limit
                                        oa21
read back                               nor2,  address-2 read select with the staged bit, ORed into ``ring_out_data[16]``
                                        or2    ahead of its port buffer, which keeps its size
core copy                               dff,   clk; loaded on the capture of a transfer, with an inverter for the
                                        aoi22, entries that load the true value
                                        inv
table entries 0 to 3                    dff,   clk; loaded when the entry's header is taken, two through aoi22 and two
                                        aoi22, through ao22 and an inverter, since a cluster holds one aoi22
                                        ao22,
                                        inv
copy of ``check_entry``                 dff,   two flops on ``check_entry``'s own D nets, which have over 170 ps of
                                        inv    slack, so that the select loads none of the entry decodes, which lie on
                                               the compare path
checked entry's bit                     ao22   the entry's inverted bit, selected by the copy in two levels
duplicate mask                          and2,  the duplicate term has no net of its own: it reaches ``a_present``'s D as
                                        ao21   three products of the compare. Each product is masked on a leg with 96 to
                                               346 ps of slack, so no gate is added on the 15 ps compare leg
======================================  ====== =========================================================================

The ECO takes 10 flops and 27 gates from 7 clusters. Every flop keeps its clock pin: the three ring registers take
the flops of the cluster among the ring logic, which are on ``ring_clk``, and the core registers take flops on
``clk``, so no clock net changes. The new flops are not on the scan chains.

Nets and layers
~~~~~~~~~~~~~~~

The nets that change are the new gates' inputs and outputs, the tap nets that gain a load, the tie nets of the
clusters whose spares are taken, and the nets of the spliced pins: 67 nets. Only these are routed again, by the
stage ``eco/metal_route.tcl``. In a session of its own every other net's wiring becomes fixed special wiring, and
the changed nets keep their sound wires and are asked to route their new pieces on M2 to M5. The router takes that
range as a request: on the base of run R38 it kept every changed net to it but the configuration capture's net
(``_027887_``), whose new branch it took over M6 and M7, and the same happened to the capture's inverse when that
was tapped in its place, and to the spliced nets of the trial on run R34's base. On the base of record (run R42)
the ECO of run R41 takes the capture's two nets over M6 alone (6 wires and 4 V5 vias); three tapped copies of the
header takes keep the M6 and M7 wires that they have in the base, and V6 and M7 are unchanged. The ECO therefore
holds V6 and everything above it (M7, V7, M8, V8, M9, V9 and the pads), which keeps the supply mesh's masks and
its vias, and lets the signal layers M1 to M6 and the vias V0 to V5 change; the route stage fails if anything
above M6 changes. Cells, their places, fill and the supply straps are unchanged. The sign-off configuration of the
ECO holds the base's cells and places (``base_layers``) and the layers from V6 up against the base's final DEF.

The tall derivative
-------------------

Release 1.5 places the unit in a second chip's slot, 186.30 um wide and 298.08 um high: the die of releases 1.0 to
1.4 turned by a quarter, with the same area. The neighbors keep their sides, so the seed and source links stay on
the north edge, the reconstruction link on the west, mode decision on the east, and the ring, clocks, resets and
scan on the south. The derivative carries release 1.4's function, release 1.3's sources with the ``KEEP_DUPLICATES``
bit written into the RTL by the ECO's patch, which make applies to a copy. It is synthesized at 709 ps and built
through every stage of the flow with its own floorplan, pins, grid, tree, scan and spare cells. Its level is
``epazote_ibc_tall``, with the same clocks, modes, ports and register names as the other releases, and
``make GRADE=tall`` builds it.

Outline
~~~~~~~

The die keeps the 2.16 um margin, so the core is the wide core turned.

========  ================  ==========  ================================
outline   size um           area um2    rows and sites
========  ================  ==========  ================================
die       186.30 x 298.08   55,532
core      181.98 x 293.76   53,458      1,088 rows of 3,370 sites
========  ================  ==========  ================================

The starting utilization counts the standard cells of the synthesized netlist, every flop at the size of its scan
twin, the spare cells and the macros, over the core. At 709 ps the netlist of release 1.4's function gives about
11,090 um2 of cells, the 70 spare clusters 172 um2 and the macros 22,706 um2, which comes to about 63.5%. The
floorplan check holds the tall outline and a starting utilization of 62 to 64% with the spares counted.

Window
~~~~~~

A row of eight banks in four facing pairs is 133.76 um of macro, so in the 181.98 um core each of its four pin
channels is (181.98 - 133.76) / 4 = 12.055 um wide. Rows start 2 um from a macro, so a channel leaves 8.06 um of
row, below the 14 um that a tap needs, and the channels hold no cells. The window therefore lies across the whole
core width in the south of the die, in two rows of eight banks:

=================  =================  ===============================================================
part               y, um from core    contents
=================  =================  ===============================================================
logic region       192.30 to 293.76   aligner, lanes, step control, result queue, source buffer, seed
                                      intake, the north row's bank logic at its channel mouths
north bank row     108.30 to 192.30   even-word banks 0 to 7
band               84.00 to 108.30    the south row's bank logic at its channel mouths, the write
                                      register, the ring node and its reset synchronizer, the clock
                                      root buffers
south bank row     0 to 84.00         odd-word banks 8 to 15, flush with the south core edge
=================  =================  ===============================================================

Each pair is a bank in MY, its channel and a bank in R0, so that both banks' pins face the channel, and
back-to-back pairs abut. The macro pins lie on the bank's west edge in R0 and on its east edge in MY. In both
orientations the clock, enable and write enable pins lie 83.0 to 83.6 um above the bank's south edge and the
address pins 78.4 to 80.4 um above it, so every bank's control pins sit within 6 um of its channel's north mouth.
The write data pins lie 39.2 to 75.8 um up and the read data pins 0.1 to 36.6 um up. No bank is placed in MX or
R180, which would put the control pins at the south end of a channel that holds no cells, and no macro takes a
quarter turn, since its M4 pins must be reached along M4. Each macro moves up by less than one M4 pitch so that
its pins lie on the M4 tracks.

A channel carries only its pair's pin wiring: the 128 write data nets that both banks share, 2 x 128 read data
nets, the two banks' address, enable and clock nets, about 405 nets. Its vertical layers M3, M5 and M7 give about
773 tracks. The logic of each bank (address select, enables, the row select register and the AND of the row select
with the read word) sits at its channel's north mouth, in the band for the south row and in the first rows of the
logic region for the north row. Each bank's clock pin hangs on the register tree beside these registers, through a
buffer of its own (see the clocking below).

The row select of a row is a one-hot AND-OR chain through the row's four mouths onto three 128-bit buses. The south
row's buses leave the band and run north over the north row on M5 and M7 to the aligner, which lies along the
north face of the north row. The north row's buses start at its mouths beside the aligner. The window read stage,
estimated at SS with the macros derated by 10% and the rest by 5%, then comes to:

=====================================  =============  =============
part of the stage                      south row      north row
=====================================  =============  =============
macro clock to read data               240 ps         240 ps
read data up the channel, to 84 um     30 ps          30 ps
AND with the row select                20 ps          20 ps
OR chain over four mouths, 136 um      110 ps         110 ps
buses to the aligner                   80 ps, 110 um  15 ps, 15 um
total                                  480 ps         415 ps
=====================================  =============  =============

The stage has 709 - 21 - 60 - 24 = 604 ps, so the south row keeps about 120 ps. The first placement must confirm
it (the window read class of the path table). In the RTL the stage ends at the row registers, which take three
words from each bank row, and the next stage carries the words on to the aligner. The placer puts the row registers
in the band between the rows, so the routed layout keeps 133.3 ps in the class at SS (run R54), and the wire over
the north row falls in the next stage.

The reconstruction link enters on M6 on the west edge at the band's height. Its port registers (``write_valid``,
``write_word`` and ``write_data``) sit in the band beside the pins, and the write bus runs east along the band and
turns into every channel, down into the south row's pairs and up into the north row's pairs from their south
mouths. The farthest write data pin is the east channel's top one in the north row, about 160 um east and 76 um
up, so the longest branch is about 240 um. From the register's clock to the macro's setup (55 ps derated) that is
about 69 + 170 + 55 = 294 ps of the 628 ps, with the 128 nets of 16 loads each buffered along the band. The port's
input budget of 45% leaves 390 ps from the pin to the port register, of which about 30 ps are used.

Logic region
~~~~~~~~~~~~

The aligner lies along the north row's north face. The lanes lie north of it as strips side by side from west to
east, so that the shared segments and the source row run along one spine at the aligner's north side and each
lane's sum runs north to the compare tree. The source buffer and seed intake sit at the north edge under their
pins, and cost, step control and the result queue at the east under the mode decision pins. The logic region is
181.98 x 101.46 um. Less its south halo and the source buffer with its halo, about 17,900 um2 are left for about
10,300 um2 of cells, a density of about 58%. The band has 181.98 x 20.3 um of rows between the halos and was
estimated to hold about 800 um2 of cells, about 22%. The placement reports both densities. The first placement
(run R45) gave 56.7% in the logic region and 47.1% (1,665 um2) in the band, since the placer also puts the row
registers, which take three words from each bank row, and part of the aligner between the rows.

Pins
~~~~

Each link's pins lie on its edge beside the logic that takes them. Pins on the north and south edges use the
vertical layers M5 and M7, pins on the west and east edges M4 and M6, and pins that lie beside a bank row use M6
alone, since the macros block M1 to M4.

=====  =========================================  ==================  ===========================================
edge   ports                                      layers              position, um along the edge from the die's
                                                                      south-west corner
=====  =========================================  ==================  ===========================================
north  ``seed_*`` (66)                            M5, M7              6 to the source link, west of it
north  ``src_*`` (130)                            M5, M7              60 um centred on the source buffer
west   ``rec_*`` (149)                            M6                  60 um centred on the band
east   ``md_*`` (66)                              M4, M6              60 um centred on the logic region
south  ``ring_*`` (66)                            M5, M7              6 to 62, under the ring node
south  ``clk``, ``rst_n``, ``ring_clk``,          M5                  64 to 92, under the root buffers and the
       ``ring_rst_n``, ``test_mode``                                  synchronizers
south  ``scan_*`` (33)                            M5, M7              94 to 180
=====  =========================================  ==================  ===========================================

The south row and its empty channels cover the whole south core edge, so the nearest row to a south pin is in the
band, about 86 um up. No strip for the ring node fits under the south row, since the two rows and the band fill the
window's height. The ring node, its reset synchronizer and the clock root buffers therefore sit in the band, and
the south pins' nets run up over the south row on M5 and M7. The placement stage moves the ring node's cells into
the band straight above or below where the timed placement put them, and the placement report lists them. The
core reset synchronizer stays among its loads: its output gates ``md_valid``, ``seed_ready`` and ``src_ready``
within their port budgets, and from the band its path to ``md_valid`` missed the 227 ps by 154 ps in the first
placement (run R45). Its pin's net is timed by its own bound of one period and runs up through the band.

Clocking
~~~~~~~~

``clk`` enters at the south edge and drives 86 um of wire up to a root buffer (``BUFx16f``) in the band straight
above its pin, so the pin's driver sees one wire and one buffer input. The tree builder places its root buffer
there itself, since the band holds the nearest rows to the pin. The tree is built with a bound of 20 ps, tighter
than release 1.4's 30 ps: the branches to the window and to the logic region part right above the root, so a pair
between them shares little of the tree, and with 30 ps the worst timed pair came to 61.0 ps at SS (runs R46 and
R47). The tree's buffers stand in the band and the logic region, and
the wires between them cross the north row over the banks on M5 and M7, since the channels hold no cells. Each
macro clock pin gets a buffer of its own beside it before the tree, as in release 1.4's base, so the banks hang on
the register tree. ``ring_clk`` gets a root buffer in the band in the same
way, and its tree stays within the ring node. The skew is read as in the clocking section and must stay within
60 ps at SS and FF.

The clock's insertion delay from the south pin is longer than in the wide die, since the pin is 86 um from the
first row and the mode decision registers lie about 300 um of wire from it. As in every release, the port budgets
count from the mean clock arrival of the registers, against which the constraints set every port delay, and the
port registers must stay within 5% of the period of that mean. The insertion delay is therefore not charged to
the port paths, and the integration notes give it for the chip's own tree.

At FF a macro input needs 55 ps of hold (50 ps derated) and 8 ps of hold uncertainty. A mouth register's
clock-to-output is 34 to 47 ps at FF, and the macro clock pin's own buffer, which the tree takes as a register
sink, delays the macro clock by another 27 to 50 ps. An input whose register shares the leaf thus needs about 45
to 80 ps of delay, and the write data's branches of up to 240 um give much of it on their own. At SS the same
buffer delays the read launch by 40 to 70 ps, which the window read stage's margin of about 120 ps takes. The hold
cells at the banks and the arrival of each macro clock against its registers' at FF are reported after the tree.

Power grid
~~~~~~~~~~

The grid keeps the wide die's layers and pitches: rails on M1 and M2, straps on M5 and M6 at 5.4 um, M7 straps at
21.6 um under the mesh, and a mesh of 1.6 um straps on M8 and M9 at 21.6 um, with the macro grid's M5 straps at
1.08 um over the banks. The vertical straps (M5 and M9) are offset so that they lie symmetric about the tall
core's centre line, which gives nine M9 strap pairs across the 181.98 um core and fourteen M8 pairs along its
293.76 um. The logic draws most of the current: the banks and the source buffer are counted at 29.8 mW of about
160 mW. In the wide die the same logic filled a region of about 87 x 182 um east of the window; in the tall die it
fills about 101 x 182 um, so its current per unit area is about 15% lower, and the distance from any cell to the
nearest M9 strap is the same. The static drop is therefore estimated at or below the wide layouts' 2.0 to 2.4% per
rail (releases 1.0 to 1.4) against 3%. The early sign-off run on the placed layout and the final sign-off run
measure it.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Scan keeps 16 chains: chains 0 to 14 take the core flops in strips of equal count from west to east and chain 15
the ring flops, stitched after the first placement and again in the tree's order after it, as in release 1.4's
base. The spare cells go in after the timed placement, with the cluster mix of release 1.4's base but scan flops
(``SDFHx1``) in place of the plain spare flops. Each spare flop is spliced into the chain of its clock at the
chained flop nearest to it, with ``SE`` on the scan enable and ``D`` tied low, so the scan shift passes through it.

The rows lie only in the band and the logic region, so the clusters are set over these alone: ten columns of six
in the logic region at a pitch of 18.2 x 16.9 um, and ten in the band. 70 clusters of 17 give 1,190 spare cells,
about 1.5% of the placed cells. The half diagonal of the logic region's grid is 12.4 um and the cluster's half
length about 4.6 um, so every row point has a whole cluster within about 17 um. In the band's 20.3 um of rows at a
pitch of 18.2 um the farthest point lies sqrt(9.1^2 + 10.15^2) + 4.6 = 18.2 um from a whole cluster. The floorplan check holds the count to 1 to 2% and the reach to 25 um.

A metal-only ECO that takes a spare flop keeps its clock, ``SI``, ``SE`` and chain position and connects a new
``D`` net from spare gates. The flop's ``QN`` still drives the next flop's ``SI``, and the new logic takes ``QN`` as
a further load, so the chain keeps its order and length and the flop is scan-tested under its new name. The ECO's
scan description renames the flop and keeps its chain entry.

Goals
~~~~~

The derivative's goals are set in its configuration before its first layout run and are not changed after. Each
comes from release 1.2, the 1.41 GHz grade's last layout at the same period and function but for the control bit,
and from release 1.4's base, which measured what the spares add, and none is looser than release 1.1's figure.

=====================  ==================  =============================================================  ===========
goal                   value               derivation                                                     release 1.1
=====================  ==================  =============================================================  ===========
power, TT workload     at most 162.5 mW    159.51 mW of release 1.2, the spares' 0.9 mW of release 1.4's  162.90 mW
                                           base scaled to 709 ps (0.82 mW), and 2.2 mW for the window
                                           buses of the tall floorplan, rounded to 162.5 mW
cell area              at most 11,900 um2  11,515.5 um2 of release 1.2, 172 um2 of spare cells, and 1.8%  12,064.2
                                           for the scan spare flops' chain buffers and a new layout's     um2
                                           repair
duplicate schedule     at most 534.3       the slot schedule's estimate, as in releases 1.1 to 1.4        534.3
                       cycles per block
hold cells             at most 1,755       release 1.2's count at 709 ps, which release 1.4's base        5,682
                                           brought to 514 at 645 ps with the same stages
SLVT share             at most 10%         release 1.2's 4.8% and release 1.4's base's 9.6%               19.0%
=====================  ==================  =============================================================  ===========

Power, cell area and the duplicate schedule are goals of the sign-off configuration. The hold cells are held by
``make GRADE=tall hold-cells`` and the SLVT share by ``make GRADE=tall check-floorplan``.

Stages
~~~~~~

The derivative runs the layout stages of release 1.4's base: the tree and routing stages with 15 ps of setup and
5 ps of hold margin on the layout tool's estimates, then the post-route stages on the open extractor's parasitics
with 5 ps of setup and 4 ps of hold margin (repair, hold cells on the missed ends alone, threshold swaps,
downsizing, electrical limits and skew, and the last hold repair). A last stage then times the layout in the
flow's own mode as well, in which ``scan_en`` is free and only ``test_mode`` is held, so that fewer constants
pick among the cells' conditional arcs, and sizes up the cells of the paths that miss there, since the routed-layout check reads
that mode. On the layout of run R48 it resized one gate.
