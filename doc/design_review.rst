Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and the
specification was reviewed again in the same way after it replaced the plan's step schedule. A third set of cases
came from reading the plan against the requirements. Each row gives the failing case, its severity, the fix or the
reason for none, and the testbench run (``+test=NAME``) or run record that covers it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Round robin over four 8x8 seeds put a seed's next read 22 cycles after its last row, and 94 cycles for four
       16x16 seeds, against a turnaround limit of 14.
     - serious
     - A frame of three slots of eight cycles, each slot owned by one seed, so a seed's next unit always starts 24
       cycles after its last one and the turnaround is exactly 14.
     - ``turnaround``, every run's ``turnaround_cycles``, the step control assertion and unit bench
   * - DR-2
     - Lane 0's fixed pick is (-1,-1), so a center pass on lane 0 costs the wrong block. At 4 lanes the second pass
       needs other offsets.
     - serious
     - The center pass is read with its origin moved by (+1,+1). At 4 lanes lane ``k`` selects neighbor ``k`` or
       ``k + 4``, and ties go to the lower neighbor index.
     - ``texture``, step control unit bench at 4 and 8 lanes
   * - DR-3
     - A ring reset during a configuration handshake lets the core capture a changing word. A core reset alone
       leaves the core on defaults.
     - serious
     - Four-phase transfers repeated while a committed set is valid, transfer data registers that are never reset,
       a core reset of at least 64 cycles, and ``seed_ready`` low until a set is applied.
     - ``core_resets``, ``ring_resets``, ``traffic_resets``
   * - DR-4
     - Lambda changed while a block still steps, so the block's later steps use the new value.
     - serious
     - The set in force is latched into the block's table entry at header intake.
     - ``workload``, ``ring``
   * - DR-5
     - A collision held the pipeline one edge late and its replay paired the wrong rows. The source buffer had no
       replay.
     - serious
     - Both memories get the held rows' addresses at every held edge, and collisions are detected against the
       address actually presented.
     - ``stalls``
   * - DR-6
     - A full result queue with ``md_ready`` low receives one more result on the edge that registers the cause.
     - serious
     - The queue raises its cause at three of its four entries.
     - ``stalls``
   * - DR-7
     - Reconstruction writes during a core reset leave stale pixels that ``rec_ptr`` calls ready.
     - serious
     - Writes in reset are ignored and a map of the 16 window areas marks those written since the reset.
     - ``window_map``
   * - DR-8
     - With the row select at the window's east face, 1,024 read nets cross the last bank on M6.
     - serious
     - Even-word banks in the north row and odd-word banks in the south row, three 128-bit buses a row.
     - run R6, congestion at global route (no edge over its real capacity, no router marker)
   * - DR-9
     - Rows beside a macro under 14 um get no taps, and the logic density was understated.
     - serious
     - Pin channels of 18.2 um. Channels of 18 um left rows of 13.93 um after the site grid, which lost their taps
       and were removed, so the channels held no logic until run R12. The floorplan check fails on a short row and
       on a channel without rows.
     - floorplan check (rows, channel rows), runs R2, R6, R11 and R12
   * - DR-10
     - Five to seven lanes take two passes like four, and the cell estimate for a lane was low.
     - serious
     - ``LANES`` is 4 or 8, whichever places nearer 80,000 cells.
     - run R1 (71,196 cells at 4 lanes, 117,679 at 8)
   * - DR-11
     - Step limit 0 still refined the seed.
     - minor
     - With the slot schedule no step issues before the center pass has decided, and a limit of 0 ends the seed.
     - ``turnaround``
   * - DR-12
     - An all-dropped block that keeps its source rows shifts every later block's source.
     - minor
     - Such a block still takes in and releases its source words.
     - ``turnaround``, ``stalls``
   * - DR-13
     - At the fast corner every macro input needs hold buffers against a derated clock.
     - minor
     - The macro clock pins stay on the register tree, each behind a buffer of its own, so the banks are clocked
       level with their channel registers and need little hold repair.
     - runs R5 and R6 (macros and registers within 20 ps at the tree, hold +9.4 ps at FF in R8), run R11 (314 hold
       cells before 641 of the 2,350 macro data inputs, none on a bank address or enable, 6% of the design's 5,182),
       run R14 on the release layout (433 before 558 inputs, of 5,682), run R16 (378 cells serve macro inputs alone,
       16 of them on bank addresses, 4 directly before the pins)
   * - DR-14
     - The stage budget left out skew, so a stage has about 510 ps.
     - minor
     - Budget corrected, and the absolute-value and reduction stage is split. The budget takes the derate on the
       data path alone, so the skew is read per timed pair of clock sinks with the derate of both clock branches in
       it.
     - runs R6 and R8 (setup +13.8 ps over every stage), run R11 (per-class table, where the source link binds at
       +13.5 ps and the lane column stage at +31.3 ps is the tightest internal stage), run R14 on the release layout
       (mode decision in binds at +22.2 ps, the lane datapath and validity test at +30.5 ps), run R15 (worst pair
       51.7 ps at SS and 31.6 ps at FF against 60 ps, ``make skew``)

Cases read from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PC-1
     - A seed joining in an idle gap takes addresses that another seed needs, which pushes that seed's turnaround to
       17 cycles.
     - serious
     - Fixed by the slot schedule: a joining seed only takes a free slot, which no other seed uses.
     - ``turnaround``, ``workload``, the step control assertion
   * - PC-2
     - A core reset in the middle of an area's writes lets later writes mark it, and the candidate reads stale
       pixels. An area not reached yet should stall, not drop.
     - serious
     - An area is marked only by a write of its top-left word, and the map is read after the readiness test.
     - ``window_map``
   * - PC-3
     - A core reset in mid-block leaves the source link a block out of step, since nothing marks a block's start.
     - serious
     - Both senders restart at the first block whose result was not taken. This is an integration rule.
     - ``core_resets``, ``traffic_resets``
   * - PC-4
     - An asynchronously asserted reset reaches synchronous logic inside its setup window and can upset live
       outputs.
     - serious
     - Reset synchronizers of plain flops, so assertion is synchronous too, and the ready outputs are gated by the
       synchronized reset.
     - ``core_resets``, ``ring_resets``
   * - PC-5
     - After a ring reset alone the core can receive a partly programmed set.
     - serious
     - Only a commit write passes a set, the core keeps its set through a ring reset, and after a core reset
       ``seed_ready`` stays low until a committed set arrives.
     - ``ring_resets``, ``traffic_resets``

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The tile rule used superblock edges, so on a 1080-row frame a neighbor ending on row 1080 was legal.
     - serious
     - The tile size is given in 8-pixel units, as AV1 tile edges are.
     - ``ring`` (tile size change), step control unit bench
   * - SR-2
     - A core reset of four cycles is shorter than a ring period, so the ring node can miss the request falling
       and capture a snapshot while it is reloaded.
     - serious
     - The core reset lasts at least 64 cycles, and each transfer has its own data register.
     - ``core_resets``
   * - SR-3
     - A ring reset that ends inside a frame swaps headers and data words for good.
     - serious
     - A transfer after an idle cycle is a header, and after its reset the node ignores transfers until an idle
       cycle.
     - ``ring_resets``
   * - SR-4
     - Seed transfers of a taken header were refused while the table was full, which cut lane occupancy to 62%.
     - serious
     - Only a header waits for a free table entry.
     - ``workload``
   * - SR-5
     - A two-block table left the lanes idle near 20% of the time when one seed runs long.
     - serious
     - A table of four blocks and a circular source store, which holds four 8x8 or two 16x16 blocks.
     - ``workload`` (``lane_occupancy_pct``)
   * - SR-6
     - A legal candidate that is not ready stalls every slot, so a block five superblocks ahead of an older block can
       deadlock the unit.
     - serious
     - The seed link contract sends a block only when ``rec_ptr`` is within four superblocks of it.
     - testbench run ``pointer``: six superblocks of blocks in flight at the lowest ``rec_ptr`` that the contract
       allows run with no stall (R10). Breaking the contract is not tested as a deadlock, since no bound is promised.
   * - SR-7
     - A core reset loses the results of blocks already sent.
     - minor
     - The senders restart at the first block whose result was not taken.
     - ``traffic_resets``
   * - SR-8
     - Two clears committed close together cancel, and the clear toggle had no reset.
     - minor
     - A clear pending flag, removed when the transfer that carries it is acknowledged.
     - ``ring``
   * - SR-9
     - Counters read in separate frames cannot belong to one snapshot.
     - minor
     - The claim is withdrawn. Software reads them while the unit is idle.
     - ``workload``
   * - SR-10
     - The edges at which ports stop and start taking transfers around a reset were not defined.
     - minor
     - The specification gives them in terms of the synchronized reset.
     - ``core_resets``, ``window_map``
   * - SR-11
     - The turnaround leaves stall cycles out, while the requirement counts cycles, so one collision gives 15.
     - minor
     - None. A stall holds every register, so no step makes progress in it, and a bound that counted them could not
       be met under backpressure. The figure leaves them out and STALL_CYCLES reports them.
     - every run's ``turnaround_cycles``
   * - SR-12
     - The map section dropped a seed where the refinement section masked a neighbor.
     - minor
     - Each neighbor is masked on its own, and only a seed's own center pass drops it.
     - ``window_map``
   * - SR-13
     - Bank mapping, counter widths, ring framing and table release were missing.
     - minor
     - Added to the specification and the interface reference.
     - ``ring``, ``stalls``
   * - SR-14
     - The specification had no floorplan or clocking, and repeated the port tables.
     - minor
     - Floorplan and clocking sections added, port and register tables kept in the interface reference only.
     - this document set

Review of the duplicate-seed change
-----------------------------------

Release 1.1 drops a seed whose vector equals that of a lower-index seed of the same block. The change was reviewed
by a reviewer who had only the requirements and the change (the statement of the change and its difference to the
specification, interface reference, model and RTL), looking for failures in ordinary operation, at limits and at
mode changes.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - Edited in place, the RTL change would make ``make`` synthesize and lay out a new netlist, so release 1.0's
       database could no longer be rebuilt and the ECO would have nothing to start from.
     - serious
     - None needed in the design. The change is carried as a patch that make applies to a copy, release 1.0's
       RTL and scripts are unchanged, and the ECO has a sign-off configuration of its own.
     - ``make`` rebuilds release 1.0's final DEF byte for byte (run R18)
   * - CR-2
     - Two equal seeds of one block read the same rows at different cycles. A reconstruction write to those rows
       between the reads (allowed while a block is in the unit) can make the higher index end at a lower cost, so
       release 1.0 reported it and release 1.1 reports the lower index. The claim of an unchanged result fails.
     - minor
     - The specification limits the claim to a window that does not change during the block, and states that the
       result is otherwise that of the lower index. The interface reference says only that the lowest index is
       refined.
     - none: no run writes a block's rows while two equal seeds read them
   * - CR-3
     - "Present" took three meanings: below the seed count (specification), the intake register that now also
       drops duplicates (RTL), and a third status (model). An absent seed could now sit below the count.
     - minor
     - The specification defines a duplicate as a seed below the count that equals a lower index, handled from
       intake on like an illegal seed.
     - ``pointer`` groups 50 to 79, with duplicates in the middle of a block and of an illegal seed
   * - CR-4
     - With three or four equal seeds, "the higher index is dropped" does not say which seeds go.
     - note
     - The interface row reads "every seed but the lowest index among them".
     - ``pointer``, three and four equal seeds
   * - CR-5
     - No test covered the rule, and LANE_BUSY and WORK_CYCLES change.
     - minor
     - Directed cases for every index pair, three and four equal, a copy of an illegal seed, a copy of a seed that
       waits for ``rec_ptr``, and equal vectors in two blocks, each against a reference group without the copies,
       with LANE_BUSY checked exactly at the end of every run.
     - ``pointer`` groups 50 to 82, every run's LANE_BUSY check
   * - CR-6
     - If a block's completion were keyed to its last seed below the count, a block whose last seed is a
       duplicate would never complete, the table would fill and ``seed_ready`` would stay low.
     - none found
     - The drop uses the path of an illegal seed, which release 1.0 already takes at any index.
     - ``pointer`` groups with the last seed a duplicate, ``texture`` duplicate workload
   * - CR-7
     - The new path from the check counters through the entry's seeds and three 32-bit compares into the intake
       register must meet the 709 ps clock on the routed layout.
     - none found
     - Timed at both corners after the ECO.
     - ECO sign-off run (run R17)
   * - CR-8
     - The prediction of the duplicate workload's throughput from the specification's slot schedule came out 1.4%
       above the measured figure. The specification left out five latencies that the RTL has had since release
       1.0: the step control chooses a slot's seed six edges before the slot starts, the intake checks one seed an
       edge, ``src_ready`` rises two edges after a header, a seed's end is decided eight edges after its last row,
       and a seed dropped at its center pass keeps its slot for one frame.
     - minor
     - The specification and the interface reference state the five latencies, and the schedule estimate takes
       them from there. The RTL is unchanged. Measured on the schedule's own time base, both workloads now equal
       the estimate.
     - ``texture`` and ``workload`` FIGURE lines against the case generator's estimate (run R17)

Review of the power and area recovery
-------------------------------------

Release 1.2 recovers power and area on release 1.1's layout by a scripted ECO in four stages: the scan chains
stitched again in the clock tree's order, hold cells removed and put back where the margin needs them, SLVT cells
swapped to LVT and cells downsized where setup slack allows. The change was reviewed by a reviewer who had only the
requirements, the statement of the change and the change itself (the stage scripts, the extraction script, the
sign-off configuration, the build rules and the margins of the specification), working cases through it on the
databases of the stages.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The scan stage also removes 280 cells of release 1.1 that are not hold cells (249 ``rebuffer`` cells, 28
       synthesized inverters and three slew buffers), which the old scan links left without loads. The frozen
       table excepted only ``hold*``, so the placement item would fail.
     - serious
     - The scan stage writes the names of the cells it removes, and the frozen table excepts exactly those, with
       the reason.
     - ``frozen`` of the sign-off run R25
   * - PR-2
     - The new chain ends change the polarity of chains 5, 6, 7 and 13. A tester that kept release 1.1's
       polarity would read every bit of these chains inverted.
     - moderate
     - The polarity of each chain is stated in the hand-off's scan description, which is checked against the
       netlist, and the integration notes give the chains whose polarity changed.
     - ``make ECO=2 handoff``, ``make ECO=2 scan-shift`` (run R25)
   * - PR-3
     - The cells of the ``scan_en`` tree are constant in both sign-off modes, so the layout tool's limit checks
       pass over their nets while sign-off's slew check does not. The downsizing of a trial took an INVx8 with 32
       loads to INVx1 and gave 238 scan enable pins over the 320 ps slew limit at SS (worst 532 ps). The tree's
       clock inverters were not yet excluded.
     - moderate
     - Buffers and inverters of the ``scan_en`` and ``test_mode`` trees, clock inverters and buffers included,
       keep their threshold and size.
     - ``electrical`` of the sign-off runs R21 and R24 (failing) and R25
   * - PR-4
     - No stage held its own margins after routing. In a trial the downsizing left 4.4 ps of setup against a 5 ps
       margin once its nets were routed, and in the second chain run 2.7 ps after three routed rounds.
     - moderate
     - The downsizing keeps 5 ps more than the margin before routing, gives back the resized cells of any path
       below the margin after routing, and every stage stops with an error when its final worst slack is below its
       margin or below its start.
     - stage logs of runs R22 and R23 (failing) and R25
   * - PR-5
     - The downsizing also shrank input port buffers (62 in a trial, such as ``input101`` of ``rec_data[63]`` from
       BUFx4 to BUFx2), which moves port timing without saying so.
     - minor
     - Cells on port nets keep their size.
     - run R25, port slacks in the integration notes
   * - PR-6
     - The extraction script that every stage times with was in no content sum, so a change to it would rebuild
       nothing.
     - minor
     - It is in the recovery's start sum.
     - ``Makefile``
   * - PR-7
     - ``make hold-cells`` counts and classes the hold cells on the layout tool's own extraction at a 5 ps margin,
       while the recovery keeps 4 ps on the open extractor's parasitics.
     - minor
     - None in the count, which does not depend on timing. The census's removal estimate is stated as being on the
       layout tool's extraction in the record.
     - record of run R25
   * - PR-8
     - The hold cells behind the input ports (1,170) were left to the hold stage without a look at their cause.
     - minor
     - The cause was measured on the layout: the reference register's own early and late clock spread (27.7 ps at
       FF), not late port registers. No change within the frozen clock tree removes it.
     - record of run R25

Review of the 1.55 GHz grade
----------------------------

The grade's plan (the section of the specification on the 1.55 GHz grade, its limits, its sign-off configuration
and its constraints) was reviewed by a reviewer who had only the requirements and the change, working cases through
it with the kit's timing tables.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - Mode decision in projects to -0.5 ps at 645 ps (21.9 ps less 35% of 64 ps), and the plan's only measure,
       synthesis at 645 ps, has no logic to remap on a pin-to-flop path. Hold delay on that input would cost about
       twice its FF gain at SS.
     - serious
     - None needed on the measured layouts. The path is ``md_ready`` through its buffer and the queue's
       next-state logic (an inverter and an AO22) to ``u_queue.valid_out``, not pin to flop, and synthesis at
       645 ps mapped it shorter: +30.6 ps after the grade's post-route repair in trial R28, on the open extractor's
       parasitics, and +18.8 ps in the path table of the final layout (run R32). Its hold delay sits ahead of the
       port buffer.
     - sign-off slack of run R32, path table
   * - GR-2
     - The lane column split moves logic into the block stage, which is short too, so it cannot gain more than
       half the gap between the stages.
     - moderate
     - The split was measured on two trial layouts and gained nothing outside the spread of trial layouts. It was
       left out, and the column stage stays as in release 1.1.
     - specification, changes by stage
   * - GR-3
     - A grade with more cell area than about 11,507 um2 fails the floorplan check's 62 to 64% starting
       utilization on the frozen core.
     - moderate
     - The grade's synthesis gives 11,078 um2 with flops at their scan twins' size, 63.20% (run R31), and the
       check is kept.
     - ``make check-floorplan``
   * - GR-4
     - The post-route stage that removes every hold cell would take the port buffers, which are hold-buffer cells,
       and the port cells are sized on the tree stage's estimates.
     - moderate
     - The hold stage removes cells by the name that hold repair gives them (``hold<N>``), and the port buffers
       keep theirs (``input<N>``). The post-route repair stage sizes the port buffers again on the open
       extractor's parasitics before its hold repair.
     - ``make hold-cells``, the repair stage's log
   * - GR-5
     - One hold-buffer cell in place of a port buffer cannot give the 29 ps that a lightly loaded port register
       needs.
     - moderate
     - The port cell takes what it can, and hold repair adds the rest on the port's net. Where that falls after a
       load mux it delays the enable too, which the link paths' setup slack then carries.
     - path table, hold cells by class
   * - GR-6
     - Synthesis may merge the duplicated aligner controls back into one register.
     - moderate
     - Synthesis keeps every register by name, and the netlist holds all six copies.
     - synthesized netlist of the grade
   * - GR-7
     - The stall paths into the clock gate enables and the one-period bounds of the reset pins and the crossings
       have no figure at 645 ps.
     - moderate
     - ``make stall-paths`` times every path from the registered stall causes on the grade's layout, and sign-off
       times the reset and crossing bounds.
     - ``make stall-paths``, sign-off slack
   * - GR-8
     - The plan asked for 16 chains within 10%, while chain 15 holds the ring domain alone.
     - minor
     - Chains 0 to 14 within 10% of each other, chain 15 the ring domain alone, as the scan section has it.
     - specification

Review of release 1.4's plan
----------------------------

The plan for the spare cells and the metal-only ECO (the specification's sections on them, the RTL change and the
ECO's gate table) was reviewed by a reviewer who had only the requirements and the change. The reviewer checked
every gate of the table against the patched RTL for all inputs of its logic, and the resets, commits, the crossing
word's hold and ``check_seed`` 0, and found them to agree. The rows below are the faults that the reviewer showed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MR-1
     - The committed bit was built with its flop holding the complement of the RTL register (the gate table's
       ``QN=value``). A register-by-register equivalence proof pairs registers in the same polarity, and the
       proof is the plan's only proof of the netlist.
     - serious
     - Fixed: the committed flop stores the bit itself, loaded through NOR2 and AO21 from the staged bit's and its
       own outputs through the ring cluster's two spare inverters.
     - sign-off's comparison of the ECO's final netlist with the patched RTL (runs R41, R43), which proves the
       new registers and ``a_present``, and the proof of that netlist against the ECO's new netlist (run R43)
   * - MR-2
     - A new spare input on a tap net loads its driver, which cannot be resized in a metal-only change: 5.7 fF of
       pin and 25 um of wire cost about 31 ps on an INVx1 driver at SS, more than a tap with 14 to 40 ps of slack
       has.
     - serious
     - The connect stage takes a tap copy with at least 40 ps of setup slack and under 250 ps of slew where one
       exists. The load was seen on entry 0's decode (-17.2 ps, run R39), so the entry select takes a private copy
       of ``check_entry`` from its D nets. The ECO keeps +0.7 ps at sign-off, on entry 2's header-take tap.
     - ``make ECO=3 check-route``, sign-off slack of run R41
   * - MR-3
     - The connect stage's random patterns almost never make a 32-bit seed compare true, so its check of
       ``a_present`` passes with a mask missing or on the wrong leg. A tap picked by function alone can also be
       any constant net.
     - moderate
     - The tap targets draw patterns in which seeds are copied into each other, so the compare products are
       exercised, and the equivalence proof of the final netlist is the check that decides.
     - sign-off's comparison of the ECO's final netlist with the patched RTL (runs R41, R43), which proves the
       new registers and ``a_present``, and the proof of that netlist against the ECO's new netlist (run R43)
   * - MR-4
     - No simulation sets the bit: the locked testbench writes ``STEP_LIMIT`` zero-extended, so a netlist or RTL
       without the masks passes the bench and every mutant of the new lines.
     - serious
     - Fixed: the run ``keep_duplicates`` of the ECO's bench list sets, reads back and commits the bit in
       mid-traffic, and checks LANE_BUSY, WORK_CYCLES and each block's last result against the model and against
       release 1.0's RTL at 645 ps.
     - bench and mutants of the ECO's configuration
   * - MR-5
     - With the bit at 0 or 1 a block with two equal seeds gives the same ``md_data``, since the refined duplicate
       ends where its lower-index copy ends and the lower index wins the tie. Only cycles and counters differ.
     - moderate
     - The specification and the interface reference say so. The testbench observes the bit through LANE_BUSY,
       WORK_CYCLES and each block's timing.
     - run ``keep_duplicates``
   * - MR-6
     - Bit 38 of the configuration word is a spare flop under its spare name, so the crossing entry for
       ``*u_frame.config_data`` does not take it and the crossing check reports an unlisted crossing.
     - moderate
     - The ECO's configuration lists the spare flop in the qualified entry of the configuration word.
     - crossings check of the ECO's sign-off
   * - MR-7
     - The ECO's 8 flops, like every spare flop of the base, are off the scan chains. Test patterns see the four
       entry bits as unknown, which masks the three compare products on their way to ``a_present``.
     - moderate
     - None in release 1.4. Scan-capable spares stitched into the chains in the base would take one more mux a
       flop and a chain order that holds spares; the miss is listed as an open point. Release 1.5's spare flops
       are scan flops spliced into the chains, and an ECO that takes one keeps its scan pins.
     - open point of release 1.4; for release 1.5, ``make GRADE=tall scan-shift`` and the spare-chains item of
       ``make GRADE=tall check-floorplan`` (run R49)
   * - MR-8
     - A changed net whose base wiring runs on M6 or M7 is rerouted there when it gains or loses a branch, so the
       held layers change.
     - moderate
     - The connect stage prefers tap copies wired on M5 and below, and the routing stage compares every held layer
       with the base and names the nets that changed one. The held layers follow from what the changed nets allow,
       as the specification states.
     - frozen layers check of the ECO's sign-off
   * - MR-9
     - The plan's reach arithmetic added the whole cluster extent to the half diagonal, 27.9 um, and so
       contradicted its own 25 um.
     - minor
     - Fixed: the cluster is centred on its grid point, which gives about 23.6 um; the check measured 23.1 um.
     - ``make GRADE=spare check-floorplan``
   * - MR-10
     - The interface reference gave ``STEP_LIMIT`` as bits 3:0 only and the duplicate outcome for one setting.
     - minor
     - Fixed in the ECO's patched interface reference: bit 16 and the outcome for each value of the block's bit.
     - run ``keep_duplicates``

Review of release 1.5's plan
----------------------------

The derivative for the tall slot has two sets of findings. The plan's first review (rows TR-1 to TR-3) was made on
the plan's section on the derivative, before the specification's section was written. That section was then
reviewed before the first layout run by a reviewer who had only the requirements and the section (rows TV-n).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TR-1
     - A bank in MX or R180 has its clock, enable and address pins 83.6 um from the channel mouth where its
       registers sit, in a channel with no cells. The macro clock then lags by 33 to 52 ps of wire, and each of the
       row's 1,104 inputs needs 45 to 70 ps of hold padding at the mouth. Delaying the registers' clock to match
       balances one corner only.
     - moderate
     - Every bank is placed in R0 or MY, so its control and clock pins lie within 6 um of its north mouth. The
       south row's read data then leaves 47 to 84 um below the mouth.
     - the orientation item of ``make GRADE=tall check-floorplan``; the hold cells at the banks
       (``make GRADE=tall hold-cells``) and the macro clock arrivals against their registers' at FF, in the run
       record
   * - TR-2
     - The rows and the band fill the core height, so no strip for the ring node exists under the south row. Every
       south pin is about 86 um from the nearest row, and the clock pin drives that wire before any buffer.
     - minor
     - No strip. The ring node, its reset synchronizer and the clock root buffers sit in the band, and the south
       pins' nets run up over the south row. The core reset synchronizer stays among its loads, since from the band
       its output missed the ``md_valid`` port budget by 154 ps (run R45).
     - the band-cells item of ``make GRADE=tall check-floorplan`` and the placement's density report; the clock
       slew at the root buffers' inputs at SS (``make GRADE=tall macro-clocks``, 61.6 ps for ``clk``, run R49) and
       the ring port budgets at sign-off
   * - TR-3
     - The requirements' outline is 1.6:1 wide and the slot is 1:1.6 tall, and the spare cells and release 1.4's
       function change the starting netlist, so a check that holds the wide aspect or the old utilization fails or
       misstates the derivative.
     - minor
     - The derivative's outline stands in its locked limits and in the specification, and its starting
       utilization is counted with the spare cells.
     - the outline and utilization items of ``make GRADE=tall check-floorplan``; the starting utilization in the
       README
   * - TV-1
     - The mode decision outputs have 227 ps after the 65% output delay. Counted from the ideal clock at the south
       pin, the clock alone takes about 215 to 230 ps to reach their registers over some 300 um, so the port paths
       miss by 80 to 150 ps.
     - serious
     - No change to the floorplan. As in every release, the port budgets count from the mean clock arrival of the
       registers, against which the constraints set every port delay, and the port registers must stay within
       5% of the period of that mean. The specification's clocking of the derivative states this, and the
       integration notes give the insertion delay for the chip's tree.
     - sign-off's port budgets and port register skew on the derivative
   * - TV-2
     - The plan's 30 ps of hold delay at the macro inputs left out the 8 ps hold uncertainty and the macro clock
       pin's own buffer (27 to 50 ps at FF), and took a clock-to-output of 25 ps where the mouth registers give 34 to
       47 ps, so each input needs 45 to 80 ps. At SS the same buffer delays the read launch by 40 to 70 ps.
     - moderate
     - Figures corrected in the specification. The macro clock buffer and the bank's registers stay on one leaf as
       in release 1.4's base (514 hold cells in all at 645 ps), and the window read margin of about 120 ps takes the
       launch delay. The row select registers keep their clock gate, as in every release: writes use the ungated
       macro clock and are never stalled.
     - ``make GRADE=tall hold-cells`` against its bound of 1,755; the macro clock arrivals against their
       registers' at FF and the window read class, in the run record
   * - TV-3
     - The requirements set a 1.6:1 wide outline, and the derivative's is 1:1.6 tall.
     - moderate
     - No change: the slot is the second chip's, stated with its area in the derivative's locked limits and in the
       specification, as TR-3 has it.
     - the outline item of ``make GRADE=tall check-floorplan``; the die area goal at sign-off
   * - TV-4
     - The IR estimate said that the banks take most of the current, while they are counted at 29.8 mW of about
       160 mW. The logic region's current density decides the drop.
     - moderate
     - The estimate now rests on the logic region: the same logic over about 15% more area than in the wide die,
       with the same strap pitches.
     - sign-off's static drop on the derivative, early and final
   * - TV-5
     - The band's spare reach is 18.2 um, not 16 um.
     - minor
     - Figure corrected. It stays within 25 um.
     - the spare-reach item of ``make GRADE=tall check-floorplan``
   * - TV-6
     - The power goal's terms add up to 162.55 mW, above the 162.5 mW set.
     - minor
     - The derivation gives its terms as 160.33 mW and 2.2 mW, rounded to 162.5 mW.
     - the power goal at sign-off
   * - TV-7
     - The clock trunk was said to climb through the channel nearest the middle, and two channels are equally near.
       The channels hold no cells, so no tree buffer can stand in one.
     - minor
     - The specification says that the tree's buffers stand in the band and the logic region and that the wires
       between them cross the north row on M5 and M7.
     - the clock tree's placement, in the run record
