R15: the skew reading of the release layout
===========================================

Until R14 the skew check took the spread of the clock arrival at the 10,537 sinks of ``clk`` within one analysis,
late against late and early against early, and passed with 28.1 ps at SS. The latest late arrival against the
earliest early arrival of any two sinks gave 71.8 ps on the same layout, over the 60 ps budget, and the README listed
the difference as an open point.

The stage budget of the specification (section Clocking) decides between them. Its 510 ps are matched by a derate on
the data path alone, (709 - 21 - 60 - 24) / 1.05 - 69 = 506 ps with the scan flop's clock-to-output and setup at SS,
so the derate of the two clock branches below their common point has to fit in the 60 ps of skew. The sign-off timing
charges exactly that to every path: the launch clock late, the capture clock early, and the common part of the tree
given back. The reading within one analysis leaves the branch derate out. The latest late against earliest early
reading also charges the derate of the common trunk, which no path pays, and pairs sinks that no path joins. The
specification now defines the skew as the worst timed pair, in the setup and the hold direction, with uncertainty left
out.

``flow/skew.tcl`` measures that figure and judges it against 60 ps. The timer's skew search gives the worst pair
launched by a register. Since that search starts only at register clock pins, the pairs launched by the 17 macros
are taken from the worst path to every endpoint that each macro reaches. The clock gate enables are left out of the
search, because the gates are nodes of the tree and their enables are checked by ``make stall-paths``; with them
the search returns 124.1 ps at SS, from a lane register to the clock pin of a gate 193 ps down the tree. The two
other readings are printed as information lines, and the script stops if a pair is charged more than the latest
late against the earliest early arrival.

R15 ran ``make skew THREADS=4`` on the release layout of commit ab57dd5 (final DEF ``e8fbacc0...fa6ed``), with
the script of the commit that adds this record. Nothing was rebuilt, since every stage's content sum matched::

    skew slow  info  28.1 ps spread within one analysis, late against late and early against early
    skew slow  info  71.8 ps latest late against earliest early arrival, without common-path credit
    skew slow  pass  51.7 ps worst timed pair, late against early with common-path credit (setup 50.4, hold 51.7), 10537 clock pins, 18 of them on 17 macros, limit 60 ps
    skew fast  info  22.7 ps spread within one analysis, late against late and early against early
    skew fast  info  47.3 ps latest late against earliest early arrival, without common-path credit
    skew fast  pass  31.6 ps worst timed pair, late against early with common-path credit (setup 31.6, hold 31.6), 10537 clock pins, 18 of them on 17 macros, limit 60 ps

==================================================  ========  ========  =========
reading                                             SS        FF        judged
==================================================  ========  ========  =========
within one analysis (R14's check)                   28.1 ps   22.7 ps   until R14
latest late against earliest early, any two sinks   71.8 ps   47.3 ps   no
worst timed pair, setup direction                   50.4 ps   31.6 ps   from R15
worst timed pair, hold direction                    51.7 ps   31.6 ps   from R15
==================================================  ========  ========  =========

The worst setup pair at SS is ``g_lane[0].u_lane.block_held[16]`` to ``g_lane[0].u_lane.partial_2[17]``, the
launch clocked at 336.5 ps behind a lane clock gate and the capture at 274.1 ps, with 12.1 ps credited for the
common trunk. The worst hold pair is ``u_step.issue_read_row[2]`` to ``u_window.g_bank[9].u_bank.select_q[1]``
(277.3 ps early against 341.1 ps late, 12.1 ps credited). The worst pair launched by a macro is bank 7 to
``u_window.even_top_q[82]`` at 38.3 ps. The margin at SS is 8.3 ps, on the hold side.

The check was seen to fail twice. With the bound lowered from the environment, ``SKEW_LIMIT=45 make skew`` printed
``skew slow  FAIL  51.7 ps ... limit 45 ps`` and make stopped with an error. A copy of the script that first set
the delay of the leaf buffer ``clkbuf_leaf_32_clk`` to 70 ps (28 ps in the layout) printed
``skew slow  FAIL  96.0 ps`` (setup 96.0, hold 92.4) and exited 1.

Not checked: the timer's skew search was taken as complete for the pairs that registers launch. A search over the
four worst paths of every endpoint (64,884 setup and 65,561 hold paths at SS) found no pair above it (49.1 and
51.6 ps). The ring clock has no skew target and is not read.
