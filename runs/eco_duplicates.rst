R17: duplicate-seed ECO on the release 1.0 layout
=================================================

Release 1.1 drops a seed whose vector equals that of a lower-index seed of the same block. The change came as a
patch (``eco/drop_duplicates.patch``) to a copy of the sources, and as a layout ECO (``eco/functional_eco.tcl``) on
release 1.0's final database, whose DEF is run R14's byte for byte. R17 ran ``make ECO=1 gds`` at commit 86d0ba8 and
the whole ``signoff run signoff/epazote_ibc_eco.toml --record`` on that layout, which gave::

    SIGNOFF PASS epazote_ibc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on the same layout with ``make ECO=1``: check-floorplan (placed checks, no floorplan stage
of its own), check-route, skew, stall-paths, scan-shift and equivalence. Later commits changed only the
testbench, cases and documents in the patch, and the bench figures were recorded again on the same layout.

The change in the netlist
-------------------------

The RTL change widens the next-state function of one register, ``u_intake.a_present``, by three 32-bit compares of
the checked seed against the lower seeds of its entry. No register is added, so the clock tree and scan chains
keep their sinks. The ECO script finds the changed registers itself: it compares the fan-in cone of every register,
macro and port input of release 1.0's synthesized netlist with the patched one, first by structure (8,946 of 24,337
differ, since synthesis rebuilt unchanged logic in other ways), then by a combinational proof on the differing
pairs. 8,945 were proved equal, 1 different and none was undecided::

    cone: changed u_intake.a_present$_DFFE_PP_/D
    cone: 459 cells to add, 545 database nets reused at the cone's edge

The cone of the new synthesis is copied into the database, joined to the database nets of the same registers, and
the 8 gates of the old next-state function that nothing else reads are removed. The new cells are sized and
buffered on placement parasitics with every release cell held, legalized with every other cell locked, routed
incrementally, and the layout is filled again. Timing repair at the ECO stage's 5 ps margins then found nothing
below them.

::

    eco: 486 cells added, 8 removed, 0 resized, 0 moved, 1192 nets routed again, 0 DRC markers, 81 s

The incremental global route of the touched nets left 38 gcell edges over the adjusted capacity, all with free
tracks, and the detailed route ended with no marker. Of the 486 cells, 458 carry the copied cone's names (459 were copied) and 28 are buffers of the sizing and repair
steps. ``runs/layout_eco.png`` marks the 458 in green, east of the window banks beside the intake registers. 280 of them are the 4:1 selection of the entry's lower seeds,
which has no counterpart in release 1.0's logic to share.

Figures
-------

====================================  ===============  ===============
figure                                R14 (1.0)        R17 (1.1)
====================================  ===============  ===============
setup slack, worst, sign-off          +21.4 ps         +19.9 ps
hold slack, worst, sign-off           +12.3 ps         +12.3 ps
setup slack, the ECO's own timing     +22.8 ps         +5.8 ps
placed cells                          82,236           82,714
cell area                             11,999 um2       12,064 um2
synthesized cells                     71,698           71,600
static IR drop, VDD and VSS           1.94%, 2.19%     1.94%, 2.19%
power                                 162.9 mW         162.9 mW
skew, worst timed pair, SS and FF     51.7, 31.6 ps    51.7, 31.6 ps
SLVT share after routing              18.8%            19.0%
====================================  ===============  ===============

The worst setup path of sign-off is now the new one, from ``u_intake.check_entry[1]`` through the entry selection
and the compares into ``u_intake.a_present``, at +19.9 ps. The layout tool's own extraction in the ECO script and
in ``make check-route`` reads the same path at +5.8 ps, while on release 1.0's layout the two readings were 1.4 ps
apart. The cause of the wider gap on the new wires was not found. Both readings are above the margins.

The sign-off command's frozen check compared the layout with release 1.0's final DEF and held ports, pins, pin
order, outline, clock tree and placement, with the 8 removed gates listed under ``except``:

=================  =====  ======================
figure             R17    goal
=================  =====  ======================
cells_added        486    at most 510
cells_removed      8      listed under except
cells_resized      0
cells_moved        0
nets_rerouted      1,204  at most 1,250
=================  =====  ======================

The sign-off command counts 1,204 nets routed again, the script 1,192. The script compares each net's wire length
and shape count, so a net whose wire was rebuilt the same is not counted there. The two bounds were set from this
run with about 5% room.

The Liberty views written by ``make ECO=1 handoff`` moved by at most 5.2 ps at any port (``src_ready`` setup at SS,
+88.8 to +83.6 ps), and the LEF abstract is byte for byte release 1.0's. The integration notes (section Release 1.1) list the ports.

What failed on the way
----------------------

- The first complete run legalized and repaired the new cone only after routing. It read -580 ps after routing and
  -75.5 ps after repair, which had resized 1,741 and moved 693 release cells. Sizing the cone on placement
  parasitics before routing, aiming 25 ps past the margin with release cells held, cured it.
- Repair then still moved 26 release cells by one to three sites. Locking every release cell during repair stopped
  that.
- Structure alone marked 8,946 register inputs as changed, and random simulation matched wide compares to unrelated,
  nearly constant nets. The proof of each differing pair and the exclusion of such nets left exactly one.
- The layout tool's own command that takes a new netlist into a routed design was tried on the whole patched
  netlist in a scratch folder. It kept 73,930 of 90,043 cells in place and 61,047 of 89,743 nets' wires, and was
  not used.
- The placed-layout check had never read a routed layout and stopped on the wire shapes, and the routed-layout
  check looked for the route stage's logs. Both now read the ECO layout (commit 4f30ad5).

Checks seen to fail: the cone search stops with no difference (release netlist given as the new one), with more
changed inputs than allowed, with registers or ports that differ between the netlists, and with a flop of another
output polarity. The goals were not run on a bad input. On release 1.0's RTL the duplicate workload takes 638.6
cycles per block on the schedule's time base (Testbench cases, Slot schedule estimate, in the patched copy), above the goal's 534.3.

Not checked: the recovery from a detailed route that stops on a pin without access point is scripted but never
ran. The duplicate workload's figures rest on the RTL run, as release 1.0's do.
