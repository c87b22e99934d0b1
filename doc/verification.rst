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
   * - ``+test=reset_window``
     - a write, a read request and a fetch taken at each of the first three
       ring_clk edges after core_rst_n falls, and a fetch at the last edge
       before it, for core resets of 3 to 11 and 40 core cycles at eight
       phases of ring_clk. Reads whose reply is on its way or waiting at the
       node when core_rst_n falls are driven in the same resets. Each packet
       at the fall must end with the error flag, and a refused write never
       lands. Only a fetch at the last edge before or the first edge after
       the fall may carry the waiting reply in its data bytes, and every
       other fetch that is not answered passes them unchanged. A read cut
       by the reset is never answered to a fetch after the handshake has
       recovered, and a read request 12 ring_clk cycles after the core
       leaves reset is answered done
   * - ``+test=passthrough,ring_timing,freq,registers,scan``
     - the pass-through and its reset, ring reads at every phase of the core
       clock, the frequency scale, the register map, and scan mode holding
       every macro and routing each reset around its synchroniser. At each
       of eight phases a read request is followed by three fetches with one
       idle cycle between packets. A fetch before the reply must read not
       ready with its data bytes unchanged, exactly one fetch must carry
       the register's value (the third at the latest, 16 ring_clk cycles
       after the request), and every fetch after it must read error. At the
       specified clocks the reply is always back before the first fetch's
       byte 3, so the not ready case is not met

ECO bench runs
--------------

The ECO revision is checked by the same bench with
``eco/thurso_spm_eco_bench.patch`` applied after the RTL patch. The base
bench is left as it is and still passes on the base. The patched bench
keeps a model of the pending group and the armed bit, chooses each frame's
tag at its intake, and reads GROUP bit 15 back after every case. Its runs
are listed in ``eco/bench_plusargs.txt``. All base runs are kept, with the
workload's FIGURE lines, and ``+test=group`` follows the ECO rules: a write
while running is held, and the next start's frame 0 takes it.

A write is placed by its offset from the wrap intake, in core cycles,
counted from the core edge of the intake to the ring_clk edge that takes
its byte 4. Offsets of -18 and below must be taken by that intake, and -1
and above must wait for the next wrap. The 16 offsets between form the
window of the interface note (Group switch in the ECO revision), where
either outcome passes and bit 15 must agree with the one that the output
showed. These bounds are the base bench's reading of the 16-cycle rule,
which counts to the start of the intake cycle. Counting to its end would
make -17 a certain take as well, and the bench does not hold the design to
that.

A running wrap costs 24,576 core cycles, so most cases are placed at a
start instead. Frame 0 of every start is a wrap intake, and a stop with one
idle frame followed by a start costs some 900 cycles. The CONTROL write that
sets run and the GROUP write go out one idle ring cycle apart, in either
order, and the slot of the first one sets the offset. Both packets must fit
in the idle frame before frame 0, so most offsets from -47 to -12 cannot be
reached at a start. Their slots are covered in the idle frames further
ahead, and the window's low end is placed at running wraps (k = 512 of a
start timed so that the ring reaches the wanted offset exactly).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - what it checks
     - faults seen to be caught
   * - ``+test=eco_wrap``
     - at starts, a write ahead of the CONTROL write at every slot of an
       idle frame (offsets below -17), and behind it at offsets -11 to 47
       of frame 0 except -9, with whatever bit 15 the case before left; at
       running wraps (k = 512), writes at offsets -18 and -1 with bit 15 at 0 and
       -16 and 1 with it at 1, and 2 with it at 0, each write that waits
       taken by the next start's frame 0; FREQ_SCALE not zero and dither
       off, sample by sample, with bit 15 and SWITCH_FRAME read after every
       case
     - base switch rule, wrap found from FRAME_COUNT, idle intakes taking
       the switch, armed bit set by a write in the take cycle, pending group
       taken over a write in the take cycle, take without reload, bit 15 not
       readable
   * - ``+test=eco_writes``
     - two writes before one running wrap and a third at offset -6 (one
       switch, a later value), bit 15 after each write, 20 frames before the
       wrap and after it; offsets -6 and -5 at running wraps with bit 15 at
       0 and at 1; no second switch at k = 1024 after the take at k = 512
     - base switch rule, wrap found from FRAME_COUNT, idle intakes taking
       the switch, armed bit set by a write in the take cycle, pending group
       taken over a write in the take cycle, take without reload, bit 15 not
       readable
   * - ``+test=eco_restart``
     - run cleared and set by two writes in one frame with a switch pending
       (no start, taken at the wrap), a start after 700 frames taken in
       frame 0 with no reload at frames 1, 512 and 513, run cleared and set
       12 ring cycles apart (a start takes the switch), a GROUP write just
       behind the CONTROL write that starts playback
     - base switch rule, wrap found from FRAME_COUNT, idle intakes taking
       the switch, take without reload, bit 15 not readable
   * - ``+test=eco_reset``
     - a ring reset and a pass-through reset across a wrap intake with a
       switch pending (taken on time), a core reset in mid-run and one
       across a wrap intake (switch dropped, GROUP, bit 15 and SWITCH_FRAME
       read 0, nothing taken by the next start), with an access in the first
       cycle after each reset
     - base switch rule, core reset keeping the pending switch, take without
       reload, bit 15 not readable
   * - ``+test=group``
     - a write at every slot of a running frame, two in a row, two back to
       back and two in one frame, each held until a start's frame 0 takes
       it, sample by sample
     - base switch rule, wrap found from FRAME_COUNT, idle intakes taking
       the switch, bit 15 not readable

The four ECO runs take the following on the RTL, in the sign-off's bench
check with all eleven runs, which took 12.1 s together:

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - time in the simulator
   * - ``+test=eco_wrap``
     - 239,699
     - 2.7 s
   * - ``+test=eco_writes``
     - 136,432
     - 1.8 s
   * - ``+test=eco_restart``
     - 77,055
     - 1.2 s
   * - ``+test=eco_reset``
     - 94,899
     - 1.1 s
   * - total
     - 548,085
     - 6.7 s

Each fault was applied to a scratch copy of the ECO RTL, and the base
switch rule is the base RTL under the ECO bench. On the ECO RTL every run
passes. The faults were run again on the four ECO runs after they were
shortened, and the ``+test=group`` row stands from the earlier runs.

The bench cannot see the cycle in which a write reaches the core, so the
write that lands in the wrap intake cycle itself (review finding E1) is
covered by offsets around the window's edge, not aimed at. On the ECO RTL
the switch was taken up to offset -6 and waited from -5, at starts and at
running wraps, and at running wraps with the armed bit 0 and 1 alike. The fault that lets a
write in the take cycle set the armed bit again was caught at a start in
``eco_wrap`` and at the running wrap of ``eco_writes``.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic. The benches caught 28 of 30 and 20 of 20 in release 1.0
(run r13, the same in r19). The two survivors were each worked through by
hand. Neither can be caught from the ports, so both stay listed as
survivors. In release 1.1 the sign-off's own proof found the second
survivor, the stuck bit in the saturation compare, equal to the design and
drew another mutant in its place, which the benches caught, in both
revisions of run r22 and in the base of run r23: 29 of 30 and 20 of 20.
In the ECO revision of run r23 the same mutant was drawn, the proof did
not settle it, and it survived: 28 of 30 and 20 of 20. The inverted clock
at the clock gate survives in every run.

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
