R21 to R25: power and area recovery on the release 1.1 layout
=============================================================

Release 1.2 recovers power and area on release 1.1's final database (DEF ``9ea093e2...``, runs R17 and R18) by a
scripted ECO of four stages, each a script of its own under ``eco/`` that saves its database (``7_scan``,
``7_hold``, ``7_vt``, ``7_size``) and prints its counts and its slack in both modes at both corners. The stages time
the layout on parasitics from the open extractor that sign-off uses, written from the stage's own layout
(``eco/open_extract.tcl``), and keep the margins that run R20 derived for that timing: 5 ps of setup and 4 ps of hold
(specification, Timing margins of the layout stages). The goals were set in ``signoff/epazote_ibc_power.toml``
(commit 294816d) from the baseline of run R19 before the first recovery run, and none was changed after.

R25 is the final chain at commit bdf3cd1, ``make ECO=2 eco`` and ``make ECO=2 gds`` on eight threads, and the whole
``signoff run signoff/epazote_ibc_power.toml --record`` on that layout::

    PASS  frozen       7 of 7 items passed, 244 s
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        9 of 9 items passed, 0 s
    goals cell_area_um2 11516 (at most 11823)
    goals standard_cell_power_mw 58.356 (at most 60.51)
    goals power_mw 159.51 (at most 162.9)
    goals leakage_power_mw 2.3126 (at most 2.4)
    ir drop/VDD 1.9381 % (at most 3), ir drop/VSS 2.1793 % (at most 3)
    mutants all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    SIGNOFF PASS epazote_ibc_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own steps of ``make ECO=2 signoff`` passed on the same layout, each run by hand: check-floorplan (chains 700 to
701 flops and 298 on chain 15, no synchronizer flop on a chain), check-route on the open extractor's parasitics
(setup +3.6 ps and hold +5.1 ps in the flow's constraints, 0 router markers), skew (51.0 ps at SS, 32.4 ps at
FF), stall paths (worst +6.9 ps on the layout tool's own extraction), scan shift (``SCAN PASS``, 0 wrong bits on
16 chains), ``make hold-cells`` (1,755 of at most 2,841), ``make leakage`` (1,009.6 uW against 1,182.0),
the four-state check, the equivalence proof (43 s), the picture (``runs/layout_power.png``) and the path table.
``make ECO=2 handoff`` wrote and checked every view with the scan description.

The scan shift was seen to fail on a copy of release 1.2's netlist in which the scan input of one flop of chain 1
(``g_lane[3].u_lane.accumulators[713]``) was tied low by hand, with ``tests/scan/run_scan_shift.sh`` on the
copy::

    chain  1   701 flops  inverting   765 bits checked  376 wrong
    SCAN FAIL: 1 chains

Stages
------

a. Scan chains stitched again. Each chain keeps its own flops, so the lengths, the balance, the ring chain and the
   ports stay. The stage reads each flop's clock arrival at FF in the shift mode, and estimates each link's hold
   slack from the launch flop's earliest output, the capture flop's late clock, its hold time and the credit of the
   clock path that both share. The estimate was held against the 7,122 direct links of release 1.1, where the timed
   slack lies 0.04 ps above it at least. Flops of one leaf net follow each other, nearest first, and the next leaf
   net is the nearest one that the current flop can feed and from which the latest remaining one can still be
   reached. Each chain ends near its scan output's port buffer. Links over 20 um, and over 3 um behind the 130
   flops with less than 40 ps of setup slack, get a buffer beside the launching flop, so that no long scan wire
   loads a functional output. The old links' hold cells and the 280 other buffers and inverters that the old links
   alone used are removed (listed in ``reports/recover_scan_removed.txt`` and under the frozen exceptions).
b. Hold cells. Every hold cell of the stage's start is removed where its output drives no port and where a port
   before it keeps its buffer, the layout is routed and extracted, and hold repair at the 4 ps margin puts cells back
   with every start cell and the clock network untouchable. The two hold cells of the ``scan_en`` tree that no mode
   times (run R16) went with the rest and were not put back.
c. Threshold swaps. SLVT cells off the clock network and off the ``scan_en`` and ``test_mode`` trees go to LVT in
   rounds, from the cells of most slack down to those with 15 ps over the margin. After each round the setup paths
   below the margin plus 2 ps give back their swapped cells, first those on the path and then those on its nets.
   A swapped cell whose loads see over 300 ps of slew goes back too.
d. Downsizing. Cells of the same family, threshold and pins with less area, the two-input XOR and XNOR down to
   ``xp5`` and no other ``xp`` size, in rounds as in stage c with 5 ps more setup kept for the new pins' wires, and
   hold kept at its margin. Cells on port nets, on the constant trees and on the clock network keep their size. The
   resized cells stay at their origins, their nets are routed again, and a path below the margin after routing
   gives back its resized cells, or, where it has none, takes SLVT back on its LVT cells.

Figures by stage
----------------

Slack, power and leakage are sign-off's: ``signoff run ... -D layout=7_STAGE --only slack,power`` for stages a to
c and the whole run for the final layout, with standard-cell power as power less the macros' at TT. Leakage at SS
100 C is ``make leakage`` on each stage's database. Cells are the placed cells without fill, taps and macros, and
area is sign-off's cell area (the stage's own count for stages a to c).

=======================  ===========  ==========  ============  ==========  ==========  ================
figure                   release 1.1  a scan      b hold        c vt        d size      goal or bound
                         (R19)                                              (final)
=======================  ===========  ==========  ============  ==========  ==========  ================
cells                    82,714       78,888      78,744        78,744      78,744
hold cells               5,682        1,899       1,755         1,755       1,755       at most 2,841
cell area, um2           12,064.2     11,765.2    11,743.6      11,743.6    11,515.5    at most 11,822.9
SLVT cells               15,690       15,687      15,687        3,726       3,756
leakage at SS 100 C, uW  1,688.7      1,657.3     1,653.9       1,045.4     1,009.6     at most 1,182.0
leakage at TT, mW        2.429        2.426       2.425         2.316       2.313       at most 2.40
standard-cell power, mW  61.74        60.89       60.88         59.79       58.36       at most 60.51
power, mW                162.90       162.05      162.04        160.95      159.51      at most 162.9
setup, sign-off, ps      +19.9        +19.0       +18.3         +7.0        +5.8
hold, sign-off, ps       +12.3        +5.0        +7.5          +8.8        +7.5
setup, own timing, ps    +19.4        +18.5       +17.8         +7.0        +5.7        margin 5
hold, own timing, ps     +12.2        +5.0        +7.5          +8.8        +7.6        margin 4
cells added, removed     -            279, 4,105  1,754, 1,898  0, 0        0, 0
cells swapped, resized   -            0, 0        0, 0          11,961, 0   30, 7,754
nets routed again        -            11,006      2,848         0           16,959
DRC markers              -            0           0             0           0
=======================  ===========  ==========  ============  ==========  ==========  ================

Scan wire, measured as the half-perimeter of every scan link, fell from 50,399 to 32,626 um. The stage's own
timing of the links found 56 links between leaf nets and one inside a leaf net below the estimate's bound, and hold
repair put 42 cells before 15 scan inputs. In the census of ``make hold-cells`` on the final layout, 184 cells sit
before 150 of the 10,811 scan inputs: 35 after a scan input port, and 149 on links from one leaf net to another
whose capture clock comes 20.3 ps later at the median.

::

    recover scan: scan links 50399 um before and 32626 um after, 56 links between leaf nets and 1 inside them below the estimate, 344 steps that give up the reach of the latest leaf net
    recover scan: hold cells on scan links: 3928 on 3116 links before, 53 on 20 links after, 3825 removed and 42 added
    recover scan: 279 cells added, 4105 removed, 0 resized, 0 swapped, 0 moved, 11006 nets routed again, 0 DRC markers, 1899 hold cells, 11765.2 um2 of logic cells, 145 s
    recover hold: 1754 cells added, 1898 removed, 0 resized, 0 swapped, 0 moved, 2848 nets routed again, 0 DRC markers, 1755 hold cells, 11743.6 um2 of logic cells, 132 s
    recover vt: 0 cells added, 0 removed, 0 resized, 11961 swapped, 0 moved, 0 nets routed again, 0 DRC markers, 1755 hold cells, 11743.6 um2 of logic cells, 208 s
    recover size: 0 cells added, 0 removed, 7754 resized, 30 swapped, 0 moved, 16959 nets routed again, 0 DRC markers, 1755 hold cells, 11515.5 um2 of logic cells, 285 s

Hold cells by class, from ``make hold-cells`` on the final layout (census on the layout tool's own extraction)::

    hold cells: 1755 of 78744 placed cells (2.2%), 143.57 um2 at FF in the func and shift modes
    hold scan shift                184  10.5%    156     28     14.23   9.9%
    hold register to register      110   6.3%    105      5      8.16   5.7%
    hold input ports              1136  64.7%    727    409     94.74  66.0%
    hold macro inputs              258  14.7%    184     74     20.97  14.6%
    hold others                     67   3.8%     47     20      5.47   3.8%
    hold cells: 1755 cells, at most 2841: pass

Setup returned to the link load paths
-------------------------------------

The per-class path table (``make paths`` on sign-off's parasitics) gives these worst setup paths at SS. Release
1.1's rows are from the parasitics of R19, release 1.2's from R25.

=====================  ==============  ==============  ==============
class                  release 1.1     after stage b   release 1.2
=====================  ==============  ==============  ==============
seed link              +51.3 ps        +48.4 ps        +30.4 ps
source link            +33.2 ps        +40.0 ps        +12.8 ps
reconstruction link    +27.4 ps        +22.5 ps        +10.4 ps
=====================  ==============  ==============  ==============

The worst path of each of these classes starts at the link's valid input and ends at a load register, through the
input port's buffer and its hold cells. The hold stage put back the hold cells behind the input ports (1,136 of
1,170), whose cause the next section gives, so the removal returned 6.8 ps to the source link and none to the
other two, where the paths routed again came out a little slower. The threshold swaps and the downsizing then spent
the slack of these paths down to 10 to 30 ps, which the specification's budgets still meet. The 110 ps of hold
cells that R11 found on these paths is therefore not returned, and a faster speed grade would need the tree change
that the next section describes.

Hold cells behind the input ports
---------------------------------

The port registers are not clocked late. On the hold stage's layout they sit within 4.2 ps of the mean clock
arrival at FF (seed -1.0 to +4.1 ps, source -3.5 to +3.1, reconstruction -3.0 to +4.2), and the whole core tree
within -8.5 to +11.9 ps of it. The hold cells come from the spread between the early and the late arrival of the
reference register's own clock path, 27.7 ps at FF with the 5% derates. The minimum input delay of 0 counts from the
reference's early arrival and the capture from the port register's late arrival, and the two get no common-path
credit, since the input delay is not launched through the tree. The 30 ps that R11 read as late port registers is
this spread with 1 to 3 ps of real offset. Without hold cells, 251 of the 593 port endpoints meet 4 ps, and the
same 251 would if every capture clock arrived at the reference's time.

No change within this ECO removes them. Moving a port register to an earlier leaf changes the tree's sinks and
resizing a tree buffer changes its cells, which the frozen configuration refuses, and either would gain the 1 to
4 ps of offset against shortfalls of 11 to 28 ps. The reference stays as the specification gives it: the budgets
count from the mean arrival, and every register of the tree carries the same spread. A later release with a rebuilt
tree could give the port registers leaves 20 to 30 ps early (448 of 593 endpoints meet 4 ps at 20 ps, all at
30 ps), at the same cost in setup on the input links and in hold on the paths that those registers launch. The
figures come from a layout-tool session on ``7_hold`` with its own extraction, the hold cells given no delay as in
R16, in a scratch folder.

Runs that failed
----------------

R21 to R24 ran on working versions of the stage scripts between commits 294816d and bdf3cd1, and each fix named
below is in commit 1442194 or bdf3cd1.

R21, trial of stages b to d on release 1.1's layout, before the scan stage existed, checked with ``signoff run
... --only slack,power,electrical,placement,frozen``. Slack passed (+4.4 ps setup, +3.5 ps hold, with 5 ps margins
on the open extractor's parasitics) and the goals' figures were met (11,699.8 um2, 59.71 mW of standard-cell
power, 2.334 mW of leakage), but electrical failed::

    fail slew/func/SS: 238 pins over; worst g_lane[2].u_lane.u_control_gate.u_icg/SE 0.532 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rec_addr[0]

The downsizing had taken the ``scan_en`` tree's inverters to x1 (``rebuffer8033``, INVx8 to INVx1 with 32 loads).
Both modes hold ``scan_en`` constant, so the layout tool's limit checks pass over the tree, while sign-off's slew
check does not. The hold stage had removed a hold cell that read the output port ``rec_addr[0]``, which joined its
loads to the port's net. The constant trees now keep their cells, and a hold cell before a port goes only where its
loads are buffers.

R22, the first chain of all four stages: the downsizing left 4.8 ps before routing and -0.3 ps after it in the
stage's own timing, and the leakage at SS was 1,265.6 uW against the bound of 1,182.0 (9,088 swaps, 3,495 resized
cells). Later threshold rounds had given back more swaps than they made, because a path below the margin gave back
every swapped cell on its nets at once. Cells on the path now go back first.

R23, the second chain: 11,883 swaps and 8,043 resized cells, but three routed rounds of giving back left the worst
setup path at 2.7 ps against the 5 ps margin. The review of the change (findings PR-1 to PR-8 in the design review)
came in then: the frozen table lacked the scan links' other cells, the constant trees' clock inverters were not
excluded, no stage checked its own margins, and port buffers were downsized. Each was fixed, and every stage now
stops when its final slack is below its margin or its start.

R24, the fourth chain, with the whole sign-off: every check passed but electrical, with 33 pins 0.2 to 4.2 ps over
the 320 ps slew limit at SS behind a downsized inverter of 32 loads (``rebuffer2386``, INVx4 to INVx1), whose slew
the layout tool read just under the limit::

    fail slew/func/SS: 33 pins over; worst _096330_/B2 0.3242 ns (at most 0.32), _096362_/B2 0.3242 ns (at most 0.32)
    SIGNOFF FAIL epazote_ibc_power (not signed off): 28 passed; failed: electrical

Its other figures: setup +6.5 ps, hold +8.5 ps, 159.51 mW, 58.35 mW of standard-cell power, 2.312 mW of leakage,
11,514.4 um2. A swap or size whose loads see over 300 ps now goes back (9 swaps and 24 sizes in R25). A repeat of
the threshold and size stages on six threads instead of eight routed differently and left 0.9 ps on a path with no
resized cell, since the router also moves wires of nets beside the ones it routes again. Such a path now takes SLVT
back on its LVT cells (30 cells in R25), and every run of the flow keeps eight threads.

Not checked or left open
------------------------

- The census's estimate finds 877 more hold cells that could go at a 5 ps margin on the layout tool's own
  extraction, 477 of them behind input ports, whose paths keep 22 to 25 ps of hold slack at the median. Hold repair
  pads more than the margin asks, and no trimming pass was tried.
- Standard-cell leakage at SS comes from the libraries' tables under the constraints' case analysis, not from the
  workload's pin states, and the macros have no SS figure.
- Release 1.0's and 1.1's own ECO stages keep their 5 ps margins on the layout tool's extraction.
- The worst stall path fell from +91.4 to +6.9 ps on the layout tool's own extraction, which reads these paths
  low, as the slack went to the swaps and sizes.
- The scan re-stitch changes the polarity of chains 5, 6, 7 and 13 (``doc/integration.rst``).
