Thurso-SPM interface
====================

Thurso-SPM takes the gradient sequencer's stream, corrects it for eddy
currents, turns it into a phase for each of four simultaneously excited
slices (bands) and drives eight transmit channels with stored waveform
samples rotated and weighted by those band phases. This note specifies what
is seen at the ports and registers. It is the reference for the testbench and
the reference model (``model/spm_model.py``), and every number that
verification needs is given here once.

Numbers are two's complement unless marked unsigned. ``x >>> n`` is an
arithmetic right shift (rounding toward minus infinity), ``sat16(x)`` clamps
to [-32768, 32767], and ``low32(x)`` keeps bits 31..0 (wrap-around).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 117.5 MHz (8.51 ns)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``grad_valid``, ``grad_ready``
     - in, out
     - core_clk
     - gradient handshake
   * - ``grad_data[47:0]``
     - in
     - core_clk
     - {gz, gy, gx}, 16 bits each
   * - ``refill_valid``, ``refill_ready``
     - in, out
     - core_clk
     - refill handshake
   * - ``refill_data[63:0]``
     - in
     - core_clk
     - refill word (see Refill)
   * - ``rf_valid``
     - out
     - core_clk
     - one-cycle strobe, one per output sample
   * - ``rf_data[255:0]``
     - out
     - core_clk
     - channel c at [32c+31:32c] = {I, Q}
   * - ``ring_clk``, ``ring_rst_n``
     - in
     -
     - register ring clock (20 MHz) and its reset
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ring_clk
     - ring bytes to the next node
   * - ``rx_clk``, ``rx_rst_n``
     - in
     -
     - pass-through clock (100 MHz) and its reset
   * - ``rx_in_valid``, ``rx_in_data[127:0]``
     - in
     - rx_clk
     - receive samples in (south edge)
   * - ``rx_out_valid``, ``rx_out_data[127:0]``
     - out
     - rx_clk
     - the same samples two rx_clk cycles later (north edge)
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains; scan_out is 0 while scan_mode is 0

All three clocks are asynchronous to each other. A transfer on a valid/ready
interface happens in a core_clk cycle in which both are high. Valid must not
wait for ready. An offer may be withdrawn or changed until it is taken.

Resets
------

Every reset is active low and may be asserted at any time. A reset of one
domain alone clears that domain and nothing else. SRAM contents survive every
reset.

core_rst_n
   Assertion and release are both synchronised to core_clk (two flip-flops),
   so that no register that drives an SRAM pin changes between clock edges.
   The core is in reset from the second core_clk rising edge after
   core_rst_n falls until the second edge after it rises. core_rst_n must be
   held low for at least three core_clk cycles. While the core is in reset,
   and in the first cycle after it leaves reset, ``grad_ready``,
   ``refill_ready`` and ``rf_valid`` are low. The frame counter, eddy states,
   phase accumulators, LFSR, registers and group return to their reset
   values, and playback stops (CONTROL.run = 0). A refill word that was
   accepted before the reset took effect is either written whole or not at
   all. Write, read and fetch packets for this node that arrive while the
   core is in reset complete with the error flag. The ring node keeps a
   copy of core_rst_n of its own (asynchronous assertion, released at the
   second ring_clk edge after core_rst_n rises) and samples it in one
   flip-flop at every ring_clk edge. Every decision of the node reads that
   sample, so it refuses these packets from the first ring_clk edge after
   core_rst_n falls (see Register handshake).

ring_rst_n
   Asynchronous assertion, release synchronised to ring_clk (two
   flip-flops). The ring receiver and the ring side of the register
   handshake are cleared and ``ring_out_valid`` is low. The core keeps
   running on its registers. After release the receiver discards bytes and
   keeps ``ring_out_valid`` low until it has seen ``ring_in_valid`` low for
   one ring_clk cycle, so a packet that was cut by the reset is dropped
   whole and never parsed from its middle.

rx_rst_n
   Asynchronous assertion, release synchronised to rx_clk. Both valid stages
   of the pass-through are cleared. The release synchroniser holds them clear
   for the first two rx_clk rising edges after rx_rst_n rises, so samples
   offered at those two edges are dropped. The data stages are not reset.

A register write or read in flight between the ring and the core when either
side resets is dropped and reported with the error flag. It is never
performed later. A reset of either side alone never creates, repeats or
answers a request (see Register handshake).

After scan shift the state is undefined: every domain must be reset before
functional use.

Frame schedule
--------------

The core runs a fixed frame of ``F = 24 * 8 / LANES`` core_clk cycles. The
block is built with LANES = 4 (48 cycles a frame, each lane serving channels
2l and 2l + 1); LANES = 8 (24 cycles, a lane a channel) is kept as a
parameter setting. The slot counter counts 0 to F - 1 and never stops. The
first cycle after the core leaves reset is slot 0. Cycle n of a frame below
means slot n, counted from the frame's intake slot 0. Work for one frame
extends into the next, so every frame carries a tag taken at its intake: its
group G, its reload flag R, its waveform address W and whether it runs.
FREQ_SCALE, ALPHA, AMP and CONTROL.dither are not in the tag, so a write
during playback can take effect part way through a frame's bands or terms.

A frame runs when CONTROL.run is 1 in its intake slot. Only running frames
take a gradient, update the eddy states, the phase accumulators and the LFSR,
step the waveform address and give an output sample. Running frames are
numbered k = 0, 1, 2 ... from the last start (the first running frame after
an idle one). W = k mod 512, and frame 0 of every start has R = 1. A start
reloads the phases, while the eddy states, the LFSR and the last gradient
carry on from before the stop. A start needs at least one intake that sees
run = 0: a CONTROL write that clears run and one that sets it again, landing
in the same frame, make no start, and k carries on. A master that leaves 12
ring_clk cycles or more between the byte 4 of the two writes always gets an
idle frame between them.

.. list-table:: Port and memory events of one running frame
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - ``grad_ready`` high (intake)
   * - 8 + b
     - geometry read, band b = 0..3
   * - 16 + c
     - weight read of channel c = 0..7, in all four weight memories
   * - 18 + b
     - sine table read, band b = 0..3
   * - 20
     - waveform read, all eight waveform memories, address W
   * - 47
     - ``rf_valid`` high (39 at LANES = 8, cycle 15 of the next frame)

A read in cycle n means that the macro samples its address on the core_clk
edge that ends cycle n. The read cycles are the same at both settings, and
the slots from 24 to 47 of a 48-cycle frame have no scheduled read. While
playback runs, ``rf_valid`` pulses every F cycles. The gradient latency, from
the transfer to the ``rf_valid`` of the frame that first uses it, is 47
cycles (39 at LANES = 8).

Gradient
--------

``grad_ready`` is high in cycle 0 of every running frame, and only then. A
transfer in that cycle becomes the frame's gradient {gz, gy, gx}. Without a
transfer the frame reuses the previous gradient (0 after reset). A sample
offered in any other cycle waits for the next intake.

Output samples
--------------

``rf_valid`` is high for one cycle per running frame. ``rf_data`` carries that
frame's eight complex samples in that cycle and keeps them until the next
strobe. A core reset can change ``rf_data`` without a strobe. If a strobe is
due in the cycle in which the reset takes effect, ``rf_data`` loads that
frame's samples while ``rf_valid`` stays low.

Datapath
--------

All arithmetic is exact as written. Frame k with gradient g = (gx, gy, gz)
computes the following, in this order.

Eddy-current model
   Each axis a has six first-order terms j = 0..5 with states
   ``s[a][j]`` (24 bits: gradient units with 8 fraction bits, reset 0),
   rates ``alpha[a][j]`` (unsigned 16 bits, fraction of 2^16) and amplitudes
   ``amp[a][j]`` (16 bits, fraction of 2^15). Terms 0..3 correct the axis,
   terms 4 and 5 feed the B0 term::

      e[a][j]  = (g[a] << 8) - s[a][j]                       (25 bits)
      s[a][j] <= s[a][j] + ((alpha[a][j] * e[a][j]) >>> 16)
      g'[a]    = sat16(g[a] + ((sum over j=0..3 of amp[a][j] * e[a][j]) >>> 23))
      dfB0     = low32((sum over a, j=4..5 of amp[a][j] * e[a][j]) >>> 8)

   The corrections use the states from before this frame's update.

Slice phase
   For band b the geometry word at address {G, b} gives x, y, z (16 bits
   each) and p0 (16 bits). With FREQ_SCALE (unsigned 16 bits)::

      sum[b]   = g'x * x + g'y * y + g'z * z                  (34 bits)
      df[b]    = low32((sum[b] * FREQ_SCALE) >>> 16)
      phase[b] <= R ? (p0 << 16) : low32(phase[b] + df[b] + dfB0)

   The 32-bit accumulators reset to 0. The frame's phasor uses the new
   value. FREQ_SCALE is phase per output sample, so at LANES = 4 it must be
   twice the LANES = 8 value for the same slice offset.

Phasor
   A 22-bit Fibonacci LFSR with the maximal-length polynomial
   x^22 + x^21 + 1 gives the phase dither of the AWG paper's section III.B
   ("Design and Implementation of a WISHBONE-compatible Low-noise Arbitrary
   Waveform Generator with DAC compensation"), which adds B = N - P random
   bits below the truncation point (here N = 32, P = 10). Its state d resets
   to 1 and steps once per band, bands 0 to 3 in turn, in every running
   frame: band b uses the state before its step, and a step is
   ``d <= {d[20:0], d[21] ^ d[20]}``::

      t     = low32(phase[b] + (CONTROL.dither ? d : 0))
      q     = t[31:30]
      i     = t[29:22]
      {s,c} = sine[i]                 (bits 31..16 and 15..0)

   The sine word at i holds sin and cos of (i + 1/2) * pi / 512 as fractions
   of 2^15, rounded to nearest, with 32768 written as 32767. The table is
   loaded by refill like every other memory. The quadrant folds them into the phasor (P_I, P_Q):
   q = 0 gives (c, s), 1 gives (-s, c), 2 gives (-c, -s), 3 gives (s, -c).
   Negation is 16-bit two's complement (-(-32768) = -32768).

Channel lanes
   Channel c reads its waveform word at W, w = (w_I, w_Q), and for each band
   the weight word at address {G, c} of weight memory b, a = (a_I, a_Q). With
   ``rnd(x) = sat16((x + 2^14) >>> 15)``::

      r_I = rnd(w_I * P_I - w_Q * P_Q)      r_Q = rnd(w_I * P_Q + w_Q * P_I)
      v_I = r_I * a_I - r_Q * a_Q           v_Q = r_I * a_Q + r_Q * a_I
      out = (rnd(sum over b of v_I), rnd(sum over b of v_Q))

   ``rf_data`` channel c is {out_I, out_Q}.

Refill
------

Each refill word is one write. Its fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - target: 0-7 waveform of channel 0-7; 8-11 weight of band 0-3;
       12 geometry low half; 13 geometry high half; 14 sine table;
       15 ignored
   * - 59:41
     - 0
   * - 40:32
     - address (8 bits used for geometry and sine, bit 40 ignored there)
   * - 31:0
     - data

Waveform and weight words are {I, Q}, sine words {sin, cos}. The geometry
word is {x, y, z, p0} (bits 63..48, 47..32, 31..16, 15..0). Its low half
(target 12, address ignored) is taken into a staging register at its
acceptance, with no memory access, and a core reset clears it. The high half
(target 13) writes the whole 64-bit word at its address in one access, as
{high, staged low}, with the low half accepted before the high half. A read
sees the old word or the new one and never a mix. The staging register is
not cleared by the write.

An accepted word is written in the first cycle after its acceptance that is
neither a read slot of its target memory (see Frame schedule; the slots stay
reserved in frames that do not run) nor taken by a MEM_SELECT read of that
memory. A read in an earlier cycle returns the old word and a read in a later
cycle the new one.
``refill_ready`` is high when the refill buffer is empty or is written in
the same cycle. A word is written no more than ten cycles after it is
accepted (eight weight reads stand in a row).

Playback and refill pacing: CONTROL.run resets to 0. While it is 0 no frame
runs, ``grad_ready`` and ``rf_valid`` stay low and the waveform address is
held at 0, so all memories can be loaded first (8 x 512 + 4 x 512 +
2 x 256 + 256 = 6,912 refill words, two for each geometry word). The
sequencer paces the waveform buffers by counting ``grad_ready`` pulses: the
word for running frame j (address j mod 512) must be accepted before the
intake of frame j and not before the intake of frame j - 511.

Register ring
-------------

The ring is a chain of nodes, 8 bits wide on ring_clk. A packet is six
consecutive bytes with ``ring_in_valid`` high, and packets are separated by
at least one cycle with ``ring_in_valid`` low. Every byte leaves on
``ring_out_*`` exactly one ring_clk cycle after it arrived, so the ring never
stalls. Bytes of a packet for another node pass unchanged. In a packet for
this node (node number 0x5A, the parameter NODE) the node may replace the
data and status bytes as they pass.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - node number
   * - 1
     - command: 0x01 write, 0x02 read request, 0x03 fetch; others are
       passed unchanged and ignored
   * - 2
     - register address
   * - 3, 4
     - data bits 15..8 and 7..0
   * - 5
     - status, sent as 0x00 by the master

The status byte this node returns: bit 0 done, bit 1 error. A write is
handed to the core when its byte 4 arrives, and its status says done when the
handshake was free and no reset of either side was seen, otherwise error
(the write is then dropped). Done means handed over: a core reset that
follows clears the written register with all the others. A read request
is answered the same way and, when done, starts the read. A read request
discards an unfetched reply, whether it is answered done or error. The read
data is fetched by a later fetch packet. If the reply has arrived when its
byte 3 passes, bytes 3 and 4 are replaced by the data and the status is
done. If the read is still outstanding, the bytes pass unchanged with status
0 (not ready) and the master fetches again. With no read outstanding (none
was asked, the reply was delivered already, or a reset dropped the read) the
status is error. A reply is delivered to one fetch only. A fetch sent 16
ring_clk cycles or more after the read request's last byte finds the reply
ready while both sides are out of reset.

A core reset ends any read at the node, and a reply that has reached the
node when core_rst_n falls is lost. Every status byte that the node drives
onto ring_out_data from the second ring_clk edge after the fall reads
error, and requests are refused until the handshake has recovered (see
Register handshake). A fetch whose byte 3 is taken at the last edge before
the fall or the first edge after it can still carry the reply in bytes 3
and 4, because those bytes leave ahead of its status. A fetch whose byte 3
is taken two edges or more before the fall is answered as if no reset came.
Every other fetch answered not ready or error passes bytes 3 and 4
unchanged.

Register handshake
------------------

A request crosses to the core by a toggle, and the acknowledge (with read
data) crosses back the same way. The toggles pass three flops and the reset
flags two, so a reset flag always arrives ahead of a toggle that the same
reset changed. Only one request
is outstanding, and a write or read request that arrives while one is
outstanding is answered with the error flag. Each side's reset is held in a
flag that is synchronised to the other side and stays set until that side
has reloaded its last-seen toggle. While the other side's flag is set, a
side ignores toggle edges and errors its own requests. The core's flag
reaches the ring side up to three ring_clk cycles after core_rst_n falls,
so the ring side also closes the handshake on its sample of core_rst_n.
A request whose byte 4 is taken at the first ring_clk edge after the fall
is handed to the core, and its status byte, which leaves at the next edge,
is turned to error. The core drops it, because its own reset is asserted
before the toggle has crossed. A request whose byte 4 is taken from the
second edge after the fall to the seventh edge after core_rst_n rises is
refused, and from the eighth edge on a request waits only for the core's
flag. A change of core_rst_n within a flip-flop's setup or hold time of an
edge may count from the next edge instead. A request that is
outstanding when either side resets ends with the error flag. Requests are
answered with the error flag until both flags have crossed back, at most 12
ring_clk cycles after the later reset ends, and the master retries them.

When both sides are out of reset, a write reaches the core register within
16 core_clk cycles after the ring_clk edge that takes its byte 4 into the
node. A request of any kind is complete 10 ring_clk cycles after that
edge, so a master that leaves 10 cycles between the byte 4 of two requests
to this node never meets the busy error.

Registers
---------

Registers are 16 bits and live in the core domain. Unlisted addresses and
unused bits read 0 and ignore writes, and writes to read-only registers are
ignored. All reset to 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - CONTROL
     - rw
     - bit 0 run, bit 1 dither
   * - 0x01
     - GROUP
     - rw
     - bits 5..0 slice group, read as written; every write requests a
       group switch. ECO revision: bit 15 (read only) is 1 while a switch
       waits for its wrap
   * - 0x02
     - FREQ_SCALE
     - rw
     - phase per output sample (see Slice phase)
   * - 0x03
     - FRAME_COUNT
     - ro
     - running frames since the last start, modulo 2^16 (k + 1 from the
       intake of frame k on)
   * - 0x04
     - SWITCH_FRAME
     - ro
     - k of the running frame that took the last group switch, modulo 2^16,
       or FRAME_COUNT as it stood when an idle frame took it
   * - 0x05
     - MEM_SELECT
     - rw
     - bits 12..9 target (as in Refill), 8..0 address (bit 8 ignored for
       geometry and sine). A write reads that word into MEM_DATA0..3 in a
       free cycle of its memory.
   * - 0x06 - 0x09
     - MEM_DATA0..3
     - ro
     - word bits 15..0, 31..16, 47..32 and 63..48 (0 for a 32-bit memory)
       of the last MEM_SELECT read
   * - 0x10 + 16a + j
     - ALPHA (a = 0..2 for x, y, z; j = 0..5)
     - rw
     - alpha[a][j]
   * - 0x18 + 16a + j
     - AMP
     - rw
     - amp[a][j]

A geometry low half (target 12) in MEM_SELECT reads the geometry word at
its address, like target 13, and target 15 sets MEM_DATA0..3 to 0 at once.
A MEM_SELECT read takes the first free cycle of
its memory, ahead of a waiting refill word, and is done before the next
register access is acknowledged.

Group switch
------------

A write to GROUP arrives in the core in the cycle that GROUP takes its
value. It is taken by the first intake in or after that cycle, of a running
or an idle frame. A running frame that takes it carries the new group and
R = 1 in its tag, so every band reloads its accumulator from the new group's
p0 in its own update, and every read for that frame's output sample uses the
new group. Earlier frames finish with the old group. An idle frame that
takes it leaves the reload to the next start. Two writes before one intake:
the frame takes the later value. SWITCH_FRAME records the frame.

Group switch in the ECO revision
--------------------------------

In the ECO revision a switch waits for the waveform buffers' wrap to address
0, and the phase reload comes with it. The switch and the reload apply to
the whole output sample that reads waveform address 0.

- A GROUP write loads a pending group and sets an armed bit, which GROUP
  bit 15 reads. A second write before the switch replaces the pending group,
  and one switch is made, with the later value.
- A wrap intake is the intake of a running frame with W = 0: frame k with
  k mod 512 = 0 of a start, frame 0 included.
- A wrap intake with the armed bit set, or with a write arriving in that
  same cycle, takes the switch: its tag carries the new group (the value
  written in that cycle, else the pending one) and R = 1, SWITCH_FRAME
  takes k, and the armed bit clears. The take wins over a write in the same
  cycle, so one write never makes two switches.
- Idle intakes and running intakes with W other than 0 take nothing and
  leave the armed bit set.
- Clearing CONTROL.run keeps a switch armed through the idle frames. The
  next start takes it in its frame 0, together with the start's own reload.
- core_rst_n clears the pending group, the armed bit, GROUP, SWITCH_FRAME
  and the tag's group to 0, so a pending switch is dropped. ring_rst_n and
  rx_rst_n leave them alone, and an armed switch is taken on time during a
  ring reset. A ring write in flight when either side resets is dropped by
  the handshake.

Seen from the ring, a write whose byte 4 enters the node 16 core_clk cycles
or more before the start of a wrap intake's cycle is taken by that intake. One whose byte 4
enters after the intake waits for the next wrap intake, 512 frames (24,576
core_clk cycles) later, or for the next start. In between either outcome can
happen, and GROUP bit 15 tells which: it reads 0 once the switch has been
taken. A write sent just after a CONTROL write that sets run meets the same
window at the start's frame 0.

Pass-through
------------

``rx_out_valid`` and ``rx_out_data`` equal ``rx_in_valid`` and
``rx_in_data`` two rx_clk edges earlier. Nothing else uses rx_clk.

Scan
----

In shift mode (scan_mode = 1, scan_en = 1) the flip-flops form 16 chains
from ``scan_in[i]`` to ``scan_out[i]``. scan_mode bypasses the reset
synchronisers, opens the clock gates and holds every SRAM's enable low, so
shift never writes a macro.

Eight-lane derivative
---------------------

The derivative ``thurso_spm8`` is this design built with LANES = 8, which
the define ``THURSO_SPM8`` selects. Each lane serves one channel, and the
frame is F = 24 core_clk cycles, so every channel gets one complex sample
every 24 cycles. Ports, resets, registers, the refill word, the ring and its
handshake, the datapath arithmetic, the pass-through and scan are as given
above, and every rule above that is stated in frames holds with 24-cycle
frames. This section gives the figures that the shorter frame changes.

Frame schedule at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot counter counts 0 to 23. The reads keep the slots of the four-lane
frame, and the output of a frame falls in the next one.

.. list-table:: Port and memory events of one running frame at eight lanes
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - ``grad_ready`` high (intake), tag taken
   * - 8 + b
     - geometry read, band b = 0..3
   * - 16 + c
     - weight read of channel c = 0..7, in all four weight memories
   * - 18 + b
     - sine table read, band b = 0..3
   * - 20
     - waveform read, all eight waveform memories, address W
   * - 24
     - intake of the next frame (its slot 0)
   * - 39
     - ``rf_valid`` high with this frame's ``rf_data`` (slot 15 of the next
       frame)

The gradient latency, from the transfer to the ``rf_valid`` of the frame
that takes the sample, is 39 cycles. A sample offered just after an intake
waits up to 23 cycles for the next one. While playback runs, ``rf_valid``
pulses every 24 cycles, in slot 15.

- The first strobe of a start comes 39 cycles after the intake of its
  frame 0.
- After a stop, the last running frame's strobe comes in slot 15 of the
  first idle frame.
- A frame whose strobe has not come when the core enters reset gives none.

Every read made for a frame's output sample lies in slots 8 to 23 of that
frame, before the next intake takes a new tag. A group switch taken at
the intake of frame k + 1 (cycle 24) therefore leaves frame k's sample,
sent at cycle 39, wholly on the old group.

``rf_data`` keeps the four-lane layout, with channel c at [32c+31:32c] =
{I, Q}. Lane c computes channel c from waveform memory c and the weight
words at {G, c}.

Refill at eight lanes
~~~~~~~~~~~~~~~~~~~~~

Refill writes and MEM_SELECT reads take the slots that the schedule leaves
free. As at four lanes, the slots stay reserved in frames that do not run.
At eight lanes every memory access passes one more register on its way to
the memory, so a word is written no earlier than the second cycle after its
acceptance. An accepted word is written in the first cycle from the second
after its acceptance that is neither a read slot of its target memory nor
taken by a MEM_SELECT read of that memory. As at four lanes, a read in an
earlier cycle returns the old word and a read in a later cycle the new one.
The wait runs from the cycle in which a word is accepted to the cycle in
which it is written.

.. list-table::
   :header-rows: 1

   * - memory
     - read slots
     - free slots a frame
     - longest wait
   * - waveform 0..7
     - 20
     - 23 (0 to 19, 21 to 23)
     - 3 cycles, for a word accepted in slot 18
   * - weight 0..3
     - 16 to 23
     - 16 (0 to 15)
     - 10 cycles, for a word accepted in slot 14
   * - geometry
     - 8 to 11
     - 20 (0 to 7, 12 to 23)
     - 6 cycles, for a high half accepted in slot 6
   * - sine
     - 18 to 21
     - 20 (0 to 17, 22 to 23)
     - 6 cycles, for a word accepted in slot 16

A MEM_SELECT read of the same memory that takes the first free slot adds
one cycle, so no word waits more than eleven cycles. A waiting word leaves
the buffer at the end of the cycle in which its access is chosen, which is
two cycles before its write, so ``refill_ready`` is low from the cycle
after its acceptance and high again in the cycle before its write. A weight
word accepted in slot 14, for example, holds ``refill_ready`` low in slots
15 to 22 and is written in slot 0 of the next frame. A MEM_SELECT read
passes the access stage on its way out and a register for the read word on
its way back, so its word reaches MEM_DATA0..3 two cycles later than at four
lanes.

The pacing rule is unchanged in frames. The word for running frame j
must be accepted before the intake of frame j and not before the intake of
frame j - 511, so the waveform buffers hold 512 frames, 12,288 core_clk
cycles. Steady playback takes eight waveform words in every 24 cycles.

Registers at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~

No register reads the slot counter. The registers that count frames keep
their meaning and range, with 24-cycle frames.

.. list-table::
   :header-rows: 1

   * - register
     - at eight lanes
   * - FRAME_COUNT
     - running frames since the last start, modulo 2^16. In unbroken
       playback it wraps every 1,572,864 core_clk cycles.
   * - SWITCH_FRAME
     - k of the running frame that took the last group switch, modulo
       2^16, as at four lanes
   * - FREQ_SCALE
     - phase per output sample, half the four-lane value for the same
       slice offset

The ring and handshake figures do not depend on the frame and hold as
stated: a write reaches its register within 16 core_clk cycles, a master
that leaves 10 ring_clk cycles between requests never meets the busy
error, and 12 ring_clk cycles between a CONTROL write that clears run and
one that sets it still give an idle frame. In the
ECO revision (``thurso_spm8_eco``) a wrap intake comes every 512 running
frames, 12,288 core_clk cycles, with the same window of 16 core_clk cycles
before it.

Two ring writes arrive in the core at least 41 core_clk cycles apart, more
than a 24-cycle frame. So at eight lanes two GROUP writes never land
before one intake, and run is never cleared and set again within one
frame. In the ECO revision a GROUP write sent just after the CONTROL write
that sets run lands at least 12 cycles after frame 0's intake, so it
always waits for the next wrap intake or start, and the last sentence of
Group switch in the ECO revision holds at four lanes only.
