Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Two readings were made: the first
before any design work, the second on the plan as revised. A third reading
took the ECO's design before its patch was written. Every finding
below showed a failing case on the plan as it then stood. The table gives the
fix that is now in the plan and the specification, or the reason for none,
and the test or run that covers it. Bench runs are named by their plusargs.
The last run carries several scenarios
(``+test=passthrough,ring_timing,freq,registers,scan``) and is named here by
the scenario.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - After an odd number of ring writes the request toggle is 1. A ring
       reset alone clears it, and the core sees an edge and writes register 0
       from cleared holding registers. A core reset alone clears the core's
       last-seen toggle and replays the last write on release.
     - serious
     - Each side's reset state is synchronised into the other. While one
       side is in reset the other reloads its last-seen toggle and errors its
       own requests. A transfer in flight is dropped and flagged.
     - ``+test=reset_ring``, ``+test=reset_core``
   * - R2
     - One output sample's reads span more than a frame, so a group switch
       in one cycle pairs the old phase with the new weights.
     - serious
     - Every frame is tagged at intake with its group, reload flag and
       waveform address, and all its reads and updates use the tag.
     - ``+test=group``
   * - R3
     - The ECO cannot reload four staggered accumulators in the wrap cycle
       from one geometry output register.
     - serious
     - With the frame tag each band reloads in its own update slot from the
       same frame's geometry read. The ECO changes only the tag's group and
       reload choice at intake.
     - ECO bench run at the wrap, ECO equivalence and cell count
   * - R4
     - A core reset 0.3 ns before a macro clock edge during a refill write
       drops enable and address bits inside their setup window. In shift,
       chain data writes into all 14 macros.
     - serious
     - Macro pin registers have no asynchronous reset, and each wrapper holds
       A_MEN low while scan_mode is high.
     - ``+test=refill_reset``, the scan scenario, scan shift simulation
   * - R5
     - A sample offered one cycle after the intake slot waits 23 cycles and
       then takes 39, 62 in all.
     - serious
     - No change to the count. A 48-cycle frame at four lanes cannot meet 48
       cycles from an arbitrary offer, so latency counts from the transfer.
       The interface note states the intake slot.
     - ``FIGURE grad_latency_cycles`` of ``+test=workload``
   * - R6
     - A core sized for 52% on the netlist before scan places at 55% once
       every flop is a scan flop.
     - serious
     - Starting utilisation is measured on the scan-swapped netlist at the
       floorplan.
     - floorplan check in CI
   * - m1
     - The locked cell figure is twice the estimate, and the size check
       allows 1.5 times it.
     - minor
     - No change. The design is held to the estimate by the choice of LANES
       at the first synthesis.
     - first synthesis count, run s01
   * - m2
     - The pass-through drops samples at the first two rx_clk edges after
       reset release.
     - minor
     - The interface note states it.
     - passthrough scenario
   * - m3
     - A ring read cannot be answered inside the packet that asks for it.
     - minor
     - Read data returns in a later fetch packet.
     - ring_timing scenario
   * - m4
     - At four lanes the phase step per sample must double.
     - minor
     - FREQ_SCALE is phase per output sample.
     - reference model at both settings, freq scenario
   * - m5
     - Writing the geometry word as two halves can tear it.
     - minor
     - The low half is staged and the whole word is written once.
     - ``+test=refill``
   * - m6
     - The SRAM input hold figure came from the best-case table entry.
     - minor
     - Clock offset and hold allowance are sized per macro type from the
       rows at the tree's real slew.
     - hold into the macros at both corners in the first sign-off run

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - The macro pin registers clear on an edge, but the synchronised reset
       still asserts asynchronously, so the registers that feed them change
       between edges and a write can take a partly cleared address.
     - serious
     - The core reset's assertion is synchronised as well. Every core
       register is reset synchronously by it.
     - ``+test=refill_reset``
   * - S2
     - Only the side that is not in reset reloads its last-seen toggle, so a
       core reset alone after an odd number of requests replays the last
       write.
     - serious
     - After its own reset a side also reloads its last-seen toggle from its
       synchroniser until the other side's toggle has passed through.
     - ``+test=reset_core``, ``+test=reset_ring``
   * - S3
     - Playback starts at reset and refill has no pacing rule, so samples
       from unwritten memories are sent and a fast refill overwrites samples
       not yet played.
     - serious
     - CONTROL.run, cleared by reset, holds grad_ready, rf_valid and the
       waveform address. The sequencer paces the waveform buffers by counting
       grad_ready pulses.
     - ``+test=workload``, ``+test=group``
   * - S4
     - The toggle and the reset state cross in separate synchronisers, so
       the core can act on a toggle that the ring's reset changed. A short
       core reset can fall between two ring_clk edges and leave the ring
       waiting.
     - serious
     - Each reset is held in a flag until the other side has reloaded its
       toggle, and the received toggle is delayed behind the flag.
     - ``+test=reset_ring``, ``+test=reset_core``
   * - S5
     - A read reply sent as its own packet collides with a packet for another
       node that must pass one cycle later.
     - serious
     - No reply packets. The master sends a fetch packet, and the node fills
       its data and status bytes as they pass.
     - ring_timing scenario
   * - S6
     - A ring reset released in mid-packet makes a data byte look like a
       packet header.
     - serious
     - Packets are separated by an idle cycle. After ring reset the node
       drops bytes until ring_in_valid has been low for a cycle.
     - ``+test=reset_ring``

ECO reading
-----------

The reader had the requirements, the plan and the interface note, and worked
the ECO's group switch through writes around the wrap, restarts, resets and
read-back. The ECO bench runs are named by their plusargs too.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - E1
     - A write arriving in the wrap intake cycle both sets the armed bit and
       is taken. If the set wins, the same group is taken again 512 frames
       later, with a reload nobody asked for.
     - serious
     - The armed bit's next state is ``~(intake & take) & (armed | write)``,
       so the take wins.
     - ``+test=eco_writes``
   * - E2
     - A host cannot tell a write taken at the wrap from one that waits 512
       frames. SWITCH_FRAME holds only multiples of 512 and repeats them,
       and after a ring reset cuts a write's status the host cannot decide
       whether to retry.
     - serious
     - GROUP bit 15 reads the armed bit in the ECO revision.
     - ``+test=eco_writes``, ``+test=eco_restart``, ``+test=eco_reset``
   * - E3
     - A wrap compare on FRAME_COUNT misses the start after a run of 700
       frames (700 mod 512 = 188), so frame 0 reloads from the old group.
     - minor
     - The compare uses the tag's frame number, which is 0 at a start.
     - ``+test=eco_restart``
   * - E4
     - The interface gave no outcome for a write that meets the wrap intake.
     - minor
     - The interface note gives the window of 16 core_clk cycles in which
       either outcome can happen, and GROUP bit 15 shows which one did.
     - ``+test=eco_wrap``
   * - E5
     - Clearing and setting run with the two writes landing in one frame
       makes no start, so a pending switch waits for the next wrap.
     - minor
     - The interface note states that a start needs an intake with run = 0,
       and the spacing of 12 ring_clk cycles that guarantees one.
     - ``+test=eco_restart``
   * - E6
     - SWITCH_FRAME was defined as a FRAME_COUNT, which reads k + 1 from
       frame k's intake, and the base's switch at an idle intake was left
       out.
     - minor
     - SWITCH_FRAME is k of the frame that took the switch, or FRAME_COUNT
       as it stood at an idle take.
     - ``+test=group``, ``+test=eco_wrap``
   * - E7
     - The bands reload in four different cycles, not in the wrap cycle.
     - minor
     - No change: the switch and the reload apply to the whole output sample
       that reads waveform address 0, which is what the ports can see. The
       interface note says so.
     - ``+test=eco_wrap``
   * - E8
     - The plan placed the ECO's cells both beside the tag and beside three
       address selects, which lie in different channels.
     - minor
     - The new cells go beside the tag's group flops, which already feed all
       three selects, and take clock leaves there with fanout headroom.
     - the ECO layout stage's own counts, the scan shift simulation on the
       ECO layout and the ECO sign-off
