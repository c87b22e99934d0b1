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
for the clinical partner's approval of the new sequence timing. Since
release 1.1 the ECO revision differs from the base in metal alone: it is
wired onto spare cells that the base carries, so both revisions share one
set of base layers. The clock, scan and reset figures below come from
release 1.4 (run r33, rebuilt equal by the release run r34), the others from
run r24, one whole ``make signoff`` of both revisions of release 1.2's
design, unless another run is named. Release 1.4 adds the ring node's
single sample of core_rst_n and lays every revision out again, and its
sign-off figures are in the README.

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
   * - committed copies
     - ``views/thurso_spm``
     - ``views/thurso_spm_eco``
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
   * - scan chains
     - ``thurso_spm_scan.txt``
     - the same name, with the ECO's flops
   * - spare cells
     - ``thurso_spm_spares.txt``
     - the same name

The two LEF views have the same size, pins and blockages, so a floorplan
made with one takes the other. The timing views differ only on paths that
the ECO touches. A chip built with the ECO revision must take all of its
views from the ECO's folders, never mixing them with the base's.

The views are committed under ``views/``, all but the GDS, netlist and
parasitics, which stay in the build folder. ``make views`` copies them from
the two hand-off folders, and the sign-off's rebuilt check fails when a
committed view differs from the one just built. The files must not be
edited by hand.

The scan chain description is traced through the final netlist by
``scripts/scan_chains.py``, which fails when the traced order differs from
the order that the flow stitched, or on an open scan pin, a fork, a loop or
an inverted link. Its table gives each chain's clock, scan_in and scan_out
ports, scan enable port, the port that gates scan_out, and length. Below
the table it counts the scan flops outside the chains (spare flops among
them), which are allowed, and then lists every chain flop by chain and
position, from scan_in, under its netlist name without the Verilog escape.
The spare cell list names the spare cells placed for metal-only changes,
with their masters and places.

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

Outline and pins of the eight-lane derivative
---------------------------------------------

The derivative ``thurso_spm8`` keeps the pin edges and layers of the
table above on its own outline, which is fixed at its RTL freeze. Its views
are committed under ``views/thurso_spm8`` and ``views/thurso_spm8_eco``
(release 2.2, run r35).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2715.36 x 1693.44 um (1.603:1), origin at the lower left
   * - core
     - 2675.04 x 1648.08 um, 20.16 um and 22.68 um inside the die
   * - west edge order
     - as above, but core_clk follows the gradient pins, 879.90 um from
       the bottom, level with the middle of the macro block
   * - pin order
     - ``views/thurso_spm8/pin_order.tcl``, the same for both revisions
       (691 pins)
   * - clock arrivals, slow / fast (mean over the registers, flow's final
       report of the release layout)
     - core_clk 2.093 / 0.844 ns, skew 0.385 / 0.245 ns, the SRAM clock
       pins 0.677 / 0.247 ns ahead. rx_clk 1.064 / 0.421 ns, ring_clk
       0.598 / 0.232 ns (run r33, which r35 rebuilt equal)
   * - static IR drop
     - 0.177% (2.12 mV) at the workload's 40.61 mW, with 210 VDD and 216
       VSS feed points on the TopMetal1 straps, chosen as for the
       four-lane block (``signoff/thurso_spm8_feeds.toml``)
   * - crosstalk bound (coupling doubled, slow setup)
     - +0.308 ns base, +0.309 ns ECO. Hold with the coupling left out,
       fast: +0.049 ns on both
   * - current
     - ``make em`` passed on both revisions of release 2.2: margin 7.2 on
       the grid's Metal1 rails, 3.3 on the worst clock net
       (clknet_4_0__f_core_clk, 395 fF)
   * - density (not filled), on release 2.0's layout (run r27), not run
       on the later releases'
     - base GDS: Activ 31.2%, GatPoly 21.4%, Metal1 26.2%, Metal2 14.1%,
       Metal3 17.2%, Metal4 17.6%, Metal5 11.2%, TopMetal1 6.4%. The chip's
       fill must bring them within the ranges of Fill and density
   * - strict antenna deck at the SRAM pins
     - 0 markers in 31 rules on the base GDS of release 2.2 (run r33) and
       on both GDS of release 2.0 (run r27)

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
and the drops of the levels add. The base measured 0.120% (1.445 mV) at
the workload's 28.7 mW with the feed points above (run r24; 0.110% at
46.9 mW in release 1.1, run r23, and 0.095% at 47.5 mW in release 1.0).
The worst drop rose while the total power fell by 39%; the cause was not
traced (the worst point's neighbourhood was not compared between the
runs). We ask the chip
to hold its own grid, from the pads to our TopMetal1 straps, to 2.5%, and
keep 0.5% for the block. That leaves the block four times its
measured drop as margin for a sparser strap pitch.

Clocks and timing
-----------------

Clock arrivals are the flow's, on its extracted base layout (run r33). The
ECO revision keeps the base's tree as it is: its new registers are spare
flops that were sinks of the tree from the start.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay, slow / fast (mean, ns)
     - skew, slow / fast (ns)
   * - core_clk
     - 8.51 ns
     - 2.570 / 0.975
     - 0.223 / 0.157
   * - rx_clk
     - 10 ns
     - 1.227 / 0.472
     - 0.034 / 0.015
   * - ring_clk
     - 50 ns
     - 0.657 / 0.275
     - 0.006 / 0.006

The three clocks are asynchronous to each other, and the chip's constraints
must not time paths between them. Port budgets are counted from the mean
clock arrival at the block's registers, so the chip sees the figures of the
requirements at the pins (gradient 3.4 ns, refill 3.8 ns, RF 4.3 ns,
pass-through 4.5 ns in and 5.0 ns out, ring 20 ns). Inputs are expected to
be driven by a cell as strong as sg13g2_buf_4 and outputs see 10 fF each in
our constraints.

The SRAM clock pins are clocked 0.710 ns ahead of the block's registers at
the slow corner and 0.266 ns at the fast one, as means over the 14 macros,
which the Liberty views contain.

Resets and modes
----------------

- core_rst_n is sampled by two flops on both edges of its pulse, so it must
  stay low for at least three core_clk cycles. It also asserts the ring
  node's own synchroniser at once, which is released on ring_clk and
  sampled by one ring_clk flop. The other resets assert at once and are
  released on their own clock.
- Each reset clears its own domain only (the interface note gives what each
  one does). The SRAMs keep their contents through every reset.
- In scan shift (scan_mode = 1, scan_en = 1) every clock runs at 20 MHz and
  the 16 chains run from scan_in[i] to scan_out[i]: chains 0 to 13 on
  core_clk (535 or 536 flops each in the base; the ECO revision adds its
  six flops to chain 5, which then holds 542), chain 14 on rx_clk (260) and
  chain 15 on ring_clk (98). The 42 spare flops stand outside the chains
  until an ECO takes them. After shift every domain must be reset before functional
  use. scan_out is 0 while scan_mode is 0.

Spare cells
-----------

The base carries 959 spare cells for changes made in metal alone, in two
islands at the group switch's locus and a grid of 27 small islands over
the core (Thurso-SPM design plan, Spare cells). Every island holds
drive-1 gates (``inv_1``, ``nand2_1``, ``nand3_1``, ``nor2_1``, ``nor3_1``,
``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``), ``buf_2``, delay cells,
scan flops, diodes and tie cells. The locus band beside the frame unit also
holds drive-2 gates (``inv_2``, ``nand2_2``, ``nor2_2``, ``nor3_2``,
``a21oi_2``, ``mux2_2``, ``and2_2``, ``or2_2``) and ``buf_4``, for nets of
a change that run over 100 um. ``thurso_spm_spares.txt``
lists each one with its type, island, role (spare, or tie for the tie
cells that hold the spares' inputs) and place; the ECO revision's list adds
each spare's state (free, or the patch's gate that it now is). A spare's
inputs sit on tie cells and its output is open. The spare flops are sinks
of core_clk's tree and stand outside the scan chains. A later metal change
on either revision takes free spares from this list. After the group
switch, 822 spares are free, among them every delay cell and diode
(release 1.2's ECO, trial x1; 828 on the 1.1 RTL in run e02).

What the views rest on
----------------------

- Liberty views are written one corner per session from an SDC without
  driving cells, so no corner's view carries another's delays.
- Parasitics come from the flow's extraction rules, with capacitance scaled
  by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off does.
- The SRAMs are timed by the kit's Liberty views at each corner. The SRAM
  fast view is characterised at -55 C while the standard cells' is at
  -40 C, and the sign-off combines them as the kit provides them.
- The ECO revision is the base's routed database rewired by a script onto
  its spare cells: no cell added, removed, moved or resized (run r24). Its
  base layers (every cell and fill cell in its place), clock tree and pins
  are checked against the base's by the sign-off's frozen check.

Crosstalk and electromigration
------------------------------

The sign-off extracts the routed block with coupling capacitance, and
grounds a coupling capacitor below 0.1 fF. In the release 1.2 base (run
r24) the coupling capacitors make up 26.2% of the nets' capacitance,
summed over all nets. The timer then grounds each of them at its own
value, which is right only while the neighbour is quiet. The sign-off does
not time a switching neighbour, and it does not look for crosstalk noise.
Its IR check writes the current of every grid segment but compares it with
no limit, and no check looks at the current in signal or clock wires.

Two make targets stand in. Both read a sign-off's outputs, the current
build's unless ``SI_SIGNOFF`` names another folder.

``make crosstalk`` times the func mode on the sign-off's own netlist,
libraries, SDC and SPEF, with the coupling capacitance scaled in a copy of
the SPEF. A factor of 2 bounds the delay when the neighbour switches the
other way, and a factor of 0 when it switches the same way. The plain runs
take one factor on every path. The split runs take 2 on late paths and 0 on
early ones at once, so the capture clock also arrives early at setup and
late at hold. The unscaled SPEF gives the sign-off's own figures back, which
checks the set-up. The six runs take about 5 minutes on two threads. Both
revisions of release 1.2 (the base of run r24, and the ECO revision as
built with the spare cost of release 1.2 in trial x1 on that base, the
layout that the release run rebuilds), of the 1.1 RTL with the band's
drive-2 spares and the flow's limit of 0.8 ns (run e02) and of release
1.1 (run r23), with the first release 1.1 build before the flow's
transition limit (run r22) and release 1.0's base (run r19) for
comparison; failing endpoints and their total slack in brackets. The 1.5
times coupling was not run on release 1.2:

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - coupling factor, early / late
     - check
     - 1.2 base
     - 1.2 ECO
     - e02 base
     - e02 ECO
     - 1.1 base
     - 1.1 ECO
     - r22 base
     - 1.0 base
   * - as extracted
     - slow
     - 1 / 1
     - setup
     - +0.979 ns
     - +0.929 ns
     - +0.818 ns
     - +0.818 ns
     - +0.757 ns
     - +0.756 ns
     - +0.766 ns
     - +0.816 ns
   * - as extracted
     - fast
     - 1 / 1
     - hold
     - +0.109 ns
     - +0.109 ns
     - +0.108 ns
     - +0.107 ns
     - +0.081 ns
     - +0.081 ns
     - +0.116 ns
     - +0.083 ns
   * - plain
     - slow
     - 2 / 2
     - setup
     - +0.299 ns
     - +0.327 ns
     - +0.590 ns
     - +0.561 ns
     - +0.349 ns
     - -0.314 ns (1)
     - -1.049 ns (11, -5.632 ns)
     - -0.926 ns
   * - plain
     - fast
     - 0 / 0
     - hold
     - +0.050 ns
     - +0.050 ns
     - +0.054 ns
     - +0.054 ns
     - +0.054 ns
     - +0.054 ns
     - +0.075 ns
     - +0.064 ns
   * - split
     - slow
     - 0 / 2
     - setup
     - +0.298 ns
     - +0.326 ns
     - +0.589 ns
     - +0.554 ns
     - +0.345 ns
     - -0.330 ns (1)
     - -1.079 ns (11, -5.722 ns)
     - -0.932 ns
   * - split
     - fast
     - 0 / 2
     - hold
     - +0.050 ns
     - +0.050 ns
     - +0.053 ns
     - +0.053 ns
     - +0.054 ns
     - +0.054 ns
     - +0.075 ns
     - +0.064 ns
   * - plain
     - slow
     - 1.5 / 1.5
     - setup
     - not run
     - not run
     - +0.735 ns
     - +0.735 ns
     - +0.681 ns
     - +0.648 ns
     - -0.066 ns (2, -0.106 ns)
     - +0.006 ns

Both revisions meet setup and hold under the bound. Release 1.2's base
has a transition limit of 0.6 ns in the flow and a setup margin of 0.8 ns
in its repairs (Layout flow, Routing); at 0.8 ns and no margin an SRAM
address register behind single-drive gates missed the bound by 0.013 ns
(trial t5). Its worst path with the coupling doubled runs from the refill
port (``refill_data[61]``) to the clock gate of ``u_weight[0]``'s data
registers, and the ECO revision's from ``refill_data[63]`` to the same
gate. In run r22 the base
did not: the timing repair left single-drive gates on long wires (the
frame slot counter's paths into the last waveform SRAMs' enable
registers, through ``sg13g2_nand2_1``, ``sg13g2_inv_1`` and
``sg13g2_and2_1`` driving 159 to 264 fF with slews of 1.0 to 1.7 ns),
which met every sign-off limit as extracted. A transition limit of the
flow's own of 1.0 ns cured that in run r23, but a base with the spares
moved missed the bound again by 0.154 ns on the same paths, and the flow
now holds every net to 0.8 ns (Layout flow, Routing), a limit that no
constraint the chip reads contains.

In release 1.1 the ECO revision missed the bound by 0.314 ns on the group
switch's own logic: the path from ``u_control.u_regs.run`` into
``u_frame.frame_group[2]`` ran through seven single-drive spares of the
locus band, with slews up to 1.2 ns at the slow corner. The band now holds
its kinds interleaved and drive-2 spares beside them, and the ECO script
gives the switch's long nets a drive-2 spare or a buffer (Thurso-SPM
design plan, Spare cells). With the coupling doubled, the frame group's
endpoints keep +2.853 ns or more, and the change's worst endpoint is the
GROUP read-back bit (``u_control.u_regs.reply_data[15]``, +0.973 ns),
whose gates partly stand in grid islands, which hold no drive-2 spares. The
ECO revision's worst path at twice the coupling, 0.029 ns below the
base's, is a base path from the core reset synchroniser into the register
read data (``u_control.u_regs.mem_data[25]``). The patch hangs loads on
79 base nets, the core reset's buffer tree among them.

On the release 1.2 base the frame's registers lie about 280 um south of
the locus band, since the clock gates of 1.2 changed the placement. The
first ECO on it missed the bound by 0.139 ns at six of the frame's switch
registers (``u_frame.switch_frame[*]``, run r24): the spare cost had
pulled their drivers to grid islands up to 490 um away, onto single-drive
gates with slews up to 1.8 ns. The cost now counts only the nearest part
of a net that a gate reads (Layout flow, ECO revision), and the ECO revision meets
the bound by +0.327 ns, its worst path a base path (trial x1). The
change's own endpoints keep +1.234 ns as extracted in the ECO script's
timing, against +0.616 ns with the old cost.

The bound takes every neighbour as switching against the victim in the
same window, which a real layout seldom sees. A chip that needs more must
run its own crosstalk analysis with timing windows.

``make em`` compares mean currents with the DC limits (DCCURRENTDENSITY
AVERAGE) of the kit's technology LEF. They are those of the kit's process
specification (SG13G2 Process Specification, Maximum Current Densities),
for 11 years at 105 C with less than 0.01% failures. That document allows
Metal2 to Metal5 wires of 0.2 to 0.3 um 0.6 mA, so the LEF's 0.4 mA at
0.2 um is the stricter. The kit gives no RMS or peak limits and no
derating to the slow corner's 125 C. The check takes a few seconds.

.. list-table::
   :header-rows: 1

   * - layers
     - limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 2 mA per um
   * - TopMetal1, TopMetal2
     - 15 and 16 mA per um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1, TopVia2
     - 1.4 and 10 mA per cut

For the grid, each segment's current from the sign-off's IR run (the
workload's 28.7 mW, fed at the chip strap crossings of Power) is divided
by the limit of the net's narrowest stripe on that layer, or of its via
arrays with the fewest cuts. Metal2 to Metal4 carry no stripe and take the
LEF's width of 0.2 um. The worst of VDD and VSS on the base of release 1.2
(run r24):

.. list-table::
   :header-rows: 1

   * - layer
     - width or cuts
     - worst current
     - limit
     - margin
   * - Metal1 rails
     - 0.44 um
     - 0.041 mA
     - 0.44 mA
     - 10.9
   * - Via1 to Via4
     - 5 cuts
     - 0.044 mA
     - 2.0 mA
     - 45
   * - Metal2, Metal3
     - 0.2 um
     - 0.0010 mA
     - 0.4 mA
     - 418
   * - Metal4
     - 0.2 um
     - 0.0096 mA
     - 0.4 mA
     - 42
   * - Metal5 straps
     - 0.62 um
     - 0.039 mA
     - 1.24 mA
     - 32
   * - TopVia1
     - 2 cuts
     - 0.044 mA
     - 2.8 mA
     - 64
   * - TopMetal1 straps
     - 2.2 um
     - 0.250 mA
     - 33 mA
     - 132

For signal and clock nets, a net's mean current is its capacitance times
the supply times its transitions a second in the workload, which gives
core_clk's tree 235 million (two a cycle at 117.5 MHz). The capacitance is
the slow corner's wire capacitance, coupling counted once, with the
Liberty pin capacitances, and the supply is the fast corner's 1.32 V, so
the figure bounds every corner. The whole current is taken through the
narrowest wire or via that the net uses. Every net is routed at the
default widths (the clock rule widens only the spacing) with single-cut
vias, and none on Metal1, so every net's limit is 0.4 mA. Of 67,745
routed nets in the base the worst are clock nets:

.. list-table::
   :header-rows: 1

   * - net
     - capacitance
     - mean current
     - margin
   * - clknet_3_0_0_core_clk
     - 287 fF
     - 0.089 mA
     - 4.5
   * - clknet_leaf_0_core_clk
     - 275 fF
     - 0.085 mA
     - 4.7
   * - clknet_leaf_17_core_clk
     - 260 fF
     - 0.081 mA
     - 5.0

If every data net switched twice a cycle, like a clock, the worst margin
would be 4.6. The check fails on any net or segment over its limit, and was
seen failing with every limit scaled to a tenth (38 over, on the release
1.0 build). The worst margins were 8.1 on the grid and 4.9 on a clock net
in release 1.1 (run r23), and 8.3 and 5.8 in release 1.0. Release 1.2's
buffer-only tree has fewer and larger clock buffers, and its worst clock
net carries 287 fF where release 1.1's carried 262 fF.

Fill and density
----------------

The block carries no metal or active fill: its rows hold filler cells
only, and no fill shapes are drawn. That is on purpose for a block that
may take a metal-only change (the group switch): fill on the routing
layers would have to be cut back wherever such a change routes, so the
chip's fill step, run once after the last change, should fill the block's
area with the rest of the die. The sign-off's DRC does not check density.
``make density`` runs the kit's density deck alone on a GDS (the base's
final GDS unless ``DENSITY_GDS`` names another) and fails on the unfilled
block. Its global densities on the base of release 1.2 (run r24; the
deck was not run on its ECO revision, whose metal differs in 303 nets),
with release 1.1's base (run r23) beside them:

.. list-table::
   :header-rows: 1

   * - layer
     - 1.2 base
     - 1.1 base
     - kit's range
   * - Activ
     - 31.6%
     - 31.5%
     - 35% to 55%
   * - GatPoly
     - 22.3%
     - 22.4%
     - at least 15%
   * - Metal1
     - 26.2%
     - 26.0%
     - 35% to 60%
   * - Metal2
     - 14.9%
     - 15.0%
     - 35% to 60%
   * - Metal3
     - 17.3%
     - 17.2%
     - 35% to 60%
   * - Metal4
     - 18.8%
     - 18.6%
     - 35% to 60%
   * - Metal5
     - 9.9%
     - 10.3%
     - 35% to 60%
   * - TopMetal1
     - 6.5%
     - 6.5%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25% to 70%

The deck also fails the 800 x 800 um window minimum of 25% on Metal1 to
Metal5 (M1Fil.h to M5Fil.h). The chip's fill must bring the block's area
within these ranges, and the chip must time the block again with the
fill's capacitance, which the views here do not contain.

Not run
-------

- Timing of either revision inside the chip, and flat timing across the
  chip's hierarchy. The chip must read the Liberty views with the
  parasitics of its own wires to our pins.
- Timing with fill. The block has none (Fill and density).
- Any check inside the SRAM macros, which are black boxes to LVS and are
  timed only by the kit's views.
- Scan capture and fault coverage. Scan shift is simulated on both final
  netlists at zero delay.
- Crosstalk noise (glitches on quiet nets) and crosstalk delay with timing
  windows. Crosstalk delay is bounded only by the coupling factors above.
- RMS and peak current in any wire, for which the kit gives no limits, and
  current inside the cells and SRAMs.
