epazote_ibc interface
=====================

This is what chip integration and verification see of epazote_ibc: its ports, their timing, the ring registers, and
the outcome wherever two requests meet on one address or resource. The formats and rules that the results follow are
given in the specification and are not repeated here.

Ports
-----

Times are shares of the port's clock period taken outside the block, counted from the mean clock arrival at the
block's registers. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

=======================  ===  ============  ======  =====  ============================================
port                     dir  clock         budget  edge   function
=======================  ===  ============  ======  =====  ============================================
``clk``                  in                         south  core clock, 709 ps
``rst_n``                in   async                 south  core reset, active low
``ring_clk``             in                         south  ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``           in   async                 south  ring reset, active low
``seed_valid``           in   ``clk``       40%     north  seed link transfer offered
``seed_ready``           out  ``clk``       40%     north  seed link transfer accepted
``seed_data[63:0]``      in   ``clk``       40%     north  header or seed pair
``src_valid``            in   ``clk``       40%     north  source link transfer offered
``src_ready``            out  ``clk``       40%     north  source link transfer accepted
``src_data[127:0]``      in   ``clk``       40%     north  source pixels
``rec_valid``            in   ``clk``       45%     west   reconstruction write
``rec_addr[11:0]``       in   ``clk``       45%     west   window word ``{y[6:0], x[8:4]}``
``rec_data[127:0]``      in   ``clk``       45%     west   16 reconstructed pixels
``rec_ptr[7:0]``         in   ``clk``       45%     west   superblocks reconstructed, modulo 256
``md_valid``             out  ``clk``       65%     east   result offered
``md_ready``             in   ``clk``       65%     east   result accepted
``md_data[63:0]``        out  ``clk``       65%     east   result
``ring_in_valid``        in   ``ring_clk``  50%     south  ring transfer in
``ring_in_data[31:0]``   in   ``ring_clk``  50%     south  ring header or data word
``ring_out_valid``       out  ``ring_clk``  50%     south  ring transfer out
``ring_out_data[31:0]``  out  ``ring_clk``  50%     south  ring header or data word
``test_mode``            in   ``clk``       50%     south  static in use, resets from the pins for test
``scan_en``              in   both          50%     south  scan shift enable, clock gate test enable
``scan_in[15:0]``        in   both          50%     south  scan chain inputs, chain 15 on ``ring_clk``
``scan_out[15:0]``       out  both          50%     south  scan chain outputs, chain 15 on ``ring_clk``
=======================  ===  ============  ======  =====  ============================================

Handshakes
----------

The seed and source links transfer a word at every rising ``clk`` edge at which valid and ready are both high. The
sender must hold valid and data until the transfer. ``seed_ready`` and ``src_ready`` are flop outputs and never
depend on the same cycle's valid. ``seed_ready`` is low while the core is in reset, until the core has a
configuration set, and while a header would find the block table full, and high in every other cycle. It rises at
the edge at which a result enters the result queue and frees a table entry. ``src_ready`` is low while the core is
in reset, until the second edge after the next block's header has been taken, while the buffer has too few free
words for that block, until the edge after the release that frees them, and in the cycle after each transfer. A
block's first source transfer is therefore taken at the third edge after its header transfer at the earliest, and a
transfer into freed words at the second edge after their release.

The reconstruction link has no ready. A write is performed one cycle after its transfer.

On the mode decision link a result is taken at an edge where ``md_valid`` and ``md_ready`` are both high. After that
edge ``md_valid`` is low for at least one cycle. While ``md_valid`` is high and ``md_ready`` low, ``md_valid`` and
``md_data`` do not change. ``md_valid`` is low during a core reset, and a result not yet taken when a core reset
asserts is lost.

Ring frames are forwarded with one ``ring_clk`` cycle of latency and cannot be refused. The two transfers of a frame
must be on consecutive cycles.

Resets
------

==============  =====================  =========================================================
reset           minimum length         in reset
==============  =====================  =========================================================
``rst_n``       64 ``clk`` cycles      from the 2nd ``clk`` edge after it falls to the 2nd after
                                       it rises
``ring_rst_n``  4 ``ring_clk`` cycles  likewise on ``ring_clk``
==============  =====================  =========================================================

Each reset holds its domain in reset for at least two edges. The core reset's 64 cycles also exceed three
``ring_clk`` periods, so the ring node sees every handshake signal of the core low before the core starts again.
Each crossing recovers from a reset of either side in any cycle of a transfer, so the resets need no order and no
overlap. After a core reset the seed and source senders
restart at the first block whose result had not been taken, and ``seed_ready`` stays low until the ring
node has passed a committed configuration set. When the ring node holds one, the core holds it within five
``ring_clk`` cycles after the core's synchronized reset rises. After a ring reset software writes LAMBDA, STEP_LIMIT
and TILE_SIZE and commits them. A commit that a ring reset follows within 10 ``ring_clk`` cycles may or may not
reach the core, and its clear with it. These cycle bounds and the reset lengths hold for ``clk`` periods of 600 to
800 ps and a ``ring_clk`` period of 10 ns.

Ring registers
--------------

=======  ==============  ======  ==========  =======================================================================
address  register        access  reset       bits
=======  ==============  ======  ==========  =======================================================================
0x00     CONTROL         RW      0           W: 0 commit, 1 clear counters with the commit. R: 0 committed set valid
0x01     LAMBDA          RW      0x0040      15:0 rate weight, staged
0x02     STEP_LIMIT      RW      0x0008      3:0 steps per seed, 16 KEEP_DUPLICATES, both staged
0x03     TILE_SIZE       RW      0x02000040  6:0 tile width, 25:16 tile height, both in 8-pixel units, staged
0x04     MAX_TURNAROUND  R       0           7:0 longest step turnaround in cycles, held at 255
0x05     LANE_BUSY       R       0           31:0 non-stall cycles with a row in the lane input registers
0x06     WORK_CYCLES     R       0           31:0 non-stall cycles with a block in the unit
0x07     STALL_CYCLES    R       0           31:0 cycles held by a stall
0x08     BLOCKS_DONE     R       0           31:0 results pushed
0x09     CORE_STATUS     R       0           0 the core holds a configuration set
=======  ==============  ======  ==========  =======================================================================

Bits not listed read as zero and ignore writes, as do addresses not listed. Registers 0x04 to 0x09 are read from the
last complete status snapshot of the core, which is renewed at least every six ``ring_clk`` cycles. They are zero
after a ring reset until the first snapshot arrives. During a core reset they keep the last snapshot taken before
it, and they restart from zero within four ``ring_clk`` cycles after it ends, and after a clear. A block is in the
unit, for WORK_CYCLES, from the edge at which it is checked to the edge at which its result enters the queue, both
included.

Requests that meet
------------------

==================================================  ==============================================================
case                                                outcome
==================================================  ==============================================================
reconstruction write to a bank that a read uses in  The write is performed. The read is repeated after it, so it
the same cycle                                      returns the bank's contents after the write, and the pipeline
                                                    holds one or more cycles.
reconstruction write to the same word that a read   As above. The read returns the written pixels.
uses
reconstruction write during a core reset            Ignored. Its area stays unmarked until its top-left word is
                                                    written again after the reset.
reconstruction write to an area in use by a block   Allowed, and the block uses whatever the banks hold when its
                                                    rows are read. The reconstruction must not start superblock
                                                    row N + 1 while a block of row N is in the unit or still to
                                                    be sent, which after a core reset includes the blocks that
                                                    the senders send again.
seeds of one block with the same vector             With the block's KEEP_DUPLICATES at 0, every seed but the
                                                    lowest index among them is dropped at intake and takes no
                                                    slot and no lane pass. With it at 1, every seed is refined.
                                                    The result is that of the lowest index either way.
                                                    LANE_BUSY and WORK_CYCLES count only the work of the seeds
                                                    that are refined, so they and the block's cycles differ.
equal vectors in seeds of two different blocks      Both are refined.
two candidates of one seed with equal cost          The center wins over a neighbor, and the lower neighbor index
                                                    wins among neighbors.
two seeds of a block with equal final cost          The lower seed index wins.
ring write while blocks are in flight               Staged only. A commit passes the whole set, which applies from
                                                    the next header taken. Blocks already taken keep their set.
ring write of a register while a commit of earlier  The committed set holds the values staged at the commit. The
values is passing to the core                       later write waits for the next commit.
ring read of a counter while the core updates it    Returns the last complete snapshot. Counters read one after
                                                    another may come from different snapshots.
seed header and source transfer in the same cycle   Independent. A block starts once both have been taken.
md_ready falling in the cycle that md_valid rises   No transfer. ``md_valid`` and ``md_data`` hold.
==================================================  ==============================================================
