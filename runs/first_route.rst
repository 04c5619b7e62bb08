R2, R3: first routed layout of the full RTL
===========================================

R2 took the four-lane netlist from floorplan to GDS in about three minutes on eight threads. The core is
293.76 x 181.98 um for 63.06% starting utilization (11,003 um2 of cells with scan flops counted, 22,706 um2 of
macros). Global routing showed no overflow, detailed routing left no marker, and the flow's own report at the slow
corner gave +5.8 ps of setup and +6.0 ps of hold slack.

R3 timed the same layout in the sign-off command with extracted parasitics and 5% derates:

::

    fail setup/func/SS: -0.004219 ns (at least 0), rec_valid to u_window.write_data[55]$_DFFE_PP_/D;
         2 of 23977 endpoints miss, by 0.007202 ns in all

The two reconstruction inputs carried hold buffers that a repair margin of 5 ps had let through, and their port
registers lay away from the mean clock arrival. The flow then kept 15 ps of setup and hold in hand after the tree
and at global route, bounded the tree to 30 ps of skew, and gave every switching port a buffer of its own, which the
sign-off electrical check had found missing on 205 ports of a trial top.

Not checked in these runs: drop, power, DRC and LVS.
