epazote_ibc integration
=======================

epazote_ibc is a hard block of one flat level in ASAP7, 298.08 um wide and 186.30 um high, that refines AV1 intra
block copy vectors for one encoder core. Seeds and source pixels enter on the north edge, reconstructed pixels on
the west edge, and results leave to mode decision on the east edge. The block is programmed over a register ring,
and its clocks, resets and scan ports lie on the south edge. Port functions, handshakes and the register map are
given in the interface reference (epazote_ibc interface), and the behavior in the specification (epazote_ibc
specification).

Figures name the run that measured them. Run R13 is the whole sign-off of the layout that the flow of commit
89c6099 built from a clean checkout. The project's skew check, scan shift simulation and view checks were run on
the same layout.

Outline
-------

The origin is the lower left corner of the die. The 16 window banks fill the west 206.56 um of the core in two rows,
and the logic fills the rest, with the source buffer at the north edge under the source link pins.

====================  ==============================================================
item                  value
====================  ==============================================================
die                   (0, 0) to (298.08, 186.30) um, 55,532 um2, 1.6:1
core                  (2.16, 2.16) to (295.92, 184.14) um, 53,458 um2
macros                16 ``fakeram_256x128`` and one ``fakeregfile_64x64``
placed cells          82,236 standard cells without fill, taps and decaps (R13)
signal routing        M2 to M7, nothing above M7 (R13)
supply                rails on M1 and M2, straps on M5 to M9, pins on M9 (M8 and M9 in the LEF view)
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
seed link            ``seed_valid``, ``seed_ready``,              north  M5, M7  x 212.94 to 241.55  0.39 to 0.49
                     ``seed_data[63:0]``
source link          ``src_valid``, ``src_ready``,                north  M5, M7  x 245.92 to 293.58  0.33 to 0.41
                     ``src_data[127:0]``
reconstruction link  ``rec_valid``, ``rec_addr[11:0]``,           west   M6      y 63.38 to 122.96   0.38 to 0.45
                     ``rec_data[127:0]``, ``rec_ptr[7:0]``
mode decision link   ``md_valid``, ``md_ready``,                  east   M4, M6  y 63.61 to 122.70   0.86 to 0.96
                     ``md_data[63:0]``
ring                 ``ring_in_valid``, ``ring_in_data[31:0]``,   south  M5, M7  x 210.97 to 245.84  0.49 to 0.58
                     ``ring_out_valid``, ``ring_out_data[31:0]``
clocks and resets    ``clk``, ``ring_clk``, ``ring_rst_n``,       south  M5      x 247.36 to 257.29  2.45 to 2.50
                     ``rst_n``, ``test_mode``
scan                 ``scan_en``, ``scan_in[15:0]``,              south  M5, M7  x 259.07 to 293.39  1.04 to 1.11
                     ``scan_out[15:0]``
===================  ===========================================  =====  ======  ==================  ============

Spans and pitches are those of pin centers in the R13 layout.

Every switching port connects to exactly one cell, a buffer or an inverter, so each pin carries one gate load or
one driver. Hold repair put a delay buffer in front of the port buffer on some inputs (32 in R13). Most of these
cells lie within 20 um of their pins, and a few behind the west and south pins lie up to about 140 um away.
``clk`` and ``ring_clk`` each drive one clock buffer. ``test_mode`` is static and reaches the select and the
inverter of both reset synchronizers with no buffer.

Supply
------

VDD and VSS enter from above on M9. Each net has 14 vertical M9 straps, 1.6 um wide at a 21.6 um pitch, that run
from y = 2.151 um to 184.149 um, and in the layout these straps are the block's supply pins. VDD straps are centered
at x = 9.36 + 21.6k um and VSS straps at x = 6.16 + 21.6k um, for k from 0 to 13. Beneath them lie nine horizontal
M8 straps per net of the same width and pitch, centered at y = 9.36 + 21.6k um for VDD and 6.16 + 21.6k um for
VSS, for k from 0 to 8. Fourteen M7 straps per net carry the supply down to the M5 and M6 straps and the M1 and M2
rails. The chip's grid must connect to all 28 M9 straps, at many points along each, because sign-off held each
strap at the supply over its whole length.

The static drop is computed at the typical corner (0.70 V) from the power of the sustained workload.

==============  ===============  ===============  ====
figure          VDD              VSS              run
==============  ===============  ===============  ====
static drop     1.94% (13.6 mV)  2.19% (15.3 mV)  R13
limit           3%               3%
==============  ===============  ===============  ====

Both rails have their worst point at the source buffer, at (269.8, 170.2) um.

The drop of the chip's grid up to the M9 straps adds to these figures. A chip that holds the whole path from its
bumps to 3% therefore has 1.06% of VDD and 0.81% of VSS left for the chip grid at this block.

The SRAM views are abstract, so the specification counts 1.8 mW for each active ``fakeram_256x128`` and 1.0 mW for
the ``fakeregfile_64x64`` source buffer. Sign-off takes all 17 macros as active and adds these figures to the power
that each macro's typical Liberty view gives for the workload, 63.6 mW for the 16 banks and 7.7 mW for the source
buffer. Of the 162.9 mW total at the typical corner, 101.2 mW is macro power, including the 29.8 mW of added
estimates, and 2.4 mW is leakage (R13). A read uses six banks and a write one, so at most seven banks are active in
a cycle, and counting all 16 overstates the window's share. The macro figures are estimates.

Clocks
------

===========  ============  ==========  ==========  =============================================
clock        port          functional  scan shift  mean arrival at the registers, SS and FF (R13)
===========  ============  ==========  ==========  =============================================
core         ``clk``       709 ps      10 ns       305 ps, 189 ps
ring         ``ring_clk``  10 ns       10 ns       73 ps, 44 ps
===========  ============  ==========  ==========  =============================================

The two clocks are asynchronous in both modes, and the chip may take them from unrelated sources. Only the
configuration and status handshakes cross between them, through two-flop synchronizers inside the block, so the
chip needs no phase relation or balancing between ``clk`` and ``ring_clk``. Sign-off used 21 ps of setup and 8 ps of
hold uncertainty on both clocks, which must cover the jitter of the clocks that the chip delivers.

Port budgets count from the mean clock arrival at the block's registers. The chip's clock tree should therefore take
``clk`` as a sink with the insertion delay above when it balances this block against the seed, source,
reconstruction and mode decision blocks. Inside the block the core clock skew, over the 10,537 clock pins of the
registers and macros, is 51.7 ps at SS and 31.6 ps at FF against the specification's 60 ps, read as the
specification defines it (worst timed pair, late launch against early capture with common-path credit, run R15 on
the release 1.0 layout, the same on release 1.1's), and every port register lies within 12.8 ps of the mean arrival
(R13).

Resets
------

Both resets are active low and asynchronous at their pins. Each is synchronized by two flops in its domain, so
it asserts and releases at the second edge of that domain's clock after the pin changes. The clock of a domain must
run while its reset is held.

==============  ==========  ==================================================================
reset           domain      minimum length
==============  ==========  ==================================================================
``rst_n``       core        64 ``clk`` cycles (45.4 ns), and longer than three ``ring_clk`` periods
``ring_rst_n``  ring node   4 ``ring_clk`` cycles
==============  ==========  ==================================================================

The resets need no order and no overlap. After power-up:

#. Start both clocks and hold both resets low for at least their minimum lengths.
#. Release the resets in either order.
#. Write LAMBDA, STEP_LIMIT and TILE_SIZE over the ring, then write CONTROL with bit 0 set to commit them.
#. The core holds the committed set within 10 ``ring_clk`` cycles of the cycle in which the commit's data word is
   offered on the ring. CORE_STATUS bit 0 then reads 1 and ``seed_ready`` can rise.

After a core reset alone, the ring node passes its committed set again with no software action, and the core holds
it within five ``ring_clk`` cycles after its synchronized reset rises. After a ring reset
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
  minus four. A block further ahead can stall the unit for good. The testbench covers blocks sent at the lowest
  ``rec_ptr`` that the rule allows, and no test breaks the rule.
* The reconstruction writes the top-left word of each superblock first. The reconstruction must not start
  superblock row N + 1 while a block of row N is in the unit or still to be sent, which after a core reset includes
  the blocks that the senders send again.
* ``rec_ptr`` restarts from 0 for a new tile only once every block of the previous tile has left the unit, and the
  send rule counts the new tile.
* After a core reset, the seed and source senders both restart at the first block whose result had not been taken
  on the mode decision link, because neither link marks the start of a block.
* ``scan_en`` and ``test_mode`` are held low in functional operation.

Scan
----

Scan has 16 chains. Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` and holds the flops of one clock domain.

==========  ============  =====================
chains      clock         flops per chain (R13)
==========  ============  =====================
0 to 14     ``clk``       700 or 701
15          ``ring_clk``  298
==========  ============  =====================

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
simulation on the final netlist, which gave back all bits in order and with the polarity of each chain on the R13
layout. Chains 0 and 7 (700 flops) and 15 return their data in phase, and the others inverted.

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

Throughput
----------

The sustained workload is the testbench run ``workload``: 246 blocks, 8x8 and 16x16 mixed, with four seeds each
(some illegal), a step limit of 8, ``md_ready`` high in 90% of cycles and ring commits in traffic. In run R13 it
gave these figures on the RTL at a ``clk`` period of 709 ps (1.41 GHz), with four lanes.

======================  ======================
figure                  R13
======================  ======================
blocks per second       2.20 million
cycles per block        641.1
cycles per 8x8 block    145.9 (122 blocks)
cycles per 16x16 block  1,128.4 (124 blocks)
lane occupancy          94.1%
stall share             1.10%
======================  ======================

Blocks and cycles are counted from events at the ports. The span runs from the first header taken on the seed
link to the last result taken on the mode decision link. Cycles per block is the span over the 246 blocks, and
blocks per second follows from it at 709 ps a cycle. The per-size figures charge each result the cycles since the
result before it, so they give the share of the span that each size takes. They are not the latency of a block,
because several blocks are in the unit at once. Lane occupancy is LANE_BUSY over WORK_CYCLES, read over the ring
at the end of the run, and both counters leave stall cycles out. The stall share is STALL_CYCLES over the span.
The figures depend on the workload's mix of sizes, seeds and step counts. The gate-level runs of the synthesized
and final netlists in R13 gave 640.9 cycles per block and a stall share of 1.07% from each of their four start
states. The testbench draws ``md_ready`` from ``$urandom``, which the gate-level runs reseed, so their
backpressure differs from that of the RTL run.

Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/epazote_ibc/handoff/`` and then checks them
against the final layout. It fails when a view cannot be written or a check fails. On the R13 layout it took 58 s
on two threads.

=======================================  ======================================================================
file                                     content
=======================================  ======================================================================
``epazote_ibc.gds``                      the flow's GDS, the final layout merged with the standard cell
                                         layouts, in which the two SRAM macros keep their LEF abstracts
``epazote_ibc.v``                        final netlist, with the scan chains and without fill, tap or decap cells
``epazote_ibc.lef``                      outline, 515 signal pins with the layers and shapes of the final
                                         layout, VDD and VSS pins on their 14 M9 and 9 M8 straps, and
                                         obstructions over the whole of M1 to M7
``epazote_ibc_SS.lib``                   timing model of the functional mode at SS, 0.63 V, 100 C
``epazote_ibc_FF.lib``                   timing model of the functional mode at FF, 0.77 V, 0 C
``epazote_ibc_SS.spef``                  parasitics of the final layout
``epazote_ibc_FF.spef``                  the same parasitics as the SS file
``epazote_ibc_func.sdc``                 standalone constraints of the functional mode
``epazote_ibc_shift.sdc``                standalone constraints of the scan shift mode
``epazote_ibc_scan.def``                 scan chains, each chain's flops in shift order
=======================================  ======================================================================

In the abstract the M8 straps are pins beside the M9 ones, and the vias up to M8 and M9 are left out, so that M8
and M9 carry no obstruction and the chip's grid can reach the pins from above. M1 to M7 are obstructed over the
whole outline, so the signal pins must be reached from outside the block.

The kit has one set of extraction rules, so the two SPEF files are one extraction, written twice. It keeps the via
resistance and grounds every coupling capacitance at its full value.

Each Liberty model is written in a session of its own for its corner, from the final layout with the hand-off SPEF
and a copy of the functional constraints without their driving cells. A driving cell on ``clk`` would otherwise be
counted into every arc of the model. The models have setup and hold arcs for the inputs, clock-to-output arcs for
the outputs, and the insertion delay and pulse width checks of ``clk`` and ``ring_clk``. They model the functional
mode only. ``scan_en`` and ``test_mode`` are held at 0 and have no arcs, so shift timing at the chip must use the
netlist with ``epazote_ibc_shift.sdc``. The models also do not hold the bound of one clock period on ``rst_n`` and
``ring_rst_n``, which counts from the pin with no clock latency. They give each reset pin a setup arc to its clock
instead, which is optimistic by about the clock insertion delay (R13 at SS: 882 ps of slack on ``rst_n`` in the
model, 626 ps in the block). The chip must bound the two reset pins itself. Paths through the macros rest on the
typical-only SRAM views.

The standalone constraints are written from the project's constraints of each mode, read on the final layout with
both corners loaded. Every value is a number in ps or fF, and nothing is sourced. The port delays refer
(``-reference_pin``) to the clock pin of the register whose arrival lies nearest the mean arrival at both corners,
``u_intake.seeds[1][24]$_DFFE_PP_/CLK`` for ``clk`` and ``u_ring.u_frame.config_data[13]$_DFFE_PP_/CLK`` for
``ring_clk`` in R13. The files therefore fit this netlist only, and are written again with every new layout. The
driving cells name no library, so the files serve either corner.

``make handoff`` checks the views against the final layout as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - check
     - rule
     - R13
   * - LEF
     - Outline, signal pin names, layers and shapes equal to those of the final DEF. Supply pins equal to the DEF's
       M9 pins and M8 straps. Obstructions on exactly M1 to M7.
     - pass, 515 signal pins, 23 supply shapes a net
   * - GDS
     - Top cell and boundary equal to the DEF. Every signal pin labelled on a pin shape of its DEF layer and shape.
       Supply pin shapes equal to the DEF's.
     - pass, 515 signal pins, 28 supply shapes
   * - Liberty
     - Setup and hold slack of every port through the model within 2.0 ps of the block's, timed on the final
       layout and SPEF with every port delay at 0. The reset pins are listed and not compared.
     - pass, 1,018 slacks at each corner, worst 1.50 ps at SS and 0.58 ps at FF
   * - constraints
     - Read into a fresh session with no warning, error or script line, with the same clocks and, within
       0.01 ps, the same worst setup and hold slack at every port as the project's constraints.
     - pass in both modes, 2 clocks and 513 ports

Scan chains
~~~~~~~~~~~

``epazote_ibc_scan.def`` describes the 16 chains as the SCANCHAINS section of a DEF 5.8 file. It is traced from
the final database, each chain from its scan output back to its scan input, and it holds no components, nets or
geometry. It is therefore read together with the final DEF or the hand-off netlist of the same layout. The order
of the flops changes when the chains are stitched again, so a description fits only the netlist that it was
written with.

Each chain is named ``scan_n`` and is given by four statements.

=================  ===========================================================================================
statement          content
=================  ===========================================================================================
``+ PARTITION``    the clock port of the chain's flops, ``clk`` for chains 0 to 14 and ``ring_clk`` for 15
``+ START PIN``    ``scan_in[n]``
``+ ORDERED``      every flop of the chain in shift order, the one nearest ``scan_in[n]`` first, each as
                   ``NAME ( IN SI ) ( OUT QN )``
``+ STOP PIN``     ``scan_out[n]``
=================  ===========================================================================================

Instance names are written as in the final DEF, with the brackets inside a name escaped. The flop
``u_window.write_word\[1\]$_DFFE_PP_`` of the file is ``\u_window.write_word[1]$_DFFE_PP_`` in the Verilog
netlist. Buffers, hold buffers and inverters between the flops are not listed, since they hold no bit. They are
in the netlist only.

A table of the chains stands in comments ahead of the section, where a DEF reader passes over it. Its columns are
the chain, the partition, the number of flops, the number of inverting cells from ``scan_in[n]`` to
``scan_out[n]`` and the parity of that number. Every flop counts as an inverting cell because the scan flops have
only the QN output, and so does every inverter on the path. Parity 1 means that ``scan_out[n]`` gives the
complement of the bit that was shifted in.

``make handoff`` checks the file against the hand-off netlist, in which it traces every chain again from
``scan_out[n]`` through buffers, hold buffers and inverters to each flop's SI and on to a scan input. The clock of
every flop is traced through the clock buffers and clock gates to a port. The check requires the same chains with
the same start and stop pins, the partition equal to the clock of every flop, the same flops in the same order, and
the table's length, inversion count and parity equal to those of the netlist. It prints one line for each chain,
and for a chain that differs it names the first flop position at which the two disagree. A line or statement that
it cannot read fails the check.

The check passed on the final layouts of both releases.

=======  ======  ======  =========================================
release  chains  flops   result
=======  ======  ======  =========================================
1.0      16      10,811  pass
1.1      16      10,811  pass, with the same file as release 1.0
=======  ======  ======  =========================================

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO. A seed whose vector equals that of a lower-index seed of the
same block is dropped at intake, takes no slot and no lane pass, and is not refined (specification, Seed link).
The result of a block is unchanged while the window rows that it reads do not change during the block, and
LANE_BUSY and WORK_CYCLES count only the work of the seeds that are refined. No port, ring register, reset, clock
or scan chain changes, and no flip-flop is added. The specification now also states five latencies of the step
control, intake, source link and result queue that release 1.0's RTL already had (specification, Step schedule),
and the interface reference states when ``src_ready`` and ``seed_ready`` rise again.

For the chip, the layout changes inside the outline only. The ECO started from release 1.0's final database, added
486 cells and removed 8 next to the seed intake, moved no cell, and routed 1,192 nets again (run R17). The LEF
abstract is byte for byte the same as release 1.0's, and the GDS, netlist, Liberty, SPEF and standalone
constraints are written again from the ECO database by ``make ECO=1 handoff``, whose checks all passed. The
standalone constraints now refer their port delays to ``u_step.check_y_minus[10]$_DFFE_PP_/CLK``, the register
whose clock arrival now lies nearest the mean. The Liberty port slacks that moved by more than 1 ps are these
(worst of each group, port delays at 0, both views timed on their own layouts by the view check):

==================  ======  ==========  ==========  =========================================
port                corner  release     release     cause
                            1.0         1.1
==================  ======  ==========  ==========  =========================================
``src_ready``       SS      +88.8 ps    +83.6 ps    setup of the output, wires routed again
                                                    near the intake
``seed_ready``      SS      +124.6 ps   +120.4 ps   the same
``md_valid``        SS      +218.8 ps   +214.9 ps   the same
``md_data[63:32]``  SS      +261.2 ps   +258.1 ps   the same, worst bit
``src_ready``       FF      +333.6 ps   +331.0 ps   the same
``md_valid``        FF      +401.8 ps   +399.5 ps   the same
==================  ======  ==========  ==========  =========================================

Every other port's setup and hold slack in both views stayed within 1 ps of release 1.0's, and the worst port
slack of each group at each corner is unchanged but for the rows above and ``seed_data`` and ``seed_valid``, whose
worst input hold slack moved by at most 1.6 ps. The timing views still agree with the block within 1.11 ps at SS
and 0.58 ps at FF.

Throughput rises where hash search sends duplicate seeds. The duplicate workload at the end of the testbench run
``texture`` (240 blocks, 23.8% of the seeds duplicates) gave these figures on the RTL at 709 ps, beside the
sustained workload of release 1.0, whose few chance duplicates (6 of 984 seeds) are now dropped as well.

==============================  ===================  ===================
figure                          duplicate workload   sustained workload
==============================  ===================  ===================
blocks per second               2.61 million         2.21 million
cycles per block                539.9                637.1
cycles per block, schedule      534.3                630.0
estimate of the slot schedule   534.3                630.0
stall share                     1.04%                1.10%
==============================  ===================  ===================

With release 1.0's RTL the duplicate workload takes 645.7 cycles per block. The schedule figures leave the stall
cycles out of the span, as the slot schedule does, and equal the case generator's estimate from the
specification's schedule.

Release 1.2
-----------

Release 1.2 is release 1.1 with its power and area recovered by a layout ECO on release 1.1's final database. The
RTL, the netlist's function, the ports, pins, outline and clock tree are unchanged. The scan chains are stitched
again in the clock tree's order, 5,682 hold cells become 1,755, 11,961 SLVT cells become LVT and 7,754 cells take a
smaller size of their family (run R25, record ``runs/recovery.rst``).

==============================  ===============  ===============
figure                          release 1.1      release 1.2
==============================  ===============  ===============
power, TT, sustained workload   162.90 mW        159.51 mW
standard cells                  61.74 mW         58.36 mW
leakage, TT                     2.429 mW         2.313 mW
standard-cell leakage, SS 100C  1,688.7 uW       1,009.6 uW
cell area                       12,064.2 um2     11,515.5 um2
static drop, VDD and VSS        1.94%, 2.19%     1.94%, 2.18%
==============================  ===============  ===============

The macro power in these figures is the specification's estimate for static drop, and the standard-cell leakage at
SS comes from ``make leakage`` with the libraries' tables under the constraints' case analysis.

Port timing moved, since the swaps and sizes spent slack near the ports. The worst slack of each port group that
moved by 5 ps or more, with port delays at 0 as in the view check, each view timed on its own layout:

=====================  ======  ==========  ==========
port                   corner  release     release
                               1.1         1.2
=====================  ======  ==========  ==========
``src_ready`` setup    SS      +83.5 ps    +60.2 ps
``seed_ready`` setup   SS      +120.4 ps   +87.8 ps
``md_valid`` setup     SS      +214.9 ps   +205.5 ps
``md_data`` setup      SS      +225.7 ps   +238.7 ps
``scan_out`` setup     SS      +160.3 ps   +100.9 ps
``rec_ptr`` setup      SS      +754.5 ps   +677.6 ps
``rec_data`` hold      SS      -201.6 ps   -215.4 ps
``src_data`` hold      SS      -204.7 ps   -224.2 ps
``src_data`` hold      FF      -148.2 ps   -158.9 ps
``rec_data`` hold      FF      -145.5 ps   -156.4 ps
``ring_in_data`` hold  SS      -16.7 ps    -25.0 ps
=====================  ======  ==========  ==========

The negative hold figures are those of an input with no outside delay, and the budgets of the specification still
hold at every port in sign-off. The other groups moved by less, and the timing views agree with the block within
1.69 ps at SS and 0.62 ps at FF.

The chains keep their flops, lengths and ports, and their order is new. The hand-off's scan description gives each
chain's flops in shift order and its polarity, and must replace release 1.1's. Chains 5, 6 and 13 now shift in
phase and chain 7 inverts, so that chains 0, 5, 6, 13 and 15 are in phase and the others invert.

The 1.55 GHz grade
------------------

The grade is a second implementation of release 1.1's function at a ``clk`` period of 645 ps, built from the RTL
with its own change on top of release 1.1's (``make GRADE=fast``). Its outline, ports and pin placement are those
of releases 1.1 and 1.2, so the chip can place either grade in the same spot: the grade's LEF has the same size,
298.08 x 186.30 um, and the same 517 pins, each on the same layer with the same shapes as release 1.1's
(``flow/compare_lef.py``, run R32). Everything inside the outline is the grade's own. The ring and scan clocks, the
corners, the uncertainty, the skew budget and every port budget as a share of the period are unchanged, and so are
the register map, the resets and the interface behavior.

===========  ============  ==========  ==========  =============================================
clock        port          functional  scan shift  mean arrival at the registers, SS and FF (R32)
===========  ============  ==========  ==========  =============================================
core         ``clk``       645 ps      10 ns       286 ps, 178 ps
ring         ``ring_clk``  10 ns       10 ns       74 ps, 45 ps
===========  ============  ==========  ==========  =============================================

===================  ============  ===========  =============  =========================
link                 clock         outside      outside, ps    inside, ps
===================  ============  ===========  =============  =========================
seed, source         ``clk``       40%          258.0          387.0
reconstruction       ``clk``       45%          290.3          354.8
mode decision        ``clk``       65%          419.3          225.8
ring                 ``ring_clk``  50%          5,000          5,000
scan ports, shift    both clocks   50%          5,000          5,000
===================  ============  ===========  =============  =========================

The mode decision outputs must therefore leave the block within 225.8 ps, and the chip's mode decision block has
22 ps less for ``md_valid`` and ``md_data`` than at 709 ps. Minimum delays stay at zero.

The worst port slack of each group in the grade's Liberty views, with port delays at 0 from the clock edge at the
port as in the view check, against release 1.2's views (run R25):

=================  ===========  ===========  ===========  ===========
port               setup SS,    setup SS,    hold FF,     hold FF,
                   release 1.2  grade        release 1.2  grade
=================  ===========  ===========  ===========  ===========
``seed_valid``     +625.4 ps    +573.0 ps    -141.3 ps    -129.9 ps
``seed_data``      +713.6 ps    +618.4 ps    -148.1 ps    -138.8 ps
``src_valid``      +612.8 ps    +563.9 ps    -133.5 ps    -137.2 ps
``src_data``       +768.2 ps    +669.3 ps    -158.9 ps    -141.1 ps
``rec_valid``      +636.3 ps    +607.9 ps    -144.0 ps    -134.1 ps
``rec_addr``       +750.6 ps    +690.7 ps    -151.5 ps    -139.2 ps
``rec_data``       +716.4 ps    +667.3 ps    -156.4 ps    -137.0 ps
``rec_ptr``        +677.6 ps    +626.0 ps    -144.7 ps    -117.0 ps
``md_ready``       +794.1 ps    +726.5 ps    -151.1 ps    -150.3 ps
``seed_ready``     +87.8 ps     +34.2 ps     +260.9 ps    +237.0 ps
``src_ready``      +60.2 ps     +37.4 ps     +251.5 ps    +249.4 ps
``md_valid``       +205.5 ps    +187.3 ps    +233.7 ps    +212.0 ps
``md_data``        +238.7 ps    +198.1 ps    +215.8 ps    +203.7 ps
``scan_out``       +100.9 ps    +112.4 ps    +103.5 ps    +103.2 ps
=================  ===========  ===========  ===========  ===========

The ring ports keep more than 9 ns of setup slack. The grade's inputs carry their hold delay in their own port
buffers (hold-buffer cells on 335 ports), so the hold at most input pins improved by 9 to 28 ps at FF, while
``src_valid``, whose buffer stayed fast, lost 3.7 ps. The views of run R32 read ``src_valid`` 5.6 ps optimistic in
setup at SS, since the model writer did not follow the full adders' arcs from their carry output to their sum, and
2.8 ps apart in hold at FF, since it timed two inputs of one gate as switching together. The views are now written
one gate input at a time with those arcs carried, and on the same layout every port lies within 1.10 ps of the
block at SS and 0.59 ps at FF (``make GRADE=fast handoff``).

==============================  ===============  ===============
figure                          release 1.2      grade
==============================  ===============  ===============
clock                           709 ps           645 ps
power, TT, sustained workload   159.51 mW        175.90 mW
leakage, TT                     2.313 mW         2.357 mW
cell area                       11,515.5 um2     11,700.1 um2
static drop, VDD and VSS        1.94%, 2.18%     2.08%, 2.34%
blocks per second, sustained    2.21 million     2.43 million
cycles per block, sustained     637.1            637.0
blocks per second, duplicates   2.61 million     2.87 million
cycles per block, duplicates    539.9            539.6
==============================  ===============  ===============

The macro power in the grade's figures is the specification's estimate scaled by the clock ratio, 1.98 mW for each
window bank and 1.10 mW for the source buffer. The throughput figures come from the testbench at the grade's
period, with the grade's RTL (run R32). The grade keeps every cycle figure of release 1.1 but for the ring's
events, which fall on other core cycles at the shorter period: the sustained workload takes 1,722 stall cycles
where it took 1,728, and 637.0 cycles per block where it took 637.1. Release 1.1's RTL at 645 ps gives the same
figures.

The grade's scan chains hold 707 or 708 flops on chains 0 to 14 and 298 on chain 15, stitched in the clock tree's
order, and the hand-off's scan description gives their order and polarity: chains 1, 2, 4, 9, 11, 12, 14 and 15
shift in phase and the others invert.

Not checked
-----------

* The SRAM timing and power views are typical only. Paths through the macros carry twice the cells' derate, and
  macro power, total power and the static drop are estimates.
* The latest late clock arrival against the earliest early one over all sinks, with no credit for the common part
  of the tree and pairing sinks that no path joins, is 71.8 ps at SS and 47.3 ps at FF (run R15). It is given as
  information only, since the specification's skew budget is the worst timed pair.
* Sign-off timed the slow and the fast corner with the same wire parasitics, because the kit has one set of RC
  rules.
* Current density in the supply grid is not judged.
* Capture in test mode is not a timed mode, and the scan simulation checks shift only.
* The two SRAM macros have no layout in the kit, so DRC and LVS took them as their LEF pins. The DRC deck ran on
  114 of the die's 570 windows. The kit has no LVS deck, so the layout's metal and vias were
  traced to the cell pins and no device was extracted. The kit has no antenna rules.
* The clock-domain crossing check is structural and searched the functional mode only. The behavior of the
  handshakes across resets rests on the testbench.
* The power comes from an activity run without cell delays, so glitch power is left out.
* A breach of the seed link's readiness rule has no test, since it needs a sender that breaks the rule.
* The hand-off views were checked against the block's own layout only. No chip-level analysis has read them.

Release 1.4
-----------

Release 1.4 is the 1.55 GHz grade on a base with spare cells (``make GRADE=spare``), with one functional change put
in by a metal-only ECO (``make ECO=3``). Its outline, ports, pin placement, clocks, port budgets and timing views are
those of release 1.3, and its LEF is held to release 1.1's like the grade's.

The ECO adds ``KEEP_DUPLICATES``, bit 16 of the ring register ``STEP_LIMIT`` (address 0x02). It is read and written
with the rest of ``STEP_LIMIT``, staged, and passed to the core by a commit (``CONTROL`` bit 0) with the whole
configuration set, and it applies from the next block header that the core takes. It resets to 0 on a ring reset.

================  =============================================================================================
value             behavior
================  =============================================================================================
0 (reset)         A seed whose vector equals that of a lower-index seed of its block is dropped at intake, as in
                  releases 1.1 to 1.3. Every result, count and throughput figure of release 1.3 holds.
1                 Every seed is refined, as in release 1.0. The results are the same, since a refined duplicate
                  ends where its lower-index copy ends and the lower index wins the tie, but the block takes the
                  cycles of release 1.0 (645.6 cycles per block on the duplicate workload against 539.6, run
                  R41), and ``LANE_BUSY`` and ``WORK_CYCLES`` count the duplicates' work.
================  =============================================================================================

Software that needs release 1.0's timing or counters sets the bit together with the step limit (for example
``STEP_LIMIT = 0x00010008``) and commits the set. A write of ``STEP_LIMIT`` with bit 16 at 0 clears it, so software
that writes only the step limit keeps release 1.1's behavior. The new registers are a staged, a committed and a
crossing copy in the ring domain, and a core copy and one bit for each of the four block table entries in the core
domain. The crossing copy travels in the existing configuration handshake, so the resets and crossings behave as
before. The ECO's registers are not on the scan chains.

The layout keeps every cell of the base in place, and the changed wiring lies on M1 to M6 and V0 to V5; V6, M7, the
supply mesh's top layers (V7, M8, V8 and M9) and the pins are unchanged.

Release 1.5, the second chip
----------------------------

Release 1.5 is the block for a second chip's slot, 186.30 um wide and 298.08 um high, with release 1.4's function
at 1.41 GHz (``make GRADE=tall``), whose configuration and status transfer registers no reset loads. Its ports,
clocks, resets, budgets as shares of the period, ring registers and scan are those of the wide block, and the
neighbors keep their sides. Figures come from run R54, the layout of commit e2316ae.

====================  ==============================================================
item                  value
====================  ==============================================================
die                   (0, 0) to (186.30, 298.08) um, 55,532 um2, 1:1.6
core                  (2.16, 2.16) to (184.14, 295.92) um, 53,458 um2
window                two rows of eight banks across the core, the south row from
                      y = 2.16 um, the band between the rows from 86.2 to 110.5 um,
                      the north row up to 194.5 um
logic                 north of the window, with the source buffer at the north edge
placed cells          78,369 standard cells without fill, taps and decaps, 1,190 of
                      them spare cells
signal routing        M2 to M7, nothing above M7
supply                rails on M1 and M2, straps on M5 to M9, pins on M9 (M8 and M9 in
                      the LEF view)
====================  ==============================================================

The chip must not route over the block on M1 to M7. Pins follow the same rules as on the wide block: dictionary
order within a group, from west to east on the north and south edges and from south to north on the west and east
edges, and alternating layers where a group has two.

===================  ===========================================  =====  ======  ===================  ============
group                ports                                        edge   layers  span, um             pitch, um
===================  ===========================================  =====  ======  ===================  ============
seed link            ``seed_valid``, ``seed_ready``,              north  M5, M7  x 6.83 to 94.86      1.32 to 1.40
                     ``seed_data[63:0]``
source link          ``src_valid``, ``src_ready``,                north  M5, M7  x 99.80 to 159.31    0.41 to 0.51
                     ``src_data[127:0]``
reconstruction link  ``rec_valid``, ``rec_addr[11:0]``,           west   M4, M6  y 88.72 to 107.92    0.08 to 0.18
                     ``rec_data[127:0]``, ``rec_ptr[7:0]``
mode decision link   ``md_valid``, ``md_ready``,                  east   M4, M6  y 215.63 to 274.70   0.86 to 0.96
                     ``md_data[63:0]``
ring                 ``ring_in_valid``, ``ring_in_data[31:0]``,   south  M5, M7  x 6.44 to 61.58      0.80 to 0.90
                     ``ring_out_valid``, ``ring_out_data[31:0]``
clocks and resets    ``clk``, ``ring_clk``, ``ring_rst_n``,       south  M5      x 66.78 to 89.20     5.57 to 5.62
                     ``rst_n``, ``test_mode``
scan                 ``scan_en``, ``scan_in[15:0]``,              south  M5, M7  x 95.29 to 178.72    2.56 to 2.64
                     ``scan_out[15:0]``
===================  ===========================================  =====  ======  ===================  ============

The reconstruction pins lie within the band's height, on M4 and M6 in turn, so that their wires need no track over
the banks. Their pitch is that of the two layers together, and each layer's pins are 0.26 to 0.36 um apart. The
south pins lie under the south bank row, and their nets run up over it on M5 and M7 to the band, where the ring
node, its reset synchronizer and both clocks' root buffers stand.

================  ============  ==========================================================================
clock             port          mean arrival at the registers, SS and FF
================  ============  ==========================================================================
core              ``clk``       307.2 ps, 190.6 ps (``make GRADE=tall macro-clocks``)
================  ============  ==========================================================================

Port budgets count from that mean arrival, as on the wide block, and the chip's tree takes ``clk`` as a sink with
that insertion delay. The tall die puts ``clk`` 86 um from its first row; the insertion delay is about 2 ps longer
at SS than release 1.0's 305 ps. The core clock skew is 51.0 ps at SS and 36.2 ps at FF against 60 ps.

At sign-off (run R54) the output ports keep 38.5 ps of setup at SS (``md_data[23]``) and 57.5 ps of hold at FF
(``md_data[30]``), and the port registers lie within 17.1 ps of the mean arrival at SS. The inputs keep 0.9 ps of
hold at FF at their thinnest (``src_data[61]``, the block's worst hold path). The Liberty views of the hand-off
give each port's slack within 1.15 ps at SS and 0.56 ps at FF of the block's own timing.

The ring map is that of release 1.4: ``KEEP_DUPLICATES`` is bit 16 of ``STEP_LIMIT`` (address 0x02), staged,
committed with the set and applied from the next block header, reset 0, with the behavior of each value as given
in the release 1.4 section above. In release 1.5 it is written in the RTL, so its registers are ordinary registers
of the design on the scan chains. The 16 chains hold 11,124 flops, 210 of them spare flops: chains 0 to 14 hold 713
to 729 flops and chain 15 the 307 ring flops. The scan description of the hand-off lists the spare flops under
their own names (``spare_cN_dff_K``). An ECO of the chip that takes one keeps its scan pins and chain position.
