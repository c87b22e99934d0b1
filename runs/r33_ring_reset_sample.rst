Runs r33 to r35: the ring node's sample of core_rst_n
=====================================================

Cause
-----

Release 1.3 gave the ring node its own copy of core_rst_n, asserted
asynchronously, and fed it straight into the node's logic: the settle
count, core_clear and through them the handshake, the reply capture, the
fetch's status and hit, the request toggle and the output byte. A fall of
core_rst_n therefore reached many register inputs at once, between two
ring_clk edges, through logic of unequal delay. Where it fell inside that
spread before an edge, some registers took it and others did not. RTL
simulation cannot show this, because every flop there takes the change at
the same edge.

We wrote two checks that see it (design review, H2):

- ``make reset-paths`` traces the outputs of the three reset synchronisers
  that assert asynchronously through a flat netlist to every register
  input. Only clear pins, and the one sampling register, may be reached.
- ``make race-sim`` synthesizes the node with its two reset synchronisers
  onto the slow corner's cells, writes their SDF, and simulates it with the
  delays annotated while core_rst_n falls in 10 ps steps up to 4 ns ahead
  of the edge that takes a fetch's byte 3 with the reply 0xFFFF waiting
  (sweep a) and ahead of the edges that take and load a reply (b, b_load).

On release 1.3 both fail:

.. code-block:: text

   u_control.u_core_reset_ring_sync.u_bypass: 0 clear pins, 0 sampling inputs, 58 other data inputs, 0 clock pins
   reset_paths: FAIL, 58 register data inputs reached

   SWEEP a: 401 points, 132 done, 253 error, 161 failures
     a: done after the fall at 132 points, 0.000 to 1.310 ns ahead
     a: error with wrong data at 13 points, 1.480 to 1.600 ns ahead
     a: status neither done nor error at 16 points, 1.320 to 1.470 ns ahead
   SWEEP b: 401 points, 401 done, 0 error, 401 failures
   SWEEP b_load: 401 points, 390 done, 11 error, 390 failures
     b_load: done with wrong data at 71 points, 1.430 to 2.130 ns ahead

The reset_paths figures are from release 1.3's synthesized netlist and its
final netlist (run r32), which agree. The window of sweep a depends on the
delays: with the SDF written without a wire load it moved to 1.09 to
1.28 ns. Failures of sweep b and some of sweep a count replies delivered
from before the reset, which the revised interface note no longer allows.

Fix
---

One ring_clk flop (``u_ring.core_running``) samples the copy, and every
decision of the node reads the sample. The sample closes the handshake one
edge after the fall. A request taken at that edge is still handed to the
core, which drops it because its own reset is asserted before the toggle
crosses, and its status byte, one edge later, is turned to error from the
sample. The sample also ends any read at the node. The handshake now
refuses a request whose byte 4 is taken up to the seventh ring_clk edge
after core_rst_n rises, one edge later than before, and the figures of 16
core_clk and 12 ring_clk cycles stand. The interface note states the new
window and which fetch may carry a lost reply in its data bytes while
answered error.

The interface note of commit 4137ade (releases 1.4 and 2.2) still gave
release 1.3's window, refused up to the sixth edge after the rise. The copy
is released at the second edge after the rise and the sample takes it at
the third. At that edge the settle count still reads the old sample and is
loaded with 4, so it reaches 0 at the seventh edge and the handshake opens
for a byte 4 taken at the eighth. This count was read from the RTL (the
settle count and core_clear in spm_ring.sv) and was not simulated as a
test of its own. Only the note was corrected, because requests are still
answered within the 12 ring_clk cycles after the later reset ends.

.. code-block:: text

   u_control.u_core_reset_ring_sync.u_bypass: 0 clear pins, 1 sampling inputs, 0 other data inputs, 0 clock pins
   u_control.u_ring_reset_sync.u_bypass: 22 clear pins, 0 sampling inputs, 0 other data inputs, 0 clock pins
   u_passthrough.u_reset_sync.u_bypass: 2 clear pins, 0 sampling inputs, 0 other data inputs, 0 clock pins
   reset_paths: pass

   SWEEP a: 401 points, 0 done, 401 error, 0 failures
   SWEEP b: 401 points, 0 done, 401 error, 0 failures
   SWEEP b_load: 401 points, 0 done, 401 error, 0 failures

reset_paths passes on both designs' synthesized netlists and on the final
netlists of all four revisions of run r33. In sweep a every point ends with the whole reply and
status error, which the note allows for a fetch whose byte 3 is taken at
the first edge after the fall. At 13 points of each sweep the sample's
input changes inside its setup time, and those pass whichever way it
resolves. The timed simulation uses a wire-load estimate, the slow corner
only, and no metastability model.

Layout (run r33)
----------------

All four revisions were laid out again in the project checkout.

- Four lanes. The frame unit's cells now centred on the sine SRAM
  (677.6, 627.7 um), so the spare locus band found no free site (FLW-0991).
  The band now moves to the nearest place clear of SRAMs, halos and
  blockages, up or down first (to y 512.6 to 588.6 um; at eight lanes
  521.2 to 597.2 um).
- Four lanes. Global route then left one vertical gcell edge a track over
  the reserve at the geometry SRAM's north-east corner, beside its last
  data pin (capacity 8, usage 9). A box of 12% density 80 um about that
  corner, as the north-west corner has, cleared it, and the next route
  left one at the north-west corner (capacity 11, usage 12), with free
  tracks in both cases. Both sit in gcells that the SRAM's edge cuts in
  two, where every wire between the channels crosses row B.
- We routed that placement alone with other settings. Routes only, no
  placement change:

  =====================  ===============  ===============
  global route alone     four lanes       eight lanes
  =====================  ===============  ===============
  as the flow (0.60)     1 edge           1 edge
  60 congestion rounds   1 edge
  Metal2 reserve 0.55    0 edges          7 edges
  Metal2 reserve 0.50                     6 edges
  =====================  ===============  ===============

  The four-lane flow now takes 0.55 on Metal2 for its routes alone
  (``GRT_METAL2_RESERVE``), after placement has used the floorplan's 0.60.
  The derivative keeps 0.60, and its flow's own route leaves 5 edges
  within its allowance of 8 (the standalone route read 1).
- Eight lanes. The derivative's ECO hung a long branch on a buffer-tree
  copy that already had eight loads, and the sign-off's fanout check failed
  at rebuffer8008 (9 against 8) in every mode and corner. The ECO script now
  takes a copy only where it stays within 8. Both ECOs keep 0 cells added
  or moved.
- The derivative's base DEF rebuilt byte-equal after the four-lane
  settings were added, so they leave it as it was.

Checks on run r33's layouts (``signoff run --only slack,electrical`` and
``make crosstalk``), before the release runs:

==================  ===========  ===========  ================  ==========
revision            setup ns     hold ns      doubled coupling  electrical
==================  ===========  ===========  ================  ==========
thurso_spm          +1.055       +0.077       +0.374            pass
thurso_spm_eco      +1.054       +0.077       +0.375            pass
thurso_spm8         +0.547       +0.087       +0.308            pass
thurso_spm8_eco     +0.548       +0.087       +0.309            pass
==================  ===========  ===========  ================  ==========

The crosstalk bound had +0.052 and +0.016 ns at releases 1.3 and 2.1.

Release run r35 (derivative, release 2.2)
-----------------------------------------

``make signoff8 SIGNOFF_FLAGS="-j 7 --record"`` in a clean clone with an
empty build folder and an empty HOME. The clone was built at commit
ada7119 and brought to commit 4137ade before the sign-off; the commits in
between change the testbench, the Makefile's checks and documents, so
``make signoff8`` made the ECO's stages again (the bench is an input of
its patched sources) and ran every check. Both final DEFs equal run r33's.

.. code-block:: text

   SIGNOFF PASS thurso_spm8: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS thurso_spm8_eco: 30 passed; not applicable: lock, levels, faults, record
   crosstalk: pass (split slow setup +0.308 ns, both revisions +0.308 and +0.309)
   view-pins: 691 pins and the pin order equal those of HEAD
   real    75m17s

=============================  ====================  ====================
figure                         thurso_spm8           thurso_spm8_eco
=============================  ====================  ====================
setup, hold                    +0.547, +0.087 ns     +0.548, +0.087 ns
doubled coupling               +0.308 ns             +0.309 ns
static IR drop                 0.177% (2.12 mV)      0.177% (2.12 mV)
power (workload, typical)      40.61 mW              40.63 mW
cells at synthesis, placed     71,622, 94,079        71,538, 94,079
cell area                      1,395,268 um2         1,395,268 um2
core_clk latency, skew         1.985, 0.372 ns       the same
mutants, lines, branches       29/30, 99.7%, 98.8%   the same
DRC with extra rules           clean (3,276 s)       clean (3,361 s)
ECO                                                  149 gates, 11 buffers,
                                                     6 flops, 0 cells
                                                     added or moved, 443
                                                     nets rerouted
=============================  ====================  ====================

``make em`` on both sign-offs passed (the grid's worst margin 7.2 on
Metal1, the clock nets' 3.3). The strict antenna deck found 0 markers on
run r33's GDS of the base (1,282 s), whose final DEF r35 rebuilt
byte-equal.

The skew of 0.372 ns is further over the plan's aim of 0.25 ns than
release 2.1's 0.290 ns. Coverage misses three statements of the ring node:
a fetch that finds the read still outstanding (not ready), and a reply that
comes back with the error flag. Release 1.3 reached them only through a
read that waited across a core reset, which the sample now ends. At the
specified clocks the reply is ready before any fetch's byte 3 can pass (a
later bench run sent 24 fetches straight behind read requests at eight
core_clk phases, and none found the read outstanding), and every error
reply comes while the node's wait is already cleared or its handshake
closed. They stay in the RTL for a slower core_clk and are listed as open.

Release run r34 (four lanes, release 1.4)
-----------------------------------------

A clean clone of its own, empty build folder and HOME, built at commit
ada7119 (``make handoff eco-handoff``), brought to commit 49f5dc3, whose
stage inputs equal 4137ade's, then ``make signoff SIGNOFF_FLAGS="-j 7
--record"``. All final DEFs equal run r33's.

.. code-block:: text

   SIGNOFF PASS thurso_spm: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS thurso_spm_eco: 30 passed; not applicable: lock, levels, faults, record
   crosstalk: pass (split slow setup +0.374 and +0.375 ns)
   view-pins: 691 pins and the pin order equal those of ab4ce50
   real    50m2s

=============================  ====================  ====================
figure                         thurso_spm            thurso_spm_eco
=============================  ====================  ====================
setup, hold                    +1.055, +0.077 ns     +1.054, +0.077 ns
doubled coupling               +0.374 ns             +0.375 ns
static IR drop                 0.115% (1.37 mV)      0.115% (1.37 mV)
power (workload, typical)      29.09 mW              29.09 mW
cells at synthesis, placed     48,613, 70,999        48,773, 70,999
cell area                      1,090,924 um2         1,090,924 um2
core_clk latency, skew         2.423, 0.209 ns       2.428, 0.208 ns
mutants, lines, branches       29/30, 99.6%, 98.8%   29/30, 99.6%, 98.8%
DRC with extra rules           clean (2,325 s)       clean (2,168 s)
ECO                                                  120 gates, 10 buffers,
                                                     6 flops, 0 cells
                                                     added or moved, 338
                                                     nets rerouted
=============================  ====================  ====================

Power is 0.86 mW above release 1.3's 28.23 mW (clock 6.75, registers
12.70, logic 9.15, SRAMs 0.49 mW) and under the goal of 42.0 mW. ``make
em`` passed on both sign-offs (Metal1 rails' margin 10.0, the worst clock
net's 3.4). The strict antenna deck found 0 markers on run r33's base GDS
(979 s). The density deck was not run. The lock check passed for all four
configurations in the project checkout. ``make ci`` on a clean clone of
commit a042581 passed 8 of 8 steps in 10 minutes.
