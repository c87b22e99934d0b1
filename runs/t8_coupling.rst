t8a to t8d: the nets that doubled coupling hurts on the derivative
==================================================================

The four-lane flow meets the project's crosstalk bound (setup with every
coupling capacitor doubled) by a setup margin of 0.8 ns and a transition
limit of 0.6 ns over the whole design, and the derivative's first pass
keeps them (run r26: bound +0.250 ns, 11,714 setup rebuffering cells
taking 5.35 mW, 12.6% of its power). These trials took them away and
treated the nets that the bound then fails at their cause. Each is the
derivative's flow from synthesis in a build folder of its own with the
overrides below, the sign-off's slack check on its final layout
(``--only slack,electrical``), ``make crosstalk`` on that check's
extraction with the stages of the worst paths to 300 endpoints compared
net by net (``--nets 300``), and the sign-off's power check (``--only
power``).

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - setup, hold (ns)
     - setup with coupling doubled (ns)
     - failing endpoints
     - power (mW)
   * - r26
     - first pass: margin 0.8 ns, limit 0.6 ns
     - +0.995, +0.122
     - +0.250
     - 0
     - 42.56
   * - t8a
     - no margin, limit 1.0 ns (release 1.1's settings)
     - +0.649, +0.081
     - -0.586
     - 8
     - 41.71
   * - t8b
     - t8a, with double spacing on 245 nets over 400 um that lead
       through buffers and inverters into the SRAMs' input registers
     - +0.773, +0.105
     - -0.484
     - 8
     - 41.52
   * - t8c
     - t8a, with double spacing on the nets over 300 um of the worst path
       to every endpoint under 1.5 ns of slack at global route (510 nets)
     - +0.671, +0.105
     - -0.310
     - 4
     - 41.51
   * - t8d
     - t8c, with 1.2 ns more setup uncertainty, in the flow alone, at the
       724 SRAM input and register-file read registers (1,124 nets
       spaced)
     - +0.385, +0.096
     - +0.215
     - 0
     - 41.53

What the trials showed:

- Without the margins (t8a) the bound fails at 8 endpoints, all SRAM
  input registers that the front end reaches across the die: the
  weight SRAMs' address and data pin registers, the waveform address
  registers of ``u_wave[6]`` and ``u_wave[7]`` and one waveform data
  register. The nets whose stage delay the doubled coupling lengthens
  most are long wires on Metal4 and Metal5 of the refill data and
  address buses, 483 to 1,154 um, driven by ``inv_2``, ``inv_4``,
  ``buf_1`` and ``buf_2`` cells, each taking 0.20 to 0.26 ns more. The
  lanes' multiplier paths are short and lose under 0.07 ns a stage.
- Double spacing on the buses into the SRAM registers (t8b) took 0.10 ns
  back, but the waveform address paths run through the address select's
  logic before the long wires, which that structural choice missed.
  Choosing the nets by timing instead (t8c) took a further 0.17 ns and
  left 4 endpoints, the waveform address registers of the two SRAMs
  farthest from the frame unit (``u_wave[6]``, ``u_wave[7]``,
  about 2 mm).
- There the remaining cost is the length itself. t8d gives those
  registers and their kind a margin of their own, so that repair drives
  the long paths harder: the bound then holds by +0.215 ns, with 9,209
  setup rebuffering cells and 331 slew buffers (11,714 and 1,516 in
  r26), 2,564 hold buffers (3,303).
- The spacing costs routing room: the whole global route left 32 (t8b),
  58 (t8c) and 105 (t8d) gcell edges over the router's reserve, all with
  free tracks, against 6 in r26, and the detailed route had no violation
  in any trial. t8d's sign-off setup of +0.385 ns is the slack that the
  flow keeps with no margin, and it is below r26's +0.995 ns.

The first pass and its sign-off keep the whole-design measures. The
flow carries the trials' settings (``COUPLING_NDR_LENGTH`` and
``COUPLING_SLACK`` for ``flow/coupling_ndr.tcl``, ``FLOW_SRAM_MARGIN``),
off unless named, and t8d can be repeated from them by the command below
(not run from the committed files; the trials ran them from a copy of the
working tree with the same scripts)::

   make final DESIGN=thurso_spm8 WORK=build/thurso_spm8/t8d \
     FLOW_ARGS="SETUP_SLACK_MARGIN=0 FLOW_MAX_TRANSITION=1.0 COUPLING_NDR_LENGTH=300 COUPLING_SLACK=1.5 FLOW_SRAM_MARGIN=1.2 GRT_OVERFLOW_ALLOWED=150"

Not done: t8d was not signed off whole and its ECO was not made; whether
the spaced nets hold in a detailed route of the ECO, and whether the
margin at the SRAM registers alone, without the spacing, would do, were
not tried.
