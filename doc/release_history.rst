epazote_ibc release history
===========================

epazote_ibc is one flat block in ASAP7, the AV1 intra block copy refinement unit of a screen-content encoder core.
Every release of it builds from the same checkout, with its own make variables, into its own build folder, and is
signed off with its own configuration in ``signoff/``. A release run starts from a clean checkout of the release
commit.

========  =========  ==============================================================  ==========================  ===================
release   commit     content                                                         configuration               build
========  =========  ==============================================================  ==========================  ===================
1.0       ab57dd5    the design at 1.41 GHz (709 ps)                                 ``epazote_ibc.toml``        ``make``
1.1       9a990ad    functional ECO on release 1.0's final database, which drops a   ``epazote_ibc_eco.toml``    ``make ECO=1``
                     seed that repeats a lower seed's vector
1.2       8ab7018    power and area recovery on release 1.1's final database         ``epazote_ibc_power.toml``  ``make ECO=2``
1.3       e9ae7d4    the 1.55 GHz grade (645 ps), a new implementation of release    ``epazote_ibc_fast.toml``   ``make GRADE=fast``
                     1.1's function in the same outline and with the same pins
1.4 base  7ec234f    release 1.3's RTL implemented again at 645 ps with spare cells  ``epazote_ibc_spare.toml``  ``make GRADE=spare``
1.4 ECO   7ec234f    metal-only ECO on the base, a ring bit that turns off release   ``epazote_ibc_metal.toml``  ``make ECO=3``
                     1.1's duplicate-seed drop
1.5       1f5276d    release 1.4's function in a tall outline of 186.30 x 298.08 um  ``epazote_ibc_tall.toml``   ``make GRADE=tall``
                     at 709 ps, a new implementation from RTL whose transfer
                     registers no reset loads (first released at 65a5ed2)
========  =========  ==============================================================  ==========================  ===================

Release 1.4's release run (run R44) failed one step of ``make signoff``, the base's sign-off run, which started
before release 1.1's DEF was built; commit 7c1a068 orders the build, and its own release run was not made. The
base passed the release bars afterwards, and the ECO failed them on its open nets-rerouted goal, so release 1.4's
ECO is not signed off. Release 1.5's release run (run R52, commit 65a5ed2) keeps that order: ``make signoff``
rebuilt all seven layouts byte for byte with every list passing, release 1.4's base list included, and the release
bars passed on release 1.5 and on release 1.4's base. That layout of release 1.5 (final DEF ee34342b, run R49)
loaded the core's status word in a core reset, as the releases before it do. Release 1.5 was built again through
every stage of the flow from RTL whose transfer registers are loaded only out of reset (``tall/transfer_hold.patch``,
final DEF 54228ae6, run R54), signed off, and passed the release bars (run R55). Its release run (run R56, commit
1f5276d) rebuilt all seven layouts byte for byte with every list passing. The README gives release 1.5 and its
targets table.

The specification and the interface reference describe release 1.5. The earlier releases that the repository
still builds differ from them as follows:

- Releases 1.0 to 1.4 load the core's status word at every edge of a core reset, so the ring node can capture a
  word that changed within the last core cycle when a core reset asserts while a status request is passing its
  synchronizer, and registers 0x04 to 0x09 can read zeros during a core reset. Their ring node's configuration
  word can also be loaded at the first edge of a ring reset, which no capture follows. Release 1.5 loads neither
  word in reset.
- Release 1.0 refines every seed, a seed that repeats a lower seed's vector included, and the lower index is
  reported. The intake, source and schedule latencies in the specification were stated with release 1.1's change
  to the intake, and release 1.0's were not measured against them.
- Releases 1.0 to 1.3 have no KEEP_DUPLICATES bit: STEP_LIMIT holds bits 3:0 alone, and releases 1.1 to 1.3 drop
  every duplicate seed.

The design is one flat level, so the sign-off timing of the level is its flat timing and no separate flat analysis
is kept. In every release the SRAM timing and power views are typical-only abstract models, so paths through the
macros, the macro power and the static drop are estimates.

Release 1.0
-----------

Release 1.0 is the design as first implemented, at 1.41 GHz (709 ps), with four SATD lanes, 16 window banks of
``fakeram_256x128`` and one ``fakeregfile_64x64`` source buffer. From a clean checkout of commit ab57dd5, ``make
signoff`` rebuilt the layout through the ECO stage and gave ``SIGNOFF PASS`` with every check of the project's own
passing, ``make handoff`` wrote and checked the hand-off views, and ``signoff run signoff/epazote_ibc.toml
--release`` passed on the same layout (run R14).

The RTL is frozen at commit 236de0c. The step control assertions changed after it (commit 38add4d), to wait for the
first synchronized reset, and the synthesized netlist stayed the same byte for byte. The outline follows from the
frozen RTL's synthesized area. It is a die of 298.08 x 186.30 um (1.600:1) and a core of 293.76 x 181.98 um, 55,532
and 53,458 um2, which the floorplan takes as numbers. A later RTL change needs a reason from a report, a review or
a failing test.

Every figure below comes from run R14 at commit ab57dd5, either from the sign-off command's whole run inside ``make
signoff`` or from the project's own check that the last column names, on the same layout. The skew row comes from
run R15, which read that layout's skew the way the specification defines it (section Clocking).

=====================================  =========================================================================  ==============================================================  ==============================
target                                 specification                                                              measured                                                        run and check
=====================================  =========================================================================  ==============================================================  ==============================
core clock, SS 0.63 V 100 C, 5% OCV    709 ps, 21 ps setup and 8 ps hold uncertainty                              setup +21.4 ps, hold +12.3 ps, both modes, SS and FF            R14, sign-off
ring and scan shift clocks             10 ns                                                                      met in both modes                                               R14, sign-off
port budgets                           40, 45, 65 and 50% of the period                                           held by the SDC, port registers within 12.8 ps of the mean      R14, sign-off
core clock skew                        60 ps, worst timed pair with derates and common-path credit                51.7 ps at SS, 31.6 ps at FF                                    R15, ``make skew``
stall reaches every pipeline register  one cycle                                                                  worst stall path +93.1 ps, gate enables +138.8 ps               R14, ``make stall-paths``
step turnaround                        at most 14 cycles                                                          14 cycles, and the RTL assertion held in every run              R14, sign-off, ``make bench-assert``
lane occupancy, sustained workload     goal at least 90%                                                          94.1%                                                           R14, sign-off
throughput, sustained workload         measured                                                                   2.20 million blocks/s, 641.1 cycles per block, 1.1% stalled     R14, sign-off
SLVT share                             at most 25% of cells                                                       18.3% at placement, 18.8% of 82,236 cells after routing         R14, ``make check-route``
outline                                1.6:1, 63% starting utilization, frozen                                    298.08 x 186.30 um die, 293.76 x 181.98 um core, 63.06%         R14, sign-off, ``make check-floorplan``
pin edges, macro placement             seed and source north, reconstruction west, mode decision east, ring       as specified, every bank pair channel with rows                 R14, ``make check-floorplan``
                                       and scan south
routing layers                         signals M1 to M7, supply M8 and M9                                         signals M2 to M7                                                R14, sign-off
static IR drop                         3% per rail                                                                1.94% VDD, 2.19% VSS                                            R14, sign-off
size                                   about 80,000 placed cells                                                  71,698 synthesized, 82,236 placed                               R14, sign-off
scan                                   16 chains, ring domain alone on chain 15, balanced within 10%              700 to 701 flops on chains 0 to 14, 298 on chain 15, all shift  R14, ``make scan-shift``
mutants and coverage                   85% and 70% caught, 90% lines and branches                                 27 of 30, 18 of 20, 100% lines, 99.5% branches                  R14, sign-off
DRC, LVS, equivalence                  clean                                                                      clean, final netlist proved equal to the RTL                    R14, sign-off, ``make equivalence``
hand-off views                         GDS, netlist, LEF, Liberty SS and FF, SPEF, SDC                            written, each read back or timed against the block              R14, ``make handoff``
=====================================  =========================================================================  ==============================================================  ==============================

These points stand since release 1.0 and were not closed:

- Five mutants survive (3 of 30 and 2 of 20). Run R10 gives for each the reason why no sequence at the ports tells
  it from the design at four lanes, by reasoning and not by a proof.
- The sign-off command's comparison of the final netlist with the RTL rests on random cycles for 628 to 722 of
  34,937 points, by the run's draw, and its DRC ran on 114 of the die's 570 windows.
- The SRAM views are typical only, and the kit has one set of extraction rules, so the slow and fast SPEF are the
  same extraction.
- The Liberty models cover the functional mode and leave out the reset pins' one-period bound.
- The global route leaves edges over the adjusted capacity, all with free tracks, gathered over the north bank row,
  where about 12% of the tracks are free (run R12). A change that adds window read nets meets it first.
- The hold cells on the source and reconstruction link load paths cost those setup paths about 110 ps (run R11, on
  the layout of R8).
- Scan is checked by shifting, not by capture, and turnaround counts no stall cycles (review finding SR-11).

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, which drops a seed whose vector equals that of a lower-index
seed of the same block, so that it takes no slot and no lane pass. The change is a patch in ``eco/`` that make
applies to a copy of the sources under ``build/epazote_ibc_eco/src/``, so that plain ``make`` still builds release
1.0 from the frozen RTL. The layout ECO on release 1.0's final database keeps the pins, outline, clock tree and
every placed cell, adds 486 cells and removes 8, and routes 1,204 nets again (``runs/layout_eco.png`` marks the new
cells). From a clean checkout of commit 9a990ad, ``make signoff`` rebuilt release 1.0's final DEF byte for byte,
signed it off again, built the ECO on it and gave ``SIGNOFF PASS`` for the ECO's own configuration
``signoff/epazote_ibc_eco.toml``, with every check of the project's own passing on both layouts. ``make ECO=1
handoff`` wrote and checked the ECO's hand-off views, and ``signoff run signoff/epazote_ibc_eco.toml --release``
passed on the same layout (run R18). The integration notes give what release 1.1 changes for the chip (section
Release 1.1).

Every figure below comes from run R18 at commit 9a990ad, either from the sign-off command's whole run on the ECO
layout inside ``make signoff`` or from the project's own check that the last column names, on the same layout.

=====================================  =========================================================================  ==============================================================  ==============================
target                                 specification                                                              measured                                                        run and check
=====================================  =========================================================================  ==============================================================  ==============================
core clock, SS 0.63 V 100 C, 5% OCV    709 ps, 21 ps setup and 8 ps hold uncertainty                              setup +19.9 ps, hold +12.3 ps, both modes, SS and FF            R18, sign-off
ring and scan shift clocks             10 ns                                                                      met in both modes                                               R18, sign-off
port budgets                           40, 45, 65 and 50% of the period                                           held by the SDC, port registers within 12.8 ps of the mean      R18, sign-off
core clock skew                        60 ps, worst timed pair with derates and common-path credit                51.7 ps at SS, 31.6 ps at FF                                    R18, ``make skew``
stall reaches every pipeline register  one cycle                                                                  worst stall path +91.4 ps, gate enables +137.1 ps               R18, ``make stall-paths``
step turnaround                        at most 14 cycles                                                          14 cycles, and the RTL assertion held in every run              R18, sign-off, ``make bench-assert``
lane occupancy, sustained workload     goal at least 90%                                                          94.1%                                                           R18, sign-off
throughput, sustained workload         measured                                                                   2.21 million blocks/s, 637.1 cycles per block, 1.1% stalled     R18, sign-off
throughput, duplicate workload         goal at least the slot schedule's estimate, 534.3 cycles per block         534.3 cycles per block on the schedule's time base, 539.9       R18, sign-off
                                                                                                                  with stalls, 2.61 million blocks/s
ECO extent                             goals: at most 510 cells added and 1,250 nets routed again, frozen         486 added, 8 removed, 0 moved, 1,204 routed again, frozen held  R18, sign-off
                                       ports, pins, outline, clock tree, placement
SLVT share                             at most 25% of cells                                                       19.0% of 82,714 cells after routing                             R18, ``make check-route``
outline                                1.6:1, 63% starting utilization, frozen                                    298.08 x 186.30 um die, 293.76 x 181.98 um core                 R18, sign-off, ``make check-floorplan``
pin edges, macro placement             seed and source north, reconstruction west, mode decision east, ring       as specified, every bank pair channel with rows                 R18, ``make check-floorplan``
                                       and scan south
routing layers                         signals M1 to M7, supply M8 and M9                                         signals M2 to M7                                                R18, sign-off
static IR drop                         3% per rail                                                                1.94% VDD, 2.19% VSS                                            R18, sign-off
size                                   about 80,000 placed cells                                                  71,600 synthesized, 82,714 placed                               R18, sign-off
scan                                   16 chains, ring domain alone on chain 15, balanced within 10%              700 to 701 flops on chains 0 to 14, 298 on chain 15, all shift  R18, ``make scan-shift``
mutants and coverage                   85% and 70% caught, 90% lines and branches                                 27 of 30, 18 of 20, 100% lines, 99.5% branches                  R18, sign-off
DRC, LVS, equivalence                  clean                                                                      clean, ECO netlist proved equal to the patched RTL              R18, sign-off, ``make equivalence``
hand-off views                         GDS, netlist, LEF, Liberty SS and FF, SPEF, SDC                            written, each read back or timed against the block              R18, ``make ECO=1 handoff``
=====================================  =========================================================================  ==============================================================  ==============================

The duplicate workload (23.8% of the seeds repeat a lower seed) takes 645.7 cycles per block with release 1.0's
RTL. Its schedule figure leaves the stall cycles out of the span, as the slot schedule does, and the estimate takes
the latencies that the specification states.

Known limits of release 1.1:

- The five surviving mutants are the same as in release 1.0. No mutant of either draw tried fell in the new
  duplicate compare.
- Two equal seeds of a block can end differently if the reconstruction writes the rows that they read while the
  block is in the unit. Release 1.1 then reports the lower index where release 1.0 could report the higher. No run
  covers this (review finding CR-2).
- The rule that a seed dropped at its center pass keeps its slot for one frame rests on one run (``window_map``).

Release 1.2
-----------

Release 1.2 is release 1.1 with its power and area recovered by a scripted ECO on release 1.1's final database.
Its four stages stitch the scan chains again in the clock tree's order, take the hold cells out and put back only
those that a 4 ps margin needs, swap SLVT cells to LVT and downsize cells where 5 ps of setup stays, each timed on
the parasitics of the open extractor that sign-off uses. The RTL, ports, pins, outline, clock tree and every kept
cell's place are release 1.1's. The whole sign-off of ``signoff/epazote_ibc_power.toml`` gave ``SIGNOFF PASS`` on
the recovered layout, with every goal of the recovery met and every check of the project's own passing (run R25).
From a clean checkout of commit 8ab7018, ``make signoff`` rebuilt the final DEFs of releases 1.0, 1.1 and 1.2 byte
for byte and signed all three off, and ``signoff run signoff/epazote_ibc_power.toml --release`` passed on the same
layout (run R26).

The table gives the sign-off command's whole run (R19 for release 1.1, R25 for release 1.2, commit bdf3cd1), and
the project's own steps on the same layouts. Power is at TT on the sustained workload, with the specification's
macro estimate. Release 1.2 keeps every figure of release 1.1's table that this table does not give, but for the
scan order and the hand-off views, which ``make ECO=2 handoff`` wrote and checked again, with the scan description
added.

===============================  ============  ============  ======================  ========================
figure                           release 1.1   release 1.2   goal                    check
===============================  ============  ============  ======================  ========================
power                            162.90 mW     159.51 mW     below 162.90 mW         sign-off goals
standard-cell power              61.74 mW      58.36 mW      at most 60.51 mW        sign-off goals
leakage, TT                      2.429 mW      2.313 mW      at most 2.40 mW         sign-off goals
standard-cell leakage, SS 100 C  1,688.7 uW    1,009.6 uW    at most 1,182.0 uW      ``make leakage``
cell area                        12,064.2 um2  11,515.5 um2  at most 11,822.9 um2    sign-off goals
hold cells                       5,682         1,755         at most 2,841           ``make hold-cells``
SLVT cells                       19.0%         4.8%          at most 25%             ``make check-route``
placed cells                     82,714        78,744        about 80,000            sign-off
setup slack, SS                  +19.9 ps      +5.8 ps       not negative            sign-off
hold slack, FF                   +12.3 ps      +7.5 ps       not negative            sign-off
static drop, VDD and VSS         1.94%, 2.19%  1.94%, 2.18%  at most 3%              sign-off
core clock skew, SS and FF       51.7, 31.6    51.0, 32.4    at most 60 ps           ``make skew``
                                 ps            ps
worst stall path, own timing     +91.4 ps      +6.9 ps       not negative            ``make stall-paths``
===============================  ============  ============  ======================  ========================

Known limits of release 1.2:

- Release 1.2 keeps 5.8 ps of setup and 7.5 ps of hold at sign-off, against 19.9 and 12.3 in release 1.1, since
  the recovery gave the slack to power and area. The worst stall path reads +6.9 ps on the layout tool's own
  extraction.
- 1,136 hold cells stay behind the input ports. Their cause is the reference register's own early and late clock
  spread (27.7 ps at FF), which no change within the frozen clock tree removes (runs R21 to R25). Hold repair also
  pads more than the 4 ps margin asks, and an estimate finds 877 cells that could still go.
- The layout tool's own extraction gives the routed wires 7.4% more capacitance than sign-off's (run R20), which
  read release 1.1's worst path 14 ps low. Release 1.2's stages time on the open extractor's parasitics instead,
  while the ECO stages of releases 1.0 and 1.1, and ``make stall-paths`` and ``make skew``, keep the layout tool's
  own.
- Release 1.2 does not return the setup that the hold cells on the link load paths cost (run R11, and the record
  of runs R21 to R25).
- The scan re-stitch changed the polarity of chains 5, 6, 7 and 13. The hand-off's scan description gives it.
- The comparison of the final netlist with the RTL rested on random cycles for 721 of 34,937 points in R25 and 628
  in the release run of release 1.2.

Release 1.3
-----------

Release 1.3 is the 1.55 GHz grade, a new implementation of release 1.1's function at a 645 ps period, built from
the RTL by ``make GRADE=fast`` in the outline and with the pins of releases 1.1 and 1.2, so that the chip can place
either grade in the same spot. Its RTL is release 1.1's with a change of its own (``grade/fast.patch``). The window
aligner's controls are held in six copies, the compare tree's slot selection moves into the cost sums stage with
prefix comparators, and the validity test's row bases are loaded a stage early. No stage is added and every cycle
figure of the bench stands. Its layout stitches the scan chains in the clock tree's order, puts the inputs' hold
delay into their port buffers, and times every post-route stage on the open extractor's parasitics (specification,
section The 1.55 GHz grade). The whole sign-off of ``signoff/epazote_ibc_fast.toml`` gave ``SIGNOFF PASS`` on the
grade's layout with every goal met, and every step of the project's own passed on it but for the hand-off's view
check of one port's Liberty model (run R32 at commit 321d96c). From a clean checkout of the release commit e9ae7d4,
``make signoff`` rebuilt the final DEFs of releases 1.0, 1.1 and 1.2 byte for byte and the grade's as in R32, and
signed all four off, and then ``signoff run signoff/epazote_ibc_fast.toml --release`` passed on the layout that it
built (run R33).

Every figure below comes from run R32 at commit 321d96c, either from the sign-off command's whole run on the
grade's layout or from the project's own step that the last column names, on the same layout. The limits are those
of the grade's locked limits, and the goals those of ``signoff/epazote_ibc_fast.toml``, set before the grade's first
layout run.

=====================================  ===============================================  ==================================================  ==============================
target                                 limit or goal                                    measured                                            check
=====================================  ===============================================  ==================================================  ==============================
core clock, SS 0.63 V 100 C, 5% OCV    645 ps, 21 ps setup and 8 ps hold uncertainty    setup +4.9 ps, hold +5.1 ps, both modes, SS and FF  sign-off
ring and scan shift clocks             10 ns                                            met in both modes                                   sign-off
port budgets                           40, 45, 65 and 50% of the period                 held, port registers within 17.2 ps of the mean     sign-off
core clock skew                        60 ps, worst timed pair                          56.5 ps at SS, 36.6 ps at FF                        ``make skew``
stall reaches every pipeline register  one cycle                                        worst stall path +25.4 ps, gate enables +63.7 ps    ``make stall-paths``
step turnaround                        at most 14 cycles                                14, and the RTL assertions held in every run        sign-off, ``bench-assert``
lane occupancy                         at least 90%                                     94.1%                                               sign-off
throughput, sustained workload         measured                                         2.43 million blocks/s, 637.0 cycles per block       sign-off
duplicate workload's schedule          at most 534.3 cycles per block                   534.3                                               sign-off goals
power                                  at most 179.0 mW                                 175.9 mW                                            sign-off goals
cell area                              at most 13,270 um2                               11,700 um2                                          sign-off goals
hold cells                             at most 1,755                                    1,346                                               ``make hold-cells``
SLVT share                             at most 25%                                      8.9% of 79,686 cells                                ``make check-route``
outline and pins                       release 1.1's                                    frozen held, LEF of the same size and 517 pins      sign-off, ``make handoff``
static IR drop                         3% per rail                                      2.08% VDD, 2.34% VSS                                sign-off
size                                   about 80,000 placed cells                        72,525 synthesized, 79,686 placed                   sign-off
scan                                   16 chains, ring alone on chain 15, within 10%    707 to 708 flops on chains 0 to 14, 298 on 15       ``make scan-shift``
mutants and coverage                   85% and 70% caught, 90% lines and branches       27 of 30, 18 of 20, 100% lines, 99.5% branches      sign-off
DRC, LVS, equivalence                  clean                                            clean, final netlist proved equal to the RTL        sign-off, ``make equivalence``
hand-off views                         GDS, netlist, LEF, Liberty SS and FF, SPEF, SDC  written and checked, but ``src_valid``'s Liberty    ``make GRADE=fast handoff``
                                                                                        model is 5.6 ps off the block at SS
=====================================  ===============================================  ==================================================  ==============================

Known limits of release 1.3:

- ``signoff/pending`` lists one row of the project's own. The hand-off's view check finds the grade's Liberty
  models of ``src_valid`` 5.56 ps off the block in setup at SS and 2.76 ps in hold at FF, against the 2.0 ps that it
  allows, and the cause was not found (run R32).
- ``make signoff`` takes 2 h 13 min for the four releases (run R33), since one whole sign-off runs at a time.
- The grade keeps 4.9 ps of setup and 5.1 ps of hold at sign-off, since its threshold and size stages gave the rest
  to power. The hold stage still pads beyond its margin. The census estimates 917 of the 1,346 hold cells as
  removable at 5 ps on the layout tool's own extraction. 702 hold cells stay behind input ports where one
  hold-buffer cell in the port buffer is not enough. Run R37 found 1,109 of the 1,346 on paths that already met
  the margin. Release 1.4's base repairs the missed ends alone and keeps 514 hold cells (runs R37 and R38).
- The grade's skew stays within 60 ps only through its last stage, which takes three leaf buffers of the segment
  registers' clock gate down to BUFx8, because the tree builder gave the row-select registers' gate a level more
  than its neighbours (56.5 ps at SS). Release 1.4's base gives each column of a row-select gate's registers a
  copy of the gate, and its last stage then left the tree as built (50.3 ps at SS, runs R35 and R38).
- The grade's bench figures follow release 1.1's cycle for cycle, but the ring's events fall on other core cycles
  at 645 ps. The sustained workload counts 1,722 stall cycles where release 1.1 counts 1,728, and 637.0 cycles per
  block where it counts 637.1. Release 1.1's RTL at 645 ps gives the same figures.
- Trial layouts of one netlist repeat exactly, but a small change of the netlist moves unchanged classes by 20 to
  40 ps, so the decisions of run R29 rest on differences larger than that.
- The grade's case ``pointer_steps`` replaces ``pointer`` in the grade's list, since a list holds at most twelve
  runs. It holds the whole ``pointer`` run first.
- On the grade's RTL the same five mutants survive. A sixth, in the preloaded row base, is killed by the grade's
  new case. The five were run again by hand on copies of the RTL, where the grade's list passed on each, which
  supports the reasoning and proves nothing.

Release 1.4
-----------

Release 1.4 implements release 1.3's RTL again, unchanged, at 645 ps with 1,190 spare cells in 70 clusters
(``make GRADE=spare``, the base), and puts one functional change into it through the metal and via masks alone
(``make ECO=3``, the ECO): a ring control bit, ``KEEP_DUPLICATES`` (``STEP_LIMIT`` bit 16, reset 0), which turns off
release 1.1's duplicate-seed drop when set. The specification's sections Spare cells and The metal-only ECO give
the plan, and ``runs/release_1_4.rst`` the runs. The ECO keeps the base's cells and fill in place and changes
67 nets on M1 to M6 and V0 to V5 (the configuration capture's two nets on M6), with V6, M7 and the supply mesh's
layers above held. The base's figures come from run R42 (commit 28c3b57, the sign-off command's whole run and the
project's own steps on the base's layout), the ECO's from run R43 (commit 99a9c39 with the records of this
release; the ECO's layout is that of run R41, byte for byte). Paths through the macros, the macro power and the
static drop rest on typical-only abstract SRAM models and are estimates. The base is signed off. The ECO's
sign-off run ends SIGNOFF OPEN: every check passes but the goal on the nets routed again, which
``signoff/pending`` lists, so the ECO is not signed off. In the release run (run R44, commit 7ec234f) ``make
signoff`` rebuilt all six layouts byte for byte in 2 h 49 min and failed one step, the base's sign-off run, which
started before release 1.1's DEF, its frozen start, was built; commit 7c1a068 orders the build, and its release
run was not made. The base then passed the release bars (SIGNOFF PASS, 30 passed), and the ECO failed them on its
open goal. CI on a clean clone of commit 7c1a068 passed in 31 min and rebuilt the layouts byte for byte. In release 1.5's
release run (run R52, commit 65a5ed2), which ran ``make signoff`` of the corrected ordering whole, the base's list
passed with its sign-off run (SIGNOFF PASS, 30 passed), the ECO's list passed with its sign-off run at SIGNOFF OPEN
on the same goal, and the base passed the release bars again (SIGNOFF PASS, 30 passed, 1,176 s).

=====================================  =============================================  ======================  ======================  ==========================
target                                 limit or goal                                  base, R42               ECO, R43                check
=====================================  =============================================  ======================  ======================  ==========================
core clock, SS 0.63 V 100 C, 5% OCV    645 ps, 21 ps setup and 8 ps hold uncertainty  +6.1 ps, +4.1 ps        +0.7 ps, +4.1 ps        sign-off
port budgets and port registers        40, 45, 65 and 50% of the period, 5%           held, 9.5 ps            held, 9.5 ps            sign-off
core clock skew                        60 ps, worst timed pair                        50.3 ps SS, 30.7 ps FF  50.3 ps SS, 30.7 ps FF  ``make skew``
step turnaround                        at most 14 cycles                              14                      14                      sign-off
duplicate workload's schedule          at most 534.3 cycles per block                 534.3                   534.3 (bit at 0)        sign-off goals
duplicates refined (bit at 1)          release 1.0's RTL at 645 ps, 645.6             -                       645.6 cycles per block  sign-off bench
power                                  at most 179.0 mW                               176.8 mW                176.8 mW                sign-off goals
cell area                              at most 13,270 um2                             11,763 um2              11,763 um2              sign-off goals
hold cells                             at most 1,346                                  514                     514                     ``make hold-cells``
SLVT share                             at most 25%                                    9.6%                    9.6%                    ``make check-route``
spare cells                            1 to 2% of the placed cells, 25 um reach       1,190 (1.49%), 23.1 um  37 taken in 7 clusters  ``make check-floorplan``
cells added, removed, moved, resized   0                                              -                       0, 0, 0, 0              sign-off frozen, goals
nets routed again                      at most 60                                     -                       67, missed              sign-off goals
layers held                            V6 to M9, the base's cells and fill            -                       held                    sign-off frozen
static IR drop                         3% per rail                                    2.35%                   2.35%                   sign-off
mutants and coverage                   85% and 70%, 90% lines and branches            27/30, 18/20, 100/99.5  27/30, 18/20, 100/99.5  sign-off
equivalence                            proved                                         final netlist proved    proved to new netlist   sign-off, ``make equivalence``
=====================================  =============================================  ======================  ======================  ==========================

Known limits of release 1.4 are listed in the README while it is one of the two newest releases.
