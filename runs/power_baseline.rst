R19: power baseline of release 1.1
==================================

Release 1.1 draws 162.90 mW in the sign-off power check, of which 101.16 mW is counted in the 17 macros and
61.74 mW in the standard cells. The clock tree, the flops and their clock gates take 53.4% of the standard-cell
power, and the 5,682 hold cells 1.5% (0.93 mW) of it with 3.9% of the cell area. At SS and 100 C the standard
cells leak 1,688.7 uW, 56.7% of it in the 19.0% of cells that are SLVT. These figures are the baseline of release
1.2, the power and area recovery on this layout.

R19 is the sign-off run ``base11``,
``signoff run signoff/epazote_ibc_eco.toml --only parasitics,slack,power,placement,clocks``, at commit 70184f9 on
release 1.1's final layout (DEF ``9ea093e2...``, the layout of R17 and R18). The power check times the final
netlist with its extracted parasitics at TT and takes its activity from the sustained workload of the testbench
(115.7 us simulated). The other figures below come from these commands on the same layout, with ``BUILD`` and
``HOLD_CELLS_DIR`` in scratch folders under ``/var/cache/epazote-ibc/`` and the database given by its absolute
path, so that make left the ECO's stages alone::

    make ECO=1 hold-cells THREADS=4 HOLD_CELLS_DB=$DB HOLD_CELLS_DIR=$CENSUS
    make ECO=1 leakage THREADS=4 BUILD=$SCRATCH LEAKAGE_DB=$DB HOLD_CELLS_DIR=$CENSUS
    python3 flow/power_classes.py build/signoff/base11/power/instances.tsv $SCRATCH/leakage_cells.tsv \
        build/signoff/base11/report.json

Power of the sign-off check
---------------------------

==========================  ============
figure                      R19
==========================  ============
power                       162.90 mW
internal                    104.63 mW
switching                   26.04 mW
leakage                     2.43 mW
clock                       10.40 mW
sequential                  22.58 mW
combinational               28.76 mW
macro                       101.16 mW
pad                         0
workload energy             18,848 nJ
workload time               115,703 ns
cell area                   12,064.2 um2
placed cells                82,714
==========================  ============

The per-instance table of the same check (``power/instances.tsv``) adds up to 133.10 mW. The 29.80 mW between the
two is the macro power that the limits give for static drop (1.8 mW for each of the 16 banks, 1.0 mW for the source
buffer), which the check's macro and total figures include and the table does not. The macros' own models
give 71.36 mW. Internal, switching, leakage, clock, sequential and combinational power, the cell area and the cell
count agree with the table to the last digit printed. 2.19 mW of the 2.43 mW of leakage is in the macros, whose
model has one corner (0.7 V, 25 C) and gives 128.9 uW each.

Power by cell class
-------------------

``make leakage`` writes a table of every cell of the layout with its class, threshold voltage, area from the LEF
and leakage at SS (``leakage_cells.tsv`` in the build folder). ``flow/power_classes.py`` joins that table with
``instances.tsv`` and ``report.json`` and stops when a cell is missing from either table or has another master in
each. The classes are taken in this order:

- macros, the SRAM blocks,
- hold cells, named ``hold<N>``, in the classes of R16's census, taken again on this layout,
- clock gates (``ICG*``),
- flops, all sequential cells (10,811 scan flops ``SDFH*`` and 12 plain ``DFFHQNx1`` of the synchronizers),
- clock tree, cells whose output drives a clock net (the tree builder's ``clkbuf_*``),
- port buffers, the flow's ``input<N>`` and ``output<N>`` and seven repair buffers placed on port nets since,
- decap, tap and fill cells,
- other logic, the rest.

==========================  =======  =========  ========  =====  ==========  ==========
class                       cells    area um2   power mW  share  leakage TT  leakage SS
                                                                 uW          uW
==========================  =======  =========  ========  =====  ==========  ==========
clock tree                  552      149.71     9.772     15.8%  2.51        33.58
clock gates                 69       38.04      0.631     1.0%   2.32        16.63
flops                       10,823   3,960.22   22.585    36.6%  69.47       545.20
hold, scan shift            3,836    307.84     0.804     1.3%   3.83        29.76
hold, register to register  152      11.84      0.046     0.1%   0.12        1.33
hold, input ports           1,170    106.05     0.028     0.0%   1.19        13.22
hold, macro inputs          378      30.59      0.026     0.0%   0.31        3.50
hold, others                146      12.22      0.023     0.0%   0.14        1.20
port buffers                513      41.42      0.026     0.0%   1.16        6.33
other logic                 65,075   7,406.29   27.802    45.0%  156.76      1,037.92
all standard cells          82,714   12,064.22  61.743    100%   237.82      1,688.68
decap, tap and fill         114,776  14,833.40  0         0      0           0
macros                      17       22,705.76  71.360           2,191.30    2,191.30
==========================  =======  =========  ========  =====  ==========  ==========

The share is that of the standard-cell power. The hold cells together take 0.927 mW and 468.54 um2. No hold cell
serves an output port alone. The clock tree and the gates add up to the check's clock figure (10.403 mW), the flops
to its sequential figure and the rest of the standard cells to its combinational figure.

The census of release 1.1 differs from R16's on release 1.0 in one place. 30 cells that served scan shift alone
now also reach the data pin of ``u_intake.a_present``, so the functional ECO's cone reads some seed bits from nets
behind hold cells of the scan path. They are counted under others (146 cells, against 116 in R16), with
endpoints of data and scan inputs. Removing them changes a functional path as well as a scan link.

Threshold voltages
------------------

=======  ======  =========  ==============  ==============  ==============
Vt       cells   share      power mW        leakage TT      leakage SS
=======  ======  =========  ==============  ==============  ==============
LVT      67,024  81.0%      48.022 (77.8%)  76.87 (32.3%)   730.80 (43.3%)
SLVT     15,690  19.0%      13.721 (22.2%)  160.95 (67.7%)  957.88 (56.7%)
=======  ======  =========  ==============  ==============  ==============

Leakage is in uW, shares are of the placed standard cells. No hold cell and no clock tree buffer is SLVT. 293.3 uW
of the SLVT leakage at SS is in 1,507 SLVT flops, and 647.7 uW in other logic.

Masters by power
----------------

=========================  ======  ========  =====  ==========
master                     cells   power mW  share  leakage TT
                                                    uW
=========================  ======  ========  =====  ==========
SDFHx1_ASAP7_75t_L         8,992   17.739    28.7%  23.73
BUFx12f_ASAP7_75t_L        491     7.919     12.8%  2.23
SDFHx1_ASAP7_75t_SL        1,249   2.803     4.5%   33.94
XOR2x2_ASAP7_75t_L         3,791   2.313     3.7%   4.61
FAx1_ASAP7_75t_L           4,421   2.156     3.5%   3.60
XNOR2x2_ASAP7_75t_L        4,079   2.147     3.5%   4.95
BUFx16f_ASAP7_75t_L        88      1.909     3.1%   0.47
OR2x2_ASAP7_75t_L          3,653   1.813     2.9%   3.16
INVx1_ASAP7_75t_L          9,741   1.393     2.3%   3.16
BUFx2_ASAP7_75t_L          4,743   1.087     1.8%   3.93
INVx1_ASAP7_75t_SL         3,534   1.048     1.7%   11.07
XNOR2x2_ASAP7_75t_SL       1,106   0.996     1.6%   13.37
BUFx3_ASAP7_75t_SL         451     0.886     1.4%   5.71
AO32x1_ASAP7_75t_L         5,676   0.806     1.3%   4.13
XOR2x2_ASAP7_75t_SL        633     0.772     1.3%   7.64
=========================  ======  ========  =====  ==========

Most ``BUFx12f`` and ``BUFx16f`` cells (469 of 491 and 82 of 88) belong to the clock tree. The 10,241 ``SDFHx1``
flops take 20.54 mW, a third of the standard-cell power.

Leakage at the slow corner
--------------------------

``make leakage`` loads the SS libraries of both threshold voltages (0.63 V, 100 C) and the two SRAM models, reads
``LEAKAGE_DB`` (``$(BUILD)/6_final.odb`` by default) and the functional constraints, and adds up the leakage of
every cell of the layout. The leakage tables of the kit depend on the pin states, and the states are those that
the constraints give, without the workload's activity. The kit has no Liberty model of its decap, tap and fill
cells, so they count as 0 and the totals with and without them are equal. Any other cell without a model stops
the run. Macros are printed apart and are not in the figure. The last line carries the verdict::

    leakage standard cells: 1688.68 uW, LVT 730.80 uW, SLVT 957.88 uW (56.7%)
    leakage without decap, tap and fill cells: 1688.68 uW, 114776 of them without a model in the kit
    leakage macros apart: 2191.30 uW in 17 macros at their own models' 0.7 V and 25 C
    leakage: pass 1688.68 uW at SS 100 C, bound none

The target fails when ``LEAKAGE_MAX_UW`` is set and the figure is above it, and when the verdict line is missing.
With ``HOLD_CELLS_DIR`` at a census of the same layout, the hold cells are split by its classes, and a hold cell
missing from the census stops the run.

=======================  ============  ==========  ==========  ============
layout                   final DEF     LVT uW      SLVT uW     total uW
=======================  ============  ==========  ==========  ============
release 1.0 (R14, R18)   ``e8fbacc0``  727.76      945.79      1,673.55
release 1.1 (R17, R18)   ``9ea093e2``  730.80      957.88      1,688.68
=======================  ============  ==========  ==========  ============

The duplicate-seed ECO added 15.1 uW, all in other logic. 70% of release 1.1's figure is 1,182.08 uW.

With ``LEAKAGE_MAX_UW=1700`` the same layout passed. Each run of ``make leakage`` took about 3 s.

Hold-cell count
---------------

``make hold-cells`` takes ``HOLD_CELLS_MAX`` (empty by default). When it is set, the census session counts the
cells named ``hold<N>`` and fails above the bound, after writing the census::

    hold cells: census of 5682 cells in 5 classes
    hold cells: 5682 cells, at most 100: FAIL

With ``HOLD_CELLS_MAX=6000`` the same layout gave ``hold cells: 5682 cells, at most 6000: pass`` and every
session ran to its end, with 3,979 removal candidates at 5 ps (307.74 um2), against 3,984 in R16.

Checks seen to fail
-------------------

=============================================  ========================================================  ====
input                                          what was printed                                          exit
=============================================  ========================================================  ====
``LEAKAGE_MAX_UW=1600`` on release 1.1         ``leakage: FAIL 1688.68 uW at SS 100 C, bound 1600``      2
``LEAKAGE_DB`` a path with no file             no rule to make the database                              2
``LEAKAGE_DB`` an empty file                   ``is missing or empty``                                   2
``LEAKAGE_MAX_UW=1.7mW``                       ``bound '1.7mW' is not a number of uW``                   2
census with one hold cell taken out            ``hold10605 is not in the hold-cell census``              2
``HOLD_CELLS_MAX=100``                         ``hold cells: 5682 cells, at most 100: FAIL``             2
``HOLD_CELLS_MAX=many``                        ``bound 'many' is not a count of cells``                  2
release 1.0's cell table with R19's power      ``690 instances have no class``                           1
a missing ``report.json``                      ``gives no figures``                                      1
=============================================  ========================================================  ====

What was not checked
--------------------

The power figures are the sign-off check's at TT on one workload, and were not read at another corner or with
another activity. The SS leakage of the macros is not known, since their models have one corner. The leakage at SS
rests on state probabilities from the constraints, while the TT leakage of the sign-off check uses the workload's
activity, so the two are not in the ratio of their corners alone. Port buffers are found by name and by the port
nets, so a repair buffer one cell away from a port counts as other logic. The cause of the 30 hold cells before
``u_intake.a_present`` was read from the census and not traced through the ECO's cone. ``make leakage`` was not
run with its default database, which makes make check the ECO's stages first.
