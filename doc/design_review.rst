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

Clock gating for release 1.2
----------------------------

Release 1.2 must hold the workload power to 42.0 mW, and release 1.1 drew
46.91 mW (run r23). Its power report showed groups of registers clocked on
every edge while their data changed in a few cycles of each frame. We put
those groups behind clock gates. A gated register still loads the same value
in every cycle in which a consumer reads it, so no port changes. The table
gives each change, the r23 figure behind it, the hazard we checked and the
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 26 18 28 22

   * - id
     - change
     - r23 figure
     - hazard
     - covered by
   * - P1
     - Each SRAM wrapper's ``addr_q`` loads only with a request (``men``).
     - 8 or 9 bits in each of 14 wrappers, clocked every cycle while the
       wave memories are enabled in 3.1% of cycles and the weight memories
       in 13.6%.
     - The macro reads ``A_ADDR`` only when ``A_MEN`` is high, and
       ``men_q`` loads on the same edge as ``addr_q``. The enable of a
       refill access is decoded from ``refill_data``, which arrives late,
       and it now has to meet the gate's earlier clock.
     - ``+test=workload``, ``+test=refill``, the flow's timing
   * - P2
     - ``din_q`` loads only with a write (``men & wen``).
     - 0.23 to 0.25 mW a wrapper (0.41 mW for geometry), toggling in 25% of
       cycles against writes in 1.5%, and it drove the macros' ``A_DIN``
       pins as well.
     - A write takes ``din_q`` from the edge that loads ``wen_q``. The
       wrapper never asks for a write-through, since ``A_REN`` is
       ``men_q & ~wen_q``.
     - ``+test=refill``, ``+test=refill_reset``
   * - P3
     - ``dout`` loads only in the cycle after a read, from a read flag
       (``men_q & ~wen_q`` registered).
     - 0.14 to 0.18 mW a wrapper (0.32 mW for geometry).
     - This rests on ``A_DOUT`` holding between reads and through writes,
       which the kit's model and the macro's datasheet both give. The flag
       has no reset, so a read in the first cycle of a reset still lands
       as before. Every consumer, debug reads included, sees the same word
       in every cycle as before.
     - ``+test=workload``, ``+test=refill`` (MEM_SELECT reads of every
       memory), ``+test=reset_core``, the reset simulation
   * - P4
     - The lane's products, real and imaginary parts and rotated word load
       one, two and three cycles after the operand stage.
     - About 1.1 mW a lane in 226 bits that were busy in some 20 of 65
       cycles, against an operand gate enabled in 24.6%.
     - A stage that missed a load would feed a stale word to the weigh step
       or the band sum. The stage enables have no reset, like the data they
       follow, so a reset in mid-sample leaves the stages as the ungated
       ones would.
     - ``+test=workload`` (600 frames against the model), ``+test=freq``,
       ``+test=reset_core``
   * - P5
     - The lane's ``phasor_q`` loads only in the cycle before a rotate step.
     - 32 bits a lane, clocked every cycle.
     - The look-ahead must cover the step after ``phasor_start`` and both
       passes (positions 7 to 10 load for 8 to 11).
     - ``+test=workload``, ``+test=group``, ``+test=freq``
   * - P6
     - The phasor's replay store loads on its hold and replay steps, and
       its output only in the cycles before the lanes take it.
     - ``held`` 4 x 32 bits, 0.58 mW, and ``phasor`` 32 bits.
     - The output loads only in cycles 22 to 25 and 30 to 33, so the lanes
       must take it in the cycle after each of them. At LANES = 8 that
       window wraps the frame, so only the four-lane replay is gated.
     - ``+test=workload``, ``+test=freq``
   * - P7
     - The eddy products load one cycle after their operands, and
       ``gradient`` and ``b0_step`` only on their own slot.
     - ``product`` 3 x 41 bits, 0.6 mW, and ``gradient`` 48 bits.
     - The two outputs had load enables already, which now drive gates.
       The product enable is a one-cycle delay of the error enable and has
       no reset.
     - ``+test=workload`` (``grad_latency_cycles``), ``+test=reset_core``
   * - P8
     - The slice phase's products and offset load only for the four
       accumulator steps (cycles 10 to 13 and 11 to 14).
     - ``offset`` 34 bits and ``product_z`` 32 bits.
     - The products no longer follow geometry words of debug reads in
       free slots, which no update used.
     - ``+test=workload``, ``+test=group``, ``+test=freq``
   * - P9
     - MEM_DATA loads through a gate opened by reset, the target-15 clear
       and a debug read's word.
     - 64 bits whose Q changed in 0.02% of cycles.
     - Reset and the clear must open the gate, or MEM_DATA would keep a
       stale word.
     - ``+test=refill``, the registers scenario, ``+test=reset_core``
   * - P10
     - The refill buffer (memory, address, data) and the geometry staging
       register load through gates.
     - ``staging`` and ``buffer_data``, 32 bits each.
     - Both enables come from ``refill_valid`` and ``refill_data``, which
       arrive 3.8 ns into the cycle.
     - ``+test=refill``, ``+test=refill_reset``, the flow's timing
   * - P11
     - The weight words crossing the middle rows load only when the
       channel tag beside them is valid.
     - ``weight_far`` and ``near_side_q``, 8 x 32 bits, about 1.25 mW.
     - Each stage must load in the cycle its tag marks, or a far lane takes
       a word of another channel. A debug read of a weight memory no longer
       reaches the far side, where no lane took it.
     - ``+test=workload``, ``+test=group``, ``+test=refill``

The pass-through's data stages stay clocked on every rx_clk edge, as the
interface requires. Every new gate is a ``spm_clock_gate`` with the test
enable of its unit's other gates, so shift clocks every register.

The layout of these sources has not been signed off. Trial builds through
the flow stopped at its global-route check in two of four tries, with one
to three tracks over capacity at two or three gcell edges, in a different
place each time (the corridor beside the weight memories, the front end's
east edge). A build that differed from a failing one only in the name of a
register routed, so the flow's routing margin is thin rather than spent by
one gate.

Eight-lane derivative reading
-----------------------------

One reading took the derivative's plan (The eight-lane derivative, in the
design plan) and its locked limits against the requirements and the
four-lane RTL as landed. It traced the 24-cycle schedule through the RTL at
LANES = 8 and found no fault there. The schedule's figures stand in the
plan (Frame schedule at 24 cycles). The last two rows carry findings on
release 1.2 that the derivative answers. Where the covering run has not
been made yet, the row names the check that covers the finding and claims
no result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D1
     - A cell figure of 142,800 with the size check's default ratio of 1.5
       lets 214,200 synthesised cells pass. That is three times the 71,363
       of the eight-lane first synthesis, and about 97% utilisation of the
       planned core.
     - minor
     - The derivative's limits set size_ratio = 1.0, so 142,800, about
       twice the first synthesis, is the ceiling itself.
     - the sign-off's size check of every derivative run: 71,684 cells
       at synthesis against the ceiling of 142,800 (run r26)
   * - D2
     - The limits fix the power window's start at 0 ns but not its end. A
       configuration could end it with the load phase, about 7,000 cycles
       in which no frame runs, and report idle power.
     - minor
     - The workload run's length joins the derivative's limits at its RTL
       freeze as a floor on workload_ns. Until then the plan states the
       window, the whole workload run from 0 ns, and the power is reported
       with no goal.
     - the goal on workload_ns from the derivative's RTL freeze on; the
       run's length at eight lanes is 39,962 core_clk cycles (340,077 ns),
       stated in the plan for the floor
   * - D3
     - The RTL's top was ``thurso_spm`` at LANES = 4, and the bench
       instantiated it with a 48-cycle frame and a fixed RF delay. A top
       named ``thurso_spm8`` then needed a wrapper, which adds a level to
       every path so that the crossing lists and layout queries match
       nothing, or a second copy of the top.
     - serious
     - One setting names the top and sets LANES for the RTL, the bench and
       the flow: the define ``THURSO_SPM8``, which make's
       ``DESIGN = thurso_spm8`` selects. The hierarchy below the top stays that of
       ``thurso_spm``.
     - the derivative's design, bench and crossing checks (run r26), and
       CI's derivative step, whose flow check fails on a constraint that
       matches nothing
   * - D4
     - The four-lane views are frozen, but the derivative's pins, macro
       places, spares and clock tree would live in shared flow scripts. A
       change for the derivative then moves the four-lane spares, scan
       lists, LEF and Liberty, the rebuilt views no longer match the
       committed ones, and the frozen ECO's start DEF changes.
     - serious
     - Settings that only the derivative needs live in files that its
       configuration selects (its own flow settings file). A change to
       shared RTL, bench, constraints or flow must rebuild the four-lane
       synthesised netlist and final DEFs byte for byte. A change that
       cannot is a new four-lane release, with its views committed again
       and a clean sign-off of both revisions.
     - a byte comparison of the four-lane synthesised netlist and both
       final DEFs against the release 1.2 run r25: all three equal (the
       derivative's first-pass record)
   * - D5
     - With the four macro rows (765 um together) flush with the north and
       south edges, a 52% outline at 1.6:1 leaves about 445 um for each
       channel. Asking for 500 um needs a 4.99 mm2 core at 45.8%
       utilisation. The four lanes of a channel fill about 41% of it after
       scan, against 28% at four lanes.
     - serious
     - The outline fixes the channels. Global routing judges them, and if
       they do not route the macro arrangement is redesigned (rows,
       corridors, which lane logic sits in the front-end column), never
       the utilisation.
     - the derivative's global-route overflow and congestion map before
       detailed routing (runs p8a to p8h, pictures of run r26): the
       channels route, with 6 to 8 gcell edges one track over the router's
       reserve at the geometry SRAM's north-east corner
   * - C1
     - Release 1.2's core_clk tree runs 7 to 12 cells from the west port
       through a long trunk. Its skew is 0.229 ns against the aim of
       0.15 ns, and it holds 1.63 times the least number of buffers.
     - minor
     - The derivative's tree is planned for its floorplan before it is
       built (levels, buffers at each, latency, skew and sink slew aimed
       at), and the built tree is shown against the plan.
     - the derivative's clock tree plan and its built tree against it
       (design plan, Clock tree plan at eight lanes; run r26)
   * - C2
     - Release 1.2 carries 8,294 setup rebuffering cells, 3.40 mW and 11.8%
       of its power. The flow's setup margin of 0.8 ns and transition limit
       of 0.6 ns bought them, to meet the crosstalk bound.
     - minor
     - On the derivative, the nets that doubled coupling hurts are found
       and treated at their cause before any margin is set over the whole
       design. Repair cells are reported by reason, with their power.
     - the derivative's crosstalk bound with the nets that it hurts,
       and its repair cells by reason (trials t8a and t8b, run r26)

Review of the memory access stage at eight lanes
------------------------------------------------

One reading of the plan's change for the derivative (Memory access stage
at eight lanes, and Refill at eight lanes in the interface note), given
only the requirements and the plan. It worked refill words through every
slot next to each memory's reads and across the frame boundary, a
MEM_SELECT read meeting a waiting word, geometry halves in consecutive
cycles, a core reset in each cycle around a staged write, the pacing rule,
the latency budget, the ECO, scan shift and the four-lane block, and found
the waits, the throughput, the reset behaviour and the budgets sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - A1
     - The documents gave three cycles in which ``refill_ready`` rises
       after a waiting word: the write, the cycle before it, and the cycle
       in which the access is chosen. With ready high only from the write,
       a weight stream takes 15 words a frame instead of 16 and a waveform
       stream 22 instead of 23. With ready high in the cycle of the choice,
       a waveform word accepted in slot 17 waits 4 cycles instead of 3.
     - serious
     - The interface note states that a waiting word leaves the buffer at
       the end of the cycle in which its access is chosen, so
       ``refill_ready`` is high again in the cycle before its write, with
       the weight word of slot 14 as the example. The plan's stop of the
       port is 8 cycles, 9 behind a MEM_SELECT read.
     - the bench's cycle-by-cycle check of ``refill_ready`` at eight lanes
       on every refill stream of the test and workload runs
   * - A2
     - The plan's table of the stage adds up to 96 registers that load
       with an access, and the text said 97.
     - minor
     - Corrected to 96. With the enables, the read word, its one-hot
       choice and the done registers the stage holds 204 registers.
     - the plan
   * - A3
     - The stage adds 125 flops, about 8,000 um2 with their clock gate, to
       a frozen outline whose starting utilisation the plan states as
       52.0%, which would become about 52.2%.
     - minor
     - The utilisation is measured again on the derivative's floorplan with
       the stage and stated in the plan: 52.3%. The outline stays as
       frozen.
     - the floorplan check on the derivative's floorplan DEF (run r27,
       52.3%, within 52 +- 2%)

Review of the derivative's first pass
-------------------------------------

One reading of the derivative's first full pass (run r26) against the
requirements and the plan, before release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - r26 meets the doubled-coupling bound (+0.250 ns) only through the
       four-lane flow's 0.8 ns setup margin over the whole design, which
       leaves 11,714 setup rebuffering cells (5.35 mW). Without it the bound
       fails by 0.586 ns at the SRAM pin registers that the refill arbiter
       reaches over 0.5 to 2 mm wires in the same cycle as its arbitration
       (trial t8a).
     - serious
     - At eight lanes every memory access is registered in the front end
       before it crosses the die, and the debug read word is registered on
       its way back (design plan, Memory access stage at eight lanes). The
       flow has no setup margin. The transition limit of 1.0 ns stays,
       since at the kit's 2.5 ns the bound fails by 2.24 ns.
     - trials a1, a2 and f1 (bound -0.428, -2.243 and +0.277 ns with no
       margin) and the release run's crosstalk bound, in the derivative's
       closure record
   * - F2
     - The derivative's global route is allowed 8 gcell edges over the
       router's reserve, where the four-lane block is allowed none. The hot
       spots lie at the geometry SRAM's corners and in the corridor between
       the weight columns.
     - serious
     - The phasor unit moves into the front-end column, which takes its
       broadcast off the geometry SRAM's north-east corner, and the
       corridors widen to 90 um, and the low-density band at the geometry
       SRAM's north-east corner stops short of lane 1's region. Eight edges
       stay one track over the reserve, six of them at that corner, and
       the other floorplan changes tried made the count worse, so the
       allowance of 8 stays with its reason. Not met as asked.
     - trials a1 to h1 and k1 to k7 at global route (design plan,
       Floorplan at eight lanes) and the release run's congestion map
   * - F3
     - The core_clk tree lies two cells deeper than its plan, with a
       latency of 2.542 ns against 2.3 ns and a sign-off skew of 0.236 ns
       against the builder's 0.120 ns.
     - minor
     - The plan counts the branch levels that the builder places for
       distance, the port moves level with the macro block's middle, the
       trunk is made of the strongest buffer, and the aim of the sign-off's
       skew is set from the balance between the gates' domains, measured
       at 0.18 ns.
     - clock arrivals of r26 and trial f1 (design plan, Levels and skew)
       and the release run's clocks check
   * - F4
     - The ECO revision's whole sign-off did not run with the fixed bench.
     - minor
     - Both revisions are signed off whole in the release run.
     - the release run
   * - F5
     - The README had grown to 430 lines and a ten-column table.
     - minor
     - The README gives one table of the targets against the derivative
       and release 1.2, and the releases' figures move to a record of their
       own.
     - the README and the releases record in runs/
   * - F6
     - ``make signoff8`` took 278 minutes, most of it in the two DRC runs
       one after the other.
     - minor
     - ``make signoff`` builds both revisions first and then runs their
       sign-offs side by side on 7 cores each.
     - the release run's time

Register handshake across a core reset
--------------------------------------

A probe of the RTL after release 2.0 drove ring packets in the first ring_clk
cycles after core_rst_n falls (H1). A timed simulation of the ring node's
netlist after release 1.3 swept the fall of core_rst_n in picoseconds across
a ring_clk edge (H2). Both findings reached the interface note, the RTL and
the checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - H1
     - core_rst_n falls 0.25 to 0.5 ring_clk cycles before an edge and
       rises 3 to 5 core_clk cycles later. A write of FREQ_SCALE = 0x5000
       whose byte 4 is taken one or two edges later is answered done and
       FREQ_SCALE reads 0x0000 afterwards: the ring side learned of the
       core reset only through the core's flag, up to about 2.4 ring_clk
       cycles after the fall, and the core absorbed the request with the
       error flag, which the ring drops for a write. A fetch in that window
       could return a waiting reply with done.
     - serious
     - The ring node takes core_rst_n through a synchroniser of its own on
       ring_clk with asynchronous assertion, which closes the handshake and
       the fetch's done path from the fall until four ring_clk cycles after
       its release (interface note, Resets and Register handshake).
     - ``+test=reset_window``, which fails on the RTL before the change
   * - H2
     - The node's copy of core_rst_n, asserted asynchronously, fed the
       settle count, core_clear and through them the handshake, the reply
       capture, the fetch's status and the output byte, so a fall reached
       58 register inputs of the node through logic of unequal delay. With
       the cells' slow-corner delays, a fall 1.32 to 1.60 ns ahead of the
       edge that takes a fetch's byte 3, with the reply 0xFFFF waiting,
       sent status 3 or a wrong data byte, and a fall ahead of the edge
       that loads a reply left a mix of two replies (0x7B7F). RTL
       simulation cannot show it.
     - serious
     - One flop samples the copy and every decision of the node reads the
       sample. The status byte of a request taken at the first edge after
       the fall is turned to error, and the sample ends any read at the
       node (interface note, Register ring and Register handshake).
     - ``make reset-paths`` on the synthesized and the final netlist (no
       register but the sample sees an asynchronously asserted reset at a
       data input), ``make race-sim`` (the node's netlist with slow-corner
       delays, the fall swept in 10 ps steps over 4 ns), and
       ``+test=reset_window``. All three fail on the RTL of release 1.3.
