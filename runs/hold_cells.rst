R16: where the hold cells sit
=============================

The release layout holds 5,682 hold cells among its 82,236 placed cells (6.9%), with 468.5 um2 of area, 3.9% of
the standard-cell area. Hold repair names its cells ``hold<N>`` and uses only ``BUFx2`` and ``BUFx4`` of the LVT
library. It placed 4,388 of them at the clock tree stage, on placement parasitics, and 1,294 after global routing.
Both repairs keep a margin of 15 ps on top of the 8 ps hold uncertainty. The ECO stage added none. Until now only
the 433 cells in front of macro inputs were located (runs R11 and R14).

Method
------

``make hold-cells`` runs ``flow/hold_cells.tcl`` on ``6_final.odb`` at FF with the layout tool's extraction, in
four sessions: the shift mode timed, the functional mode timed and the census taken, then the removal candidates
timed in each mode. For every hold cell the script takes the worst hold path through its output, the cell's own
delay on that path, and every endpoint that a hold path through the cell reaches. A cell whose endpoints are all
``SI`` pins serves scan shift. A cell whose endpoints are all ``D`` pins serves an input port when its worst path
starts at a port, and a register-to-register path otherwise. Cells that reach only macro inputs or only output ports
form their own classes, and the rest are kept as others with the endpoint kinds that they mix. Endpoints are found
by timing, so cells that sit in front of logic (an address mux, say) are attributed too. The script stops on a
missing or empty database, on a database whose hold cells have no routed wires, on a table that does not hold every
cell, and when the classes do not add up to the total.

R16 ran ``make hold-cells THREADS=4`` with ``HOLD_CELLS_DIR`` under ``/var/cache/epazote-ibc/`` on the release
layout of commit ab57dd5 (final DEF ``e8fbacc0...fa6ed``), at the ECO stage's 5 ps margin and again at 15 ps. The
census itself does not depend on the margin. Each run took about 30 s.

Census
------

====================  ==========  =====  =====  =====  ========  ====================  ====================
class                 mode        cells  BUFx2  BUFx4  area um2  removable at 5 ps     removable at 15 ps
====================  ==========  =====  =====  =====  ========  ====================  ====================
scan shift            shift       3,866  2,899  967    310.03    3,073 (234.78 um2)    774 (58.58 um2)
input ports           functional  1,170  458    712    106.05    555 (45.24 um2)       246 (18.08 um2)
macro inputs          functional  378    274    104    30.59     177 (13.95 um2)       87 (6.87 um2)
register to register  functional  152    126    26     11.84     130 (10.18 um2)       72 (5.31 um2)
others                both        116    62     54     10.03     49 (3.95 um2)         13 (1.09 um2)
all                               5,682  3,819  1,863  468.54    3,984 (308.10 um2)    1,192 (89.93 um2)
====================  ==========  =====  =====  =====  ========  ====================  ====================

No hold cell serves an output port alone. Scan shift paths are timed in the functional mode as well, and the two modes
give every cell the same hold slack within 0.1 ps.

Scan shift. The 3,866 cells sit before 3,083 of the 10,811 scan inputs. 3,052 of them are on links whose two flops
hang on different clock nets, where the capture clock arrives 22.7 ps later than the launch clock at the median
(39.6 ps at most, 8 ps uncertainty included). 772 are on links within one clock net, where the capture clock is
later by the uncertainty alone (8.5 ps at the median), and 42 follow a ``scan_in`` port. The chains are stitched
by location, strip by strip, with no regard to the clock tree.

Input ports. ``u_window.write_data`` (521 cells, from ``rec_data``), ``u_source.hold_data`` (402, from
``src_data``), ``u_intake.in_data`` (173, from ``seed_data``), ``u_window.write_word`` (33, from ``rec_addr``),
``u_ring.u_frame.in_data`` (33) and 8 others. The minimum input delay of these ports is 0 from the mean clock
arrival, and R11 found the port registers of R8's layout clocked about 30 ps after the register nearest the
mean at FF.

Macro inputs. The source buffer's write data takes 190 cells and its read address 13, the banks' write data 153,
their addresses 16, their write enables 4, and the source buffer's read enable 2. 433 cells reach a macro input
through buffers alone, as the path table of R14 counted. Of the 16 cells before bank addresses, 4 sit directly in
front of the pins and 12 ahead of the address logic, mostly from ``u_window.write_word``. The statement of R11,
repeated in R14, that no hold cell sits on a bank address therefore does not hold on the release layout.

Register to register. ``u_source.source_row`` takes 80 cells, and no other register group more than 12.

Others. 52 cells reach both data pins and macro inputs, 32 both data and scan inputs, 30 all three. Two cells on
the ``scan_en`` tree, before scan enable pins of flops and clock gates, are timed in neither sign-off mode, since
both hold ``scan_en`` constant. They come from the flow's repair, whose constraints leave ``scan_en`` free.

What could be removed or shared
-------------------------------

A cell is a removal candidate when the worst hold slack through it, less the margin, still covers its own delay.
Cells that hang from one net or lie on one worst path share that slack, and the cells of least delay are taken
first. The candidates were then given no delay of their own, with their wires and loads kept, and the layout was
timed again in both modes::

    hold removal func  first pick 3986 cells without delay, worst hold slack 4.3 ps, 2 endpoints below 5 ps
    hold removal candidates at a 5 ps margin: 3986 cells picked, 2 groups given back, 3984 cells left, 308.10 um2
    hold removal shift candidates 3984 cells without delay, worst hold slack 5.0 ps, 0 endpoints below 5 ps
    hold removal func  candidates 3984 cells without delay, worst hold slack 5.0 ps, 0 endpoints below 5 ps
    hold removal func  candidates 1192 cells without delay, worst hold slack 11.3 ps, 130 endpoints below 15 ps

Before any removal the worst hold slack at FF is 11.3 ps, with 130 endpoints below 15 ps. So 3,984 cells (308.1 um2,
66% of the hold-cell area and 2.6% of the standard-cell area) can go while every endpoint keeps 5 ps, and 1,192 cells
(89.9 um2) while no endpoint falls below 15 ps that was not there already. The other 2,792 follow from the difference
between the 15 ps that the flow's repair keeps and the 5 ps of the ECO stage. With all 5,682 cells taken out (the
failing run below), the worst hold slack is -28.2 ps and 1,311 endpoints fall below 5 ps.

Sharing was counted but not timed. 64 nets carry hold chains side by side, 209 cells in all, 101 more than the
longest chain on each net. The scan shift cells would go down most by stitching each chain so that neighboring
flops share a leaf, or so that the capture flop is the earlier one. That was not tried.

The check was seen to fail on bad inputs. ``make hold-cells HOLD_CELLS_DB=build/epazote_ibc/4_cts.odb`` stopped
with ``4388 hold cells drive nets without routed wires``, an empty database file stopped with ``is missing or
empty``, and a candidate list that named every cell made the removal session print
``hold cells: FAIL, 1311 endpoints below 5 ps pass removal candidates in the func mode`` and exit 1.

What was not checked
--------------------

The removal figures rest on a cell without delay in place of a removed cell. The driver before it then still sees
the cell's input and not the wire and loads after it, so slews and wire delays change after a real removal, and no
cell was removed, placed or routed again. Hold at SS was not timed for the candidates (the worst hold slack at SS
was +29.3 ps before the ECO stage in R14), and the setup that the removal gains was not measured. The extraction is
the layout tool's, not the sign-off command's SPEF.
