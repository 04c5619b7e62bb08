R8: whole sign-off of the routed layout
=======================================

The layout of commit 236de0c's RTL, as ``make gds`` builds it, was run through the whole sign-off command twice with
``--record``. A clean checkout of commit 01fb189 built the same layout in 2 minutes 39 seconds on six threads, and
its routed DEF matched the one signed off line for line apart from its header.

The first whole run, at commit bd6972a, passed 27 checks and failed one:

::

    FAIL  gatesim      0 of 20 items passed, 856 s
          fail synth/test=workload: fails from ones: BENCH FAIL, after: [0.709 ns] cycle 1 ring cycle 0 (workload):
               result dx -1 dy -1 cost 16777215 vector 1 size16 1 tag 63 offered with no block outstanding

Gate-level simulation starts every flop at random or at one, so ``md_valid`` could be high in the first cycle,
before the reset synchronizer had asserted, and the testbench judged it. The testbench now checks results from the
end of the first reset on. The layout did not change.

The second whole run, at commit 446844a, gave:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 19 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  crossings    6 of 6 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 293 s
    PASS  parasitics   3 of 3 items passed, 357 s
    PASS  electrical   13 of 13 items passed, 357 s
    PASS  slack        36 of 36 items passed, 359 s
    PASS  corners      11 of 11 items passed, 359 s
    PASS  macros       11 of 11 items passed, 485 s
    PASS  routing      6 of 6 items passed, 546 s
    PASS  rtl          7 of 7 items passed, 853 s
    PASS  gatesim      20 of 20 items passed, 881 s
    PASS  power        4 of 4 items passed, 943 s
    PASS  ir           2 of 2 items passed, 1119 s
    PASS  exceptions   3 of 3 items passed, 1130 s
    PASS  clocks       16 of 16 items passed, 1130 s
    PASS  constrained  19 of 19 items passed, 1130 s
    PASS  sdc          21 of 21 items passed, 1130 s
    PASS  drc          3 of 3 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 1288 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS epazote_ibc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the second run:

=============================  ==================  =========================================
figure                         value               limit or goal
=============================  ==================  =========================================
setup slack, every mode        +13.8 ps            0
hold slack, every mode         +9.4 ps             0
static drop VDD, VSS           2.04%, 2.22%        3%
power, sustained workload      161.65 mW           estimate on abstract macro models
lane occupancy                 94.1%               at least 90%
longest step turnaround        14 cycles           at most 14
synthesized cells              71,698              160,000
standard-cell area             11,966 um2
die, core                      55,532, 53,458 um2
wire length                    828,740 um
=============================  ==================  =========================================

The project's own scripts on the same layout (``make skew``, ``make stall-paths``, ``make scan-shift``,
``make check-floorplan``, ``make check-route``, ``make xcheck``, ``make equivalence``) all passed: core skew 48.1 ps at
SS and 33.1 ps at FF against 60 ps, stall causes reaching the 69 clock gate enables with 140.8 ps and the
151 macro inputs with 79.5 ps to spare, every scan chain shifting 700 or 701 flops (298 on the ring chain) in order
with its polarity, SLVT at 12.9% of cells after placement, and the routed netlist proved equal to the RTL.

Not checked: the skew script measures the spread within one analysis, late arrival against late and early against
early. The latest late arrival against the earliest early arrival, with no credit for the shared part of the tree,
reads 91.8 ps at SS. The scan simulation shifts only and does not check capture. The SRAM views are typical only,
so paths and power through the macros are estimates.
