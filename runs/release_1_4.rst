R34 to R44: release 1.4, the base with spare cells and the metal-only ECO
==========================================================================

The base is release 1.3's RTL implemented again at 645 ps with spare cells (``make GRADE=spare``, in
``build/epazote_ibc_spare``), and the ECO maps the ``KEEP_DUPLICATES`` change onto its spares (``make ECO=3``, in
``build/epazote_ibc_metal``). The base's goals were set in ``signoff/epazote_ibc_spare.toml`` at commit 63dd478,
before its first layout run ended, and the ECO's in ``signoff/epazote_ibc_metal.toml`` at commit f090bc6, before its
first run; none was changed after. Every layout run used eight threads, and the ECO's stages four in the trials.

R34: first base
---------------

Release 1.3's flow with ``spare/spares.tcl`` after the timed global placement: 70 clusters on a 10 x 7 grid
(29.4 x 26.0 um), 1,190 spare cells and 70 tie cells, every row point within 23.1 um of a whole cluster. Placement
ended at +22.4 ps on the layout tool's estimates (release 1.3: +9.9 ps), and routing and the post-route stages
closed at +5.7 ps setup and +5.8 ps hold on the open extractor's parasitics. Two goals of the base were missed or
left to chance:

- 1,452 hold cells against the goal of 1,346. With every hold cell removed, FF hold read -40.1 ps (release 1.3:
  -22.5 ps), and the hold stage put 1,452 back.
- The last stage's skew step found a worst pair of 54.5 ps, under its 55 ps bound by chance of placement, so it
  did nothing; the row-select gates still had one buffer level more than their neighbours (review finding 4).

R35: clock gate copies
----------------------

Trials on copies of release 1.3's databases traced the extra level: each of the six row-select gates clocks 128
registers in two columns 19 to 38 um apart, and the tree builder reached both columns through a level of branch
buffers under the gate, while the segment gates drive their three or four leaves directly. It balanced the two by
tapping the row-select gates earlier, so their branches part near the root with 14.1 ps of common-path credit. The
tree stage (``spare/cts.tcl``) now copies each row-select gate and splits its registers at the widest gap that
leaves a quarter on each side. On release 1.3's placement the routed worst pair fell from 60.9 to 46.2 ps at SS,
and every gate drives its leaves directly. The builder's own gate copying was tried first and rejected: 206 copies,
enable paths from -17.0 to -21.9 ps after repair, 765 hold buffers against 606.

The base with the copies was stopped after its hold stage, which again put back 1,486 hold cells. The equivalence
proof could not pair the copies (undecided after 944 s on the trial netlist), so the proof now merges each copy
into its original first (``flow/merge_gate_copies.py``), which checks that both take clock, enable and test enable
from the same nets through buffers and inverter pairs; the trial netlist then proved equal in 35 s, and the script
failed on a copy whose enable was moved to ``scan_en``.

R36: the ECO on the first base, trials
--------------------------------------

The ECO's connect stage took 32 spares in 8 clusters on R34's base and changed 69 nets. Routed with every other
net held, on M2 to M5, V5 and M6 changed on four nets (a ``clk`` leaf net that lost a ring flop's clock pin and
three tap nets), and 3 DRC markers (end-of-line spacing on M2 at a spare's pin) stayed; on M2 to M6 one net changed
M7; on M2 to M7 the 3 markers stayed. These runs led to ring-clocked spare flops in the cluster among the ring
logic, and to taps wired on the low layers first.

R37: hold repair on the missed ends
-----------------------------------

The layout tool's hold repair also pads ends that already meet the margin: after release 1.3's hold stage, 1,109
of its 1,346 hold cells sat on paths with 20 to 40 ps of hold slack at FF, and the census's 917 removable cells
were of that kind (review finding 5). The census now reads the open extractor's parasitics before the constraints,
as the hold stage times them, and the base repairs the missed ends alone. Its hold stage then put back 513 cells
(FF hold +4.2 ps), but the size stage stopped at -5.0 ps of FF hold, below its margin.

R38: the base
-------------

The size stage may now leave hold under the margin where hold is repaired on missed ends, and a last stage
(``spare/hold_last.tcl``) repairs the missed ends again: one cell. The last stage's skew step found a worst pair of
50.3 ps and did nothing.

==========================  ===========  ===========  ===========
figure                      R34          R38          release 1.3
==========================  ===========  ===========  ===========
hold cells                  1,452        514          1,346
worst pair at SS            54.5 ps      50.3 ps      56.5 ps
setup, open extractor       +5.7 ps      +6.1 ps      +5.0 ps
hold, open extractor        +5.8 ps      +4.2 ps      +5.1 ps
logic cell area             11,844.7     11,763.1     11,899.3
==========================  ===========  ===========  ===========

R39: the ECO on the base
------------------------

On R38's base the plan's routing on M2 to M5, with V5 to M9 held, changed V5 to M7 on one net, the configuration
capture's (``_027887_``, wired on M4 in the base), whose new branch the router took over M6 and M7 although the
range asked for M5; the capture's inverse, tapped in its place, went the same way (``_027888_``). The held layers
are therefore those of the supply mesh, V7 and up, and the changed nets are still asked to keep to M2 to M5.

The first routed ECO then missed setup at SS by 17.2 ps: the spare that decoded entry 0 loaded the decode's net
(``net2677``, 42 ps of slack before the ECO) with 23 um of wire, on the compare path into ``a_present``. Decoding
entry 0 from the other three entries' decodes instead put two more levels on the select and read -80.1 ps. The
final table takes a private copy of ``check_entry`` in two spare flops on ``check_entry``'s own D nets (over 170 ps
of slack), so that the select loads none of the decodes, and selects the entry's bit in two AO22 levels.

The inverted transfer start that the crossing word's load took carried 39 loads, and two more spare inputs took its
slew to 355.5 ps at SS against the 320 ps limit (42 pins over in sign-off run R40), so the start is now tapped on
its unloaded copy through a spare inverter, and taps within 70 ps of the limit come last.

=================================  ===========================================================
figure                             final ECO (commit cd909ad)
=================================  ===========================================================
spares taken                       37 in 7 clusters (10 dff, 27 gates)
clock pins moved                   0 (the ring registers take the ring cluster's ring_clk flops)
nets changed and routed again      67
layers changed                     M1 to M5 and V0 to V4, and V5 to M7 on one net (15 shapes)
router DRC markers                 0
setup, open extractor              +0.9 ps (base +6.1 ps)
hold, open extractor               +4.2 ps (base +4.2 ps)
=================================  ===========================================================

The worst setup path is now ``seed_valid`` into ``u_intake.tile_h8[2][8]``, through the header-take net of entry 2
that the entry bit's select taps (15 ps of slack before the ECO, no copy with more).

R40: first sign-off runs
------------------------

The base's whole sign-off run passed every check but ``record``, since ``runs/signoff.csv`` held no row of its
configuration yet. The ECO's run on the table before the inverter failed ``electrical`` (the slew above),
``crossings`` (the bit 38 flop had changed spare), ``equiv`` and ``goals``.

R41: the ECO's sign-off, recorded
---------------------------------

``signoff run signoff/epazote_ibc_metal.toml --record`` on the final ECO: SIGNOFF FAIL with 27 checks passed, and
two failed, both listed in ``signoff/pending``::

    FAIL  equiv        registers: 512 of 10931 registers' next states are undecided: g_lane[0].u_lane.column_held[100], ...
    FAIL  goals        fail nets_rerouted: 67 (at most 60)
    PASS  frozen       11 of 11 items passed
    PASS  rtl          7 of 7 items passed

The frozen checks held ports, pins, pin order, outline, the base's cells and places with their fill
(``base_layers``) and the layers from V7 up, and counted 0 cells added, removed, moved or resized. Setup +0.7 ps and
hold +4.1 ps in both modes at SS and FF, power 176.8 mW, cell area 11,763 um2, IR 2.35%, mutants 27 of 30 and 18 of
20, coverage 100% and 99.5%, and the bench's ``keep_duplicates`` run on the netlist and RTL gave 645.6 cycles per
block with the bit set, release 1.0's RTL figure at 645 ps.

The undecided registers are the lanes' ``column_held``: the resynthesized patched RTL that ``equiv`` compares with
maps the lane datapath otherwise than the base's synthesis, which the ECO keeps. The project's own proof of the
ECO's netlist against the patched RTL (``make ECO=3 equivalence``) was undecided as well, with its hints from the
patched RTL's synthesis, from the base's, in the settled mode and without hints, each within its 1,200 s budget,
with the checker naming paired registers that differ at ``md_valid`` but no trace. It stays in the ECO's
``make signoff`` list as a miss and left ``make ci``. The ECO's own steps passed: check-floorplan (with 37 spares
taken), check-route, skew (50.3 ps and 30.7 ps), stall paths, scan shift, hold cells (514), leakage, four-state
check, the assertion runs and the picture. ``make ECO=3 handoff`` wrote and checked its views: LEF of release 1.1's
size and 517 pins, Liberty within 1.09 ps at SS and 0.62 ps at FF.

R42: the base's sign-off, recorded
----------------------------------

``signoff run signoff/epazote_ibc_spare.toml --record`` on the base of R38 gave SIGNOFF PASS, 29 passed: setup
+6.1 ps and hold +4.1 ps in both modes at SS and FF, port registers within 9.5 ps of their mean arrival, power
176.8 mW (goal 179.0), cell area 11,763 um2 (goal 13,270), the duplicate workload's schedule 534.3 (goal 534.3),
IR 2.35%, 79,769 placed cells (72,525 synthesized) at 64.9% utilization, mutants 27 of 30 and 18 of 20, coverage
100% and 99.5%. The base's own steps on the same layout (run R40's list) all passed: hold cells 514 (bound 1,346),
SLVT 9.6% (bound 25%), skew 50.3 ps and 30.7 ps, leakage 1,278.1 uW at SS, scan shift, stall paths, four-state
check, equivalence (30 s) and the assertion runs.

A proof of the ECO's netlist with a 3,000 s budget at four threads and the base's hints stopped undecided after 14 minutes, with no relation between the registers found.

R43: the ECO's new netlist, its proofs and held layers, recorded
----------------------------------------------------------------

Sign-off's ``equiv`` compares the final netlist with ``files.synth``, which after a functional change is the new
netlist. Up to run R41 that was a new synthesis of the patched RTL, which maps the lane datapath otherwise than the
base's synthesis that the ECO keeps, and 512 lane registers stayed undecided. The ECO's new netlist is now the
base's synthesized netlist with the gate table applied (``eco/patch_netlist.py``, ``make ECO=3 eco-netlist``): the
finder found the tap nets by function on that netlist (20 of 23 targets matched; ``issue_below``, which no gate
takes, has no net there and became optional), each gate is named after the spare that the connect stage took for
it, the port gate sits in front of ``ring_out_data[16]``, and the finder then checked the ten next-state functions
of the new registers, ``a_present`` and ``ring_out_data[16]`` on 16,384 patterns, all equal. With one entry's
select inverted in the table, that check failed (``entry_keep0_next`` differs on 8,135 patterns).

- Sign-off's ``equiv`` against the new netlist passed, 6 of 6 items, in 44 s (``--only``).
- The project's own proof (``make ECO=3 equivalence``) now compares the routed netlist with the new netlist, both
  with the spare flops named after their registers, and passed in 55 s. With the new netlist of the inverted select
  as the reference it failed (exit 2, no relation found), as it must. The new netlist against the patched RTL, with
  the base's stage hints and a 1,500 s budget, was undecided (exit 2, no relation between the registers found),
  as the routed netlist was in run R41.
- The route's compare showed V6 and M7 unchanged on R41's ECO (only the configuration capture's two nets gained
  M6 wires and V5 vias), so V6 and M7 joined the held layers and the route stage now fails on a change above M6.
  The ECO ran again on these settings and wrote the same DEF (``9e4aa024``); sign-off's ``frozen`` passed 13 of
  13 items.

``signoff run signoff/epazote_ibc_metal.toml --record`` at commit 99a9c39 (28 min 13 s) then ended::

    PASS  equiv        6 of 6 items passed, 223 s
    PASS  frozen       13 of 13 items passed, 325 s
    PASS  rtl          7 of 7 items passed, 1674 s
    OPEN  goals        11 of 12 items passed, 0 s
            fail nets_rerouted: 67 (at most 60) [open: ...]
    SIGNOFF OPEN epazote_ibc_metal (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every figure is R41's: setup +0.7 ps and hold +4.1 ps, power 176.8 mW, cell area 11,763 um2, the duplicate
schedule 534.3 and ``keep_duplicates`` 645.6 cycles per block; the synthesized cells are the new netlist's 72,562.
Sign-off's RTL comparison proved 10,312 of 11,025 registers' next states and rested 713 points on its random runs,
all of them datapath registers that the ECO leaves alone (the lanes' ``column_held`` and ``block_held``, the rate
penalties, the step's costs and block positions); the base's run R42 rested 620 such points there.

Of the 67 nets, 37 are the gates' outputs, 23 are nets that they tap or splice, and 7 the tie nets of the clusters
taken. Each hold loop through a spare flop, which has QN alone, needs an inverting gate or an inverter, and a
cluster holds one AOI22. Two more tables were laid out in scratch folders on the same base, with
``METAL_GATES=eco/trials/keep_gates_b.txt`` (and ``_c``) ``make ECO=3 BUILD=... THREADS=4 eco``:

=====  =====================================================  ======  ========  ====  ===============================
table  change from the table of record                        spares  clusters  nets  route stage
=====  =====================================================  ======  ========  ====  ===============================
b      entries 1 and 3, the crossing bit on AOI22s; the        32      8         63    fails: V6 and M7 changed, by
       captured, committed and two entry inverters go                                  ``_043303_`` and ``net3516``
c      table b, and the committed bit on one AOI22              30      9         63    fails: the same
=====  =====================================================  ======  ========  ====  ===============================

The AOI22s that the loops need spread the gates over more clusters, whose tie nets take back part of the saving,
and pull the entry gates up to 50 um from their flops, so that a header-take copy and a check-entry D net were
routed over M7. No table of the spare kinds under 60 nets was found, and the goal stays missed.

R44: the release run of commit 7ec234f
--------------------------------------

From a clean clone of commit 7ec234f, with the tools and nothing else of the machine's and the build folder inside
the clone, ``make signoff`` first and then ``signoff run signoff/epazote_ibc_spare.toml --release`` and
``signoff run signoff/epazote_ibc_metal.toml --release`` on the layouts that it built, in that order. ``make
signoff`` ran 10,133 s (2 h 49 min) and ended with exit 2 on one failed step::

    SIGNOFF PASS epazote_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL epazote_ibc_spare (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN epazote_ibc_metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    signoff: 15 passed, 0 failed        (releases 1.0 to 1.2, the grade's list)
    signoff: 14 passed, 1 failed        (release 1.4's base, signoff-run)
    signoff: 15 passed, 0 failed        (release 1.4's ECO)
    signoff: release 1.4 hand-off passed

The base's sign-off run failed ``frozen`` alone, with ``frozen.start: there is no file
build/epazote_ibc_eco/6_final.def``: the base's list runs beside the releases' list from the start, and it reached
its sign-off run (the first to take the lock after release 1.0's) before that list had built release 1.1, whose
final DEF holds the pins and outline that the base keeps. Commit 7c1a068 builds release 1.1's layout before the
lists start. Every final DEF came out byte for byte as recorded: releases 1.0 to 1.2 (``e8fbacc0``,
``9ea093e2``, ``f6bcfa52``), the grade (``439e6425``), the base (``3590eecc``, run R42) and the ECO (``9e4aa024``,
runs R41 and R43). Every own step of the six lists passed, the ECO's equivalence proof against its new netlist
included, and so did the ECO's hand-off views (``make ECO=3 handoff``).

The release bars then ran on those layouts, with the figures held to the recorded rows of runs R42 and R43::

    SIGNOFF PASS epazote_ibc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults      (1,287 s)
    FAIL  goals        11 of 12 items passed, 0 s
    SIGNOFF FAIL epazote_ibc_metal (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults      (1,586 s)

The base passes the release bars once release 1.1's DEF is there. The ECO fails them on its one open item, the
nets-rerouted goal, which the release bars do not accept as pending. The whole release run took 13,006 s
(3 h 37 min). A release run of commit 7c1a068, whose ``make signoff`` builds release 1.1 first, was not made.

CI on a clean clone of commit 9d5009f
-------------------------------------

A clean clone of commit 9d5009f ran ``bash .ci/run`` with an empty HOME and passed in 1,759 s (29 min 19 s): the
releases' lists (10 passed), the base's list ending with the ECO's layout list (7 and 3 passed), and the ECO's
function list (3 passed). It built the base's final DEF (3590eecc) and the ECO's (9e4aa024) byte for byte as in
runs R42 and R41, and releases 1.0 to 1.2 unchanged (e8fbacc0, 9ea093e2, f6bcfa52). The first clone, of commit
28c3b57, stopped at the ECO's list, which inherited the base's GRADE from the command line; commit 9d5009f passes
it empty.

CI on a clean clone of commit 7c1a068
-------------------------------------

A clean clone of commit 7c1a068 ran ``bash .ci/run`` with an empty HOME and passed in 1,858 s (31 min): the
releases' list (10 passed), the base's list ending with the ECO's layout list, whose equivalence proof against the
new netlist passed (7 and 4 passed), and the ECO's function list (3 passed). It built the base's final DEF
(``3590eecc``), the ECO's (``9e4aa024``) and releases 1.0 to 1.2 (``e8fbacc0``, ``9ea093e2``, ``f6bcfa52``) byte
for byte as in run R44. A clean clone of commit ca3a4f8, which only renames the make variables of the ECO's
equivalence step, passed in 1,860 s with the same lists and DEFs. An earlier CI failed after 117 s with no space
left on the machine's disk, which old scratch builds had filled.
