R13 and R14: release 1.0
========================

R13 is the whole sign-off of the layout with bank pair channels of 18.2 um, built by the flow of commit 89c6099
in a clean clone, with ``--record``. It passed (28 checks, record not compared) and wrote ``runs/signoff.csv``,
which commit ab57dd5 took. A first try with ``--release --record`` together stopped at once, since the sign-off
command writes the record only in a run of its own.

R14 is the release run. Commit ab57dd5 was cloned into an empty folder with no ``build/``, and three commands ran
in turn on eight threads::

    make signoff          31 min 0 s     signoff: 13 passed, 0 failed
    make handoff          53 s           every view written, every check passed
    signoff run signoff/epazote_ibc.toml --release --out build/signoff/release
                          23 min 49 s    SIGNOFF PASS epazote_ibc: 29 passed (release bars)

The release run judged the same 29 checks with its bars, read the same figures as the run inside
``make signoff`` (setup +21.4 ps, hold +12.3 ps, mutants 27 of 30 and 18 of 20) and found nothing open.

The final DEF and GDS of R14 have the SHA-256 sums ``e8fbacc0...fa6ed`` and ``696d282b...5b508``. The DEF equals
the one of R12 and R13 byte for byte, and the ECO stage found nothing to repair::

    eco: before func  SS setup     22.8 ps  hold   29.3 ps
    eco: before func  FF setup    115.9 ps  hold   11.3 ps
    eco: before shift SS setup   4335.9 ps  hold   29.3 ps
    eco: before shift FF setup   4620.1 ps  hold   11.3 ps
    eco: nothing to repair at margins of 5 ps setup and 5 ps hold, the routed database is written unchanged, 9 s

make signoff
------------

Every step passed, in this order: gds (through the ECO stage), check-floorplan, check-route, skew, stall-paths,
scan-shift, xcheck, equivalence, unit, bench-assert, picture, signoff-run and paths. The lines that the steps print
include::

    utilization    pass  63.06% of the core, 62 to 64%
    channel-rows   pass  0 of 8 channels without rows
    slvt           pass  18.8% of 82236 cells, at most 25%
    skew slow  pass  28.1 ps over 10537 clock pins, 18 of them on 17 macros, limit 60 ps
    skew fast  pass  22.7 ps over 10537 clock pins, 18 of them on 17 macros, limit 60 ps
    stall paths: 69 clock gates in the design, 0 endpoints with negative slack at slow
    SCAN PASS
    xcheck pass
    SIGNOFF PASS epazote_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The equivalence step proved the routed netlist equal to the RTL in 34 s. The worst stall path is +93.1 ps (``u_stall.queue_held`` to a macro input) and the worst into a clock gate enable
+138.8 ps. The bench-assert step ran all twelve testbench runs from three random start states with the RTL
assertions on, 36 runs.

The sign-off command's notes say what it left out: the RTL comparison rests on 20,000 random cycles for 722 of
34,937 points, the DRC deck ran on 114 of the die's 570 windows and judged none of the 68,328 markers that stock
blocks also show, power and drop rest on the typical-only SRAM views, and the shift mode was not searched for
crossings.

=================================  ===============  ===============
figure                             R8               R14
=================================  ===============  ===============
setup slack, worst                 +13.8 ps         +21.4 ps
hold slack, worst                  +9.4 ps          +12.3 ps
clock skew, sign-off               44.2 ps          26.0 ps
port register spread               30.2 ps          12.8 ps
placed cells                       81,957           82,236
cell area                          11,966 um2       11,999 um2
wire length                        828,744 um       754,947 um
power, workload                    161.6 mW         162.9 mW
static drop, worst rail            2.22%            2.19%
mutants caught                     26/30, 17/20     27/30, 18/20
branch coverage                    99.48%           99.48%
=================================  ===============  ===============

Path classes and hold cells
---------------------------

``make paths`` timed the final DEF with the sign-off command's SPEF of R14, each corner in a session of its own.
Its worst figures are +22.2 ps setup and +12.2 ps hold, against the sign-off command's +21.4 and +12.3 ps. The
worst setup path of each class at SS, in ps:

=====================  ====================================  =============================================  =====
class                  startpoint                            endpoint                                       slack
=====================  ====================================  =============================================  =====
mode decision in       ``md_ready``                          ``u_step.u_queue.valid_out``                   22.2
mode decision out      ``u_core_reset.stage2``               ``md_valid``                                   26.2
rest of the core       ``u_intake.a_dx[0]``                  ``u_intake.b_legal``                           27.5
reconstruction link    ``rec_valid``                         ``u_window.write_data[49]``                    27.9
lane datapath          ``g_lane[1].u_lane.accumulators``     ``g_lane[1].u_lane.column_held[67]``           30.5
validity test          ``u_step.check_block_y[1]``           ``u_step.ready_held[7]``                       30.5
source link            ``src_valid``                         ``u_source.hold_data[22]``                     33.9
compare tree           ``u_step.u_compare.cost_slot[1]``     ``u_step.u_compare.beats_center_held``         40.4
seed link              ``seed_valid``                        ``u_intake.in_data[43]``                       51.3
cost sums              ``g_lane[0].u_lane.result_sum[0]``    ``u_step.u_compare.cost_held[18]``             60.6
scan                   ``g_lane[3].u_lane.column_held[75]``  ``scan_out[0]``                                77.9
bank inputs            ``u_stall.queue_held``                bank 0 ``addr_in[2]``                          96.9
window read            bank 6 ``rd_out[85]``                 ``u_window.even_bottom_q[85]``                 121.7
md_ready into queue    ``u_step.u_queue.ready_held``         ``u_step.u_queue.entry_1[0]``                  137.0
source inputs          ``u_source.hold_upper``               source buffer ``wdata_in[25]``                 145.9
source read            source buffer ``rdata_out[62]``       ``u_source.read_q[62]``                        402.8
resets                 ``rst_n``                             ``u_core_reset.stage1``                        619.4
ring                   ``u_ring.u_frame.previous_header``    ``ring_out_data[24]``                          4351.8
=====================  ====================================  =============================================  =====

The worst hold paths at FF are scan shift paths inside the lanes (+12.2 ps) and the bank write data
(``u_window.write_data[3]`` to bank 9, +13.8 ps). The binding setup path is now the mode decision ready: it
arrives at 65% of the period and passes seven cells, six of them buffers or inverters, to the queue's valid
register. The lane, validity and compare stages follow within 8 to 18 ps of it. If the period had to shrink, that
port path would be taken first, by placing the queue's valid register at the east pins and dropping the port
buffers in front of it, and the link input paths next, whose hold cells sit on the load path (run R11).

Hold repair left 433 hold cells in front of 558 of the macro inputs, of 5,682 hold cells in the design (R8: 314
before 641 inputs, of 5,182), none on an address or chip enable.

make handoff
------------

::

    lef-pins       pass  layer and shape as in the DEF, east 66, north 196, south 104, west 149; differing none
    lef-vdd        pass  23 shapes on M8+M9, 23 expected from the DEF pins and M8 stripes
    lef-blockage   pass  obstructions on M1 M2 M3 M4 M5 M6 M7
    gds-pins       pass  layer and shape as in the DEF, differing none
    liberty-SS     pass  1018 port slacks within 2.0 ps of the block, worst 1.50 ps
    liberty-FF     pass  1018 port slacks within 2.0 ps of the block, worst 0.58 ps
    sdc-func   pass  2 clocks and 513 ports (511 timed) as in the project's constraints, 0 differ, 0 script lines
    sdc-shift  pass  2 clocks and 513 ports (511 timed) as in the project's constraints, 0 differ, 0 script lines

The views are 110 MB of GDS, 9.9 MB of netlist, 83 kB of LEF, 1.4 MB of Liberty at each corner, 64 MB of SPEF at
each corner (one extraction, since the kit has one set of rules) and 233 kB of SDC for each mode.

What went unchecked
-------------------

No chip-level tool read the views. The Liberty models cover the functional mode and leave out the reset pins'
one-period bound. The pictures in ``runs/`` were drawn from a copy of R13's DEF, which equals R14's.
