R12: bank pair channels of 18.2 um
==================================

Run R11 found that no bank pair channel held a cell. A channel of 18 um less the two halos of 2 um leaves a row
piece of 14 um, which the site grid of 0.054 um cuts to 258 sites (13.93 um). That is under the 14 um that a tap
needs, so the tap step removed every channel row, and the address, write and row-select logic of each pair sat in
the band between the bank rows. The floorplan check passed, since it looked only for short rows.

The channels were widened to 18.2 um (commit 89c6099), which leaves 262 sites (14.15 um) between the halos, and the
window grows from 205.76 to 206.56 um. The die, the core and the netlist are unchanged. The floorplan check gained
an item that fails when a channel has no row::

    R8 floorplan:   channel-rows   FAIL  8 of 8 channels without rows
    R12 floorplan:  channel-rows   pass  0 of 8 channels without rows

The flow of that commit rebuilt the layout from the synthesized netlist in 1 min 35 s on eight threads, and the
sign-off command timed it with ``--only slack,electrical,clocks,placement``, which passed.

=======================================  =================  =================
figure                                   R8 (18.0 um)       R12 (18.2 um)
=======================================  =================  =================
setup slack, sign-off, worst             +13.8 ps           +21.4 ps
hold slack, sign-off, worst              +9.4 ps            +12.3 ps
setup and hold, ECO stage, func SS/FF    +13.8 / +12.2 ps   +22.8 / +11.3 ps
rows                                     786                3,338
cells in the four channel columns        4,198              29,850
placed cells, sign-off                   81,957             82,236
cell area                                11,966 um2         11,999 um2
SLVT share after routing                 15.8%              18.8%
edges over the adjusted capacity         452 (454 tracks)   2,241 (2,336 tracks)
router markers                           0                  0
=======================================  =================  =================

The channel columns are counted over the whole core height, so the R8 figure is the band's share of them. The
placer now fills the channels, and the floorplan picture of the layout shows free patches in the logic region east
of the window, which R8 had packed. The worst setup path gained 7.6 ps. Which cells moved into the channels was not
traced beyond the hotspot below. Repair moved more cells to SLVT,
still well under the specification's 25%.

Global routing after repair left 2,241 gcell edges over the adjusted capacity, every one with free tracks, and the
router ended with no marker. They gather over the north bank row between x 80 and 120 um, where ``make hotspot``
counts 465 nets across the box (80, 140) to (120, 180): 406 carry bank read data and selects to the even row
registers, 12 the write bus into the banks, and the rest lane inputs. About 1,027 of 8,404 tracks (12%) are left
there, against 21% in the band hotspot of R8, so a change that adds read nets to the north row would meet this box
first.
