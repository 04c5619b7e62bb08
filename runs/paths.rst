R11: path classes, hold cells at the macros, pictures and congestion
====================================================================

``flow/path_table.tcl`` times the final layout in the layout tool, one corner a session, with the parasitics that
the sign-off command extracted and the SDC in the functional mode. It reports the worst setup path of each class at
SS and the worst hold path at FF, and counts the hold cells in front of the macro inputs. Classes are found by
query: the bank and source macros by cell type, the lane, compare, validity and queue registers by their names in
the flat netlist, and the port groups by port name. A last row takes the worst path whose endpoint's worst path
belongs to no class. The script fails on a missing or empty DEF or SPEF, on a driver with loads that the SPEF does not
annotate, on a class with no timed path, and when the table, the search over every endpoint and the timer's own
worst slack disagree.

R11 ran it at commit fb65386 on R8's routed DEF, which the ECO stage (R9) writes unchanged as the final database,
with R8's sign-off SPEF of each corner. A missing SPEF stops it (``paths: .../SS.spef is missing or empty``), and
a SPEF cut to its first 40 MB stops it too (``paths: 71618 drivers with loads have no parasitics``).

Setup at SS
-----------

======================  ==========================================  ======================================  =====  ========
class                   startpoint                                  endpoint                                cells  slack ps
======================  ==========================================  ======================================  =====  ========
source link             ``src_valid``                               ``u_source.hold_data[82]/D``            12     +13.5
reconstruction link     ``rec_valid``                               ``u_window.write_data[53]/D``           10     +15.7
mode decision in        ``md_ready``                                ``u_step.u_queue.ready_held/D``         5      +28.2
lane datapath           ``g_lane[3].u_lane.accumulators[914]``      ``g_lane[3].u_lane.column_held[83]/D``  14     +31.3
rest of the core        ``u_intake.a_dy[0]``                        ``u_intake.b_legal/D``                  20     +37.2
compare tree            ``u_step.u_compare.cost_slot[0]``           ``u_step.u_compare.beats_center_held``  18     +38.5
mode decision out       ``u_core_reset.stage2``                     ``md_valid``                            6      +40.5
validity test           ``u_step.check_y_minus[0]``                 ``u_step.ready_held[2]/D``              17     +42.8
seed link               ``seed_valid``                              ``u_intake.in_data[49]/D``              9      +68.9
window read             ``u_window.g_bank[0]`` ``rd_out[67]``       ``u_window.even_top_q[67]/D``           8      +78.0
scan                    ``u_window.odd_top_q[11]``                  ``scan_out[0]``                         6      +83.2
bank inputs             ``u_stall.ready_held``                      bank 1 ``addr_in[3]``                   12     +83.5
cost sums               ``u_step.u_rate.penalty_held[5]``           ``u_step.u_compare.cost_held[18]/D``    15     +86.3
source inputs           ``u_source.hold_upper``                     source buffer ``wdata_in[26]``          13     +115.1
result queue, md_ready  ``u_step.u_queue.ready_held``               ``u_step.u_queue.entry_1[6]/D``         12     +168.4
source read             ``u_source.u_ram.u_ram`` ``rdata_out[34]``  ``u_source.read_q[34]/D``               0      +398.8
resets                  ``rst_n``                                   ``u_core_reset.stage1/D``               2      +622.9
ring                    ``u_ring.u_frame.previous_header``          ``ring_out_data[23]``                   12     +4234.3
======================  ==========================================  ======================================  =====  ========

Cells counts the cells of the data path after the startpoint, buffers and inverters included. The worst setup slack
is +13.5 ps, against +13.8 ps from the sign-off command on the same path. The input delay of a port is counted from
the register whose clock arrival is nearest the mean. This session picks ``g_lane[2].u_lane.reference_pixels[17]``
at 311.4 ps where sign-off picked ``g_lane[1].u_lane.accumulators[297]`` at 311.6 ps, which gains 0.2 ps, and its
delay calculation gives 336.6 ps from the input delay to ``D`` where sign-off gives 336.1 ps.

Where the setup margin goes
---------------------------

The source link binds, and the reconstruction link is 2.2 ps behind it with the same structure. ``src_valid`` is
the load enable of the 128-bit holding register, and its path is:

=============================================================  ========
part                                                           ps
=============================================================  ========
launch: reference register clock, late                         311.4
input delay, 40% of the period                                 283.6
port wire and input buffer                                     35.4
logic: AND2, AND2 and the AO32 load mux                        104.9
three buffers that repair put on the enable's fan-out          86.7
five hold cells between the mux and ``D``                      109.4
arrival                                                        931.6
capture clock, early                                           271.0
period less 21 ps uncertainty and 13.9 ps setup                674.1
required                                                       945.1
slack                                                          +13.5
=============================================================  ========

Each cell row includes the wire to the cell's input, 13.4 ps in all. The capture register is clocked 40.4 ps
before the reference register. About 29 ps of that is the 5% derate on either side of a 290 ps
tree, which pessimism removal does not give back because the input delay hangs on another register's clock pin.

The hold cells sit on the common ``D`` net behind the mux, so they serve the data bits and lengthen the enable. At FF
the data leg (``src_data[82]`` through ``input376`` and the mux) keeps 25.6 ps of hold slack with the five cells,
which add 50.4 ps there. They are needed because the port registers are clocked 30.6 ps after the reference
register at FF while the minimum input delay is 0.

If the period had to shrink, the hold delay would be moved first onto the data legs ahead of the load muxes of
``u_source.hold_data`` and ``u_window.write_data``. That returns about 110 ps to each link path without an RTL change.
The next limit is the internal stages, all within 31 to 43 ps: the lane column stage (+31.3 ps), the seed legality
stage of ``u_intake`` (+37.2 ps), the compare tree (+38.5 ps) and the validity test (+42.8 ps). A period more
than about 30 ps shorter therefore needs those stages split or sped up as well.

Hold at FF
----------

======================  ==========================================  ===========================================  =====  ========
class                   startpoint                                  endpoint                                     cells  slack ps
======================  ==========================================  ===========================================  =====  ========
bank inputs             ``u_window.write_data[21]``                 bank 0 ``wd_in[21]``                         3      +9.5
lane datapath           ``g_lane[0].u_lane.accumulators[462]``      ``g_lane[0].u_lane.block_held[13]/SI``       0      +11.9
ring                    ``ring_in_data[3]``                         ``u_ring.u_frame.in_data[3]/D``              2      +12.3
rest of the core        ``u_window.odd_middle_q[10]``               ``u_window.odd_top_q[4]/SI``                 1      +12.7
source inputs           ``u_source.hold_data[120]``                 source buffer ``wdata_in[56]``               2      +13.4
scan                    ``scan_in[15]``                             ``u_ring.u_frame.in_data[30]/SI``            3      +14.8
compare tree            ``u_step.u_compare.cost_winner_held[0]``    ``u_step.u_compare.cost_winner_held[4]/SI``  0      +15.2
validity test           ``u_step.ready_held[7]``                    ``u_step.ready_held[2]/SI``                  0      +15.3
seed link               ``seed_data[0]``                            ``u_intake.in_data[0]/D``                    4      +15.6
mode decision in        ``md_ready``                                ``u_step.u_queue.valid_out/D``               5      +16.0
cost sums               ``u_step.u_compare.cost_held[47]``          ``u_step.u_compare.cost_held[49]/SI``        0      +17.1
source link             ``src_data[61]``                            ``u_source.hold_data[61]/D``                 4      +17.5
reconstruction link     ``rec_data[35]``                            ``u_window.write_data[35]/D``                5      +22.7
result queue, md_ready  ``u_step.u_queue.ready_held``               ``u_step.u_queue.valid_out/SI``              1      +24.2
mode decision out       ``u_step.u_queue.entry_0[14]``              ``md_data[14]``                              3      +31.7
source read             ``u_source.u_ram.u_ram`` ``rdata_out[62]``  ``u_source.read_q[62]/D``                    0      +176.9
window read             ``u_window.g_bank[7]`` ``rd_out[4]``        ``u_window.even_top_q[4]/D``                 2      +185.4
======================  ==========================================  ===========================================  =====  ========

The worst hold slack is +9.5 ps, against +9.4 ps from sign-off. The resets have no hold check. Inside the core the
tightest hold paths are the scan paths from one flop's output to the next flop's ``SI``, which the functional mode
times as well.

Hold cells at the macros
------------------------

Hold repair names its cells ``hold<N>``. Every data input of a macro was traced back through the buffers and
inverters before it, and each hold cell found was counted once per macro.

==========================  ===========  ======================  ==========
macro                       data inputs  inputs with hold cells  hold cells
==========================  ===========  ======================  ==========
bank 0                      138          54                      86
bank 1                      138          43                      84
bank 8                      138          50                      76
bank 9                      138          43                      77
banks 2 to 7, each          138          31                      51
banks 10 to 15, each        138          34 (35 at bank 11)      52 (53 at bank 11)
source buffer               142          60                      138
all 17, each cell once      2,350        641                     314
==========================  ===========  ======================  ==========

The 314 cells are 6% of the 5,182 hold cells in the design. None sits before a bank address or chip enable, which
is what the per-macro clock buffers of DR-13 were for. The banks' 173 cells serve 579 write data inputs from
``u_window.write_data``, since most sit ahead of the fan-out to the banks, and 3 more the write enables. The
source buffer takes 108 on its write data, 25 on its two addresses and 5 on its enables. The banks nearest the
reconstruction pins (0, 1, 8 and 9) carry the most.

Pictures
--------

``runs/layout.png`` is the floorplan view of the final layout: macros filled, standard cells in grey, pin markers on
the edges, and no wires, fill or supply. ``runs/layout_routed.png`` adds the signal wires. ``runs/congestion.png``
shows the demand that the layout viewer estimates from the placement (RUDY) under a cross for each of the 386 gcells
that the route stage's global route of R8 left above the capacity adjusted by 25%. The crosses come from the route
stage's own report, whose log counts 452 gcell edges over the adjusted capacity by 454 tracks, all with free
tracks (the log line is kept in the tools notes, Log excerpts). The picture is therefore not a map of the global router's grid. All three were drawn by ``flow/picture.tcl`` from
R8's routed DEF. The files in ``runs/`` were drawn again, the same way, from the release layout of run R14, whose
congestion picture marks 2,061 gcells over the adjusted capacity.

Congestion at the third bank pair
---------------------------------

The crosses gather in the band between the bank rows at x 105 to 125 um, over banks 4 and 12 where the band meets
the third channel. ``flow/congestion_nets.tcl`` read the route stage's report and the routed DEF for that box:

::

    box 105 86 125 100: 174 gcells over, adjusted capacity 3696, usage 3881, about 4928 tracks before
        adjustment, 1047 free
    876 nets cross the box
      474 nets  bank read data and selects to the row registers
      261 nets  row registers to the segment aligner
       96 nets  into the banks (write data, address, enables)
       45 nets  other

The read data of the banks (``rd_out`` to the ``even_*_q`` and ``odd_*_q`` row registers, with the bank select
registers) make more than half. Then come the row registers' outputs to the ``segment_top``, ``segment_middle``
and ``segment_bottom`` aligner, the write bus from ``u_window.write_data`` with the read addresses held by the stall,
and a few nets of ``scan_en``, ``rst_n`` and ``rec_ptr`` on their way east. Their wire inside the box is
3,480 um on M2, 1,980 on M3, 3,940 on M4, 1,092 on M5, 2,878 on M6 and 408 on M7. About 21% of the box's tracks
are left, an estimate that takes the 25% adjustment as the only loss, and detailed routing left no marker there.

The band is crowded because the channels hold no logic. A channel is 18 um wide, and the two 2 um halos leave a
row piece of 14 um, which the site grid cuts to 258 sites (13.93 um), under the 14 um minimum. The tap step
therefore removes every channel row, and the placed design has no cell in any channel. The address, write and
row-select logic of each pair, which the specification places in its channel (section Floorplan), sits in the
14 um band instead, next to the write bus. The floorplan check passes because it looks for short rows and finds none.

This limits a later change. Anything that adds nets to the window read path, such as eight lanes, wider segments or
another read stage, lands in the same band with about a fifth of its tracks free, and ECO buffers placed near it
would take from the same capacity. The floorplan would be changed first: channels of 18.2 um keep rows of at least
14 um after the site grid. That is a change of the frozen floorplan and was not made here.

What was not checked
--------------------

The table ran on R8's DEF, which R9 showed equal to the final database, and not on a rebuilt one. The last row of
each table looks only at the worst path of each endpoint, so a path outside every class behind a worse path of a
class is not seen. Cells inserted by other repair steps (``rebuffer<N>``) were not counted as hold cells. The track
figure of the hotspot rests on the route stage's report, whose capacities are adjusted ones. The congestion picture
is an estimate from the placement.
