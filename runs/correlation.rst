R20: timing correlation of the layout tool with sign-off
========================================================

Release 1.1's worst setup path (``u_intake.check_entry[1]`` to ``u_intake.a_present``) has +19.9 ps in sign-off
and +5.8 ps in the layout tool's own timing, which the ECO stages use. R20 looked for the cause and measured the
difference over the whole layout, so that the recoveries can be given margins.

Sign-off timed release 1.1's final layout with ``signoff run signoff/epazote_ibc_eco.toml --only
parasitics,slack,power,placement,clocks`` (folder ``build/signoff/base11``) and read setup +19.9 ps (functional
mode, SS) and hold +12.3 ps (functional mode, FF), as in R17. The layout tool timed the same final database one
corner a session, first on its own extraction with the flow's extraction options (``EXTRACT_OPTIONS``) and the
constraints read before it, as the ECO stages do, then again on sign-off's SPEF. ``flow/correlation.tcl`` compares
both readings with sign-off's own slack at every endpoint. Everything ran at commit 70184f9 with the new script,
on four threads.

The worst setup path
--------------------

On its own extraction the layout tool reads the path at +5.9 ps, and on sign-off's SPEF at +23.3 ps. The 17.4 ps
lie along the whole data path, and the clock gives back almost nothing. Arrival and required times compare as
follows, the required time taking in the capture clock, the pessimism removal and the setup time:

=====================================================  ======  ==========
part of the path                                       stages  own less
                                                               sign-off's
=====================================================  ======  ==========
launch clock at ``check_entry[1]``                     11      -1.3 ps
``check_entry[1]`` to ``eco_cell_1``                   5       +3.8 ps
``rebuffer16925``                                      1       +2.9 ps
``eco_cell_83`` to ``eco_cell_90``                     5       +6.3 ps
``eco_cell_330`` to ``a_present/D``                    7       +4.8 ps
required time                                                  -1.0 ps
slack                                                          -17.4 ps
=====================================================  ======  ==========

Every data stage is 0.1 to 2.9 ps slower on the layout tool's extraction, each through a larger load and slew. The 18
data nets carry 36.0 fF of wire there against 32.7 fF in sign-off's SPEF (+10.3%), and 2% less resistance. The
largest step is ``rebuffer16925``, an ``INVx1`` that drives 7 pins over 33.5 um, at 7.37 against 6.76 fF and a
slew of 109 against 103 ps. Sign-off's own worst path leaves the entry selection through ``rebuffer16924``
instead, which the layout tool reads at +6.5 ps on its extraction and +19.4 ps on sign-off's SPEF.

Cause
-----

The two extractions price the same wires differently. With the same rules file, the layout tool's extraction gives
the whole layout 136.1 pF against 126.7 pF in sign-off's SPEF (+7.4%), and the surplus grows as the nets get
shorter:

====================  ======  ==============================
routed length         nets    capacitance, tool / sign-off
====================  ======  ==============================
under 1 um            42,081  1.238
1 to 2 um             17,172  1.193
2 to 5 um             11,169  1.169
5 to 10 um            5,796   1.135
10 to 20 um           4,247   1.103
20 to 50 um           5,164   1.079
over 50 um            4,592   1.042
====================  ======  ==============================

With the surroundings of a wire limited to one layer above and below, the layout tool's total falls to 128.6 pF
(+1.5%), so most of the surplus comes from metal two or more layers away. The following were ruled out:

- Nets that the ECO routed. The 486 new nets and the 706 release nets routed again have the ratio of untouched
  nets of the same length.
- Rough pricing of some nets. The layout tool's option that prices every net exactly gives a SPEF byte for byte
  the flow's, and its sampling mode adds 2.3% more.
- Grounding of the couplings. Listing the couplings leaves every net's total unchanged, and sign-off's timing
  grounds them too.
- Via resistance. Both use the kit's via values, and the layout tool's resistance is 1.6% lower in total.
- The timer, derates, pessimism removal and clock latency. On sign-off's SPEF the layout tool reads the worst
  path at +19.4 ps against sign-off's +19.9 ps, and the classes below agree within +1.4 ps.

A path of many small cells on short nets collects the whole surplus, while a port path of an input delay and a few
cells hardly sees it. The 1.4 ps of release 1.0 compared two different paths. Timed again on release 1.0's final
layout, the layout tool's worst is ``u_intake.a_dx[0]`` to ``u_intake.b_legal`` (20 cells) at +22.8 ps, which
reads +27.5 ps on the open extractor's parasitics of that layout (see Fix). On those parasitics the worst path is
``md_ready`` to ``u_step.u_queue.valid_out`` at +22.8 ps, against +21.4 ps in R14's sign-off, and the layout tool
reads it at +23.0 ps on its own extraction. The 20-stage compare of release 1.1 is the first path of deep logic
that is also sign-off's worst, so the gap of such paths now shows in the two worst figures.

Correlation
-----------

Each row takes the 100 endpoints of the class with the least sign-off slack (fewer where the class has fewer),
with the class of a path found from sign-off's startpoint and endpoint as in the path table. The difference is the
layout tool's slack less sign-off's, so a positive figure is optimism. Sign-off and tool give the slack of the
class's worst endpoint in sign-off.

Setup at SS, functional mode::

    class                 paths  sign-off      tool     mean    worst    least  on SPEF    worst
    window read             100     121.8     125.5     -1.5     +7.5    -11.5     -0.3     +0.1
    source read              64     402.1     402.7     +0.9     +1.4     +0.5     +0.8     +0.8
    bank inputs             100      95.5      91.4     -6.1     +2.7    -11.9     -0.2     +0.1
    source inputs            78     143.7     136.2     -6.1     -1.0    -10.0     -0.4     +0.0
    lane datapath           100      30.5      26.3     -5.5     -0.5    -11.3     -0.2     +0.1
    cost sums               100      61.2      57.3     -2.7     +4.1     -5.1     -0.2     +0.1
    compare tree             56      41.0      36.7     -3.3     +0.3    -11.6     -0.6     +0.0
    validity test            48      30.7      24.4     -4.4     -0.2    -13.4     -0.7     +0.1
    md_ready into queue       1     534.8     534.5     -0.3     -0.3     -0.3     -0.1     -0.1
    seed link               100      52.5      53.5     +0.8     +1.5     -0.2     +0.3     +1.0
    source link             100      33.7      33.9     +0.2     +1.5     -1.7     +0.6     +0.9
    reconstruction link     100      28.0      27.6     -0.5     +1.6     -3.7     +0.5     +0.6
    mode decision in          2      21.9      23.0     +1.3     +1.5     +1.1     +0.9     +0.9
    mode decision out        65      57.3      25.9    -21.8    -16.0    -32.9    -21.0    -17.6
    ring                     67    4365.6    4335.2    -14.8     -0.2    -31.0     -8.5     +1.4
    scan                     32     101.8      99.4    -10.8    +11.6    -38.5    -10.8     +1.4
    resets                    4     619.4     620.2     +0.0     +0.8     -0.6     -0.0     +0.0
    rest of the core        100      19.9       5.8     -7.4     -4.2    -24.6     -0.8     +0.0
    every endpoint        24089      19.9       5.8     -3.5    +12.0    -45.1     -0.5     +1.4
    within 50 ps            338      19.9       5.8     -3.6     +4.4    -14.1     +0.1     +0.9

Hold at FF, functional mode (the shift mode gives the same rows within 0.1 ps)::

    class                 paths  sign-off      tool     mean    worst    least  on SPEF    worst
    bank inputs             100      13.9      15.4     +1.6     +3.4     -2.5     -0.1     +0.2
    source inputs            78      17.5      18.6     +0.0     +2.4     -4.7     -1.3     +0.7
    lane datapath           100      12.3      14.1     +0.4     +1.8     -1.2     -0.0     +0.0
    validity test            48      17.0      17.9     +0.6     +2.4     -1.8     -0.5     +0.1
    seed link                72      23.9      23.2     -8.0     +0.6    -15.7     -8.0     +0.6
    reconstruction link     100      21.7      22.0     +1.6     +2.9     -1.4     +0.4     +0.5
    mode decision out        65      46.9      30.9    -11.7     -9.6    -16.2    -12.1    -10.2
    scan                     32      14.5      14.5     -6.5     +2.8    -24.2     -6.2     +0.5
    rest of the core        100      12.5      14.4     +0.4     +1.9     -0.0     +0.0     +0.1
    every endpoint        24085      12.3      14.1     +0.1    +21.4    -24.2     -0.7     +0.7
    within 50 ps          17685      12.3      14.1     +0.2     +8.0    -16.2     -0.5     +0.7
    through hold cells     3829      12.5      11.3     +0.5     +7.4    -10.4     -0.1     +0.7

The row within 50 ps takes every endpoint with less sign-off slack than that. The last row takes the endpoint of
the worst hold path through each of the 5,682 hold cells, from the hold cell tables of ``flow/hold_cells.tcl`` on
the same layout (3,829 endpoints). The +21.4 ps of hold lies on bank write-data inputs with over 100 ps of slack
and no hold cells, and the +12.0 ps of setup on ``g_lane[3].u_lane.block_done`` with 185 ps. Neither enters the
margins.

The port classes read low even on sign-off's SPEF (mode decision out by 10 to 22 ps, the ring and scan links by up
to 11 ps). The cause was not looked for. It errs on the safe side in both checks.

Margins
-------

Each margin is the worst optimism rounded up to a whole ps, plus 3 ps, twice the worst optimism of the layout
tool's timer on sign-off's parasitics (1.4 ps), rounded up. Setup takes the class rows and the row within 50 ps at
SS (+11.6 ps, the scan class), which gives 15 ps. Hold takes the same rows and the hold cell row at FF (+8.0 ps,
within 50 ps), which gives 11 ps. The specification (section Timing margins of the layout stages) holds both, and
``flow/correlation.tcl`` fails when those rows exceed the margin that it is given.

The removal candidates that ``flow/hold_cells.tcl`` picks at its 5 ps margin show why the hold margin matters.
With the 3,979 candidates given no delay, the layout tool reads a worst hold slack of +5.0 ps on its own
extraction and +1.1 ps on sign-off's SPEF, and endpoints under 30 ps read up to 6.6 ps high.

Fix
---

No setting of the layout tool's extraction removes the spread. Over the whole layout:

================================================  ==============  ===================  ==================
extraction                                        worst path      setup, worst         hold through hold
                                                                  optimism (classes)   cells, worst
================================================  ==============  ===================  ==================
the flow's                                        +5.8 ps         +11.6 ps             +7.4 ps
surroundings one layer above and below            +13.4 ps        +14.8 ps             +4.6 ps
surroundings two layers                           +7.5 ps         +12.6 ps             +7.2 ps
coupling reach of 3 tracks                        +6.3 ps         +11.8 ps             +7.1 ps
sign-off's SPEF                                   +19.4 ps        +1.4 ps              +0.7 ps
================================================  ==============  ===================  ==================

One layer of surroundings takes the mean setup difference to -0.5 ps, but its outliers on the window read, bank
input and scan paths grow. The older extraction engines that the layout tool offers read the worst path at
+7.7 ps, and its mode that aims its timing at sign-off made every class read 30 to 200 ps low in setup.

The parasitics of sign-off can be had in the flow. The open extractor that sign-off runs, given the kit's via
resistances and the flow's final DEF, wrote a SPEF equal to sign-off's byte for byte after the header, in 37 s. If
the ECO stages judged their margins on that SPEF, the last row of the table would apply, and margins of 5 ps would
cover it. This was not made part of the flow.

Checks seen to fail
-------------------

``flow/correlation.tcl`` stops on a missing SPEF (``correlation: .../XX.spef is missing or empty``), on a sign-off
table cut short (``correlation: cut.tsv has no setup rows or no closing line``) and on a hold cell table given at
the slow corner. With a 5 ps margin at SS it ends with ``correlation func slow: FAIL`` and exit 1, and at the margins
above each of the three sessions passed.

Not checked
-----------

The correlation covers release 1.1's final layout alone, and release 1.0's layout was timed only for its worst
paths. Setup in the shift mode, hold at SS and the TT corner were not compared. The hold cell tables were made by running the four steps of ``make hold-cells`` directly on the ECO
database, with the working copy of ``flow/hold_cells.tcl`` at the time. The removal of hold cells was judged by
giving them no delay, not by taking them out and routing again.
