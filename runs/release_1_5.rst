R45 to R56: release 1.5, the tall derivative
============================================

The derivative is release 1.4's function, release 1.3's sources with the ECO's patch, synthesized at 709 ps and
implemented in the second chip's slot of 186.30 x 298.08 um (``make GRADE=tall``, in ``build/epazote_ibc_tall``).
Its goals were set in ``signoff/epazote_ibc_tall.toml`` at commit 63d6da6, with the plan and its review, before
the first layout run, and were not changed after. Every layout run used eight threads.

R45: first placement
--------------------

The flow of commit 63d6da6 through placement. Synthesis gave 72,678 cells (10,926 registers). The floorplan came out
as planned: 16 banks in R0 and MY, channels of 12.055 um without rows, a band of 24.3 um, 63.20% of the core before
the spares and 63.52% with them. Placement ended at -153.6 ps on one path and -15.8 ps on the next:

.. code-block:: text

   Startpoint: u_core_reset.stage2$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: md_valid (output port clocked by clk)
    69.58  189.16 v u_core_reset.u_reset_select/Y (AO22x1_ASAP7_75t_L)
    44.26  379.51 v output461/Y (BUFx6f_ASAP7_75t_SL)
  -460.85  227.15   output external delay
          -153.64   slack (VIOLATED)

The plan had put both reset synchronizers into the band with the ring node. The core's synchronized reset gates
``md_valid``, ``seed_ready`` and ``src_ready``, and from the band its path to the mode decision pins on the east edge
of the logic region is about 200 um, against the 227 ps that the port's 65% output budget leaves. The trial global
route put 1,566 edges over the adjusted capacity (all with free tracks), most of them in the band and over the
north row's south end between x = 50 and 100 um: the reconstruction pins spread 30 um above and below the band on
M6, whose only horizontal tracks over the banks are M6, and the ring node's 470 cells moved into the band there.
The grid reported eight rails, those of the first row above the north bank row, without a via over two strap
pitches, since the core straps stop 2 um above the banks and that row started 2.09 um above them.

Fixes of commit 4f37280: the core reset synchronizer stays where the placer puts it, the reconstruction pins lie
within the band's height on M4 and M6, and rows keep 2.3 um from a bank in y. Placement then ended at +24.6 ps with
1,112 edges over the adjusted capacity, the band at 47.1% (1,665 um2 of cells, about twice the plan's 800 um2,
since the placer also put the row registers and part of the aligner there) and the logic region at 56.7%.

The first tree stage also put a root buffer of its own beside each clock pin. The tree builder kept it, placed its
own root buffer ahead of it in the band, and moved the project's buffer into the logic region as a second level,
so the project's buffer was dropped: the builder's root buffers stand in the band at (65.6, 92.1) and
(67.0, 102.6) um, straight above the ``clk`` and ``ring_clk`` pins.

R46: first routed derivative
----------------------------

The flow of commit 4f37280 to GDS, the own checks and the whole sign-off run. Routing ended with 0 DRC markers, and
the post-route stages at +6.3 ps of setup (SS) and +4.1 ps of hold (FF) on the open extractor's parasitics, with
291 hold cells and 11,632.6 um2 of logic cells. The sign-off run passed 28 checks and failed only ``record``, since
the level had no row in ``runs/signoff.csv`` yet: setup +6.6 ps, hold +4.2 ps, power 158.73 mW, cell area
11,633 um2, static drop 2.67%, every goal met.

The project's skew check failed at SS:

.. code-block:: text

   skew slow  FAIL  61.0 ps worst timed pair, late against early with common-path credit (setup 53.9, hold 61.0)
   hold pair: launch u_step.issue_read_row[5]$_DFF_P_/CLK, capture u_window.g_bank[13].u_bank.u_ram/clk,
              common-path credit 15.9 ps, charge 61.0 ps

In the tall die the tree's root stands in the band, and its first branches part there for the logic region and
the window, so a pair between a step control register and a south-row bank shares little more than the root
(15.9 ps of credit). Banks 1, 13, 14 and 15 were clocked 12 to 16 ps after the median of the registers that drive
their inputs at FF (``make GRADE=tall macro-clocks``). The other checks passed: floorplan, routed layout (SLVT 4.0%),
stall paths (+127.4 ps worst at the clock gate enables), hold cells (291 against 1,755) and the four-state check
of the RTL and the final netlist.

R47: tree bound of 20 ps
------------------------

The tree stage of commit 4f37280 with the builder's skew bound at 20 ps in place of 30 ps, in a scratch build. The
spread of arrivals within one analysis at SS fell from 41.3 to 30.3 ps and the worst timed pair from 61.0 to
56.5 ps. The tree's balance costs some hold: the post-route stages put in 542 hold cells against 291.

========================  ==========  ==========
figure                    R46         R47
========================  ==========  ==========
worst pair SS             61.0 ps     56.5 ps
worst pair FF             46.8 ps     44.5 ps
setup, SS                 +6.3 ps     +5.5 ps
hold, FF                  +4.1 ps     +4.1 ps
hold cells                291         542
logic cells, um2          11,632.6    11,718.0
========================  ==========  ==========

Setup and hold are the open extractor's after the last post-route stage. Commit 9aa5e76 takes the 20 ps bound.

R48: sign-off of the 20 ps tree, record
---------------------------------------

The flow of commit 9aa5e76, rebuilt in ``build/epazote_ibc_tall``, gave the same final DEF as R47 byte for byte
(1c30d5ac). The sign-off command's whole run with ``--record`` passed: SIGNOFF PASS, 28 passed, setup +5.8 ps at SS,
hold +4.3 ps at FF, power 160.17 mW, cell area 11,718 um2, static drop 2.67%, port register skew 16.9 ps, mutants 27
of 30 and 18 of 20 with the same survivors as every release. Its RTL comparison proves the outputs, clocks, resets
and 2,368 macro inputs, and 10,386 of 11,005 registers' next states; the other 619 points rest on 64 random runs of
20,000 cycles with no difference: 512 bits of the lanes' ``column_held``, 55 of their ``block_held`` and 52 of
``u_step.u_rate.penalty_held``, all datapath registers (``rtl/points.txt`` of the run's folder).

The project's routed-layout check failed on setup, which no other check had shown:

.. code-block:: text

   setup          FAIL  worst setup slack -0.3 ps

It times the layout in the flow's own mode, with ``scan_en`` free and only ``test_mode`` held, and both corners in
one session. The path from ``u_step.u_rate.difference_x_held[2]`` to ``component_rate_held[4]`` read -0.35 ps there
and +11.3 ps in the functional mode at SS alone. Two AO21x1 gates on it read 36.8 and 37.2 ps there against 31.2
and 31.3 ps, at the same load and input slew; the cell's Liberty times it through conditional arcs. Commit 50757bc
adds a last post-route stage (``tall/flow_setup.tcl``) that adds the flow's mode to the stage's scenes and sizes up
the cells of paths that miss in it. On a copy of R48's layout it resized one gate and routed two nets again, with
0 DRC markers: the flow's mode read +2.4 ps, and the functional mode kept +5.5 ps of setup and +4.1 ps of hold on
the open extractor's parasitics.

R49: the derivative's final layout, record
------------------------------------------

The flow of commit 50757bc in ``build/epazote_ibc_tall``: the last stage resized the same gate as on the copy, and
the final DEF (ee34342b) equals the copy's byte for byte. The sign-off command's whole run with ``--record`` gave
SIGNOFF PASS with 28 checks passed (N/A: frozen, antenna, rebuilt, levels, faults, record), in 20 min 33 s. Every
step of the derivative's ``make signoff`` list passed on the same layout.

.. code-block:: text

   setup/func/SS         0.005775 ns, g_lane[3].u_lane.reference_pixels[56] to butterfly_held[42]
   hold/func/FF          0.004298 ns, g_lane[2].u_lane.column_held[33] to g_lane[1].u_lane.accumulators[477]/SI
   port_skew/func/SS/clk 0.016936 ns (at most 0.03545), 0 of 655 port registers over
   drop/VDD              2.6687 % (at most 3), 18.7 mV at u_source.u_ram.u_ram
   lines, branches       100 %, 99.486 %
   SIGNOFF PASS epazote_ibc_tall: 28 passed

==========================================  ===========================================================
own step                                    result
==========================================  ===========================================================
``check-floorplan``                         29 items pass: outline, 63.52% with the spares, banks in R0
                                            and MY, channels of 12.05 um without rows, band 24.34 um, 494
                                            band cells, spares 1.50% and 19.6 um reach, 210 spare flops
                                            on the chains, SLVT 4.3%
``check-route``                             0 DRC markers, setup +2.4 ps in the flow's mode, hold +4.1 ps
``skew``                                    56.5 ps SS, 44.5 ps FF
``macro-clocks``                            every bank within 9.6 ps at SS and 9.5 ps at FF of the median
                                            of the registers that drive its inputs; slew at the root
                                            buffers' inputs at SS 61.6 ps (``clk``) and 71.9 ps
                                            (``ring_clk``), 39.4 and 48.5 ps at FF
``stall-paths``                             +127 ps worst at the clock gate enables, 0 negative
``scan-shift``                              16 chains (711 to 733 flops, 307 on chain 15), 0 wrong bits
``hold-cells``                              542 against 1,755; 176 before macro inputs
``leakage``                                 1,024.3 uW at SS 100 C
``xcheck``, ``xcheck-netlist``              pass on the RTL and on the final netlist
``equivalence``                             final netlist proved equal to the patched RTL in 30 s
``bench-assert``                            every run from three random starts with assertions on
``handoff``                                 LEF 186.300 x 298.080 um with 515 signal pins (north 196,
                                            south 104, west 149, east 66), GDS, scan description of 16
                                            chains, Liberty port slacks within 0.94 ps at SS and 0.52 ps
                                            at FF of the block, SDC of both modes
``paths``                                   window read +190.6 ps, bank inputs +9.7 ps, lane datapath
                                            +5.5 ps at SS; 189 hold cells before 124 macro inputs
==========================================  ===========================================================

Each clock pin drives about 86 um of wire up to its root buffer in the band, so the root buffer's input sees a
slew of 61.6 ps at SS, slower than the tree's own (at most 27.4 ps at the registers at TT, sign-off's clocks check).
No limit of the project or of sign-off applies there; the Liberty tables of ``BUFx16f`` reach 320 ps.

The window read class keeps 190.6 ps at SS, more than the plan's estimate of about 120 ps for the south row, since
the row registers stand in the band between the rows. The congestion picture (``layout_tall_congestion.png``) shows
the crowded part of the global route: the south row's words run north from the row registers in the band over the
north row's second and third banks to the aligner, where the markers over the adjusted capacity lie. The
throughput of the sustained workload at 1.41 GHz is 637.1 cycles per block, 2.21 million blocks per second, with
94.1% lane occupancy and a longest turnaround of 14 cycles, the figures of release 1.2 at the same period.

The floorplan check was seen to fail on the wide die's final DEF of release 1.4's base, on 8 items (outline, band,
orientation, channels, source, channel rows, band cells and spare flops off the chains).

CI with the derivative
----------------------

``bash .ci/run`` on a clean clone of commit 89af489, with an empty HOME and no build folder, passed in 27 min 41 s:
releases 1.0 to 1.2 in one list (10 passed, with release 1.1's 8 and release 1.2's 7), release 1.4's base with the
ECO's layout list (7 and 4 passed), the ECO's function list (3 passed) and release 1.5's list (7 passed: the lock,
design and bench lists, the flow to GDS, the floorplan and routed-layout checks, ``signoff run --early``, the
equivalence proof and the four-state check of the final netlist). Every DEF that it built equals the records byte
for byte: ee34342b (release 1.5), 3590eecc and 9e4aa024 (release 1.4's base and ECO), e8fbacc0, 9ea093e2 and
f6bcfa52 (releases 1.0 to 1.2). The fourth list made CI no slower than the three of commit ca3a4f8 (1,860 s).

R50: the derivative's list on a clean clone
-------------------------------------------

On the clean clone of commit 89af489 that CI had built, ``make GRADE=tall signoff-steps`` and then ``make GRADE=tall
handoff`` ran the derivative's whole list as ``make signoff`` runs it, in 23 min 28 s: ``signoff: 16 passed, 0
failed``, with the sign-off command's run at SIGNOFF PASS, 29 passed (the record check now passes against the
committed rows of run R49), and every hand-off view written and checked. The layout was CI's, byte for byte the
final DEF of R49. The order of ``make signoff``'s lists, with the derivative's list started once the grade's layout
is built, was tried with a stand-in for make that only logs and sleeps: every list ran in its place, and a failed
grade build made the whole target fail.

R51: the release bars on the final layout, before the release run
-----------------------------------------------------------------

``signoff run signoff/epazote_ibc_tall.toml --release`` on the layout of R49 (``build/epazote_ibc_tall`` of
commit 919f5d2, the same final DEF ee34342b), with its own output folder, gave SIGNOFF PASS with 29 checks passed
(N/A: frozen, antenna, rebuilt, levels, faults) in 18 min 51 s, the record check included (54 of 54 items). It is a
trial of the bars and not the release run, which starts from a clean checkout of the release commit with ``make
signoff``.

R52: the release run of commit 65a5ed2
--------------------------------------

From a clean clone of commit 65a5ed2, with an empty HOME, the tools and nothing else of the machine's and the build
folder inside the clone, ``make signoff`` first and then ``signoff run signoff/epazote_ibc_tall.toml --release`` and
``signoff run signoff/epazote_ibc_spare.toml --release`` on the layouts that it built, in that order. ``make
signoff`` ran 9,066 s (2 h 31 min), under three and a half hours, and ended with exit 0::

    SIGNOFF PASS epazote_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN epazote_ibc_metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 14 passed, 0 failed        (releases 1.0 to 1.2; release 1.1's list 13 and release 1.2's 14 inside it)
    signoff: 14 passed, 0 failed        (the 1.55 GHz grade)
    signoff: 15 passed, 0 failed        (release 1.4's base, with the ECO's list of 15 inside it)
    signoff: release 1.4 hand-off passed
    signoff: 16 passed, 0 failed        (release 1.5)
    signoff: release 1.5 hand-off passed

The ECO's sign-off run ends SIGNOFF OPEN on its one pending goal, the nets routed again, as in run R43. The sign-off
command ends that run with exit 0, so the ECO's list counts the step as passed, as in run R44; the ECO is not signed
off. The ``SIGNOFF PARTIAL`` line of
the ECO's list is its function-only run (``signoff run --only`` of five checks into its own folder). With the
build ordered (commit 7c1a068), release 1.4's base passed its sign-off run inside ``make signoff``, which run R44
had failed on the missing DEF of release 1.1. Every final DEF came out byte for byte as recorded::

    e8fbacc0  build/epazote_ibc/6_final.def          release 1.0
    9ea093e2  build/epazote_ibc_eco/6_final.def      release 1.1
    f6bcfa52  build/epazote_ibc_power/6_final.def    release 1.2
    439e6425  build/epazote_ibc_fast/6_final.def     release 1.3, the grade
    3590eecc  build/epazote_ibc_spare/6_final.def    release 1.4's base
    9e4aa024  build/epazote_ibc_metal/6_final.def    release 1.4's ECO
    ee34342b  build/epazote_ibc_tall/6_final.def     release 1.5

The release bars then ran on those layouts, each with the figures held to the recorded rows (runs R49 and R42)::

    SIGNOFF PASS epazote_ibc_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (1,204 s)
    SIGNOFF PASS epazote_ibc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults     (1,176 s)

The derivative's record check passed 54 of 54 items and the base's 36 of 36, with its frozen check (4 of 4 items)
against release 1.1's DEF. The derivative's figures are R49's: setup +5.8 ps, hold +4.3 ps, power 160.17 mW, cell
area 11,718 um2, 637.1 cycles per block and 2.21 million blocks per second on the sustained workload, 534.3 on the
duplicate workload's schedule; its RTL comparison again rested 619 of 35,325 points on 20,000 random cycles. The
whole release run took 11,447 s (3 h 11 min). Release 1.4's ECO was not run with the release bars again: run R44
showed that they fail it on the same open goal, which no work since has changed.

R53: the status word in a core reset
------------------------------------

The core loaded its status word whenever its request and synchronized acknowledge were low, which a core reset
forces at every edge, so the word could change while the ring node's synchronizer still held the request of the
transfer before the reset, and the ring node could capture a word that changed within the last core cycle.
Commit e2316ae adds ``tall/transfer_hold.patch`` for release 1.5: each side loads its transfer word only out of its
own domain's reset, and an RTL assertion on each side requires the word to stay unchanged while the receiving
side's request synchronizer (the request sampled at the previous edge out of reset, and the second flop) or its
acknowledge still holds a transfer. The simulator ran the derivative's testbench runs with assertions on, seed 1,
in a scratch copy of the patched sources:

==========================================  ==============================================================
RTL                                         result
==========================================  ==============================================================
release 1.4's, with the assertions alone    ``core_resets`` fails (43 failures of the status assertion),
                                            ``traffic_resets`` fails (1), ``ring_resets`` passes
release 1.5's, with the patch               all 12 runs pass
==========================================  ==============================================================

The configuration assertion never failed: the ring node's configuration word can be loaded at the first edge of a
ring reset, with its request held low, so no capture follows, and the patch removes that load as well. The sign-off
command's function list on the patched sources (``--only lock,design,bench,coverage,mutants``, its own output
folder) passed: lines 100%, branches 99.5%, mutants 27 of 30 and 18 of 20, with the five survivors of every
release.

R54: the derivative's new layout, record
----------------------------------------

The flow of commit e2316ae in ``build/epazote_ibc_tall``, eight threads, from synthesis, in about 25 minutes. Synthesis
gave 71,251 cells (10,926 registers) against 72,678 before; the netlists differ throughout the lanes' datapath, not
only in the ring node. The stages read:

=================================  ==============  ==============
stage                              setup, SS       hold, FF
=================================  ==============  ==============
placement (layout tool)            +28.1 ps        -
tree (layout tool)                 +9.9 ps         +5.1 ps
routing (layout tool), 0 DRC       +17.0 ps        +8.0 ps
after the post-route stages        +5.8 ps         +4.1 ps
=================================  ==============  ==============

The post-route figures are the open extractor's. The last stage, which sizes paths that miss in the flow's own
mode, found none and changed nothing (the flow's mode read +5.8 ps). The final DEF is 54228ae6. The sign-off
command's whole run with ``--record`` and the derivative's configuration of commit db00714 gave SIGNOFF PASS with
29 checks passed (N/A: frozen, antenna, rebuilt, levels, record), the planted fault included:

.. code-block:: text

   setup/func/SS         0.006028 ns, g_lane[2].u_lane.reference_pixels[56] to butterfly_held[19]
   hold/func/FF          0.000915 ns, src_data[61] to u_source.hold_data[61]
   output_setup/func/SS  0.038482 ns, u_step.u_queue.entry_0[23] to md_data[23]
   port_skew/func/SS/clk 0.017071 ns (at most 0.03545), 0 of 657 port registers over
   drop/VDD              2.7361 % (at most 3), 19.2 mV at u_source.u_ram.u_ram
   power_mw              157.72 (at most 162.5), cell_area_um2 11536 (at most 11900)
   faults                status_loaded_in_reset: the command exited with 2 and printed '_seed1 FAIL'
   SIGNOFF PASS epazote_ibc_tall: 29 passed

Its RTL comparison rests 620 of 35,321 points on 20,000 random cycles: 512 bits of the lanes' ``column_held``, 55
of their ``block_held`` and 53 of ``u_step.u_rate.penalty_held``. The project's own steps on the same layout:

==========================================  ===========================================================
own step                                    result
==========================================  ===========================================================
``check-floorplan``                         every item passes: 63.30% with the spares, band 24.34 um,
                                            494 band cells, spares 1.52% of 78,217 and 18.6 um reach,
                                            210 spare flops on the chains, SLVT 4.6%
``check-route``                             0 DRC markers, setup +5.8 ps, hold +4.1 ps
``skew``                                    51.0 ps SS, 36.2 ps FF
``macro-clocks``                            every bank within 13.1 ps at SS and 5.4 ps at FF of the
                                            median of its input registers; mean register arrival
                                            307.2 ps at SS and 190.6 ps at FF
``stall-paths``                             0 negative endpoints at the 71 clock gates
``scan-shift``                              16 chains (713 to 729 flops, 307 on chain 15), 0 wrong bits
``hold-cells``                              279 against 1,755
``leakage``                                 1,012.9 uW at SS 100 C
``xcheck``, ``xcheck-netlist``              pass on the RTL and on the final netlist
``equivalence``                             final netlist proved equal to the patched RTL in 40 s
``bench-assert``                            every run from three random starts with assertions on
``handoff``                                 LEF 186.300 x 298.080 um with 515 signal pins, GDS, scan
                                            description of 16 chains, Liberty port slacks within
                                            1.15 ps at SS and 0.56 ps at FF of the block, SDC of both
                                            modes
``paths``                                   window read +133.3 ps, bank inputs +12.8 ps, lane datapath
                                            +5.8 ps at SS
==========================================  ===========================================================

The band holds 1,675.7 um2 of cells on 3,537.7 um2 of rows (47.4%), as before, and 136 of the trial global
route's 459 markers over the adjusted capacity lie in it. Against R49, the skew fell from 56.5 to 51.0 ps at SS,
the hold cells from 542 to 279 and the power from 160.17 to 157.72 mW, and the thinnest hold slack from 4.3 to
0.9 ps: an input path that the open extractor reads at 4.1 ps.

R55: the release bars on the new layout
---------------------------------------

``signoff run signoff/epazote_ibc_tall.toml --release`` on R54's layout (``build/epazote_ibc_tall``, final DEF
54228ae6) with the configuration and records of commit 22da078, in its own output folder, gave SIGNOFF PASS with
30 checks passed (N/A: frozen, antenna, rebuilt, levels) in about 24 minutes: the record check passed 54 of 54
items against R54's rows, and the faults check found the planted status load failing the ``core_resets``
assertion run again.

CI with the transfer registers
------------------------------

``bash .ci/run`` on a clean clone of commit 1f5276d, with an empty HOME and no build folder, passed in 2,083 s
(34 min 43 s): releases 1.0 to 1.2 (10 passed), release 1.4's base with the ECO's layout list (4 and 7 passed),
the ECO's function list (3 passed) and release 1.5's list (8 passed, now with its own coverage, mutants and
assertion runs). Every DEF that it built equals the records byte for byte: 54228ae6 (release 1.5), 3590eecc and
9e4aa024 (release 1.4's base and ECO), e8fbacc0, 9ea093e2 and f6bcfa52 (releases 1.0 to 1.2).

R56: the release run of commit 1f5276d
--------------------------------------

From a clean clone of commit 1f5276d, with an empty HOME and the build folder inside the clone, ``make signoff``
as the release run. ``make signoff`` ran 11,631 s (3 h 14 min) and ended with exit 0::

    SIGNOFF PASS epazote_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN epazote_ibc_metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: 14 passed, 0 failed        (releases 1.0 to 1.2; release 1.1's list 13 and release 1.2's 14 inside it)
    signoff: 14 passed, 0 failed        (the 1.55 GHz grade)
    signoff: 15 passed, 0 failed        (release 1.4's base, with the ECO's list of 15 inside it)
    signoff: release 1.4 hand-off passed
    signoff: 16 passed, 0 failed        (release 1.5)
    signoff: release 1.5 hand-off passed

Release 1.5's sign-off run now counts the faults check (30 passed), which its planted status load makes
applicable. Release 1.4's ECO ends SIGNOFF OPEN on its one pending goal, as in runs R43 and R52. Every final DEF
came out byte for byte as recorded::

    e8fbacc0  build/epazote_ibc/6_final.def          release 1.0
    9ea093e2  build/epazote_ibc_eco/6_final.def      release 1.1
    f6bcfa52  build/epazote_ibc_power/6_final.def    release 1.2
    439e6425  build/epazote_ibc_fast/6_final.def     release 1.3, the grade
    3590eecc  build/epazote_ibc_spare/6_final.def    release 1.4's base
    9e4aa024  build/epazote_ibc_metal/6_final.def    release 1.4's ECO
    54228ae6  build/epazote_ibc_tall/6_final.def     release 1.5

The release bars on release 1.5 were started after ``make signoff`` and stopped unfinished, since the session's
time to land had come. They ran on the same final DEF (54228ae6) in run R55 and passed there; on this clean clone's
build they were not run to the end. ``make signoff`` took 43 minutes longer than in run R52 (2 h 31 min) on the
same seven flows; the reason was not looked into.

