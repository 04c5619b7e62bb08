R9: post-route ECO stage on R8's layout
=======================================

The ECO stage (``make eco``) reads ``5_route.odb``, extracts the routed wires with the platform's rules and times
the functional and the shift mode at the slow and the fast corner in one session, as four scenes of two modes. Where
the worst setup or hold slack of any scene is under its margin (5 ps each), it repairs by sizing and buffering,
legalizes the new and resized cells with every other cell locked, takes the wires off the nets that changed,
routes them again incrementally, fills and writes ``6_final.odb`` and ``6_final.def``. Otherwise it writes the
routed database unchanged.

R9 ran the stage of commit 4157ee5 on R8's layout, which the flow of commit 9abe563 had rebuilt from synthesis on
six threads. The floorplan, placement, clock tree and routed DEF matched R8's byte for byte. No scene was under its margin::

    eco: before func  SS setup     13.8 ps  hold   33.1 ps
    eco: before func  FF setup    119.8 ps  hold   12.2 ps
    eco: before shift SS setup   4223.7 ps  hold   33.1 ps
    eco: before shift FF setup   4553.6 ps  hold   12.2 ps
    eco: nothing to repair at margins of 5 ps setup and 5 ps hold, the routed database is written unchanged, 7 s

``6_final.def`` equals ``5_route.def`` byte for byte, so no cell was resized or added and no wire was routed
again. The stage took 9 s in all.

=====  ======  =======  =======  =======  =======  ==============  ==============
mode   corner  setup    setup    hold     hold     sign-off setup  sign-off hold
               before   after    before   after    in R8           in R8
=====  ======  =======  =======  =======  =======  ==============  ==============
func   SS      +13.8    +13.8    +33.1    +33.1    +13.8           +32.9
func   FF      +119.8   +119.8   +12.2    +12.2    +119.5          +9.4
shift  SS      +4223.7  +4223.7  +33.1    +33.1    +4248.4         +32.9
shift  FF      +4553.6  +4553.6  +12.2    +12.2    +4569.1         +9.4
=====  ======  =======  =======  =======  =======  ==============  ==============

Slack is in ps.

The stage reads fast-corner hold 2.8 ps better than the sign-off command on the same path, from
``u_window.write_data[21]`` to ``wd_in[21]`` of bank 0, and the shift-mode setup of the ring outputs 25 ps worse.
The hold margin of 5 ps covers the first. Setup in the functional mode agrees within 0.3 ps. The constraints
define no generated clock, and the sign-off command reads one extraction at every corner, so the two corners of one
session neither mix clock latencies nor take different parasitics here.

Repair path
-----------

The repair and the incremental route were run once on a copy of the same database with both margins raised to
20 ps (``ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=20``), where 2 setup endpoints and 3,897 hold endpoints lay under the
margins. The repair resized 3 cells and inserted 6,549 hold buffers, 2 gcell edges were left over the adjusted
capacity by 2 tracks, all with free tracks, and the detailed route ended with no violation (the layout tool's own
log lines are kept in the tools notes, Log excerpts). The stage's own line read::

    eco: 435 cells resized, 6549 added, 0 removed, 14311 nets routed again, 22 s

=====  ======  =======  =======  =======  =======
mode   corner  setup    setup    hold     hold
               before   after    before   after
=====  ======  =======  =======  =======  =======
func   SS      +13.8    +21.1    +33.1    +44.0
func   FF      +119.8   +115.3   +12.2    +19.8
shift  SS      +4223.7  +4222.8  +33.1    +44.0
shift  FF      +4553.6  +4553.2  +12.2    +19.8
=====  ======  =======  =======  =======  =======

Legalization moved no unchanged cell, the router ended with no marker after five iterations, and the routed-layout
check passed on the result (legal placement, no unrouted net, 14.6% SLVT of 88,506 cells). That copy was not
signed off, and it serves only to show the path. The layout of R9 keeps R8's.

Stage times
-----------

=================  ======
stage              time s
=================  ======
synthesis          11
floorplan          2
placement          36
clock tree         24
routing            46
ECO                9
GDS                49
=================  ======

The project's own checks then passed on ``6_final``: core skew 48.1 ps at SS and 33.1 ps at FF, every stall cause
with 79.5 ps or more to spare, every scan chain shifted in order, the four-state check, the final netlist proved
equal to the RTL in 38 s, the step control bench and the picture. ``make signoff`` ran them in 4 minutes 34 seconds
with the layout already built.

The sign-off command's slack and electrical checks (``--only slack,electrical``) passed on ``6_final.def`` from a
clean export of commit ed7e84a in 5 minutes 42 seconds on four cores::

    PASS  electrical   13 of 13 items passed, 341 s
    PASS  slack        36 of 36 items passed, 341 s
    figures: period_ns=0.709 setup_slack_ns=0.013833 hold_slack_ns=0.009403

Not checked: the rest of the sign-off command was not run on ``6_final.def``, which is R8's signed-off DEF byte for
byte. The recovery from a detailed route that stops on a pin without access point is not scripted, and the stage
stops with an error if that happens.
