R7: mutants of the RTL
======================

The first mutant run could not start: with no mutant on, every run of the testbench stopped at its watchdog on the
RTL as the sign-off command reads it, while the same runs passed on the RTL in the simulator.

::

    error run: with no mutant on, run test=workload of epazote_ibc_tb does not pass on the RTL as Yosys reads it:
          watchdog: no progress for 60000 cycles (block 5 of 246 started, next result 0)

Each unit of the design in the sign-off reading was swapped in alone beside the others as written. Only step
control failed, and a comparison of its registers in one simulation showed ``slot_center_x`` and ``slot_center_y``
left at zero where the written RTL took the seed. Those were variable part-select writes
(``slot_center_x[next_slot * 16 +: 16] <= ...``) in several branches of one process. Written as a loop over the
slots with a constant part-select in each branch, the step control means the same in both readings, and every run
passed on both.

The first full count then caught 23 of 30 mutants over all modules (85% needed) and 14 of 20 in control logic. The
testbench gained checks for the survivors: counters that read zero after a clear with no block since, tiles whose
edges are not superblock edges, blocks that follow each other with no idle cycle, and seeds that end with equal
costs at two vectors. The count rose to 26 of 30 and 17 of 20. Four survivors remain: a center cost bit that flips
at every unit, so an even number of flips at four lanes hides it, a clock gate whose stalled register is never
read while stalled, a bank read enable stuck on while the row select ignores that bank, and an intake tile bit that
step control's own check corrects. Line coverage is 100% and branch coverage 99.5%.

R10: mutant recount and directed tests
======================================

The recount with the testbench of run R8, on the RTL of commit 236de0c, drew the same 50 mutants as R7 and gave
the same 26 of 30 over all modules and 17 of 20 in control logic. Three runs then gained directed tests, at commits
fb370c1 and c52d1e3. ``pointer`` holds ``rec_ptr`` one superblock short of a seed for 0 to 39, 90 and 400 cycles
across the wrap from 255 to 0, keeps ``rec_ptr`` as low as the seed link contract allows while blocks of six
superblocks are in flight, fills the block table behind a waiting seed, and sends seeds that only the tile check
drops while ``rec_ptr`` lags. ``stall_lengths`` holds ``md_ready`` low while three results wait, writes bursts of
1, 2 and 16 words into banks that the window reads, and pairs each two causes. ``ring`` now commits a new tile
height and LAMBDA 16 times while headers stream. The blocks of the first two runs are sent in timed groups, and each
stall cycle must delay the last result of its group by exactly one cycle and show in STALL_CYCLES, while LANE_BUSY
and WORK_CYCLES must match the units and the span measured at the ports. *Testbench cases*, section Timed groups,
gives the checks. Each new check was seen to fail on a planted fault or on a changed case.

With these tests the count rose to 27 of 30 and 18 of 20::

    PASS  mutants      2 of 2 items passed, 255 s
    90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    18,all,caught,test=pointer,"rtl/ibc_seed_intake.v:203: u_intake.a_tile_h8[1] stuck at 1 ..."
    102,control,caught,test=ring,"rtl/ibc_ring_core.v:46: u_ring.u_core.config_capture inverted ..."

======================================  ===============  ===============
figure                                  before (R8 set)  after (R10)
======================================  ===============  ===============
mutants caught over all modules         26 of 30         27 of 30
mutants caught in control logic         17 of 20         18 of 20
testbench runs                          10               12
simulated cycles, all runs              510,957          735,702
line and branch coverage                100%, 99.48%     100%, 99.48%
======================================  ===============  ===============

Survivors and the tests that answer them
----------------------------------------

====  ==========================================  ==============================================  ===========
no.   change                                      test                                            outcome
====  ==========================================  ==============================================  ===========
2     center cost bit 9 of one slot inverted at   every refined seed, with stalls of every cause  survives
      each update                                 and length
3     lane 0 sum register clocked in a stall      ``stall_lengths``, results and timing after     survives
                                                  each stall
13    bank 9 macro enabled in every cycle         bursts into read banks in ``stall_lengths``     survives
18    intake tile height bit 1 stuck at 1         ``pointer``, a seed just below a 672-row tile   caught
                                                  while ``rec_ptr`` lags
94    result queue entry 3 written at every push  ``stall_lengths``, the queue filled to four     survives
97    first-pass best of four lanes captured in   every step at four lanes                        survives
      every cycle but the one it should
102   core tile height copied outside the         ``ring``, commits while headers stream          caught
      crossing's capture
====  ==========================================  ==============================================  ===========

The intake mutant let a seed just below the tile bottom through as legal, and step control's own check dropped it
at issue, so the result was right. The seed had still taken a slot and waited for ``rec_ptr``, which the
specification does not allow for an illegal seed, so a group that must not stall stalled for 279 cycles. The ring
mutant applied a new tile height about two cycles before the rest of the set, and a header taken in those cycles
met the new height with the old LAMBDA, which no whole set gives.

Five mutants still survive, and no sequence at the ports can tell them from the design.

- Mutant 2 inverts the bit at every update of the slot, and the compare reads it only at the end of a step. At four
  lanes a step is two passes of one unit (8x8) or of four quadrant units (16x16), so an odd number of inversions
  always lies between the write at one step end and the read at the next, and the value read is right. The lane
  count is a parameter that the testbench may not override. At eight lanes an 8x8 step is one unit and the mutant
  would show.
- Mutant 3 clocks lane 0's 8x8 sum register in a stall only when the column stage has finished. Its input register
  is itself held, so it loads the value that it would load at the first edge after the stall, and the registers
  that read it do not clock until then.
- Mutant 13 reads bank 9 in cycles where the row select, which is captured with the read enable, masks its word.
  The collision check takes the read enable before the OR, so a write to a bank that no read uses still does not
  stall, with or without the mutant.
- Mutant 94 writes entry 3 of the result queue at every push. Entry 3 only holds a result when the queue holds four,
  and then the queue's stall cause has held every push back, so the extra writes land in an empty entry.
- Mutant 97 captures a slot's first-pass best in every cycle in which that slot is next, except at the end of its
  first pass. The last of those cycles still captures that slot's own first-pass decision, which the compare holds
  until the next slot's decision arrives, so the second pass reads the right value.

Throughput of the sustained workload
------------------------------------

The workload run prints these figures from transfers at the ports and from the ring counters (run R10, RTL of
commit 236de0c, 246 blocks, ``md_ready`` high 90% of cycles). The span runs from the first header taken to the last
result taken, and each result is charged the cycles since the one before it, by the size of its block. The
per-size figures therefore show how much later a result of each size comes, not the work of each size alone.

=======================================  ==========
figure                                   value
=======================================  ==========
blocks per second at 1.41 GHz            2,199,882
cycles per block, 8x8 and 16x16 mixed    641.1
cycles per block, 8x8 (122 blocks)       145.9
cycles per block, 16x16 (124 blocks)     1,128.4
lane occupancy                           94.1%
stall share of the span                  1.10%
=======================================  ==========

Every run passed on the RTL in the sign-off command and in the simulator of ``tools/`` (where the workload gave
2,200,579 blocks per second, since its random streams differ). The directed tests found no place where the design
departs from the specification, so no test is listed as a miss. The group checks of WORK_CYCLES hold its latency
to the one that the first group of a run measures, as the specification gives no figure for it. With mutant 102 the
fourth of the 16 commits was the first to meet a header in the two cycles that it opens, so a design with another
crossing delay could pass the ``ring`` run with the same fault. Gate-level simulation was not run
again for these tests.
