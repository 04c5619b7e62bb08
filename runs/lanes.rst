R1: lane count from the first synthesis
=======================================

``LANES`` may be 4 or 8, and takes whichever places nearer 80,000 cells. The first synthesis of the full RTL at
709 ps, and a placement of each netlist on the floorplan of the plan, gave these counts (logic cells leave buffers
and ties out).

=====  ===========  ============
lanes  logic cells  placed cells
=====  ===========  ============
4      71,196       75,658
8      117,679      123,655
=====  ===========  ============

Four lanes lie 4,342 cells from 80,000 and eight lanes 43,655, so ``LANES`` is 4, the default of the top. A lane
came to about 12,100 cells against the plan's estimate of 8,000, mostly its 64 column accumulators and their clock
gating. Eight lanes would also exceed the size that sign-off fits on this machine, about 110,000 synthesized cells.

At four lanes a step is two passes, so a 16x16 step occupies the lanes for 64 cycles. The sustained workload still
keeps them 94.1% busy (``lane_occupancy_pct``, testbench run ``workload``), since the three-slot schedule fills the
second pass like any other unit.
