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
