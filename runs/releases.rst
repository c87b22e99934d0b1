Releases
========

The four-lane block ``thurso_spm`` has had five releases and the
eight-lane derivative ``thurso_spm8`` three. Each is named by its commit
alone, and each signed-off release was judged in both revisions by whole
runs that rebuilt them from the RTL to GDS.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - target
     - verdict
   * - 1.0
     - 807620b
     - r19
     - ``make release``
     - SIGNOFF PASS for both revisions
   * - 1.1
     - ab4ce50
     - r23
     - ``make signoff``
     - SIGNOFF PASS for both revisions
   * - 1.2
     - 52f6b66
     - r25
     - ``make signoff``
     - SIGNOFF PASS for both revisions
   * - derivative, first pass
     - f288023
     - r26
     - ``make signoff8``
     - SIGNOFF PASS for the base, SIGNOFF FAIL for the ECO revision
   * - 2.0 (derivative)
     - 7ec7b75
     - r28
     - ``make signoff8``
     - SIGNOFF FAIL for both revisions, in the workload run's length alone
   * - 1.3
     - e59ea03
     - r30, r32
     - ``make signoff``
     - SIGNOFF PASS for both revisions (r32; r30 failed the ECO revision's rebuilt check alone)
   * - 2.1 (derivative)
     - e59ea03
     - r31
     - ``make signoff8``
     - SIGNOFF PASS for both revisions
   * - 1.4
     - 4137ade
     - r34
     - ``make signoff``
     - SIGNOFF PASS for both revisions
   * - 2.2 (derivative)
     - 4137ade
     - r35
     - ``make signoff8``
     - SIGNOFF PASS for both revisions

Releases 1.0 and 1.1 were signed off against the limits as they stood at
their commits. The power goal, the locked workload window and the locked
testbench came in with release 1.2. Both earlier releases stay buildable
from their commits. The figures below come from the sign-off's report of
each revision, and the bench figures are those of the workload run.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - core clock setup, slow corner, 5% OCV
     - 8.51 ns, 250 ps uncertainty
   * - hold, every mode and corner
     - 50 ps uncertainty
   * - setup with every coupling capacitor doubled (the project's bound)
     - at least 0, slow corner
   * - sample interval, gradient latency
     - at most 48 cycles each
   * - lanes
     - 8, or 4 at 48 cycles a sample
   * - cells
     - about 32,000 (estimate), at most 96,000 logic cells at four lanes
       and 142,800 at eight
   * - functional ECO
     - about 80 gates and 7 flops, at most 300 cells added or moved
   * - macro area
     - at least 1,099,000 um2
   * - outline
     - about 1.6:1, 52% starting utilization, fixed at RTL freeze
   * - power (workload)
     - at most 42.0 mW (from release 1.2, four lanes), with the clock,
       register, logic and macro shares in brackets
   * - static IR drop
     - 3% per rail
   * - DRC, LVS, antennas, router
     - clean
   * - coverage
     - 90% of lines and branches
   * - mutants
     - 26 of 30, 14 of 20 in control

The cell count is half again the specification's estimate. The kit has no
full-adder cell, so each 16 x 16 multiplier maps to about 1,000 cells, and
the lane count was set to four at the first synthesis for that reason (run
s01). Flat timing across a hierarchy does not apply, because the block is
flat.

Release 1.0, commit 807620b
---------------------------

Run r19 was a ``make release`` on a clean clone of commit 807620b, under
the sign-off's release bars. At this size those bars leave out the kit's
extra DRC rules, which passed in run r18 on the same layout. The ECO of
this release adds cells. ``ECO_STYLE=cells`` still builds it, on the
current base, in place of the metal-only one.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - core clock setup
     - +0.816 ns
     - +0.797 ns
   * - hold
     - +0.083 ns
     - +0.083 ns
   * - setup with coupling doubled
     - -0.926 ns
     - not recorded
   * - sample interval, gradient latency
     - 48, 47 cycles
     - 48, 47 cycles
   * - lanes
     - 4
     - 4
   * - cells
     - 49,561 at synthesis, 67,096 placed
     - 49,512 at synthesis, 67,128 placed
   * - functional ECO
     -
     - 82 gates and 6 flops, with 100 cells added, 68 removed and none moved
   * - macro area
     - 1,099,308 um2
     - 1,099,308 um2
   * - outline
     - 2534.88 x 1583.82 um die (1.600:1), 52.1% at the floorplan
     - the same
   * - power (workload)
     - 47.46 mW (11.94 / 23.91 / 8.82 / 2.80)
     - 47.50 mW
   * - static IR drop
     - 0.095% (1.15 mV)
     - 0.095% (1.15 mV)
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The base's power split was measured later, in the work on release 1.2.
Run v10 rebuilt the base from commit 807620b and ran that commit's own
sign-off configuration on it with the power check alone, which gave the
same 47.46 mW. The stricter antenna rules at the SRAM pins were run
outside the sign-off on this release's layouts (runs r14 and e01) and found
nothing.

Release 1.1, commit ab4ce50
---------------------------

Run r23 was a ``make signoff`` on a clean clone of commit ab4ce50, the
kit's extra DRC rules included. From this release on, the base carries
spare cells in 29 islands and a locus band, and the ECO is made in metal
alone. The ECO script wires the patched logic onto spares and adds, moves,
removes or resizes no cell, so both revisions share their base layers.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - core clock setup
     - +0.757 ns
     - +0.756 ns
   * - hold
     - +0.081 ns
     - +0.081 ns
   * - setup with coupling doubled
     - +0.349 ns
     - -0.314 ns
   * - sample interval, gradient latency
     - 48, 47 cycles
     - 48, 47 cycles
   * - lanes
     - 4
     - 4
   * - cells
     - 49,561 at synthesis, 69,994 placed (1,052 spare and tie cells)
     - 49,512 at synthesis, 69,994 placed
   * - functional ECO
     -
     - 106 spare gates, 6 spare flops and 7 spare buffers wired, no cell
       added, moved, removed or resized
   * - macro area
     - 1,099,308 um2
     - 1,099,308 um2
   * - outline
     - 2534.88 x 1583.82 um die (1.600:1), 52.1% at the floorplan
     - the same, with the base's layers
   * - power (workload)
     - 46.91 mW (10.91 / 23.94 / 9.26 / 2.80)
     - 46.92 mW
   * - static IR drop
     - 0.110% (1.32 mV)
     - 0.110% (1.32 mV)
   * - DRC, LVS, antennas, router
     - clean, the kit's extra DRC rules included
     - clean, the kit's extra DRC rules included
   * - coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Synthesis of the patched copy gives 49 cells fewer than the base's,
because it restructures logic that the patch does not touch. The ECO
script takes only the changed registers' logic (82 gates), which synthesis
maps to 106 gates of the spare types. The crosstalk stand-in ran outside
``make signoff`` at this release, and the ECO revision missed its bound by
0.314 ns at one endpoint. The stricter antenna rules at the SRAM pins
found nothing on both GDS files (runs r22 and r23). The flow's own setup
figure after routing read 102 ps below the sign-off's, and its hold figure
4 ps above it.

Release 1.2, commit 52f6b66
---------------------------

Run r25 was a ``make signoff`` on a clean clone of commit 52f6b66, with an
empty build folder and an empty HOME, and took 185 minutes. It rebuilt
both revisions to GDS and their views and gave SIGNOFF PASS for both, with
the power goal of at most 42.0 mW on the workload met. The base takes
28.74 mW and the ECO revision 28.76 mW, against 46.91 mW at release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - core clock setup
     - +0.979 ns
     - +0.929 ns
   * - hold
     - +0.104 ns
     - +0.104 ns
   * - setup with coupling doubled
     - +0.299 ns
     - +0.327 ns
   * - sample interval, gradient latency
     - 48, 47 cycles
     - 48, 47 cycles
   * - lanes
     - 4
     - 4
   * - cells
     - 48,882 at synthesis, 70,763 placed (1,208 spare and tie cells)
     - 48,715 at synthesis, 70,763 placed
   * - functional ECO
     -
     - 105 spare gates, 6 spare flops and 26 spare buffers wired, no cell
       added, moved, removed or resized
   * - macro area
     - 1,099,308 um2
     - 1,099,308 um2
   * - outline
     - 2534.88 x 1583.82 um die (1.600:1), 52.1% at the floorplan
     - the same, with the base's layers
   * - power (workload)
     - 28.74 mW (6.48 / 12.70 / 9.07 / 0.48)
     - 28.76 mW (6.49 / 12.70 / 9.08 / 0.49)
   * - static IR drop
     - 0.120% (1.45 mV)
     - 0.120% (1.45 mV)
   * - DRC, LVS, antennas, router
     - clean, the kit's extra DRC rules included
     - clean, the kit's extra DRC rules included
   * - coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The kit's extra DRC rules and the check of the committed views against the
rebuilt ones passed, the crosstalk bound passed on both revisions, and both
revisions' LEF pins and pin order equal release 1.1's. The project's scan
shift and floorplan checks passed on both final layouts, its reset
simulation on the ECO's final netlist and the base's synthesized one, and
its equivalence proof on the base's placed netlist. The sign-off's lock
check, which compares the project's limits with the locked limits where
those stand beside the checkout, had nothing to compare in the clean clone
and was not applicable. It passed in run r24 on the same limits file.

The base carries 959 spares, with the drive-2 spares that the locus band
holds since run e02. Synthesis of the patched copy gives 167 cells fewer
than the base's. The ECO script takes the changed registers' logic (81
gates), which synthesis maps to 105 gates and 2 buffers of the spare
types, and adds 7 buffers near the drivers of long branches and 17 after
weak gates on long nets. It reroutes 303 nets, and 822 of the 959 spares
stay free.

``runs/units_r24.png`` shows the base's placement by unit,
``runs/congestion_r24.png`` its routing congestion and
``runs/clock_tree_r24.png`` its core_clk tree by level, all from run r24,
whose layout run r25 rebuilt byte for byte. The four-lane netlist and both
final DEFs, rebuilt after each later change to a shared file (last on
commit a30077c), are still equal to r25's.

Not run on this release: the stricter antenna rules at the SRAM pins, and
the comparison of the flow's own slack figures with the sign-off's.

First pass of the derivative, run r26
-------------------------------------

The derivative ``thurso_spm8`` is the same design at LANES = 8, one channel
a lane and a sample every 24 cycles, on an outline of its own, with both
revisions. Run r26 was a ``make signoff8`` in the project checkout on the
layouts that the flow of commit 24e98a3 built, and took 278 minutes. Its
record stands at commit f288023, which also holds the ECO bench's fix of
commit a30077c. The figures stand against the derivative's own locked
limits, which set no power goal.

::

   SIGNOFF PASS thurso_spm8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL thurso_spm8_eco (not signed off): 29 passed; failed: gatesim; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - core clock setup
     - +0.995 ns
     - +0.994 ns
   * - hold
     - +0.122 ns
     - +0.114 ns
   * - setup with coupling doubled
     - +0.250 ns
     - +0.263 ns
   * - sample interval, gradient latency
     - 24, 39 cycles
     - 24, 39 cycles
   * - lanes
     - 8
     - 8
   * - cells
     - 71,670 at synthesis (at most 142,800), 96,782 placed (1,208 spare
       and tie cells)
     - 71,416 at synthesis, 96,782 placed
   * - functional ECO
     -
     - 142 spare gates, 6 spare flops and 16 spare buffers wired, no cell
       added, moved, removed or resized
   * - macro area
     - 1,099,308 um2
     - 1,099,308 um2
   * - outline
     - 2715.36 x 1693.44 um die (1.603:1), 52.0% at the floorplan, its own
       outline
     - the same, with the base's layers
   * - power (workload)
     - 42.56 mW (8.17 / 18.01 / 14.85 / 1.54), no goal
     - 42.57 mW (8.17 / 18.00 / 14.86 / 1.54), no goal
   * - static IR drop
     - 0.200% (2.40 mV)
     - 0.200% (2.40 mV)
   * - DRC, LVS, antennas, router
     - clean, the kit's extra DRC rules included
     - clean, the kit's extra DRC rules included
   * - coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The ECO revision's 29 other checks passed. Its gate-level check failed
because ten gate-level runs of the ECO bench stopped on the bench's own aim
of a ring write at eight lanes. The bench patch is fixed, and the ECO
revision's design, bench and gate-level checks then passed on the same
netlists (run r26g). Its whole sign-off was not run again. The stricter
antenna rules at the SRAM pins found 0 markers in 31 rules on both GDS
files. The derivative's RTL is frozen with its outline.

Limits and open points
----------------------

Unless a point names the derivative, it is stated for release 1.2.

- The sign-off's RTL check rests 688 of some 26,300 compare points, all in
  multipliers, on random simulation (run r24). The derivative's rests
  1,136 of 30,710 (run r26). The equivalence of the final netlists with the synthesized ones
  is a proof.
- The mutant survivors are the two of release 1.0, and neither can be
  caught from the ports (verification plan, Mutants). The inverted clock
  at a coefficient term's clock gate survives in both revisions, and a
  stuck bit in a saturation compare survives in both revisions of release
  1.2 (run r24) and in the ECO revision of run r23. The sign-off's own
  proof found that second mutant equal to the design and drew another in
  its place in both revisions of run r22 and in the base of run r23.
- The IR drop rests on assumed chip feed points, a TopMetal2 pair every
  302.4 um (integration notes, Power).
- The SRAMs are black boxes to DRC and LVS. The block carries no metal or
  active fill, on purpose, so that a metal-only change needs no fill cut
  back. The kit's density deck fails on it (Metal1 to Metal5 at 10% to 26%
  against a minimum of 35%, base of run r24), and the chip's fill step must
  fill its area (integration notes, Fill and density).
- Crosstalk is bounded only by the project's own stand-in (integration
  notes, Crosstalk and electromigration). The release 1.2 base needs the
  flow's transition limit of 0.6 ns and setup margin of 0.8 ns to meet it.
  Without the margin and that limit it missed by 0.013 ns (trial t5), and
  the two cost 1.58 mW against the layout without them (t4). The ECO
  revision needed the spare cost of release 1.2, since with the old one it
  missed by 0.139 ns (run r24). The base's margin of +0.299 ns is less than
  the +0.590 ns that the 1.1 RTL had with the same spares (run e02).
- Electromigration is estimated against the kit's DC limits only, with a
  worst margin of 4.5 on a clock net and 10.9 on the grid (base of run
  r24, against 4.9 and 8.1 at release 1.1).
- The metal-only ECO rewires 303 nets (run r25), with wires on Metal2 to
  Metal5 and via landings on Metal1, so it changes every metal and via
  mask, not only the upper ones.
- The grid's spare islands hold one gate of a kind each and no drive-2
  spares, so a later change far from the locus spreads over several
  islands on single-drive gates. On the release 1.2 base the frame's
  registers lie about 280 um from the locus band, which stays where the
  release 1.1 placement put the switch, so the group switch already draws
  on grid islands.
- In run r24 the core_clk tree holds 1,713 buffers, 1.63 times the least
  that the fanout limit allows, against an aim of 1.6. Its skew of
  0.229 ns at the slow corner is over the 0.15 ns that the tree builder
  was given (design plan, Clock tree plan).
- Scan shift is simulated at zero delay, and scan capture is not
  simulated.
- At a start, the ECO bench cannot aim a GROUP write 12 to 47 core_clk
  cycles ahead of the wrap intake, so that part of the window is covered
  only at running wraps, 18 and 16 cycles ahead.
- CI runs the ECO revision's lock, design and bench checks only. Its
  coverage, mutants, gate-level runs and layout checks run in
  ``make signoff``. The same holds for the derivative's revisions, whose
  whole checks run in ``make signoff8``.
- The derivative's global route leaves 6 gcell edges one track over the
  router's reserve, all with free tracks, by the geometry SRAM's
  north-east corner. Its settings allow 8, while the four-lane block
  allows none.
- The derivative meets the crosstalk bound (+0.250 ns) with the four-lane
  flow's setup margin of 0.8 ns and transition limit of 0.6 ns over the
  whole design, whose 11,714 setup rebuffering cells take 5.35 mW. Without
  them the bound fails at the SRAM input registers that the front end
  reaches across the die. Double spacing on the long nets of near-critical
  paths and a margin at those registers alone met it by +0.215 ns in trial
  t8d (runs t8a to t8d). That treatment has not been taken into the
  derivative's flow or signed off.
- The derivative's core_clk tree lies two cells deeper than its plan, with
  a latency of 2.542 ns and a skew of 0.236 ns in the sign-off against
  aims of 2.3 ns and 0.15 ns (design plan, Clock tree plan at eight
  lanes).
- The derivative's views are not committed. Its outline and the floor on
  the workload run's length joined its locked limits after run r26 (commit
  8190d66), so r26 was not judged against them. Its die of 2715.36 x
  1693.44 um and workload run of 341,733 ns lie within them.

Release 2.0 (commit 7ec7b75, run r28)
-------------------------------------

The eight-lane derivative ``thurso_spm8`` and its ECO revision, built and
judged by ``make signoff8`` on a clean clone. Both revisions passed every
check but the floor on the workload run's length, so release 2.0 is not
signed off. Its figures, the failing item and its cause are in
``r28_release20_run.rst``, and the closure trials before it in
``r27_derivative_closure.rst``.

Releases 1.3 and 2.1 (commit e59ea03, runs r30 to r32)
------------------------------------------------------

Both carry the ring node's own synchroniser on core_rst_n (design review,
H1), a new layout of every revision, the spare band centred on the frame
unit at four lanes and the ECO script's branches on buffer-tree copies. The
runs and their figures are in ``r29_ring_reset_release.rst``. Release 1.2
and release 2.0, in that order, gave the README's columns before them:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 base
     - 1.2 ECO
     - 2.0 base
     - 2.0 ECO
   * - setup, hold (ns)
     - +0.979, +0.104
     - +0.929, +0.104
     - +0.542, +0.103
     - +0.542, +0.103
   * - doubled coupling (ns)
     - +0.299
     - +0.327
     - +0.277
     - +0.279
   * - static IR drop
     - 0.120% (1.45 mV)
     - 0.120% (1.45 mV)
     - 0.080% (0.96 mV)
     - 0.080% (0.96 mV)
   * - power (mW)
     - 28.74
     - 28.76
     - 40.80
     - 40.81
   * - cells at synthesis, placed
     - 48,882, 70,763
     - 48,715, 70,763
     - 71,673, 93,998
     - 71,705, 93,998
   * - cell area (um2)
     - 1,088,733
     - 1,088,733
     - 1,391,799
     - 1,391,799
   * - ECO spares wired
     -
     - 105 gates, 26 buffers, 6 flops
     -
     - 141 gates, 16 buffers, 6 flops
   * - strict antenna deck at the SRAM pins
     - not run
     - not run
     - 0 markers
     - 0 markers

Releases 1.4 and 2.2 (commit 4137ade, runs r33 to r35)
------------------------------------------------------

Both carry the ring node's single sample of core_rst_n (design review, H2),
a new layout of every revision, the spare band moved off the SRAMs, the
four-lane box at the geometry SRAM's north-east corner and Metal2 reserve
of its routes, and the ECO script's fanout bound on buffer-tree copies.
The runs and their figures are in ``r33_ring_reset_sample.rst``. Release
1.3 and release 2.1, in that order, gave the README's columns before them:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base
     - 1.3 ECO
     - 2.1 base
     - 2.1 ECO
   * - setup, hold (ns)
     - +0.780, +0.089
     - +0.780, +0.089
     - +0.501, +0.077
     - +0.501, +0.077
   * - doubled coupling (ns)
     - +0.052
     - +0.051
     - +0.016
     - +0.016
   * - static IR drop
     - 0.110% (1.32 mV)
     - 0.110% (1.32 mV)
     - 0.136% (1.63 mV)
     - 0.136% (1.63 mV)
   * - power (mW)
     - 28.23
     - 28.23
     - 40.10
     - 40.11
   * - cells at synthesis, placed
     - 48,748, 69,997
     - 48,710, 69,997
     - 71,753, 93,102
     - 71,699, 93,102
   * - cell area (um2)
     - 1,082,799
     - 1,082,799
     - 1,385,017
     - 1,385,017
   * - ECO spares wired
     -
     - 107 gates, 15 buffers, 6 flops
     -
     - 149 gates, 11 buffers, 6 flops
