R18: release 1.1
================

R18 is the release run of release 1.1. Commit 9a990ad was cloned into an empty folder with no ``build/``, and three
commands ran in turn on eight threads::

    make signoff                 51 min 41 s    signoff: 14 passed, 0 failed
    make ECO=1 handoff           33 s           every view written, every check passed
    signoff run signoff/epazote_ibc_eco.toml --release --out build/signoff/release_eco
                                 20 min 54 s    SIGNOFF PASS epazote_ibc_eco: 30 passed (release bars)

``make signoff`` first ran release 1.0's twelve steps, then the same list for the ECO as one step
(``eco-signoff``), and the step count of 14 counts that list as one. Release 1.0's final DEF came out byte for byte
R14's (``e8fbacc0...fa6ed``), and its sign-off passed again::

    SIGNOFF PASS epazote_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO then built on that database, from the patched copy of the sources, and its final DEF equals R17's byte for
byte (``9ea093e2...``)::

    eco: 486 cells added, 8 removed, 0 resized, 0 moved, 1192 nets routed again, 0 DRC markers, 69 s
    SIGNOFF PASS epazote_ibc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's sign-off compared its figures with the rows that R17 recorded, and the record check passed. The release
run judged the same 30 checks with the release bars, read the same figures (setup +19.9 ps, hold +12.3 ps,
mutants 27 of 30 and 18 of 20, the three goals) and found nothing open.

Own checks on the ECO layout
----------------------------

Every step of the ECO's list passed: gds, check-floorplan (the placed checks on the final layout), check-route,
skew, stall-paths, scan-shift, xcheck, equivalence, bench-assert, picture, signoff-run and paths. Lines from them::

    keep-outs      pass  0 cells within 2 um of a macro
    chains         pass  lengths 700 701 701 701 701 701 701 700 701 701 701 701 701 701 701 298, 0 scan flops off the chains, 0 synchronizer flops on them
    drc            pass  0 router markers
    slvt           pass  19.0% of 82714 cells, at most 25%
    skew slow  pass  51.7 ps worst timed pair, late against early with common-path credit (setup 50.4, hold 51.7), 10537 clock pins, 18 of them on 17 macros, limit 60 ps
    skew fast  pass  31.6 ps worst timed pair, late against early with common-path credit (setup 31.6, hold 31.6), 10537 clock pins, 18 of them on 17 macros, limit 60 ps
    stall paths: 69 clock gates in the design, 0 endpoints with negative slack at slow
    SCAN PASS
    worst setup slack at slow: 19.4 ps over every endpoint, 19.4 ps in the table, 19.4 ps by the timer
    worst hold slack at fast: 12.2 ps over every endpoint, 12.2 ps in the table, 12.2 ps by the timer

The equivalence step proved the ECO's routed netlist equal to the patched RTL in 31 s. The worst stall path is
+91.4 ps (``u_stall.queue_held`` to a macro input) and the worst into a clock gate enable +137.1 ps. The path
table reads setup 0.5 ps below the sign-off command's +19.9 ps, on the same parasitics.

=====================================  ==================  ==================
figure                                 R14 (release 1.0)   R18 (release 1.1)
=====================================  ==================  ==================
setup slack, worst, sign-off           +21.4 ps            +19.9 ps
hold slack, worst, sign-off            +12.3 ps            +12.3 ps
skew, worst timed pair, SS and FF      51.7, 31.6 ps       51.7, 31.6 ps
worst stall path, gate enables         +93.1, +138.8 ps    +91.4, +137.1 ps
placed cells                           82,236              82,714
SLVT share after routing               18.8%               19.0%
sustained workload, cycles per block   641.1               637.1
duplicate workload, cycles per block   645.7               539.9
duplicate workload, schedule basis     638.6               534.3 (goal 534.3)
lane occupancy, sustained workload     94.1%               94.1%
mutants, coverage                      27/30, 18/20        27/30, 18/20
=====================================  ==================  ==================

The R14 figures of the duplicate workload are those of release 1.0's RTL on the patched testbench, taken from the
study in the testbench cases document (section Slot schedule estimate), not from R14.

Hand-off views
--------------

``make ECO=1 handoff`` wrote the views from the ECO database into ``build/epazote_ibc_eco/handoff/`` and passed
every check::

    liberty-SS     pass  1018 port slacks within 2.0 ps of the block, worst 1.11 ps (ring_out_data[0] setup, block 9292.63, model 9291.52), 0 off
    liberty-FF     pass  1018 port slacks within 2.0 ps of the block, worst 0.58 ps (ring_out_data[1] setup, block 9617.22, model 9616.64), 0 off
    sdc-func   pass  2 clocks and 513 ports (511 timed) as in the project's constraints, 0 differ, 0 script lines
    sdc-shift  pass  2 clocks and 513 ports (511 timed) as in the project's constraints, 0 differ, 0 script lines

The LEF abstract is byte for byte release 1.0's. The integration notes (section Release 1.1) give the port slacks
that moved.

What went unchecked
-------------------

The sign-off command's notes are of the same kinds as release 1.0's. The RTL comparison rests on random cycles for
628 of 34,937 points on this layout, where release 1.0's layout gives 722 (``release.rst``), the DRC deck ran on 114
of 570 windows, and power, drop and the macro paths rest on the typical-only SRAM views. No chip-level tool read the views. A reconstruction write to the rows of a block with two equal seeds
(review finding CR-2) is not in any run.
