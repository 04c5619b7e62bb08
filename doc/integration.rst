epazote_ibc integration
=======================

epazote_ibc is a hard block of one flat level in ASAP7, 298.08 um wide and 186.30 um high, that refines AV1 intra
block copy vectors for one encoder core. Seeds and source pixels enter on the north edge, reconstructed pixels on
the west edge, and results leave to mode decision on the east edge. The block is programmed over a register ring,
and its clocks, resets and scan ports lie on the south edge. Port functions, handshakes and the register map are
given in the interface reference (epazote_ibc interface), and the behavior in the specification (epazote_ibc
specification).

Figures name the run that measured them. Run R8 is the whole sign-off of the routed layout of commit 446844a.

Outline
-------

The origin is the lower left corner of the die. The 16 window banks fill the west 205.76 um of the core in two rows,
and the logic fills the rest, with the source buffer at the north edge under the source link pins.

====================  ==============================================================
item                  value
====================  ==============================================================
die                   (0, 0) to (298.08, 186.30) um, 55,532 um2, 1.6:1
core                  (2.16, 2.16) to (295.92, 184.14) um, 53,458 um2
macros                16 ``fakeram_256x128`` and one ``fakeregfile_64x64``
placed cells          81,957 standard cells without fill, taps and decaps (R8)
signal routing        M2 to M7, nothing above M7 (R8)
supply                rails on M1 and M2, straps on M5 to M9, pins on M9
====================  ==============================================================

The chip must not route over the block on M1 to M7. M8 and M9 hold the block's supply mesh.

Pins
----

Signal pins lie on the die edge. Within a group they follow the dictionary order of their names, so bus bits
ascend, from west to east on the north and south edges and from south to north on the west and east edges. Where a
group has two layers the pins alternate between them. A pin shape is 0.024 x 0.084 um on M5, 0.032 x 0.070 um on
M7, 0.084 x 0.024 um on M4 and 0.070 x 0.032 um on M6. Exact positions are in the LEF view.

===================  ===========================================  =====  ======  ==================  ============
group                ports                                        edge   layers  span, um            pitch, um
===================  ===========================================  =====  ======  ==================  ============
seed link            ``seed_valid``, ``seed_ready``,              north  M5, M7  x 212.12 to 241.30  0.41 to 0.50
                     ``seed_data[63:0]``
source link          ``src_valid``, ``src_ready``,                north  M5, M7  x 245.72 to 293.33  0.32 to 0.41
                     ``src_data[127:0]``
reconstruction link  ``rec_valid``, ``rec_addr[11:0]``,           west   M6      y 63.38 to 122.96   0.38 to 0.45
                     ``rec_data[127:0]``, ``rec_ptr[7:0]``
mode decision link   ``md_valid``, ``md_ready``,                  east   M4, M6  y 63.61 to 122.70   0.86 to 0.96
                     ``md_data[63:0]``
ring                 ``ring_in_valid``, ``ring_in_data[31:0]``,   south  M5, M7  x 210.20 to 245.39  0.50 to 0.58
                     ``ring_out_valid``, ``ring_out_data[31:0]``
clocks and resets    ``clk``, ``ring_clk``, ``ring_rst_n``,       south  M5      x 246.88 to 256.96  2.50 to 2.54
                     ``rst_n``, ``test_mode``
scan                 ``scan_en``, ``scan_in[15:0]``,              south  M5, M7  x 258.73 to 293.39  1.04 to 1.13
                     ``scan_out[15:0]``
===================  ===========================================  =====  ======  ==================  ============

Spans and pitches are those of pin centers in the R8 layout. Each switching port has a buffer next to its
pin, and ``clk`` and ``ring_clk`` each drive one clock buffer. ``test_mode`` is static and reaches the two reset
selects with no port buffer.

Supply
------

VDD and VSS enter from above on M9. Each net has 14 vertical M9 straps, 1.6 um wide at a 21.6 um pitch, that run
from y = 2.151 um to 184.149 um, and in the layout these straps are the block's supply pins. VDD straps are centered
at x = 8.56 + 21.6k um and VSS straps at x = 5.36 + 21.6k um, for k from 0 to 13. Beneath them, nine horizontal M8
straps per net of the same width and pitch and sparse M7 straps carry the supply down to the M5 and M6 straps and
the M1 and M2 rails. The chip's grid must connect to all 28 M9 straps, at many points along each, because sign-off
held each strap at the supply over its whole length.

The static drop is computed at the typical corner (0.70 V) from the power of the sustained workload.

==============  ===============  ===============  ====
figure          VDD              VSS              run
==============  ===============  ===============  ====
static drop     2.04% (14.3 mV)  2.22% (15.5 mV)  R8
limit           3%               3%
==============  ===============  ===============  ====

Both rails have their worst point at the source buffer, at (269.5, 170.2) um.

The drop of the chip's grid up to the M9 straps adds to these figures. A chip that holds the whole path from its
bumps to 3% therefore has 0.96% of VDD and 0.78% of VSS left for the chip grid at this block.

The SRAM views are abstract, so the specification counts 1.8 mW for each active ``fakeram_256x128`` and 1.0 mW for
the ``fakeregfile_64x64`` source buffer. Sign-off takes all 17 macros as active and adds these figures to the power
that each macro's typical Liberty view gives for the workload, 63.9 mW for the 16 banks and 7.8 mW for the source
buffer. Of the 161.6 mW total at the typical corner, 101.4 mW is macro power, including the 29.8 mW of added
estimates, and 2.4 mW is leakage (R8). A read uses six banks and a write one, so at most seven banks are active in a
cycle, and counting all 16 overstates the window's share. The macro figures are estimates.

Clocks
------

===========  ============  ==========  ==========  ============================================
clock        port          functional  scan shift  mean arrival at the registers, SS and FF (R8)
===========  ============  ==========  ==========  ============================================
core         ``clk``       709 ps      10 ns       289 ps, 181 ps
ring         ``ring_clk``  10 ns       10 ns       76 ps, 46 ps
===========  ============  ==========  ==========  ============================================

The two clocks are asynchronous in both modes, and the chip may take them from unrelated sources. Only the
configuration and status handshakes cross between them, through two-flop synchronizers inside the block, so the
chip needs no phase relation or balancing between ``clk`` and ``ring_clk``. Sign-off used 21 ps of setup and 8 ps of
hold uncertainty on both clocks, which must cover the jitter of the clocks that the chip delivers.

Port budgets count from the mean clock arrival at the block's registers. The chip's clock tree should therefore take
``clk`` as a sink with the insertion delay above when it balances this block against the seed, source,
reconstruction and mode decision blocks. Inside the block the core clock skew is 48.1 ps at SS and 33.1 ps at FF
against the specification's 60 ps, and every port register lies within 30.2 ps of the mean arrival (R8).

Resets
------

Both resets are active low and asynchronous at their pins. Each is synchronized by two flops in its domain, so
it asserts and releases at the second edge of that domain's clock after the pin changes. The clock of a domain must
run while its reset is held.

==============  ==========  ==================================================================
reset           domain      minimum length
==============  ==========  ==================================================================
``rst_n``       core        64 ``clk`` cycles (45.4 ns), and longer than four ``ring_clk`` periods
``ring_rst_n``  ring node   4 ``ring_clk`` cycles
==============  ==========  ==================================================================

The resets need no order and no overlap. After power-up:

#. Start both clocks and hold both resets low for at least their minimum lengths.
#. Release the resets in either order.
#. Write LAMBDA, STEP_LIMIT and TILE_SIZE over the ring, then write CONTROL with bit 0 set to commit them.
#. The ring node passes the committed set to the core within a few ``ring_clk`` cycles. CORE_STATUS bit 0 then
   reads 1 and ``seed_ready`` can rise.

After a core reset alone, the ring node passes its committed set again with no software action. After a ring reset
alone, the core keeps its set and keeps working, and software must write and commit the whole set again. In test
mode the resets come from the pins without synchronization. The cycle-by-cycle behavior is in `the interface
reference, section Resets <interface.rst#resets>`__.

Ring
----

The ring node is one node of the chip's register ring. ``ring_in_valid`` and ``ring_in_data`` come from the
previous node and ``ring_out_valid`` and ``ring_out_data`` go to the next, all on ``ring_clk``. A frame is a header
and a data word on consecutive cycles. The node forwards every frame one ``ring_clk`` cycle later and cannot refuse
one.

Nodes are addressed by the hop count in header bits [31:24]. A request with a hop count of zero is for this node, and
any other request leaves with its count decreased by one. A request for this node therefore carries the number of
nodes that lie between its sender and this node. The response leaves with a hop count of zero and passes other
epazote_ibc nodes unchanged, so it returns to the sender on a closed ring. Header bits [7:0] give the register
address. The header fields are in `the specification, section Ring node <specification.rst#ring-node>`__ and the
registers in `the interface reference, section Ring registers <interface.rst#ring-registers>`__.

Rules for the neighboring blocks
---------------------------------

The block relies on these rules, which are stated in the specification and are not checked inside the block:

* The seed sender sends a block only once ``rec_ptr`` has reached at least the index of the block's superblock
  minus four. A block further ahead can stall the unit for good, and no test covers this case.
* The reconstruction writes the top-left word of each superblock first, and does not start superblock row N + 1
  while a block of row N is still in the unit.
* After a core reset, the seed and source senders both restart at the first block whose result had not been taken
  on the mode decision link, because neither link marks the start of a block.
* ``scan_en`` and ``test_mode`` are held low in functional operation.

Scan
----

Scan has 16 chains. Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` and holds the flops of one clock domain.

==========  ============  ====================
chains      clock         flops per chain (R8)
==========  ============  ====================
0 to 14     ``clk``       700 or 701
15          ``ring_clk``  298
==========  ============  ====================

The synchronizer flops are off the chains. Each scan flop feeds its inverted output to the next, so a chain with an
odd number of flops returns its data inverted. The order and polarity of each chain follow from the hand-off netlist.
``scan_en`` also drives the test enable of every clock gate.

==========  ===========  =============  ========================================  =================
mode        ``scan_en``  ``test_mode``  clocks                                    timed in sign-off
==========  ===========  =============  ========================================  =================
functional  0            0              ``clk`` at 709 ps, ``ring_clk`` at 10 ns  SS and FF
shift       1            1              both at 10 ns                             SS and FF
capture     0            1              set by the tester                         no
==========  ===========  =============  ========================================  =================

Sign-off compares the netlists with the RTL while it holds ``scan_en`` and ``test_mode`` at 0, and leaves
``scan_out`` out of the comparison. The shift through each chain is checked by the project's scan shift
simulation on the routed netlist, which gave back all bits in order and with the polarity of each chain (R8).

Port timing
-----------

Budgets are shares of the port's clock period taken outside the block, counted from the mean clock arrival at the
block's registers. The rest of the period is left for the block's logic.

===================  ============  ===========  =============  =========================
link                 clock         outside      outside, ps    inside, ps
===================  ============  ===========  =============  =========================
seed, source         ``clk``       40%          283.6          425.4
reconstruction       ``clk``       45%          319.1          390.0
mode decision        ``clk``       65%          460.9          248.2
ring                 ``ring_clk``  50%          5,000          5,000
scan ports, shift    both clocks   50%          5,000          5,000
===================  ============  ===========  =============  =========================

For an input the outside share holds the sender's clock-to-output time, the wire to the pin and the skew between
the sender's clock and this block's mean arrival. For an output it holds the wire from the pin, the receiver's setup
time and the same skew. The mode decision block samples late, so ``md_ready`` is caught in a flop beside its pin and
``md_valid`` and ``md_data`` must leave the block within 248.2 ps.

Minimum delays are zero on the ports that have a budget. An input must therefore not change before the block's mean
clock arrival, and a receiver whose clock arrives later than the block's must have its hold repaired on the chip's
side. Sign-off drove the inputs from ``BUFx4_ASAP7_75t_L`` and loaded the outputs with 10 fF. The Liberty views
table other drivers and loads. ``rst_n`` and ``ring_rst_n`` are bounded only by one period of their clock from
the pin to the synchronizer, and hold is not timed on them.

Hand-off views
--------------

``make handoff`` writes the views into ``build/epazote_ibc/handoff/`` from the final database.

=======================================  ======================================================================
file                                     content
=======================================  ======================================================================
``epazote_ibc.gds``                      layout merged with the standard cells
``epazote_ibc.v``                        final netlist, with the scan chains and without fill, tap or decap cells
``epazote_ibc.lef``                      outline, signal pins on the edges given above, VDD and VSS pins on their
                                         M8 and M9 straps, obstructions on M1 to M7
``epazote_ibc_SS.lib``                   timing model at SS, 0.63 V, 100 C
``epazote_ibc_FF.lib``                   timing model at FF, 0.77 V, 0 C
``epazote_ibc_SS.spef``                  parasitics for the slow corner
``epazote_ibc_FF.spef``                  parasitics for the fast corner
``epazote_ibc_func.sdc``                 standalone constraints of the functional mode
``epazote_ibc_shift.sdc``                standalone constraints of the scan shift mode
=======================================  ======================================================================

Each Liberty view is written in a separate session for its corner, from the block's constraints with their
driving cells left out, so that the chip's drivers set the input slew.

Not checked
-----------

* The SRAM timing and power views are typical only. Paths through the macros carry twice the cells' derate, and
  macro power, total power and the static drop are estimates.
* The core clock skew is measured within one analysis, late arrival against late and early against early. The
  latest late arrival against the earliest early arrival, with no credit for the common part of the tree, is
  91.8 ps at SS (R8).
* The slow and fast SPEF come from one set of RC rules, so their wire parasitics are the same.
* Current density in the supply grid is not judged.
* Capture in test mode is not a timed mode, and the scan simulation checks shift only.
* The two SRAM macros have no layout in the kit, so DRC and LVS took them as their LEF pins. The DRC deck ran on
  114 of the die's 570 windows. The kit has no LVS deck, so the layout's metal and vias were
  traced to the cell pins and no device was extracted. The kit has no antenna rules.
* The clock-domain crossing check is structural and searched the functional mode only. The behavior of the
  handshakes across resets rests on the testbench.
* The power comes from an activity run without cell delays, so glitch power is left out.
* The seed link's readiness rule has no test, since a breach needs a sender that breaks it.
