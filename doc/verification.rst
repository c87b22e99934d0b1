Verification plan
=================

The block is checked at three levels. The reference model (``model/``)
follows the interface note bit for bit, and its own tests run in CI. The
self-checking testbench drives the top level from its ports only and compares
every output sample, register read and ring byte with the model or with the
rule that the interface note states. Gate-level runs of the same bench, the
equivalence proofs and the layout checks come from the sign-off command. The
project's own scripts cover what the command does not run: scan shift through
every chain, a four-state reset simulation and the floorplan check.

Bench runs
----------

Each run is named by its plusargs. All of them run on the RTL, on the
synthesized netlist and on the routed netlist.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=workload``
     - a sustained workload with refill pacing, sample by sample against the
       model; prints the FIGURE lines (sample interval, lanes, gradient
       latency) and gives the activity for power
   * - ``+test=refill``
     - refill words to every memory, geometry halves, reads back by
       MEM_SELECT
   * - ``+test=group``
     - a GROUP write at every slot of a frame and two writes in a row,
       sample by sample against the model
   * - ``+test=reset_ring``
     - ring resets alone, mid-packet and after odd and even request counts,
       with an access in the first cycle after each
   * - ``+test=reset_core``
     - core resets alone, in mid-traffic, short ones between ring edges,
       with an access in the first cycle after each
   * - ``+test=refill_reset``
     - core resets at 12 phases of refill streams, then every word read back
   * - ``+test=passthrough,ring_timing,freq,registers,scan``
     - the pass-through and its reset, ring reads at every phase of the core
       clock, the frequency scale, the register map, and scan mode holding
       every macro and routing each reset around its synchroniser

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic. The benches catch 28 of 30 and 20 of 20 (run r13). The two
survivors were each worked through by hand. Neither can be caught from the
ports, so both stay listed as survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - why no bench run can catch it
   * - inverted clock at the clock gate of coefficient term 2
       (``spm_clock_gate`` in ``spm_regs``)
     - The term register then loads on the falling edge inside the write
       cycle instead of the rising edge that ends it. Its next value comes
       from registers and is steady through that cycle, so the register holds
       the same value from the next rising edge on, and only its arrival
       moves half a cycle earlier. The one visible effect is whether an eddy
       update that samples the term exactly at that edge sees the old or the
       new value. The interface note bounds a write's arrival in the core
       only to 16 core_clk cycles after the ring edge that takes its last
       byte, so either outcome meets the specification, and a bench written
       from it must accept both. In a netlist, the same fault is an inverted
       clock pin, which the sign-off's equivalence check compares (clock
       source and edge).
   * - bit 20 of ``sum_i`` stuck at 1 in the high saturation compare of lane
       2 (``spm_lane``, ``saturate``)
     - The compare tests ``value > 32767`` on ``sum_i >>> 15``, where this is
       bit 5. For a signed value, being above 32767 depends only on the sign
       and on the bits of weight 2^15 and up, and setting a lower bit never
       carries across a multiple of 2^15. The compare therefore gives the
       same result for every input, and the mutant is equal to the design.
       The sign-off's own proof did not replace it, so it stays a survivor.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
   * - ``scripts/scan_shift.py``
     - shifts a pattern through every chain of a netlist at zero delay and
       checks the chain lengths, the data out, and that no macro enable
       rises during shift
   * - ``tools/reset_sim.sh``
     - a four-state simulation of the synthesized netlist in which no
       control output is unknown after reset
   * - ``scripts/check_floorplan.py``
     - utilisation, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design against the floorplan
   * - ``scripts/count_markers.py``
     - counts the markers of the strict antenna run on the final GDS
       (``make antenna-strict``)

Not run: scan capture, ATPG and fault coverage; timing-annotated gate-level
simulation.
