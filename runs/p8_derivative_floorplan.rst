p8a to p8h, e8a: the derivative's floorplan and first ECO
=========================================================

These runs laid out ``thurso_spm8`` on its outline (core 2675.04 x
1648.08 um) through global placement and global route, one change at a
time, and judged each by the placed timing, the global route's overflow,
the congestion report's places and the picture of the units. Each was a
whole flow from synthesis in ``build/thurso_spm8`` (about two minutes to
placement, four to the whole global route).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed setup (ns)
     - placed TNS (ns)
     - cells placed
     - edges over the reserve after the whole global route
   * - p8a
     - four-lane settings on the new outline
     - +0.562
     - 0
     - 84,701
     - not routed
   * - p8b
     - a region for each lane, with its registers
     - -4.052
     - -392.213
     - 94,253
     - not routed
   * - p8c
     - the lanes' numbered logic joins the regions
     - -0.580
     - -1.052
     - 88,236
     - not routed
   * - p8d
     - the waveform wrappers join their lanes
     - -0.500
     - -6.324
     - 87,655
     - 210
   * - p8e
     - bands of 20 um free along the pin edges, row C gap at 30%
     - +0.187
     - 0
     - 85,962
     - 157
   * - p8f
     - weight wrappers and data copies join the lanes of their columns
     - +0.274
     - 0
     - 85,140
     - 26
   * - p8g
     - bands of 30 um, regions over an eighth of each corridor
     - +0.323
     - 0
     - 84,600
     - 15
   * - p8h
     - the geometry SRAM's north-east corner at 12%
     - +0.121
     - 0
     - 84,832
     - 8

What each run showed:

- p8a met timing, but the picture showed lanes 0 and 6 in the front-end
  column and lane 2 under ``u_wave[3]``, against the plan's lane order.
- p8b held only the lanes' registers in the regions. The global placer
  keeps other cells out of a region, so the lanes' logic, which synthesis
  numbers, crowded into the front end, 4 ns away from its registers.
- p8c took the numbered logic in by what it drives. The worst path became
  ``u_wave[3]``'s data output to its wrapper's register, which the lane
  regions had pushed into the corridor (-0.580 ns).
- p8d put the waveform wrappers in their lanes' regions. The worst path
  was then the eddy model's term select (``u_eddy.product_term[0]`` to the
  six states of axis 0, -0.500 ns, 36 endpoints), a select tree of about
  3 ns of buffers. The clock stage's repair met it (+1.098 ns with the
  0.8 ns margin), and it did not come back in later runs. The whole
  global route left 210 edges over the router's reserve, around the sine
  SRAM's east end and in row B under the geometry SRAM.
- In p8e the remaining hot spot held 143 of 157 edges at x = 1,100 to
  1,300 um, y = 700 to 1,000 um. Tracing its nets back through the
  buffers gave weight SRAM outputs, near- and far-side weight copies,
  weight address selects and the memory read path: the weight wrappers,
  kept out of the lane regions that filled the channels in front of
  their pins, had gathered in the row C gap west of the weight columns.
- p8f put each weight's wrapper, address select and near-side copy in
  the lane of its column on the channel that its pins face, and the
  far-side copy in the lane of its column on the other side: 26 edges.
- p8g and p8h cleared the corridor mouths and most of the geometry
  SRAM's north-east corner. The 8 edges left in p8h are one track each
  over the reserve, with free tracks, at x = 1,540 to 1,605 um, y = 1,030
  to 1,110 um, where wires from the pocket turn north round that corner.

The first pass then routed p8h's global route in detail (``GRT_OVERFLOW_ALLOWED``
= 8 for the derivative): no router violation, slow setup +0.867 ns and fast
hold +0.088 ns in the flow.

e8a: the group switch on p8h's routed base failed in the ECO script, with
setup at the change -1.022 ns (``u_control.u_regs.command_address[1]`` to
``reply_data[15]``, the GROUP read of the armed bit). The path ran through
six grid islands and back to the locus band under the geometry SRAM: the
front end is 180 um wider at eight lanes, and the frame unit and the
register file stand about 250 um and 600 um west of the band. 93 of the
patch's nets ran over 100 um. The derivative's locus island is now
centred on the frame unit and the group register as global placement
leaves them (``SPARE_LOCUS_NEAR``, at x = 710 um, y = 647 um). Rebuilt
from synthesis with it, the base's placement read +0.135 ns, its whole
global route left 6 edges, and the ECO met the change with setup +1.817
ns and hold +0.115 ns, 26 nets over 100 um and 17 gates on drive-2
spares. That build is the first pass (run r26).
