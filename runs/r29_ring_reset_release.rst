r29: the ring node's core reset, laid out again at both lane counts
====================================================================

The ring node took a write or read request in the first ring_clk cycles
after core_rst_n fell and answered it done, while the core, already in
reset, dropped it (design review, H1). The mend gives the ring node a
synchroniser of its own on core_rst_n with asynchronous assertion, which
closes the handshake from the fall until four ring_clk cycles after its
release. It adds two flops and a mux to every revision, so all four were
laid out again from synthesis in the project checkout with the release
flow (``make handoff verif scan-sim-final floorplan-final eco-handoff
eco-verif``, at both lane counts). Each trial below is the same flow in a
build folder of its own.

First build
-----------

.. list-table::
   :header-rows: 1

   * - revision
     - global route
     - setup on the flow's extraction (ns)
   * - ``thurso_spm``
     - 0 edges over the reserve
     - +0.766
   * - ``thurso_spm_eco``
     -
     - +0.019, at ``refill_ready``
   * - ``thurso_spm8``
     - 18 edges over the reserve, stopped (allowance 8)
     -

Four lanes: the spare band under the geometry SRAM
--------------------------------------------------

The new placement put the frame's registers 250 to 310 um south of the
spare band. The ECO script placed the patch's gates in grid islands near
them, and the patch's reset input took a 400 um branch on the core reset
synchroniser's mux, which drove 125 fF instead of 11 fF::

   u_control.u_core_reset_sync.u_bypass/X (sg13g2_mux2_1)  0.125 pF  slew 0.792  delay 0.716
   ...
   refill_ready (out)                                                    slack -0.004 (hand-off SDC)

The derivative's band already follows the frame unit (design plan,
Spares at eight lanes). Trials:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route
     - ECO setup (ns), the change's endpoints (ns)
   * - l1
     - band of 200 x 76 um centred on the frame unit and the group
       register
     - 1 edge, at the geometry SRAM's south-west corner
     - +1.018, +2.560 (routed with an allowance of 1)
   * - l2
     - l1 and a square of 160 um at that corner held to 12%
     - 1 edge, at the pocket's west edge
     -
   * - l3a
     - l1 and the row of the old band held to 12%
     - 0
     - +0.971, +2.990
   * - l3b
     - l1 and the row of the old band held to 30%, about the spare band's
       own density
     - 0
     - +0.775, +2.821

The release flow takes l3b (``SPARE_LOCUS_NEAR``, ``GEOMETRY_SOUTH_BAND``).

Eight lanes: the north-east corner band
---------------------------------------

The 18 edges lay in a column along the west edge of the 12% square at the
geometry SRAM's north-east corner, at x = 1461.6 and 1497.6 um, y = 1044
to 1180 um, each one to three tracks over. The square's north half
covered the bottom of lane 1's region, so lane 1's cells piled up against
its west edge. Trials k1 to k7 are listed in the design plan (Floorplan at
eight lanes). In every one the column followed the nearest density edge.
k7, a band along the SRAM's pin escape 240 um west of the corner and 40 um
north of its face, short of lane 1's region, left 8 edges, six of them at
the corner, each one track over with free tracks. The release flow takes
it (``CORNER_BOX``). The count depends on the exact placement, and the
allowance of 8 is met with no room.

Eight lanes: the ECO's reset branch
-----------------------------------

The derivative's ECO hung its reset input 438 um from the core reset
synchroniser's mux2_2 (84 fF, 11 fF in the base), since no free spare
buffer stood within half that distance of the mux. Timed with the coupling
doubled, the path from that synchroniser to ``u_wave[7].address_q`` went
from +0.315 ns in the base to -0.049 ns, and the ECO revision failed the
crosstalk bound at 3 endpoints (-0.099 ns) while the base passed
(+0.016 ns). The ECO script now hangs such a branch on a copy of the net
behind its buffer tree, through buffers and pairs of inverters, that has a
pin within 150 um of each of the branch's pins. It took four branches at
eight lanes and two at four.

Four lanes: the crosstalk bound
-------------------------------

Both four-lane revisions meet the bound with less room than release 1.2
(+0.299 and +0.327 ns). With the coupling doubled the worst path runs from
the ``refill_data`` inputs, 3.8 ns after the clock, through eight inverters
across the die to ``u_wave[7]``'s data register::

   refill_data[8] (in)                                   6.495
   rebuffer6044/X (sg13g2_buf_2)      0.150 pF  0.480   10.132
   u_wave[7].u_sram.din_q[8]$_DFF_P_/D                  10.163
   slack (MET)                                           0.052

At four lanes the refill words go from the port to the wrappers in one
cycle, as the interface note's refill timing allows. We did not change the
four-lane RTL further.

Release runs
------------

Each is ``make signoff`` or ``make signoff8`` with ``SIGNOFF_FLAGS="-j 7
--record"`` in a clean clone, with an empty build folder and an empty HOME,
one whole sign-off at a time.

- r30, four lanes, commit bb3a0c5: the base passed every check (SIGNOFF
  PASS, 29 passed). The ECO revision failed its rebuilt check alone (5 of
  9): its timing views and spare list had been committed before the ECO
  script's buffer-tree copies, and differed in 45, 35 and 27 Liberty
  entries on ``refill_data``. Commit e59ea03 commits them as built. DRC
  with the kit's extra rules took 2,801 s.
- r31, eight lanes: the clone was built at commit c55931d and pulled to
  e59ea03, which changes only committed views, before the sign-offs, so
  every stage was kept. SIGNOFF PASS for both revisions (29 and 30
  passed), crosstalk bound passed on both, view-pins 691 pins and pin order
  equal to the committed ones. The final DEFs equal those of the project
  checkout's build byte for byte. Build 18 minutes, checks and sign-offs
  73 minutes, DRC 2,973 s and 3,004 s.
- r32, four lanes, commit e59ea03, in r30's clone: every stage was made
  again, since the bench list in design.json had changed, and the final
  DEFs came out byte-equal to r30's. SIGNOFF PASS for thurso_spm (29
  passed) and thurso_spm_eco (30 passed), with the figures of r30, the
  crosstalk bound passed on both, view-pins 691 pins and pin order equal
  to release 1.1's. DRC 2,384 s and 2,674 s, bench 13 of 13 and 17 of 17
  with ``reset_window``.

.. list-table::
   :header-rows: 1

   * - figure
     - r28 base (2.0)
     - r31 base (2.1)
     - r31 ECO (2.1)
     - r30 base (1.3)
     - r30 ECO
   * - setup, hold (ns)
     - +0.542, +0.103
     - +0.501, +0.077
     - +0.501, +0.077
     - +0.780, +0.089
     - +0.780, +0.089
   * - coupling doubled, setup (ns)
     - +0.277
     - +0.016
     - +0.016
     - +0.052
     - +0.051
   * - power (mW): clock, registers, logic, SRAMs
     - 40.80: 9.19, 17.93, 12.14, 1.53
     - 40.10: 8.49, 17.97, 12.09, 1.55
     - 40.11: 8.49, 17.97, 12.10, 1.55
     - 28.23: 5.94, 12.71, 9.09, 0.48
     - 28.23: 5.95, 12.70, 9.09, 0.48
   * - static IR drop
     - 0.080%
     - 0.136% (1.63 mV)
     - 0.136%
     - 0.110% (1.32 mV)
     - 0.110%
   * - core_clk latency, skew in the sign-off (ns)
     - 2.239, 0.218
     - 2.120, 0.290
     - 2.120, 0.280
     - 2.550, 0.211
     - 2.551, 0.211
   * - cells at synthesis, placed
     - 71,673, 93,998
     - 71,753, 93,102
     - 71,699, 93,102
     - 48,748, 69,997
     - 48,710, 69,997
   * - ECO
     -
     -
     - 149 gates, 11 buffers, 6 flops, 431 nets rerouted, 0 cells moved
     -
     - 107 gates, 15 buffers, 6 flops, 321 nets rerouted, 0 cells moved
   * - workload run
     - 338,533 ns
     - 347,086 ns
     - 347,086 ns
     - 333,231 ns
     - 333,231 ns

Not run on these layouts: the strict antenna deck at the SRAM pins, the
density deck, electromigration (``make em``) and the power and tree tables
of the plan. The derivative's sign-off skew of 0.290 ns is over the plan's
aim of 0.25 ns, and its crosstalk bound holds by 0.016 ns.

Pictures of the release layouts: the derivative's placement by unit
(``units_r29.png``), its congestion map (``congestion_r29.png``) and its
core_clk tree (``clock_tree_r29.png``), and the four-lane placement by unit
(``units4_r29.png``).
