s01: first synthesis and the lane count
=======================================

The first synthesis of the full RTL (every unit, all 14 SRAMs, the slow
corner Liberty, the platform's technology LEF for wire estimates, registers
kept as written) gave far more cells than the requirements' estimate of
32,000:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - without buffers
     - cell area (um2)
     - flops
   * - 8
     - 71,363
     - 69,641
     - 1,050,800
     - 9,296
   * - 4
     - 49,328
     - 47,805
     - 783,547
     - 7,832

A hierarchical synthesis at eight lanes put about 628,000 um2 into the
lanes (78,000 each), 134,000 into the eddy model and 81,000 into the slice
phase. The kit has no full-adder cell, so a 16 x 16 multiplier maps to about
1,000 cells, and the 32 lane multipliers alone come near the estimate.

The plan's rule is to choose LANES at the first synthesis to come nearest
the estimate, so the block is built with LANES = 4. At four lanes each lane
serves two neighbouring channels in a 48-cycle frame. The lane's 16
products a frame run back to back on its one complex multiplier, so the
second channel's sum is ready eight cycles after the first and rf_valid
comes 47 cycles after the gradient transfer, within the sequencer's 48. The
bench's workload run at four lanes prints::

   FIGURE sample_cycles 48
   FIGURE lanes 4
   FIGURE grad_latency_cycles 47

Not done in this run: a count without kept registers (the register policy
keeps duplicates so that the equivalence and RTL checks can pair them).
