R27 to R32: the 1.55 GHz grade
==============================

The grade is built from release 1.1's sources with its own patch (``grade/fast.patch``) by ``make GRADE=fast``, in
``build/epazote_ibc_fast``, at a 645 ps period. Its goals were set in ``signoff/epazote_ibc_fast.toml`` at commit
01b88e5, before the first layout run, and none was changed after: power at most 179.0 mW, cell area at most
13,270 um2, the duplicate workload's schedule at most 534.3 cycles per block, and in make's own steps at most 1,755
hold cells and 25% SLVT. Every layout run below used eight threads unless it says otherwise.

R27: release 1.1's RTL at 645 ps
--------------------------------

Release 1.1's patched sources were synthesized at 645 ps and laid out with release 1.0's floorplan, placement, tree,
routing and ECO scripts, from commit 01b88e5 with an empty grade patch. Synthesis gave 74,570 cells (10,823
registers) and 63.53% starting utilization on the frozen core. Placement ended at +20.7 ps and the tree stage at
+6.7 ps on the layout tool's estimates. After routing the layout tool's own extraction read -80.5 ps, and release
1.0's ECO stage, which repairs on that extraction, made it worse (-142.4 ps at SS, -9.2 ps at FF), so the run
stopped there.

The routed layout was then timed class by class on the open extractor's parasitics with ``make paths`` (setup at
SS, functional mode)::

    class                startpoint                                   endpoint                                    slack ps
    window read          u_window.g_bank[14].u_bank.u_ram/rd_out[42]  u_window.odd_bottom_q[42]/D                     8.6
    lane datapath        g_lane[3].u_lane.accumulators[301]/QN        g_lane[3].u_lane.column_held[77]/D             15.5
    compare tree         u_step.u_compare.cost_slot[1]/QN             u_step.u_compare.beats_center_held/D           18.5
    validity test        u_step.check_tile_w8[1]/QN                   u_step.ready_held[0]/D                         20.7
    cost sums            u_step.u_rate.penalty_held[30]/QN            u_step.u_compare.cost_held[63]/D               70.4
    source link          src_valid                                    u_source.hold_data[71]/D                       10.2
    reconstruction link  rec_valid                                    u_window.write_data[117]/D                      3.1
    mode decision in     md_ready                                     u_step.u_queue.valid_out/D                      9.5
    mode decision out    u_core_reset.stage2/QN                       md_valid                                       24.4
    rest of the core     u_window.offset_b[2]/QN                      u_window.segment_middle[53]/D                 -71.4
    macros: 501 hold cells before 685 macro inputs, 6565 hold cells in the design

Synthesis at 645 ps took back most of what the stage budget predicts for the same netlist (specification, The
1.55 GHz grade). The one class short is the window's aligner: each bit of the second control stage (``offset_b``,
``swap_b``) selects 240 segment bits across the window, through a buffer tree that routing stretched (-71.4 ps to
``segment_middle``, -40.8 ps to ``segment_top``, -25.7 ps to ``segment_bottom``, -11.4 ps from ``swap_b``). The
other internal classes kept 8.6 to 20.7 ps, less than the layout stages need. 6,565 hold cells came from the 15 ps
hold margins of the tree and routing stages on the layout tool's estimates.

R28: the grade's first flow on release 1.1's RTL
------------------------------------------------

Commit bbb39ac added the grade's tree stage (port buffers as hold delay), its routing stage with a 5 ps hold margin,
and post-route stages on the open extractor's parasitics. The tree stage gave 345 input ports a hold-buffer cell as
their buffer (7 HB1, 52 HB2, 158 HB3, 127 HB4). The post-route repair took setup from -79.1 ps to +4.0 ps with 223
cells added and 468 resized. Release 1.2's scan stage, which stitched the chains again after routing, then routed
11,636 nets again and ended at -1.6 ps, below the 3.9 ps that it had to keep, and the chain stopped.

R29: trial layouts of the RTL changes
-------------------------------------

Each change was tried on layouts through routing at four threads in scratch folders, timed on the open extractor's
parasitics. Two layouts of one netlist repeat exactly, but a change of the netlist moves unchanged classes by 20 to
40 ps, so only large differences were taken as results.

============================================  ==========  ===========  ===========  ==========  ============
worst setup slack at SS, ps                   release     aligner      compare,     with        with
                                              1.1's RTL   copies       validity     Kogge-      Sklansky
                                                                                    Stone
============================================  ==========  ===========  ===========  ==========  ============
aligner to ``segment_*``                      -79.1       +89.9        -            -           -
window read                                   -12.4       >100         -            -           -
lane column stage                             -25.0       +30.0        -            -           -
compare, ``beats_center_held``                +16.2       +42.6        +39.4        +75.8       +66.7
compare, ``cost_winner_held``                 +33.9       +50.9        +47.2        +64.0       +73.3
validity, ``ready_held``                      -4.4        +41.2        +27.0        +36.6       +48.9
intake legality, ``b_legal``                  -16.8       +47.2        +36.6        +39.2       +43.6
synthesized cells                             74,570      74,408       73,888       75,894      73,025
============================================  ==========  ===========  ===========  ==========  ============

The first column is one of these scratch layouts of the unchanged RTL, which came out up to 40 ps from R27. The
aligner copies (one for each segment row and each half of the segment, 25 registers more) cleared the aligner. A copy
for each row and each 16-bit slice worked as well but added about 2,160 cells, since each copy repeats the swap
muxes. The Kogge-Stone comparators gained about as much as the Sklansky ones for 2,006 more cells than the plain
operators, where the Sklansky form took 863 cells fewer, so the Sklansky form was kept. The lane column split, with
two partial sums a column and sixteen terms in the block stage, was tried on two netlists: the worse of the column
and block stages moved by -10.7 ps and +4.1 ps, inside the spread, for 480 more registers, and it was left out.

A scratch run of the scan stage moved into the tree stage, on release 1.1's RTL, started routing at -0.3 ps where
R28 started at -92.5 ps, with 1,484 hold cells after routing against 3,714. Its chain ended in the downsizing stage
at -6.0 ps on the aligner, which the RTL change removes.

R30: first whole sign-off of the grade
--------------------------------------

The aligner copies and the first form of the compare and validity change (plain comparators), with the post-route
scan stage of R28, gave after routing +16.7 ps at SS on the open extractor's parasitics, so the repair stage had
nothing to do. The scan stage kept +17.0 ps, the hold stage left 1,327 hold cells, and the threshold and size
stages spent the slack down to +5.7 ps for 20,386 swaps and 6,626 resized cells. The whole sign-off run of that
layout failed on one pin::

    FAIL  electrical   11 of 13 items passed, 287 s
            fail slew/func/SS: 1 pins over; worst rebuffer9663/Y 0.3256 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 292 s
    SIGNOFF FAIL epazote_ibc_fast (not signed off): 28 passed; failed: electrical, record

Power was 176.65 mW, cell area 11,767 um2, setup +5.8 ps and hold +7.3 ps. The downsizing left the driver 5.6 ps
over its Liberty limit on sign-off's parasitics, so a last stage now repairs slew and capacitance with a 5% margin.

R31: the final RTL, the chains stitched in the tree stage
---------------------------------------------------------

Commit 0e7a8b6 moved the scan stitch into the tree stage and added the last stage, on the final RTL (aligner copies,
Sklansky comparators, preloaded row bases; 72,542 cells, 10,918 registers, 63.20% starting utilization). The tree
stage stitched the chains to 707 or 708 flops on chains 0 to 14 and 298 on chain 15, with 33,609 um of scan links
against 48,047 um by location, and gave 335 input ports a hold-buffer cell (37 HB1, 62 HB2, 105 HB3, 131 HB4).
Routing then started at +23.9 ps on the open extractor's parasitics, with 1,494 hold cells, so the repair stage had
nothing to do again.

=============  =========  ========  ==========  ========  ======================================================
stage          setup SS   hold FF   hold cells  area um2  what it did
=============  =========  ========  ==========  ========  ======================================================
repair         +23.9 ps   +4.2 ps   1,494       11,916    nothing to repair
hold           +23.1 ps   +5.1 ps   1,346       11,899    1,494 hold cells out, 1,346 in, 2,367 nets routed again
threshold      +7.0 ps    +5.0 ps   1,346       11,899    21,780 SLVT cells to LVT
size           +5.0 ps    +4.7 ps   1,346       11,700    6,707 cells downsized, 14,634 nets routed again
electrical     +5.0 ps    +4.7 ps   1,346       11,700    7 threshold swaps, 15 nets routed again
=============  =========  ========  ==========  ========  ======================================================

The whole sign-off run gave ``SIGNOFF PASS`` (29 passed) with power 175.92 mW, cell area 11,700 um2, setup
+4.9 ps and hold +3.6 ps. ``make GRADE=fast skew`` then failed at SS::

    skew slow  FAIL  60.9 ps worst timed pair, late against early with common-path credit (setup 60.9, hold 52.6), 10632 clock pins, 18 of them on 17 macros, limit 60 ps

The pair launches at ``u_window.odd_bottom_q[9]``, clocked 327.0 ps late at SS, and captures at
``u_window.segment_bottom[73]``, 253.2 ps early, with 13.0 ps of common-path credit. The tree builder put a buffer
of its own in front of the row-select registers' clock gate (38.8 ps, one load) and two buffer levels below it,
where the segment registers' gate has one. A tree bound of 20 ps in place of 30 ps gave a byte-identical tree,
since the builder already counted its own skew at 22.9 ps, so the fix went into the last stage: while the worst
timed pair at SS is charged over 55 ps, the leaf buffer at its capture end goes one size down. Tried on this
layout's parasitics, seven steps took the three leaves of the segment registers' gate to BUFx8 and the pair to
56.0 ps, where the smallest size stopped it.

R32: the skew step, whole sign-off and the own steps
----------------------------------------------------

Commit d28446a added the skew step to the last stage, which ran alone on R31's ``7_size`` database::

    recover electrical: worst pair 60.9 ps, u_window.odd_bottom_q[9]$_DFF_P_/CLK to u_window.segment_bottom[73]$_DFF_P_/CLK
    recover electrical: leaf clkbuf_leaf_2__013073_ is BUFx8_ASAP7_75t_L, no smaller size
    recover electrical: final   func  SS setup      5.0 ps  hold   22.1 ps
    recover electrical: final   func  FF setup     98.8 ps  hold    4.7 ps
    recover electrical: 0 cells added, 0 removed, 3 resized, 7 swapped, 0 moved, 18 nets routed again, 0 DRC markers, 1346 hold cells, 11700.1 um2 of logic cells, 104 s

The whole ``signoff run signoff/epazote_ibc_fast.toml --record`` on that layout, at commit 321d96c::

    PASS  frozen       4 of 4 items passed, 260 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1198 s
    PASS  goals        7 of 7 items passed, 0 s
    goals power_mw 175.9 (at most 179), cell_area_um2 11700 (at most 13270), bench_duplicates_schedule_cycles_per_block 534.3 (at most 534.3)
    ir drop/VDD 2.0823 % (at most 3), drop/VSS 2.3444 % (at most 3)
    clocks port_skew/func/SS/clk 0.017195 ns (at most 0.03225), 0 of 652 port registers over
    mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); control 90 % (at least 70), 18 of 20 caught
    SIGNOFF PASS epazote_ibc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.9 ps and hold +5.1 ps in the functional mode, 79,686 placed cells, 64.8% utilization of the core with
the macros, 175.9 mW of which 111.0 mW in the macros, 2.357 mW of leakage at TT. The frozen table held the ports,
pins, pin order and outline to release 1.1's final DEF. The clean checkout of CI built the same final DEF
(``439e6425...``).

The own steps of ``make GRADE=fast signoff`` passed on the same layout, each run by hand: check-floorplan (chains
707 to 708 flops and 298 on chain 15, SLVT 8.9% of 79,686 cells), check-route on the open extractor's parasitics
(setup +5.0 ps, hold +2.8 ps in the flow's constraints, 0 router markers), skew (56.5 ps at SS, 36.6 ps at FF),
stall paths (worst +25.4 ps to register inputs, +63.7 ps to the gate enables), scan shift (``SCAN PASS``, 0 wrong
bits on 16 chains), ``make hold-cells`` (1,346 of at most 1,755), ``make leakage`` (1,243.8 uW at SS 100 C), the
four-state check, the assertion runs (36 pass), the equivalence proof (34 s), the picture
(``runs/layout_fast.png``) and the path table. ``make GRADE=fast handoff`` wrote every view; its checks passed but
for the Liberty models of ``src_valid`` (below).

The scan shift was seen to fail on a copy of the grade's netlist in which the scan input of
``g_lane[0].u_lane.accumulators[293]``, the fifth flop of chain 1, was tied low by hand, with
``tests/scan/run_scan_shift.sh`` on the copy::

    chain  1   707 flops  in phase    773 bits checked  392 wrong
    SCAN FAIL: 1 chains

Hold cells by class, from ``make hold-cells``::

    hold scan shift                148  11.0%
    hold register to register      184  13.7%
    hold input ports               702  52.2%
    hold macro inputs              223  16.6%
    hold others                     89   6.6%
    hold cells: 1346 cells, at most 1755: pass

Release 1.2 had 1,136 cells behind the input ports, and the grade 702, since the port buffers now carry the delay
where one cell is enough. The census still estimates that 917 cells could go at its 5 ps margin on the layout tool's
own extraction, so hold repair pads beyond its margin as it did in release 1.2.

Path classes
~~~~~~~~~~~~

Worst setup slack of each class at SS from ``make paths`` on sign-off's parasitics: release 1.1 at 709 ps (run R20
on R19's parasitics), release 1.1's RTL at 645 ps after routing (R27, open extractor), and the grade (R32).

=====================  ==============  ==============  ==============
class                  release 1.1,    release 1.1's   grade,
                       709 ps          RTL, 645 ps     645 ps
=====================  ==============  ==============  ==============
window read            +121.8 ps       +8.6 ps         +98.0 ps
bank inputs            +95.5 ps        +66.2 ps        +13.7 ps
source inputs          +143.7 ps       +101.6 ps       +18.0 ps
lane datapath          +30.5 ps        +15.5 ps        +5.0 ps
cost sums              +61.2 ps        +70.4 ps        +17.4 ps
compare tree           +41.0 ps        +18.5 ps        +16.5 ps
validity test          +30.7 ps        +20.7 ps        +10.4 ps
seed link              +52.5 ps        +55.1 ps        +20.0 ps
source link            +33.7 ps        +10.2 ps        +11.4 ps
reconstruction link    +28.0 ps        +3.1 ps         +21.3 ps
mode decision in       +21.9 ps        +9.5 ps         +18.8 ps
mode decision out      +57.3 ps        +24.4 ps        +33.0 ps
rest of the core       +19.9 ps        -71.4 ps        +5.5 ps
=====================  ==============  ==============  ==============

The threshold and size stages spend every class's slack down to the 5 ps margin where their cells sit, so the
grade's figures show where the power went, not what the RTL leaves. The source link's worst path no longer ends at
``hold_data`` behind the hold cells of the load mux but at ``u_source.used_words[4]``, and the reconstruction link
gained 18 ps, since the hold delay moved into the port buffers. The source link's enable path still meets a hold
cell on ``src_valid``'s net.

Open after R32
~~~~~~~~~~~~~~

The hand-off's view check found the Liberty model of ``src_valid`` off the block by more than its 2.0 ps::

    liberty-SS     FAIL  1018 port slacks within 2.0 ps of the block, worst 5.56 ps (src_valid setup, block 563.86, model 569.42), 2 off
    liberty-FF     FAIL  1018 port slacks within 2.0 ps of the block, worst 2.76 ps (src_valid hold, block -137.18, model -139.94), 1 off

The block's worst path from ``src_valid`` runs through its fast port buffer, a hold cell, an AND, an OR3 and three
full adders to ``u_source.used_words[4]``. No cause in the constraints was found (both sides read the same SPEF
and constraints without driving cells, and the endpoint is a register), and views written in a scratch folder from
the layout tool's own parasitics in place of the open extractor's missed by 5.33 ps at SS, so the hand-off SPEF is
not the cause either. The row stands in ``signoff/pending``.

CI
--

``make ci`` now runs the releases' lists and the grade's list side by side, each at eight threads, and shows both
logs when both have ended, then the summary line of each list (release 1.2's, 1.1's and 1.0's, then the grade's).
On a clean clone of commit 4da87d9, ``env HOME= bash .ci/run`` passed in 2,111 s (35 min 11 s), against 33 min
47 s for the three releases alone before::

    ci: 7 passed, 0 failed
    ci: 8 passed, 0 failed
    ci: 10 passed, 0 failed
    ci: 8 passed, 0 failed
    rc=0 2111 s

The releases' list (release 1.0, then 1.1, then 1.2) binds the time, and the grade's flow and checks fit beside it.
The grade's final DEF from that clone was the same byte for byte as R32's.

R33: the release run of release 1.3
-----------------------------------

From a clean checkout of the release commit e9ae7d4, with the tools and nothing else of the machine's, ``make
signoff`` first and then ``signoff run signoff/epazote_ibc_fast.toml --release`` on the layout that it built, in
that order. ``make signoff`` built the grade's layout beside the releases' lists and ran the grade's list after
theirs, and passed in 7,953 s (2 h 13 min)::

    SIGNOFF PASS epazote_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 14 passed, 0 failed
    make signoff rc=0 7953 s

Each list's summary line read 0 failed. The final DEFs of releases 1.0, 1.1 and 1.2 came out byte for byte as at
their releases (``e8fbacc0``, ``9ea093e2``, ``f6bcfa52``), and the grade's as in R32 (``439e6425``), so the
grade's whole sign-off inside ``make signoff`` held R32's recorded figures. The release run then passed in
1,028 s, with the figures held to R32's record::

    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS epazote_ibc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release rc=0 1028 s

``make GRADE=fast handoff`` is not part of ``make signoff`` and was not run in this checkout. Its view check stands
as in R32, with the row in ``signoff/pending``.
