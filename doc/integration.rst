Integration notes
=================

These notes are for the chip team that places Thurso-SPM. The block is flat,
with 14 SRAM macros, and is delivered in two revisions that share one
outline, one pin order, one placement and one clock tree. The base revision
(``thurso_spm``) switches to a newly written slice group on the next output
sample. The ECO revision (``thurso_spm_eco``) waits for the waveform
buffers' wrap to address 0 and reloads the band phases there, and reads its
pending switch in GROUP bit 15 (interface note, Group switch in the ECO
revision). Only one of the two is placed on the chip, and the choice waits
for the clinical partner's approval of the new sequence timing. Figures
below come from run r14 (base) and e01 (ECO) unless another run is named.

Views
-----

``make handoff`` writes the base's views and ``make eco-handoff`` the
ECO's. Both sets have the same names.

.. list-table::
   :header-rows: 1

   * - view
     - base
     - ECO
   * - folder
     - ``build/flow/handoff``
     - ``build/eco/handoff``
   * - layout and abstract
     - ``thurso_spm.gds``, ``thurso_spm.lef``
     - the same names, from the ECO's layout
   * - timing views, one corner per session
     - ``thurso_spm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the same names
   * - parasitics per corner
     - ``thurso_spm_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the same names
   * - netlist
     - ``thurso_spm.v``
     - ``thurso_spm.v``, with the ECO's cells
   * - constraints per mode
     - ``thurso_spm.sdc`` (func), ``thurso_spm_shift.sdc`` (shift)
     - the same files
   * - pin order
     - ``pin_order.tcl``
     - the same file, unchanged by the ECO

The two LEF views have the same size, pins and blockages, so a floorplan
made with one takes the other. The timing views differ only on paths that
the ECO touches. A chip built with the ECO revision must take all of its
views from ``build/eco/handoff``, never mixing them with the base's.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2534.88 x 1583.82 um (1.6:1), origin at the lower left
   * - core
     - 2494.56 x 1538.46 um, 20.16 um and 22.68 um inside the die
   * - signal pins
     - Metal3 on the west and east edges, Metal2 on the north and south
       edges
   * - west edge
     - clocks core_clk and ring_clk, resets core_rst_n and ring_rst_n,
       gradient, refill, ring and scan ports (core_clk at 381 um from the
       bottom, beside the gradient port)
   * - east edge
     - rf_valid and rf_data, channels 0 to 3 in the upper half and 4 to 7
       in the lower half
   * - south edge
     - rx_clk, rx_rst_n and rx_in_*
   * - north edge
     - rx_out_*

The pin order is generated as ``pin_order.tcl`` (one ``place_pin`` per pin,
layer and location), so a neighbour can place its own pins against it. The
outline is frozen with the RTL.

Power
-----

The block's supply pins are its TopMetal1 straps (2.2 um wide every 75.6 um,
VDD and VSS alternating) and its Metal5 and TopMetal1 ring. TopMetal2 is left
to the chip, whose straps should cross our TopMetal1 straps and drop vias
onto them. The sign-off assumes a VDD and VSS pair of chip straps every
302.4 um and feeds the grid at each crossing with a block strap of the same
net. A different chip strap pitch changes the drop and must be checked
again.

The requirements allow 3% of static drop per rail across the hierarchy,
and the drops of the levels add. The base measured 0.095% (1.15 mV) at
the workload's 47.5 mW with the feed points above (runs r16 and r19), so we ask the chip to hold
its own grid, from the pads to our TopMetal1 straps, to 2.5%, and keep
0.5% for the block. That leaves the block five times its measured drop as
margin for a sparser strap pitch.

Clocks and timing
-----------------

Clock arrivals are the flow's, on its extracted base layout (run r14). The
ECO revision keeps the base's tree, with six more sinks on core_clk leaves.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay, slow / fast (mean, ns)
     - skew, slow / fast (ns)
   * - core_clk
     - 8.51 ns
     - 2.119 / 0.829
     - 0.218 / 0.122
   * - rx_clk
     - 10 ns
     - 0.957 / 0.410
     - 0.028 / 0.022
   * - ring_clk
     - 50 ns
     - 0.562 / 0.227
     - 0.011 / 0.014

The three clocks are asynchronous to each other, and the chip's constraints
must not time paths between them. Port budgets are counted from the mean
clock arrival at the block's registers, so the chip sees the figures of the
requirements at the pins (gradient 3.4 ns, refill 3.8 ns, RF 4.3 ns,
pass-through 4.5 ns in and 5.0 ns out, ring 20 ns). Inputs are expected to
be driven by a cell as strong as sg13g2_buf_4 and outputs see 10 fF each in
our constraints.

The SRAM clock pins are clocked 0.6 ns (0.7 ns on the 256x64 macro) ahead
of the block's registers at the slow corner, which the Liberty views
contain.

Resets and modes
----------------

- core_rst_n is sampled by two flops on both edges of its pulse, so it must
  stay low for at least three core_clk cycles. The other resets assert at
  once and are released on their own clock.
- Each reset clears its own domain only (the interface note gives what each
  one does). The SRAMs keep their contents through every reset.
- In scan shift (scan_mode = 1, scan_en = 1) every clock runs at 20 MHz and
  the 16 chains run from scan_in[i] to scan_out[i]: chains 0 to 13 on
  core_clk (534 flops each), chain 14 on rx_clk (260) and chain 15 on
  ring_clk (95). After shift every domain must be reset before functional
  use. scan_out is 0 while scan_mode is 0.

What the views rest on
----------------------

- Liberty views are written one corner per session from an SDC without
  driving cells, so no corner's view carries another's delays.
- Parasitics come from the flow's extraction rules, with capacitance scaled
  by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off does.
- The SRAMs are timed by the kit's Liberty views at each corner. The SRAM
  fast view is characterised at -55 C while the standard cells' is at
  -40 C, and the sign-off combines them as the kit provides them.
- The ECO revision is the base's routed database edited by a script: 100
  cells added, 68 removed, none moved (run e01). Its placement, clock tree
  and pins are checked against the base's by the sign-off's frozen check.

Not run
-------

- Timing of either revision inside the chip, and flat timing across the
  chip's hierarchy. The chip must read the Liberty views with the
  parasitics of its own wires to our pins.
- Metal density on its own. The sign-off's DRC deck was run on both GDS
  files, and the flow fills the rows with filler cells only.
- Any check inside the SRAM macros, which are black boxes to LVS and are
  timed only by the kit's views.
- Scan capture and fault coverage. Scan shift is simulated on both final
  netlists at zero delay.
