Thurso-SPM design plan
======================

Thurso-SPM is the multiband slice-phase modulator of a parallel-transmit MRI
spectrometer. It corrects the gradient sequencer's stream for eddy currents,
forms a phase for each of four simultaneously excited slices (bands), and
drives eight transmit channels with stored waveform samples rotated and
weighted by the band phasors. It is one flat block in IHP SG13G2 with 14 SRAM
macros and about 32,000 standard cells, closed at 117.5 MHz (8.51 ns) at the
slow corner (1.08 V, 125 C, 5% OCV). What is seen at the ports and registers
is specified in the interface note (Thurso-SPM interface). This note gives
the structure behind it, the floorplan, the clocks and the main sizes and
margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - frame
     - ``spm_frame``
     - slot counter, intake, frame tag, group switch, FRAME_COUNT
   * - eddy-current model
     - ``spm_eddy``
     - six first-order terms per axis, one multiply-accumulate engine per
       axis, corrected gradient and the B0 term
   * - slice phase
     - ``spm_slice_phase``
     - band offsets from the corrected gradient and the geometry word, four
       32-bit phase accumulators
   * - phasor
     - ``spm_phasor``
     - LFSR dither, quarter-wave table read, quadrant fold
   * - channel lanes
     - ``spm_lane`` (LANES copies)
     - rotate, weight and sum four bands on one complex multiplier
   * - control
     - ``spm_control`` with ``spm_ring``, ``spm_regs``, ``spm_refill``
     - register ring, register file, refill and free-slot SRAM access
   * - pass-through
     - ``spm_passthrough``
     - two rx_clk stages on the 129-bit receive sample bus

Memories, clock gates and synchronisers sit behind wrappers
(``spm_sram_512x32``, ``spm_sram_256x64``, ``spm_sram_256x32``,
``spm_clock_gate``, ``spm_sync``, ``spm_reset_sync``).

Frame and pipeline
------------------

Everything in the core domain follows one fixed frame of ``24 * 8 / LANES``
cycles, 48 as built. There is no back-pressure inside the datapath, only at the gradient,
refill and ring ports. A frame's work spans more than one frame period, so
each frame is tagged at intake with its group, reload flag and waveform
address, and every read and update made for its output sample uses the tag.
A group change or a reload therefore always applies to whole output samples.

The latency budget at eight lanes, from the gradient transfer to
``rf_valid``:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - intake
     - 1
   * - eddy model (six terms in turn, two-stage multipliers)
     - 10
   * - band offsets and accumulators
     - 6
   * - phasor (dither, table read, capture, fold)
     - 5
   * - broadcast to the lanes, registered once
     - 2
   * - lane (four bands rotated, weighted and summed)
     - 14
   * - RF output register at the east edge
     - 1
   * - total, against the sequencer's 48
     - 39

LANES is 8 or 4. At four lanes lane l serves channels 2l and 2l + 1 in a
48-cycle frame. Its one complex multiplier takes the 16 products of the two
channels back to back, so the second channel's sum comes eight cycles after
the first and the latency is 47 cycles, within the sequencer's 48.

Size
----

The first synthesis (run s01) gave 71,363 cells at eight lanes and 49,328 at
four, against the requirements' estimate of 32,000. The kit has no
full-adder cell, so each of the 16 x 16 multipliers maps to about 1,000
cells, and the lanes hold most of the area. Following the rule of choosing
the lane count nearest the estimate, the block is built with LANES = 4. A
sample then takes 48 cycles, which the requirements accept.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
     - reads a frame
   * - ``u_wave[0..7]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - one per channel, circular, common address W
     - 1
   * - ``u_weight[0..3]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - one per band, address {group, channel}
     - 8
   * - ``u_geometry``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - address {group, band}, word {x, y, z, p0}
     - 4
   * - ``u_sine``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - quarter-wave {sin, cos}
     - 4

Reads have fixed slots in the frame (the interface note's schedule), and
refill writes and debug reads take the free ones. The 512-word access is 6.4
to 6.6 ns at the slow corner, so A_DOUT goes straight into a register in the
wrapper, and the macro clock pins are planned to arrive a few hundred
picoseconds ahead of those registers. At the tree's real slew the macro
address and data pins need 0.94 to 1.1 ns of hold at the slow corner (1.1 ns
on the 256x64 data pins). The clock offset and the hold-buffer allowance are
sized per macro type from those rows.

The core reset's assertion is synchronised as well as its release, and every
core register is reset synchronously, so no register that feeds a macro pin
changes between clock edges. The wrapper holds A_MEN low while scan_mode is
high, so scan shift never writes a macro.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - serves
   * - ``core_clk``
     - 8.51 ns
     - everything but the ring and the pass-through; about 7,500 flops and
       14 macro clock pins
   * - ``rx_clk``
     - 10 ns
     - the two pass-through stages only
   * - ``ring_clk``
     - 50 ns
     - the ring receiver and its half of the register handshake

The three clocks are asynchronous. The only crossings are the register
handshake between ring and core (toggles, reset flags and held data behind
them) and the reset inputs, all through synchronisers and bounded by one
core period. core_rst_n has one synchroniser in the core and one in the
ring node, which is asserted at once and sampled by a single ring_clk flop.
Every decision of the node reads that sample, and no other register sees an
asynchronously asserted reset except at its clear pin (``make
reset-paths``). core_clk and ring_clk enter on the west edge, rx_clk on the
south edge. The core tree uses leaf clusters of at most eight (the library's
fanout limit).

The macro clock pins are clocked ahead of the registers. At the tree's slew
of 40 to 120 ps the macros' address and data pins need 0.88 to 0.94 ns of
hold (1.04 to 1.06 ns on the 256x64 data pins). A register's clock-to-output
is about 0.35 ns and the derates take about 0.2 ns, so without an offset
each pin would miss hold by about 0.7 ns (0.8 ns on the geometry data). The
offset is therefore 0.6 ns for the 512x32 and 256x32 macros and 0.7 ns for
the 256x64 one. The read paths gain it, and the macro inputs keep over 4 ns
of setup slack.

Release 1.2 adds the clock gates below. Each is a ``spm_clock_gate`` with the
test enable of its unit's other gates. Duties are those of the r23 workload,
in which a running frame comes about every 65 cycles, and the predicted
saving is bits x (1 - duty) x 5.7 uW.

.. list-table::
   :header-rows: 1

   * - registers
     - enable
     - bits
     - duty
     - saving (mW)
   * - SRAM wrappers, ``addr_q``
     - ``men``
     - 124
     - 3.1 to 13.6%
     - 0.66
   * - SRAM wrappers, ``din_q``
     - ``men & wen``
     - 480
     - 0.65 to 1.5%
     - 2.70
   * - SRAM wrappers, ``dout``
     - read flag, ``men_q & ~wen_q`` registered
     - 480
     - 1.5 to 12.3%
     - 2.59
   * - lanes, products
     - operand load delayed one cycle
     - 512
     - 24.6%
     - 2.20
   * - lanes, real and imaginary parts
     - operand load delayed two cycles
     - 264
     - 24.6%
     - 1.14
   * - lanes, ``rotated``
     - operand load delayed three cycles
     - 128
     - 24.6%
     - 0.55
   * - lanes, ``phasor_q``
     - ``phasor_start``, or a rotate step next
     - 128
     - 12.3%
     - 0.64
   * - phasor, ``held``
     - hold or replay
     - 128
     - 12.3%
     - 0.64
   * - phasor, ``phasor``
     - cycles 22 to 25, or replay
     - 32
     - 12.3%
     - 0.16
   * - eddy, products
     - error enable delayed one cycle
     - 123
     - 18.5%
     - 0.57
   * - eddy, ``gradient`` and ``b0_step``
     - cycle 8, cycle 10
     - 80
     - 1.5%
     - 0.45
   * - slice phase, products and ``offset``
     - cycles 10 to 13, cycles 11 to 14
     - 130
     - 6.2%
     - 0.70
   * - registers, ``mem_data``
     - reset, clear or debug read word
     - 64
     - 0.02%
     - 0.36
   * - refill, buffer and ``staging``
     - accepted write, or reset and low geometry half
     - 77
     - 19.5%, 0.65%
     - 0.39
   * - weight crossing, near and far side
     - channel tag valid at that side
     - 256
     - 12.3%
     - 1.28

In all 3,006 bits are gated, for a predicted 15.0 mW. The 76 new gates and
27 new flops (14 read flags, 13 stage enables) cost part of that. The duties
of the phasor, eddy and slice phase rows are read from the frame schedule,
and that of the refill buffer from the workload's count of refill words, so
they are not measured.

Floorplan
---------

The core is sized for 52% starting utilisation on the scan-swapped netlist
at the floorplan, at 1.6:1 for the die:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - cell area
     - 896,379 um2
     - scan-swapped netlist at four lanes (782,710 before the swap)
   * - macro area
     - 1,099,308 um2
     - twelve 416.64 x 191.34, one 784.48 x 118.78, one 416.64 x 118.78
   * - core
     - 2494.56 x 1538.46 um
     - (896,379 + 1,099,308) / 0.52, on 5197 sites and 407 rows
   * - die
     - 2534.88 x 1583.82 um
     - core plus about 20 um a side for the supply ring, 1.600:1
   * - corridors
     - 70.08 um
     - between the four macro columns
   * - front end
     - 617.76 um wide
     - core width less four columns and three corridors
   * - channels
     - 386.55 um high
     - core height less four macro rows, halved

Every macro brings its pins out on one long edge on Metal2 and blocks Metal1
to Metal4. Metal5 (horizontal) is the only layer over them, so north-south
traffic uses the corridors between macro columns.

::

   north edge: rx_out_* (over the front-end column)
   +-------------+----------------------------------------------+
   |             | wave0     | wave1     | wave2     | wave3    |  row A, pins down
   |  FRONT END  |      north channel: lanes 0, 1    -> rf 0-3  |
   | eddy, slice |   geometry            | weight0   | weight1  |  row B, pins up
   | phase,      | sine      |  (cells)  | weight2   | weight3  |  row C, pins down
   | phasor,     |      south channel: lanes 2, 3    -> rf 4-7  |
   | control     | wave4     | wave5     | wave6     | wave7    |  row D, pins up
   +-------------+----------------------------------------------+
   south edge: rx_in_*          east edge: rf_*          west edge: grad, refill, ring, clocks, scan

- The macro block is four columns of 416.64 um with vertical corridors
  between them, flush with the core's east, north and south edges. Rows B and
  C are back to back.
- Each lane sits in its channel against its waveform SRAM's pin edge.
  Phasors and the refill write bus run east along both channels.
- The front-end column holds the eddy model, slice phase beside the geometry
  pins, the phasor beside the sine pins, and control. The pass-through runs
  on its Metal2 and Metal4 tracks from the south stage to the north stage.
- RF output registers stand at the east end of each channel.
- The address selects of the weight and geometry SRAMs are placed beside
  their pins with local density kept low, and the clock leaves there keep
  fanout headroom for the ECO's new flops.
- Every wire between the two channels crosses row B at one of the geometry
  SRAM's ends, in gcells that the SRAM's edge cuts in two. Both of its
  north corners are held to 12% density within 80 um, and the routes take
  a Metal2 reserve of 0.55 where the floorplan and placement use 0.60.
  Each of these cleared a single gcell edge one track over the reserve in
  run r33.

Power and scan
--------------

- Metal1 rails, TopMetal1 vertical straps that are also the block's supply
  pins, and Metal5 horizontal straps over every SRAM to reach VDD!,
  VDDARRAY! and VSS! on Metal4. Metal5 straps leave tracks for the signals
  that cross the macros. TopMetal2 belongs to the chip.
- Static IR drop is held to 3% per rail, fed where the chip's TopMetal2
  straps land on our TopMetal1 straps.
- Every flop is a scan flop, in 16 chains by clock domain (core 14, rx 1,
  ring 1), stitched by location after global placement. scan_mode bypasses
  the reset synchronisers, turns on the clock gates' test enable and gates
  scan_out. No chain ends on a synchroniser's first stage.

ECO
---

The base revision gives a group written over the ring to the first intake
at or after the write's arrival in the core. The ECO revision holds it in a
pending register (6 flops) with an armed bit, and the running frame whose
waveform address is 0 takes it at its intake and reloads. Both change only
how the tag's group and reload flag are chosen at intake, which feeds the
weight and geometry address selects and the accumulator reload. The
interface note gives the outcomes that a host sees (Group switch in the ECO
revision).

The change sits in the group switch section of ``spm_frame``:

- ``group_write`` is a one-cycle strobe in the cycle that GROUP already holds
  the new value. It loads the pending register and sets the armed bit.
- The tag's frame number is ``number`` (0 at a start, else FRAME_COUNT), so
  a wrap intake is ``run & number[8:0] == 0`` at intake. FRAME_COUNT itself
  would miss the start after a run that did not end on a wrap.
- The take is ``wrap & (armed | group_write)``, with the group from the
  strobe's cycle if there is one, else from the pending register. The armed
  bit's next state is ``~(intake & take) & (armed | group_write)``, so a take
  wins over a write in the same cycle.
- The armed bit is read back as GROUP bit 15. Without it a host cannot tell
  a write that was taken at the wrap from one that waits 512 frames, since
  SWITCH_FRAME can only hold multiples of 512 and repeats. This adds one
  input to the register read multiplexer.

The base's armed bit is reused, so the ECO adds 6 flops. The logic is the
9-bit zero compare, the take, the armed bit's next state, the pending load
and the 6-bit group select, some 25 to 40 cells. The tag's group register
already fans out to the geometry and both weight address selects, so the
change's logic sits beside the tag's group flops. Release 1.0 added its
cells there (82 gates and 6 flops). Since release 1.1 the change is wired
onto spare cells of the base instead (below).

Spare cells
-----------

Once the base layers are committed, a change can only be made in metal, so
the base carries spare cells and the ECO revision is wired onto them. The
spares are placed by ``flow/spares.tcl`` after the placement's repair and
before legalisation, fixed in place, with their inputs on tie cells and
their outputs open. The gates and their tie nets are dont_touch, so no
later repair sizes or buffers them. The stage writes the list of spares
(name, type, island, role and place), which the ECO script and the
hand-off read.

We sized the locus from the group switch itself. Its patch, found against
the routed base and mapped by synthesis to the drive-1 spare types alone,
takes 106 gates and 6 flops (run r20):

.. list-table::
   :header-rows: 1

   * - type
     - the patch takes
     - locus islands
     - each grid island
   * - ``inv_1``
     - 22
     - 50 + 12
     - 2
   * - ``nand2_1``
     - 35
     - 66 + 16
     - 2
   * - ``nand3_1``
     - 6
     - 16 + 4
     - 1
   * - ``nor2_1``
     - 14
     - 26 + 6
     - 2
   * - ``nor3_1``
     - 4
     - 8 + 2
     - 1
   * - ``a21oi_1``
     - 4
     - 8 + 2
     - 1
   * - ``o21ai_1``
     - 15
     - 28 + 8
     - 1
   * - ``mux2_1``
     - 6
     - 12 + 3
     - 1
   * - ``xor2_1``
     - 0
     - 8 + 2
     - 1
   * - ``buf_2``
     - 0 (7 as buffers)
     - 12 + 4
     - 1
   * - ``dlygate4sd3_1`` (hold)
     - 0
     - 16 + 4
     - 1
   * - ``sdfrbpq_1`` (scan flop with reset)
     - 6
     - 12 + 3
     - 1
   * - ``antennanp`` (diode)
     - 0
     - 8 + 2
     - 1
   * - ``tiehi``, ``tielo``
     - 0
     - 2 + 1 each
     - 1 each

- The two locus islands together hold at least twice what the patch
  takes of every type. The first is a band of 200 x 76 um centred on the
  frame unit and the group register as global placement leaves them, next
  to the frame tag, the reload term and the group register that feeds the
  weight and geometry address selects. A band of 450 x 34 um below the
  geometry SRAM's west end is held to 30% density, because the wires that
  turn round the SRAM's south-west corner need that room. The second
  fills the room in front of the geometry SRAM's control pins (150 x
  30 um), which the cell-adding ECO of release 1.0 never needed and which
  no longer holds a partial blockage.
- A grid of islands 50 x 20 um at a pitch of 300 x 250 um covers the rest
  of the core, for fixes that are not yet known. A grid place that meets an
  SRAM, a halo or a partial blockage moves along its row by up to half a
  pitch, or is dropped; 27 of 48 places hold an island.
- Every island holds its kinds interleaved, each spread evenly over the
  island's rows. Filled kind by kind, as up to release 1.1, the band kept
  each kind in a stretch of its own, and the group switch's gates were
  wired up to 300 um apart.
- Inputs are tied low and the flops' reset high, on tie cells of their own
  island with at most eight loads each. The tie cells are listed as the
  spares' ties, not as spares.

Drive-2 spares
~~~~~~~~~~~~~~

Single-drive spares on long nets were the weak point of release 1.1. The
group switch's worst path ran through seven of them, with slews up to
1.2 ns at the slow corner once the coupling was doubled, and the ECO
revision missed the crosstalk bound by 0.314 ns (run r23; integration
notes, Crosstalk and electromigration). The ECO script now gives a gate
whose output net is long the drive-2 cell of its function, or a buffer
after it where the kit has no drive-2 cell (Layout flow, ECO revision).

The kit has drive-2 cells for ``inv``, ``nand2``, ``nor2``, ``nor3``,
``a21oi``, ``mux2``, ``and2`` and ``or2``, and none for ``o21ai``,
``nand3`` or ``xor2``. The band holds, beside its drive-1 spares:

- one drive-2 spare for every gate of that function that the patch takes,
- one ``buf_4`` for every gate without a drive-2 cell (15 ``o21ai_1`` and
  6 ``nand3_1``) and every buffer that the patch took (7),
- 8 each of ``and2_2`` and ``or2_2``, which no drive-1 spare stands for,
  as it holds 8 ``xor2_1``, for a later change.

In run e02, 30 of the patch's 106 gates drove a net over the script's
reach of 100 um, so the band holds at least twice what the switch needs
of every kind. The pins island and the grid hold no drive-2 spares.

.. list-table::
   :header-rows: 1

   * - type
     - the patch takes
     - locus band
   * - ``inv_2``
     - 6
     - 22
   * - ``nand2_2``
     - 4
     - 35
   * - ``nor2_2``
     - 4
     - 14
   * - ``nor3_2``
     - 0
     - 4
   * - ``a21oi_2``
     - 1
     - 4
   * - ``mux2_2``
     - 1
     - 6
   * - ``and2_2``, ``or2_2``
     - 0
     - 8 each
   * - ``buf_4``
     - 7 (after a gate)
     - 28

The band was first left at 300 um. The spares of both drives then filled
six of its seven rows, and the global route overflowed by one track at the
geometry SRAM's south-west corner. At 450 um they fill the lowest four
rows, as release 1.1's spares did in 300 um.

The interleaving orders the cells by their share of their kind and fills
the rows one after the other, so a kind with as many spares as the band
has rows lands at the same place in each. The four ``nor3_2`` and the four
``a21oi_2`` all stand near the middle of the band, up to 260 um from its
ends, where every kind with 8 spares or more lies within 70 um of any
spare of the band (run e02).

In all 1,208 cells take 12,997 um2, 1.2% of the standard-cell area
(1,069,990 um2, run e02): 959 spares, 60 of them spare tie cells, and 249
tie cells that hold the spares' inputs.

The spare flops hang on core_clk from the start. The tree builder
clusters them like any other sink, so every spare flop sits on a leaf of
the built tree, and the ECO joins a new register to the clock without
touching a clock net. A dont_touch flop stops the tree builder, so the
flops are left free; with their inputs tied and their outputs open, no
repair has a path through them. The cost is 42 clock pins, each
toggling every cycle: 0.21 mW of the workload's power in release 1.1 (run
r23, 0.5% of 46.91 mW) and 0.21 mW in release 1.2 (run r24, 0.7% of
28.74 mW), more than the estimate of under 0.1% of the clock power that
this section gave before the sign-off measured it. The alternative, tied clock pins joined to a leaf by the
ECO, would reroute a leaf net of the signed-off tree and change its sinks.
The spare flops stay off the scan chains, and the ECO stitches the ones it
takes into the nearest core_clk chain by wiring alone.

No diode can be added in metal alone. A net of the ECO that breaks the
antenna rules is first given metal bridges by the router (a jump to a
higher layer near the gate, which changes wires only). A net that still
fails takes a spare diode: the ECO script joins the free spare diode
nearest to the net's gates and routes again. The islands hold 37 spare
diodes for this. The group switch's rerouted nets broke no antenna rule,
so neither step was needed (run r20).

RTL freeze
----------

The RTL is frozen from the first whole sign-off of the routed four-lane
block (runs r10 to r12), together with the outline above. From here on an
RTL change needs a reason from a sign-off report, a review finding or a
failing test, and the ECO revision changes the frozen design only through
its patch and its script on the routed database.

Power
-----

Release 1.2 must take at most 42.0 mW on the workload bench. Release 1.1
took 46.91 mW (run r23, typical corner, activity of the zero-delay
workload run, so glitches are not counted):

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - registers
     - 23.94
     - 51%
   * - clock network
     - 10.91
     - 23%
   * - combinational logic
     - 9.26
     - 20%
   * - SRAM macros
     - 2.80
     - 6%

The tables at the end of this section break r23's figure down by unit,
by clock gate and by register. What they show:

- The registers take half of the power, and most of it is spent whether
  Q changes or not. A register that holds still costs about 60% of one
  that changes: ``u_wave[*].u_sram.dout`` takes 4.4 uW a bit
  with Q changing in 0.4% of cycles, ``u_wave[*].u_sram.din_q`` 7.4 uW a
  bit at 24.6%.
- The 87 clock gates cover 3,771 of the 7,873 registers, which take
  2.57 mW. The 4,102 registers behind no gate take 21.37 mW. The largest
  groups are the data and address registers of the SRAM wrappers
  (6.79 mW together), the lanes' product, rotation and part registers
  (4.59 mW, Q changing in about 6% of cycles) and the pass-through stages
  on rx_clk (1.77 mW).
- The clock tree's own cells take 10.74 mW. The gates and the tree cells
  below them take 0.56 mW.
- The flow's repair cells (12,801 buffers, inverters and delay cells)
  take 5.23 mW, most of it the setup rebuffering (2.89 mW).
- The 42 spare flops take 0.21 mW, 0.5% of the block, because each
  clock pin toggles every cycle. That is more than the spare cells'
  first estimate of under 0.1% of the clock power (Spare cells above,
  now corrected).

We can estimate the power on the clock tree's database in about two
minutes (Layout flow, Early power estimate). On r23's it reads 46.58 mW
against the signed-off 46.91 mW, so a change to the clock gates or the
tree can be judged before routing.

Power plan
~~~~~~~~~~

Each measure below was weighed against the r23 tables before a layout was
made. The prediction for a register is its bits x (1 - enable duty) x
5.7 uW, the measured cost of a register and its share of the tree.

.. list-table::
   :header-rows: 1

   * - measure
     - what the tables show
     - predicted
     - outcome
   * - clock gates on registers that hold (the list in Clocks and resets)
     - 4,102 registers behind no gate take 21.37 mW, most of it with Q
       still
     - 15.0 mW
     - taken: 3,006 bits behind 76 new gates
   * - gated SRAM address and data registers
     - A_MEN is high only in request cycles (3.1 to 13.6%), but A_DIN and
       A_ADDR change in a quarter of all cycles, and those pins' internal
       power is most of the macros' 2.80 mW
     - most of 2.8 mW
     - taken with the wrapper gates; no change to the SRAM enables
   * - a tree of buffers with fuller leaves (Clock tree plan below)
     - the tree's own cells take 10.74 mW, most of it in the wire and sink
       pins that any tree drives
     - under 1 mW
     - taken
   * - repair buffers and antenna diodes
     - the 12,801 repair cells take 5.23 mW, mostly setup rebuffers on
       data that toggles; diodes draw no switching power
     - little
     - not taken; the 1,961 cells of the 1.0 ns transition limit stay,
       because the crosstalk bound needs them
   * - pass-through data flops
     - 256 flops on rx_clk take 1.77 mW
     - 1.7 mW
     - ruled out: the interface loads them on every rx_clk edge
   * - spare flops
     - the 42 spare flops take 0.21 mW, because they stay on the tree
     - 0.2 mW
     - not taken: the ECO needs them clocked from the start

The runs of release 1.2 measured the measures together and apart, each
with the sign-off's power check on a routed layout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - total mW
     - clock
     - registers
     - logic
     - macros
   * - r23
     - release 1.1
     - 46.91
     - 10.91
     - 23.94
     - 9.26
     - 2.80
   * - t1
     - tree of buffers aimed at 0.15 ns, 60 um leaves
     - 46.03
     - 10.03
     - 23.87
     - 9.33
     - 2.80
   * - t2
     - t1 and the gates of the SRAM wrappers and lanes
     - 33.54
     - 9.05
     - 15.84
     - 8.16
     - 0.49
   * - t4
     - all gates, leaves without a span bound
     - 27.16
     - 6.24
     - 12.82
     - 7.62
     - 0.49
   * - r24
     - release 1.2: t4, the flow's transition limit at 0.6 ns and setup
       margin at 0.8 ns (run t8), the locus band's drive-2 spares (run
       e02) and the row-B pocket at 12%
     - 28.74
     - 6.48
     - 12.70
     - 9.07
     - 0.48

From t1 to t4 the power fell by 18.9 mW, against 15.0 mW predicted for
the gates. Part of the difference is the fuller leaves of t4, and part is
logic: a gated register's output holds, so the logic that it feeds stops
toggling too (logic 9.33 to 7.62 mW).

The release 1.2 base (run r24) takes 28.74 mW, 18.17 mW (39%) below
release 1.1, and 13.26 mW under the goal of 42.0 mW; the ECO revision's
figure is in the release record. Against t4 it gave back 1.58 mW, nearly
all in logic (7.62 to 9.07 mW): the transition limit of 0.6 ns and the
setup margin of 0.8 ns, which the crosstalk bound needs (Layout flow,
Routing), add slew buffers and rebuffer data nets that toggle. By class,
r23 against r24 (tables at the end of this section):

.. list-table::
   :header-rows: 1

   * - class
     - r23 cells
     - r23 mW
     - r24 cells
     - r24 mW
   * - registers (the report's group)
     - 7,873
     - 23.94
     - 7,900
     - 12.70
   * - of them behind no clock gate
     - 4,102
     - 21.37
     - 1,123
     - 5.43
   * - clock tree and clock gates
     - 2,888
     - 10.74
     - 1,783
     - 6.15
   * - SRAM macros
     - 14
     - 2.80
     - 14
     - 0.48
   * - setup rebuffering
     - 7,236
     - 2.89
     - 8,294
     - 3.40
   * - slew buffers
     - 573
     - 0.84
     - 1,392
     - 0.90
   * - hold buffers
     - 3,024
     - 0.94
     - 3,344
     - 0.16
   * - spares and their ties
     - 1,052
     - 0.21
     - 1,208
     - 0.21

- The lanes fell from 9.38 to 6.31 mW, the waveform wrappers from 5.62 to
  1.63 mW and the weight wrappers from 3.81 to 1.54 mW: most of the saving
  is the gated SRAM pin and read registers and the lanes' pipeline, as the
  plan predicted.
- The SRAMs' power fell from 2.80 to 0.48 mW with their enables
  unchanged: gated address and data registers no longer toggle the macro
  pins in cycles with no request.
- The pass-through stays at 1.80 mW, as the interface requires.
- Hold buffers take a sixth of their r23 power. That most of them now
  sit on the outputs of gated registers, which hold, is likely but was
  not counted.
- The register counts are the tables' (registers below a gate and below
  none, the spare flops among them); why r24 counts 27 more than r23 was
  not traced.

Clock tree plan
~~~~~~~~~~~~~~~

core_clk drives about 7,545 sinks: the registers, the 14 SRAM clock pins
and the 163 clock gates of release 1.2. The gates split the registers into
163 domains of their own and one free domain (the ungated registers, the
SRAM pins and the gates' clock pins, 945 sinks in run t4). The plan:

- Every cell of the tree drives at most eight pins (the library's fanout
  limit), the leaves too. A gate drives its registers itself where it has
  eight or fewer, and otherwise the leaf buffers of its own subtree, so
  each gate stands at the root of its domain.
- With eight sinks on every leaf and eight leaves on every branch, the
  domains need at least 982 leaf buffers and 1,054 buffers in all. We aim
  within 1.6 times that. The rest is the trunk from the west port and the
  delay that balances gated domains against free ones and builds the SRAM
  offsets.
- Buffers only. Inverter pairs double the cells of a level for no gain
  in power.
- Leaves are aimed at a slew of 0.15 ns at the slow corner, about 0.1 ns
  at the typical one, where the specification's limit is 150 ps.
- Skew within 0.15 ns in the tree builder, the routing reserve included.
  The SRAM pins arrive 0.6 ns (0.7 ns for geometry) before the registers,
  as in Clocks and resets.
- Latency is what the trunk and the offsets take: about 2.1 ns at the
  slow corner.

The release 1.2 base's tree against this plan (run r24, final DEF and
sign-off report; tables at the end of this section):

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r24
   * - cells that drive a clock net
     - buffers only, each within the fanout limit of 8
     - 1,713 buffers and 163 gates, no inverter, no other cell on a clock
       net; the sign-off's fanout check passes
   * - buffers in all
     - 1,054 at least, aimed within 1.6 times (1,686)
     - 1,713, 1.63 times: 27 over the aim
   * - leaf nets
     - 982 at least
     - 1,133
   * - cells from the port to a sink
     -
     - 7 to 12, 11.14 to a register on average
   * - clock slew at the sinks
     - 0.15 ns at the slow corner
     - 0.093 ns, the sign-off's worst (clocks check)
   * - skew, slow corner
     - 0.15 ns in the tree builder
     - 0.229 ns in the sign-off, 0.235 ns in the flow's extracted report:
       over the aim
   * - latency, slow corner (mean)
     - about 2.1 ns
     - 2.306 ns in the sign-off, 2.430 ns in the flow's report
   * - SRAM clock pins ahead of the registers
     - 0.6 ns, 0.7 ns for geometry
     - 0.711 ns slow, 0.261 ns fast (means, flow's report)

The skew is above the tree builder's aim because the gated domains are
balanced against the free one only coarsely, as the tree builder is
known to do with gated branches; it costs setup nothing that the sign-off
sees (+0.979 ns) and hold keeps +0.104 ns. Over this release's routed
runs, core_clk held a latency of 2.08 to 2.31 ns and a skew of 0.23 to
0.34 ns at the slow corner in the sign-off: t4 2.077 and 0.335 ns (before
the transition limit of 0.6 ns and the drive-2 spares), r24 2.306 and
0.229 ns. t5 to t8 did not record these figures. The same commit built at
six threads for placement and routing (scratch run k6) gave a final DEF
equal byte for byte to r24's, so the tree repeats exactly, and so did
the release run r25 (final DEF equal to r24's; latency 2.306 ns and skew
0.229 ns in the base's sign-off, 2.310 and 0.228 ns in the ECO
revision's).

Cells by reason
~~~~~~~~~~~~~~~

The flow names every cell that it adds by the step that added it, so we
count r23's cells by name and compare them with r22's. The 12,801 repair
cells are 7,236 setup rebuffers, 3,024 hold cells, 1,360 fanout buffers,
573 slew buffers, 15 capacitance buffers and 593 input and output
buffers (``input`` and ``output`` in their names). The 2,851
antenna diodes are 2,774 in front of the SRAM pins and 77 from the
router. Of the 1,961 cells that r23 has over r22 (68,033 to 69,994
placed), the flow's transition limit of 1.0 ns accounts directly for the
530 more slew buffers. The rest are 492 more hold cells, 451 setup
rebuffers, 317 fanout buffers and 199 numbered cells, less 28 in the
smaller classes. They came from the
later repairs, and that they follow from the limit through the changed
placement and tree is likely but a guess, because the logs do not tie
each cell to it.

Clock tree latency
~~~~~~~~~~~~~~~~~~

core_clk's mean latency at the slow corner rose from 1.76 ns (r22) to
2.32 ns (r23), as the sign-off's port skew items report. We traced the
tree from the core_clk port through buffers, inverters and clock gates
in the final DEFs of r23, r22 and release 1.0 (run r19):

.. list-table::
   :header-rows: 1

   * - core_clk tree
     - 807620b (r19)
     - r22
     - r23
   * - tree buffers and inverters
     - 2,717
     - 2,796
     - 2,781
   * - leaf nets (at most 8 sinks)
     - 2,019
     - 2,147
     - 2,138
   * - cells from the port to a sink
     - 8 to 15
     - 8 to 15
     - 10 to 18
   * - mean cells to a register
     - 12.57
     - 12.61
     - 15.49
   * - cells at levels 1 to 10
     - 1, 1, 1, 2, 5, 15, 25, 52, 90, 118
     - 1, 1, 1, 2, 5, 13, 14, 27, 61, 128
     - 1, 1, 1, 1, 1, 3, 4, 7, 16, 23
   * - routed tree wire
     - 253,057 um
     - 253,723 um
     - 257,069 um
   * - hold, repair or port buffers on clock nets
     - none
     - none
     - none

- Both release 1.1 trees have the same 7,532 sinks, about the same
  number of cells, leaves and wire, and the same 87 gates. No repair has
  put a cell on a clock net in any of the three.
- The difference is the trunk. In r23 the first four levels are one
  chain of inverters (``inv_8``, ``inv_8``, ``inv_4``, ``inv_8``) from the
  west port to about (1127, 756) um, and the tree first branches at
  level 5. r22 branches at level 3. At level 10 r23 holds 23 cells
  against 128, so every register lies about three cells deeper. At the
  slow corner 0.56 ns over 2.9 cells is about 0.19 ns a cell.
- The tree builder already reported the rise: latency 1083.5 to
  1868.2 ps at depth 8 to 15 in r22, 1673.0 to 2404.6 ps at depth 10 to
  18 in r23.
- Its command, its settings and the constraints that it read are the
  same in both runs (the placement's SDC is equal, and the tree settings
  did not change between a6a3480 and ab4ce50). The flow's 1.0 ns limit
  is not in that SDC, and the clock stage sets it only once the tree is
  built. So the limit reached the tree builder only through the placed
  database. At placement it found 702 slew violations (27 in r22) and
  inserted 1,627 buffers (1,145).
- The spares are the same 1,052 cells in both runs, with the 42 spare
  flops on leaves in each, so they are not the cause.
- Which property of the new placement made the builder take the longer
  trunk is a guess (more cells near the port's row, or less free room
  where it would branch). A tree built on r22's placement under r23's
  flow, and the reverse, would settle it. Neither was run.

.. image:: ../runs/clock_tree_r23.png
   :width: 640

The picture shows r23's tree, with each wire in the colour of its
driver's level. The chain of the first levels runs from the port, low on
the west edge, to the middle of the die before the tree branches.

The clock power rose from 10.73 mW (r22) to 10.91 mW (r23), so the deeper
trunk cost little power. Its cost is the 0.56 ns of latency, which the
port budgets carry.

Tables of run r24
~~~~~~~~~~~~~~~~~

.. include:: power_r24.rst

core_clk tree of run r24:

.. include:: clock_tree_r24.rst

Tables of run r23
~~~~~~~~~~~~~~~~~

.. include:: power_r23.rst

core_clk tree of runs r23, r22 and r19 (release 1.0, commit 807620b; the
table's column v1.0):

.. include:: clock_tree_r23.rst

The eight-lane derivative
-------------------------

Frame schedule at 24 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At LANES = 8 the slot counter wraps at 24 and every unit keeps the slots
that it has at four lanes. We took the figures below from the RTL at that
setting and checked them in a short simulation of the eight-lane RTL
against the reference model (79 frames with a group switch, and refill
streams to every memory while frames ran). That simulation is not kept,
and the derivative's bench is what covers these figures.

Each memory's reads a frame are those of four lanes, in the same slots, so
each has 24 slots fewer to spare:

.. list-table::
   :header-rows: 1

   * - memory
     - reads a frame
     - read slots
     - free slots at 24 cycles
     - free slots at 48 cycles
     - longest wait for a slot
   * - ``u_wave[0..7]``
     - 1
     - 20
     - 23
     - 47
     - 3 cycles
   * - ``u_weight[0..3]``
     - 8
     - 16 to 23
     - 16
     - 40
     - 10 cycles
   * - ``u_geometry``
     - 4
     - 8 to 11
     - 20
     - 44
     - 6 cycles
   * - ``u_sine``
     - 4
     - 18 to 21
     - 20
     - 44
     - 6 cycles

- The refill unit reserves each memory's read slots by fixed compares on
  the slot that an access lands in. At eight lanes that is two after the
  slot in which it is presented, because of the access stage (see Memory
  access stage at eight lanes). In slots 22 and 23 it is the next frame's
  slot 0 or 1, which no memory reads, so no run of reserved slots joins
  across the frame boundary. The longest waits are one cycle longer than
  at four lanes: 10 cycles behind the eight weight reads, and 11 when a
  MEM_SELECT read of the same memory takes the first free slot.
- A debug read is started by a MEM_SELECT write, one to a ring packet, and
  a packet with its gap takes at least seven ring_clk cycles (about 41
  core_clk cycles). So at most one debug read a frame takes a refill slot,
  and every waveform SRAM keeps at least 22 slots a frame for refill
  writes.

A word whose slot is reserved waits in the one-word refill buffer and
holds ``refill_ready`` low until its access is chosen, so a stream to one
memory loses the cycles of that memory's reads. The port takes one word a cycle,
24 a frame.

.. list-table::
   :header-rows: 1

   * - refill stream
     - words accepted a frame
     - share of the port
   * - waveform words, any channels
     - 23
     - 96%
   * - weight words, any bands
     - 16
     - 67%
   * - sine table
     - 20
     - 83%
   * - geometry, low and high halves in turn
     - about 20 (10 geometry words)
     - about 83%
   * - steady playback: eight waveform words
     - 8
     - 33% (17% at four lanes)

Playback leaves 15 of the 23 waveform word slots of a frame free for other
targets. A weight word that lands behind the weight reads stops the port
for up to 8 cycles, 9 behind a MEM_SELECT read. The sequencer covers that
by sending waveform words ahead, which the pacing rule allows up to 511
frames early. Loading every
memory while no frame runs (6,912 refill words) takes about 8,300 cycles
memory by memory at these rates, against about 7,500 at four lanes.

The eddy model runs in the frame of its intake:

.. list-table::
   :header-rows: 1

   * - step
     - slots
   * - error and coefficient registers (amplitude terms, then rate terms)
     - 2 to 13
   * - products
     - 3 to 14
   * - correction sums
     - 4 to 9
   * - corrected gradient register loads
     - 8 (held from 9)
   * - B0 step register loads
     - 10 (held from 11)
   * - state updates, term j in slot 10 + j
     - 10 to 15

The engine is idle from slot 16, and the next frame reads the states from
its slot 2 (cycle 26). Each term's rate product is taken two slots before
its own update, so every correction and every rate product reads the
states from before the frame's update.

Apart from the RF strobe, which the frame unit places from the previous
frame's running flag, the work after slot 23 reads no tag, slot or running
flag, so the next intake cannot reach it. The phasors come out in cycles
23 to 26. The lanes rotate in cycles 24 to 27, weight in 28 to 31 and sum
in 31 to 34, and the last far weight word (channel 7) is taken by its lane
in cycle 27. The lanes are busy 12 cycles of every 24. The next frame's
weight words are taken from cycle 42, after this frame's last weight step
at 31.

The latency budget at LANES = 8, from the gradient transfer (cycle 0),
with each step ending where its result is first held in a register:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - cycle
     - cycles
   * - intake
     - gradient register
     - 1
     - 1
   * - eddy model
     - corrected gradient from 9, B0 step from 11
     - 11
     - 10
   * - band offsets and accumulators
     - band 0's phase (band 3's at 18)
     - 15
     - 4
   * - phasor (phase register, table address, macro pin register, table
       read, read register, fold)
     - band 0's folded phasor
     - 21
     - 6
   * - broadcast to the lanes
     - phasor register
     - 23
     - 2
   * - lane (four bands rotated and weighted, band 3 summed at 34)
     - lane's sample register
     - 36
     - 13
   * - RF output register at the east edge
     - ``rf_data`` and ``rf_valid``
     - 39
     - 3
   * - total, against the sequencer's 48
     -
     -
     - 39

The total is the 39 cycles of Frame and pipeline. The split differs from
that section's (offsets 6, phasor 5, lane 14, RF 1). The offsets start from
the corrected gradient at 9 and the geometry word at 10, ahead of the B0
step, and the phasor's table read has a pin register and a read register
in the SRAM wrapper. The samples are held from cycle 36, and the frame
unit places ``rf_valid`` at 39 by a fixed offset, so two of the RF step's
three cycles are spare. At four lanes the second channel's sample is held
from 44 and ``rf_valid`` comes at 47.

Memory access stage at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refill unit in the front-end column arbitrates every memory access,
refill writes and MEM_SELECT reads, and at four lanes presents it straight
to the pin registers in each SRAM's wrapper. An incoming word is presented
in the cycle of its acceptance, decoded from the port's target bits, so
that path starts at the refill port's 3.8 ns input delay. At eight lanes
the front end is 180 um wider and the farthest waveform SRAMs,
``u_wave[6]`` and ``u_wave[7]``, stand about 2 mm from the arbiter. The
first pass met the crosstalk bound (setup with every coupling capacitor
doubled) only through a setup margin of 0.8 ns over the whole design. With
that margin taken away (trial t8a) the bound failed by 0.586 ns at 8 pin
registers of the weight and waveform SRAMs, on paths that joined the
arbiter's select logic to 483 to 1,154 um wires driven by small cells. The
spacing and margins of trials t8b to t8d treated the wires but not their
length in a cycle that also holds the arbitration.

At eight lanes the refill unit therefore registers the access it has
chosen before it leaves the front end (``ACCESS_STAGE``, set from LANES):

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loads
   * - memory enable, write enable, one of each per memory
     - 28
     - every cycle, cleared by the synchronized reset
   * - read select per memory
     - 14
     - with an access
   * - read address, write address
     - 18
     - with an access
   * - write data, staged geometry low half
     - 64
     - with an access
   * - read word on its way back, and its one-hot memory choice
     - 64, 14
     - when the word arrives, and with a MEM_SELECT write
   * - MEM_SELECT read arrived and done, each one cycle later
     - 2
     - every cycle, cleared by the synchronized reset

The 96 registers that load with an access sit behind one clock gate, and
the read word behind another. Each wire to a memory then runs from a
register in the front end through the wrapper's read-or-access select into
its pin register, with no arbitration in the same cycle. On the way back,
the word of a MEM_SELECT read is chosen from the fourteen wrappers' output
registers by a one-hot choice registered at the read's start and held in a
register of its own before it goes to MEM_DATA0..3, so that the select no
longer travels out to the memories and the word back in one cycle. That
path failed the bound by 0.428 ns once the access stage stood (trial a1). The staged low half is registered with the
access, so a new low half accepted while a high half is in the stage
cannot tear the word.

The stage moves every access one cycle later. The reserved-slot compares
look two slots ahead instead of one, so a write never meets a frame read
of its memory, and the longest waits grow by one cycle (table above). The
port's throughput is unchanged, since a waiting word leaves the buffer at
the end of the cycle in which its access is chosen, and the next word can
be taken in the cycle after, one before the first word's write. A MEM_SELECT read returns two cycles
later, far inside the seven ring_clk cycles of a packet. No frame read
passes the stage, so the frame schedule, the reads' slots and the 39-cycle
latency budget stay as above, and nothing in the gradient-to-RF path
changes. A core reset clears the stage's enables on a clock edge, like the
wrappers' pin registers, so a word in the stage is written whole or not at
all. At four lanes ``ACCESS_STAGE`` is off and the four-lane netlist is
unchanged.

The stage's 204 registers and their two clock gates are the whole cost in
area. On the release floorplan the scan-swapped cells take 1,204,685 um2
against 1,193,209 um2 at the first pass, and the starting utilization on
the frozen outline is 52.3% instead of 52.0% (floorplan check of run r27,
within its 52 +- 2%).

Outline
~~~~~~~

The first synthesis of ``thurso_spm8`` (run s02) gave 71,684 cells, 9,335
of them registers, and 1,057,444 um2 of standard cells before the scan
swap. The outline follows from it as at four lanes:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - cell area
     - 1,193,209 um2
     - the scan-swapped netlist at the floorplan
   * - macro area
     - 1,099,308 um2
     - the 14 SRAMs, as at four lanes
   * - core
     - 2675.04 x 1648.08 um
     - (1,193,209 + 1,099,308) / 0.52 = 4,408,687 um2, on 5573 sites and
       436 rows (4,408,680 um2, 52.0%)
   * - die
     - 2715.36 x 1693.44 um
     - the four-lane margins for the supply ring (20.16 um and 22.68 um),
       1.603:1
   * - corridors
     - 70.08 um
     - as at four lanes
   * - front end
     - 798.24 um wide
     - 180 um wider than at four lanes
   * - channels
     - 441.36 um high
     - core height less four macro rows, halved (386.55 um at four lanes)

The project's floorplan check reads 52.0% and 1.603:1 on the derivative's
floorplan. The outline is fixed at the derivative's RTL freeze.

Floorplan at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The macro rows, corridors, pins and grid are those of four lanes, laid out
by the same scripts on the larger outline. Each channel now carries four
lanes, about 345,000 um2 of cells after scan, or 41% of the channel
against 28% at four lanes, beside the SRAMs' pin escape and the wires
between the channels. Lane c sits against the pin edge of ``u_wave[c]``,
lanes 0 to 3 in the north channel and 4 to 7 in the south one.

Left to itself, the placer did not keep that order. It drew lanes 0 and 6
into the front-end column and placed lane 2 under ``u_wave[3]`` (trial
p8a in the table below). Each lane now has a placement region under its waveform SRAM
(``flow/lane_regions.tcl``):

- The region spans the SRAM's column and an eighth of each corridor
  beside it, and stops 30 um short of the SRAM pin edges on both sides of
  the channel (the halos' 10 um come on top). The corridors' middles and
  the bands along the pin edges stay free for pin escape and for the wires
  between the channels.
- A lane's registers join its region by name, all but its RF output
  registers, which go to the east edge. Synthesis numbers the lane's
  logic, so a numbered cell joins the lane whose cells are all it drives.
- The registers of ``u_wave[c]``'s wrapper join lane c, since the SRAM's
  data goes into them with no logic between. A weight SRAM's wrapper,
  address select and near-side data copy join the lane in its column on
  the channel that its pins face, and the far-side copy joins the lane in
  its column on the other channel.
- The regions steer global placement only, and are removed before the
  placement's repair, so that repair and tree buffers stand where timing
  needs them.

Besides the four-lane pocket in row B and the square at the geometry
SRAM's north-west corner, two areas are held to a lower density: the gap
in row C between the sine SRAM and weight2 (30%), and a square of 160 um
at the geometry SRAM's north-east corner (12%). The global route judged
each step (runs in the derivative's first-pass record):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed setup
     - gcell edges over the adjusted capacity after the whole route
   * - p8a
     - no regions
     - +0.562 ns
     - not routed
   * - p8b
     - regions with the lanes' registers alone
     - -4.052 ns
     - not routed
   * - p8c
     - regions with the lanes' logic
     - -0.580 ns
     - not routed
   * - p8d
     - and the waveform wrappers
     - -0.500 ns
     - 210
   * - p8e
     - pin-escape bands of 20 um, gap in row C at 30%
     - +0.187 ns
     - 157
   * - p8f
     - weight wrappers and copies in the lane regions
     - +0.274 ns
     - 26
   * - p8g
     - bands of 30 um, an eighth of each corridor
     - +0.323 ns
     - 15
   * - p8h
     - geometry north-east corner at 12%
     - +0.121 ns
     - 8, each one track over, all with free tracks

The residual edges lie where the wires from the pocket turn north round the
geometry SRAM's north-east corner. They are over the router's reserve, not
over the tracks, and the first pass went on to detailed routing with them
(``GRT_OVERFLOW_ALLOWED`` of 8 in the derivative's settings; the four-lane
block keeps 0). The channels themselves route, so the macro arrangement
stands.

For release 2.0 we traced the nets through the hot edges back through
their buffers to the units that drive and load them. At the geometry
SRAM's north-east corner they were the phasor broadcast to the north
lanes (22 of about 150 net crossings), the refill bus, the weight words on
their way to lanes 0 and 1, the geometry SRAM's own pin escape and clock
leaves. The phasor unit stood in the pocket between the sine and geometry
SRAMs, so its broadcast turned north round that corner. Each trial below
is the derivative's flow to the whole global route with the memory access
stage and no setup margin (runs in the derivative's closure record):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - gcell edges over the adjusted capacity
   * - a1
     - first-pass floorplan
     - 9, six at the geometry SRAM's north-east corner
   * - b1
     - a1 with core_clk's pin level with the macro block's middle
     - 8, five at that corner
   * - b2
     - b1 with the phasor unit held in the front-end column beside the
       middle rows
     - 9, none at that corner; at the geometry SRAM's north-west corner,
       the sine SRAM's south-east corner and in the corridor between the
       weight columns
   * - c1
     - b2 with corridors of 90 um instead of 70 um
     - 4
   * - c2
     - corridors of 90 um alone
     - 7, at the north-east corner again
   * - d1
     - c1 with every SRAM pin face held to 40% density over 40 um
     - 12
   * - f1
     - c1 with the memory read word registered and a trunk of ``buf_16``
       cells, the release floorplan
     - 5, four above the geometry SRAM's north face 40 to 80 um west of
       its corner
   * - e1
     - c1 with the square at the north-east corner 240 um wide
     - 10
   * - e2
     - b2 with corridors of 110 um
     - 35
   * - h1
     - f1 with the geometry SRAM 100 um into the front-end column
     - 21
   * - g1
     - f1 without the square at the geometry SRAM's north-east corner
     - 21, all round that corner
   * - g2
     - f1 with that square at 40% density instead of 12%
     - 26

The release floorplan takes the corridors of 90 um and the phasor unit in
the front-end column. Its congestion map shows the load spread along the
inner half of both channels, where the weight words, the phasor broadcast
and the refill bus run east and west between the weight columns and lanes
0, 1, 4 and 5, at 70 to 90% of the free tracks.

The ring node's own core reset synchroniser (two flops and a mux) moved
the placement enough to leave 18 edges over the reserve on f1's floorplan
(run r29's first build). In it and in every trial below, the hot edges lay
in a column along the west edge of the low-density square at the north-east
corner, whose north half covered lane 1's region, so lane 1's cells piled
up against that edge. Each trial is the flow to the whole global route:

.. list-table::
   :header-rows: 1

   * - trial
     - change to f1's floorplan
     - gcell edges over the adjusted capacity
   * - k1
     - lane regions 50 um from the middle rows' pin faces instead of 30
     - 26
   * - k2
     - the square moved onto the SRAM's face, 240 um wide and 160 um high
     - 12, along its west edge
   * - k3
     - k1 and k2
     - 21
   * - k4
     - a ring of 80 um at 40% round the square
     - 26, along the ring's west edge
   * - k5
     - that ring at 25%
     - 18
   * - k6
     - the square cut to the pin escape band, 40 um north of the face
     - 32
   * - k7
     - the band 240 um west of the corner, 40 um north of the face and
       80 um into the corridor, short of lane 1's region
     - 8, six at the corner

The release floorplan takes k7 (``CORNER_BOX``). Eight edges stay one
track over the reserve, all with free tracks, six of them at the corner
itself, one in lane 1's and one in lane 2's region. The allowance of 8
stays for the derivative, and the detailed route is held to no violation.

Clock tree plan at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

core_clk drives the derivative's registers, its 14 SRAM clock pins and 185
clock gates. We counted the domains on the placed netlist before the tree
was built (table below): the port's own domain holds 1,036 sinks (the
ungated registers, the SRAM pins, the spare flops and the gates' clock
pins), and the 185 gates hold 8,185 registers between them, up to 256
behind one gate. With at most eight pins on every cell of the tree, the
domains need at least 1,173 leaf buffers and 1,269 buffers in all.

The plan:

- The trunk runs from the port east to a root near the middle of the
  macro block. In the first pass the port stood 407 um up the west edge
  beside the gradient port, as at four lanes, and the trunk ran about
  2,350 um. The derivative's pins are not handed off before release 2.0,
  so the port now stands after the gradient pins, 880 um up the west edge
  and level with the macro block's middle, and the trunk runs about 1,700
  um straight east. Its buffers are ``buf_16``, whatever the builder chose,
  since it sized the trunk by load alone and chose ``buf_4`` in one trial
  and ``buf_16`` in another. The tree branches from the root to the lanes
  in both channels and back west to the front end, in balanced branches.
- Every cell drives at most eight pins. A gate with eight registers or
  fewer drives them itself, and otherwise drives the leaf buffers of its
  own subtree, so each gate stands at the root of its domain. Gated
  domains are at most two buffer levels deep (256 registers: 32 leaves, 4
  branches, the gate), the port's domain three (130 leaves, 17, 3).
- Buffers only, as at four lanes. We aim at 1.6 times the least count,
  2,030 buffers, for the trunk, the balancing delay and the SRAM offsets.
- Leaves aim at a slew of 0.15 ns at the slow corner. Skew is held within
  0.15 ns by the tree builder. The SRAM clock pins arrive 0.6 ns ahead of
  the registers (0.7 ns for geometry), as at four lanes.
- A register behind a gate then lies about nine cells from the port
  (trunk, three branch levels, the gate, two levels), and we aim at a
  latency of about 2.3 ns at the slow corner, as release 1.2 built.

.. include:: clock_tree_plan8.rst

The built tree of the first pass against the plan (run r26, final DEF
traced by ``scripts/clock_tree.py`` and the sign-off's clocks check;
tables below):

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r26
   * - trunk and root
     - from the port east to a root near the middle of the macro block
     - three ``buf_8`` from the port, by (698, 571) um, to the root at
       (1,692, 1,066) um, whose two branches serve the west half from
       (837, 798) um and the east half from (2,251, 605) um
   * - buffers in all
     - 1,269 at least, aimed within 1.6 times (2,030)
     - 2,011, 1.58 times, no inverter, no other cell on a clock net
   * - leaf nets
     - 1,173 at least
     - 1,365
   * - cells from the port to a sink
     - about 9 to a gated register
     - 7 to 13, 11.15 to a register on average; gates at levels 6 to 11
   * - clock slew at the sinks
     - 0.15 ns at the slow corner
     - 98.8 ps at the typical corner, the sign-off's worst
   * - skew, slow corner
     - 0.15 ns in the tree builder
     - 0.120 ns in the builder's report, 0.236 ns in the sign-off: over
       the aim
   * - latency, slow corner (mean)
     - about 2.3 ns
     - 2.284 ns in the flow after the tree, 2.542 ns in the sign-off
   * - SRAM clock pins ahead of the registers
     - 0.6 ns, 0.7 ns for geometry
     - 0.646 ns (mean, flow's report after the tree)

The tree keeps the plan's shape and buffer count. It lies two cells
deeper than planned: below the root it builds four to five levels of
balancing branches before the gates, where the plan counted the port's
domain alone, so the latency is 0.24 ns over the aim and the sign-off's
skew is over the builder's aim by 0.086 ns, as at four lanes. Setup keeps
+0.995 ns and hold +0.122 ns with it.

Levels and skew
^^^^^^^^^^^^^^^

We counted the levels of the built trees (``scripts/clock_tree.py`` on
the final DEFs). The trunk holds three buffers from the port and the root
stands at level 4. In r26 the gates stood at levels 6 to 11, most at 8
and 9, and a register lay 11.15 cells from the port on average. In the
release floorplan's build r27 they stand at levels 7 to 12, most at 10
and 11, a register lies 12.54 cells from the port (8 to 14), and the tree
holds 2,154 buffers, 1.70 times the least count and over the aim of
2,030. Between the root and the gates the builder places branch levels
for distance as well as for fanout: a branch buffer drives eight pins at
most, and a leaf cluster of the 2.7 by 1.6 mm core is reached only
through four to seven levels of branches. Below a gate one or two levels
reach its registers. A gated register therefore lies 11 to 13 cells from
the port (trunk 3, branches 4 to 7, the gate, 1 to 2 levels), not the 9
of the first plan, and that count is the plan from release 2.0 on. The latency follows from it. Over the twelve trial builds of the
derivative's closure, with nearly the same sinks, the mean latency after
the tree ranged from 1.95 to 2.73 ns, because the builder sizes the branches below
the root differently from one placement to the next. We aim at 2.3 ns and
accept 1.9 to 2.8 ns.

The tree builder reports the skew of each tree that it builds, one for
the port's own sinks and one for each gate's registers, on its own wire
estimates. It was 0.127 to 0.205 ns over those twelve trials, over its aim
of 0.15 ns in six of them. The sign-off's skew is taken over the whole core_clk tree,
through the gates, on the extracted wires. We measured the slow-corner
arrivals at every core_clk register on the sign-off's extraction (``make
clock-arrivals``):

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - trial f1
   * - registers, domains (the port's and one for each gate)
     - 9,022, 186
     - 9,229, 188
   * - arrivals, spread
     - 2.540 to 2.788 ns, 0.248 ns
     - 2.239 to 2.469 ns, 0.229 ns
   * - spread inside a gate's domain, median and largest
     - 0.017 ns, 0.114 ns
     - 0.022 ns, 0.116 ns
   * - spread of the ungated registers
     - 0.197 ns
     - 0.190 ns
   * - spread of the domains' mean arrivals
     - 0.186 ns
     - 0.178 ns

A gate's registers arrive within a few tens of picoseconds of each other,
but the 187 gated domains sit up to 0.19 ns apart, and the ungated
registers spread as far. The builder balances each gate's subtree on its
own and the gates only as sinks of the tree above them, so what the
sign-off counts beyond the builder's figure is the balance between
domains, which the builder leaves at about 0.18 ns. We keep the aim of
0.15 ns for each tree that the builder makes and aim at 0.25 ns for the
sign-off's skew over the whole tree. Setup and hold are timed with the
arrivals as built, and the sign-off's clocks check bounds the skew at the
port registers on its own.

.. image:: ../runs/clock_tree_r26.png
   :width: 640

core_clk tree of run r26:

.. include:: clock_tree_r26.rst

core_clk tree of the release 2.0 run r28, with r26's beside it (sign-off:
latency 2.239 ns, skew 0.218 ns, clock slew 96.0 ps at the typical
corner):

.. image:: ../runs/clock_tree_r28.png
   :width: 640

.. include:: clock_tree_r28.rst

Spares at eight lanes
~~~~~~~~~~~~~~~~~~~~~

The group switch is the same patch at both lane counts, so the spares keep
the four-lane types and counts: the locus island with its drive-2 spares,
the island in front of the geometry SRAM's control pins, and one small
island at each point of a 300 x 250 um grid (Spare cells, Drive-2 spares).
At eight lanes the front end is 180 um wider, and global placement puts
the frame unit and the group register some 250 um west of the geometry
SRAM, beside the sine SRAM (about x = 600 to 790 um, y = 540 to 760 um).
A band under the geometry SRAM then lies on the far side of
the patch's logic, and the first ECO on the derivative's routed base
(trial e8a) strung the GROUP read's new logic through six grid islands to
the band and back, and missed setup by 1.022 ns. The locus island is
therefore centred on the frame unit's and the group register's cells as
global placement leaves them (``SPARE_LOCUS_NEAR``), 200 x 76 um, at both
lane counts. Those cells lie on both sides of the sine SRAM, so their
centre can fall on it, and the band then moves to the nearest place clear
of SRAMs, halos and blockages, up or down first (just below the sine SRAM
at both lane counts in run r33).

Power measurement at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power is measured as for the four-lane block: the whole workload run
from 0 ns, at the typical corner, in the functional mode, on the final
netlist with its parasitics, split by group. The requirements set no
figure for it, so it is reported with no goal. At eight lanes the workload
plays 1,200 frames of 24 cycles, the same 28,800 cycles of playback as the
four-lane run's 600 frames of 48, after the same load of every memory, so
the load and playback take the same shares of the window. The run lasts
39,962 core_clk cycles, about 340.1 us (39,340 cycles at four lanes). The
window cannot end early: the limits fix its start at 0 ns, and at the
derivative's RTL freeze a floor on the run's length (workload_ns) joins
them, as for the four-lane block.

The first pass took 42.56 mW (run r26): 8.17 mW in the clock network,
18.01 mW in the registers, 14.85 mW in the logic and 1.54 mW in the SRAMs.
The SRAMs take 1.54 mW against 0.48 mW at four lanes (run r25). The
frame is half as long, so every memory is read twice as often, which
accounts for a doubling; the rest of the rise was not traced. The tables below, by unit, by
the flow's cell classes (against trial t8a, the flow without the
whole-design margins) and by clock gate, come from the sign-off's power
report:

.. include:: power_r26.rst

The release 2.0 run took 40.80 mW (run r28): 9.19 mW in the clock network,
17.93 mW in the registers, 12.14 mW in the logic and 1.53 mW in the SRAMs.
Without the whole-design setup margin the setup rebuffering fell from
11,714 cells and 5.35 mW to 9,275 cells and 3.62 mW, and the slew repair
from 1,516 cells to 385. The clock network took 1.0 mW more. Its tree
holds 143 more buffers (2,154), and the rest of the rise was not traced. The run's own workload
lasted 338,533 ns, 1,202 frames in all, under the floor of 339,000 ns: the
bench's workload ended after random ring traffic, so its length varied
between runs (runs in the release record). The bench now plays on to frame
1,243 at eight lanes, and the run lasts 347,086 ns on every draw, at
40.99 mW on the same layout (run r28p). The tables of r28, with the cells
by reason against r26:

.. include:: power_r28.rst

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen from its first whole sign-off (run r26),
together with its outline and its workload run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - die
     - 2715.36 x 1693.44 um, 4,598,299 um2 (1.603:1)
     - ``flow/thurso_spm8.mk``; the sign-off's die figures in run r26
   * - core
     - 2675.04 x 1648.08 um, 4,408,680 um2
     - the same
   * - starting utilisation
     - 52.0% on the scan-swapped netlist
     - the project's floorplan check on r26's floorplan DEF
   * - workload run
     - 341,733 ns from 0 ns (1,200 frames of 24 cycles after the load)
     - the sign-off's workload_ns in run r26

These are the figures for the derivative's locked limits: a goal on
die_area_um2 around 4,598,299 um2, and a floor on workload_ns a little
under 341,733 ns, as the four-lane block's 331,000 ns stands under its
333,231 ns. From here on an RTL change of the derivative needs a reason
from a sign-off report, a review finding or a failing test, and must leave
the four-lane netlist as it is.
