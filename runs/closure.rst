R4 to R6: timing, drop and port skew closure
============================================

R4 was the first sign-off of timing and layout together on the full RTL:

::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n
    fail hold/func/FF: -0.004449 ns, u_window.write_data[112] to u_window.g_bank[0].u_bank.u_ram/wd_in[112]
    fail drop/VDD: 3.09 % (at most 3), 21.6 mV at u_source.u_ram.u_ram (270.724, 171.288)
    fail drop/VSS: 3.2791 % (at most 3), 23 mV at u_source.u_ram.u_ram (270.724, 171.288)
    fail port_skew/func/SS/clk: 0.04043 ns (at most 0.03545), u_window.write_data[19] at 0.2822, mean 0.2418

The source buffer drew its current through only one or two core straps, so the macro straps went to a fifth of the
core pitch. The reset pins had no port buffer because their select was fixed before the ports were buffered. The
hold repair margin rose to 15 ps.

R5 was left with one miss, the port skew, because the banks hung on register leaves were clocked 80 to 140 ps after
the registers and pulled their leaves late:

::

    fail port_skew/func/SS/clk: 0.041967 ns (at most 0.03545), u_window.write_data[118] at 0.2895, mean 0.2475;
         13 of 654 port registers over

Each macro clock pin then got a buffer of its own beside it before the tree, so that the tree builder balances the
macros with the registers. At the clock tree stage every register and macro clock pin lay within 20 ps. R6 passed
every timing and layout check of the sign-off command:

=============  ======  ======  ======
figure         R4      R5      R6
=============  ======  ======  ======
setup ps       +18.5   +17.6   +13.8
hold ps        -4.4    +8.1    +9.4
cell area um2  12,195  12,057  11,966
power mW       162.2   161.8   161.7
=============  ======  ======  ======

Power is that of the sustained workload at the typical corner, with every bank counted at 1.8 mW and the source
buffer at 1.0 mW, so it is an estimate on abstract macro models.

Congestion (DR-8, DR-9)
-----------------------

In R6 global routing left 260 gcell edges over the capacity that its 25% layer adjustment allows, by 267 tracks in
all, and every one of them still had free tracks, so no edge overflowed its real capacity. After repair the figure
was 452 edges over by 454 tracks, again with free tracks. The edges gather around (118, 94) um, the channel of the
third bank pair where it meets the band between the bank rows, which carries both the row-select buses and the
reconstruction write bus. Nothing crowds over the banks, where the three 128-bit buses of each row run on M6.
Detailed routing ended with no marker. Wire length by layer: M2 89,124 um, M3 149,605, M4 131,066, M5 187,450,
M6 202,687, M7 68,809, and none on M8 or M9.
