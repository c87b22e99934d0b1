r22: first release run of 1.1, spare cells and the metal-only group switch
==========================================================================

The first release run of 1.1: ``make signoff`` on a clean clone of commit
a6a3480, with ``build`` linked to a new empty folder and an empty HOME, on
15 cores. It passed, but its base missed the project's crosstalk bound
(below), so the flow gained a transition limit and release 1.1 was run
again as r23 (``runs/r23_release11.rst``) on commit ab4ce50, which is the
release. The figures here are those of a6a3480. The run rebuilt both
revisions from the RTL to GDS and their hand-off views, ran the project's
own checks and the whole sign-off of each, the kit's extra DRC rules
included.

::

   SIGNOFF PASS thurso_spm: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS thurso_spm_eco: 32 passed; not applicable: levels, faults
   real	73m15.161s
   EXIT 0

Project checks in the same run: scan shift and the floorplan check on
both final layouts, and the four-state reset simulation on the base's
synthesized netlist and the ECO's final one:

::

   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (64 s)
   SCAN SHIFT PASS: 16 chains, 7837 flops, 1081 shift cycles, A_MEN of all 14 SRAMs low throughout (80 s)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes
   floorplan: 8 passed, 0 failed        (base: 42 idle spare flops off the chains)
   floorplan: 8 passed, 0 failed        (ECO: 36 idle spare flops off the chains)

The sign-off's ``rebuilt`` check found the committed views in ``views/``
equal to the rebuilt ones for both revisions (LEF, three Liberty views,
two SDCs, pin order, scan chain description, spare list: 9 of 9 each).
The ECO's ``frozen`` check, with ``base_layers``, ports, pins, pin order,
outline and clock tree, found 0 changes in each of its 6 items, and its
goal of at most 300 cells added or moved read 0.

Figures against release 1.0
---------------------------

Release 1.0's figures are those of run r19 (``runs/r18_release.rst``).
All come from the sign-off's report.json files, but the overflow, which
is the flow's global route.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 base
     - r22 base
     - r19 ECO
     - r22 ECO
   * - setup slack, slow corner, func (ns)
     - +0.816
     - +0.766
     - +0.797
     - +0.600
   * - hold slack, fast corner (ns)
     - +0.083
     - +0.116
     - +0.083
     - +0.116
   * - hold slack, slow corner, shift (ns)
     - +0.300
     - +0.380
     - +0.300
     - +0.380
   * - cells at synthesis
     - 49,561
     - 49,561
     - 49,512
     - 49,512
   * - placed cells
     - 67,096
     - 68,033
     - 67,128
     - 68,033
   * - cell area (um2)
     - 1,034,838
     - 1,041,384
     - 1,035,429
     - 1,041,384
   * - utilisation (%)
     - 55.6
     - 55.8
     - 55.6
     - 55.8
   * - wire length (um)
     - 3,978,246
     - 4,008,593
     - 3,983,033
     - 4,033,420
   * - vias
     - 468,937
     - 470,010
     - 469,386
     - 470,890
   * - global route overflow
     - 0
     - 0
     - 0
     - not reported (incremental)
   * - power on the workload (mW)
     - 47.46
     - 46.52
     - 47.50
     - 46.53
   * - static IR drop
     - 0.095% (1.145 mV)
     - 0.110% (1.319 mV)
     - 0.095% (1.145 mV)
     - 0.110% (1.322 mV)
   * - core_clk latency, skew (ns)
     - 2.012, 0.209
     - 1.760, 0.185
     - 2.013, 0.222
     - 1.761, 0.185
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cells added, removed, moved, resized by the ECO
     -
     -
     - 100, 68, 0, 0
     - 0, 0, 0, 0

The base gained 1,052 spare and tie cells (11,284 um2) but only 937
placed cells in all, so the flow placed 115 fewer cells of its own (tree,
repair and antenna cells); which of them was not traced. The base's setup
fell by 50 ps and its hold rose by 33 ps; the power fell by 0.9 mW and the
core_clk latency by 0.25 ns. The causes of these moves were not traced.
The mutant count rose because the sign-off proved release 1.0's second
survivor equal to the design and drew another mutant in its place
(verification plan, Mutants).

The metal-only ECO
------------------

From the ECO stage's summary (``build/eco/eco_summary.txt``) and spare list
(``build/eco/spares.txt``):

.. list-table::
   :header-rows: 1

   * - spare type
     - used
   * - ``sg13g2_inv_1``
     - 22
   * - ``sg13g2_nand2_1``
     - 35
   * - ``sg13g2_nand3_1``
     - 6
   * - ``sg13g2_nor2_1``
     - 14
   * - ``sg13g2_nor3_1``
     - 4
   * - ``sg13g2_a21oi_1``
     - 4
   * - ``sg13g2_o21ai_1``
     - 15
   * - ``sg13g2_mux2_1``
     - 6
   * - ``sg13g2_sdfrbpq_1``
     - 6
   * - ``sg13g2_buf_2``
     - 7 (2 to keep a net's fanout at 8, 5 on long branches)

- 119 spares used: 98 from the locus band, 21 from six grid islands
  (``grid_0_1``, ``grid_0_2``, ``grid_1_1``, ``grid_1_2``, ``grid_1_3``,
  ``grid_3_2``), none from the island in front of the geometry SRAM's
  control pins. No delay cell and no spare diode was needed: hold at the
  change's endpoints is +0.175 ns, setup +1.942 ns.
- Spares left near the locus (locus band and pins island), 246: 41
  ``inv_1``, 53 ``nand2_1``, 17 ``nand3_1``, 19 ``nor2_1``, 9 ``nor3_1``,
  8 ``a21oi_1``, 22 ``o21ai_1``, 10 ``xor2_1``, 9 ``mux2_1``, 13
  ``buf_2``, 20 ``dlygate4sd3_1``, 9 ``sdfrbpq_1``, 10 ``antennanp`` and 6
  spare tie cells. 711 spares are free over the whole core.
- 25 base gates are left dead and unconnected in place.
- Nets rerouted: 291 by the sign-off's count. The ECO script counts 258:
  the nets that it rewired and that still exist. The wire comparison
  (``python3 scripts/eco_wires.py`` on the two final DEFs) also finds 291
  nets whose wires differ, 25 of them gone with the dead gates'
  connections; the remaining 8 over the script's count were not traced.

::

   nets in base 65102, in ECO 65196; nets whose wires differ 291 (new 119, gone 25)
   layer        nets   before um    after um
   Metal1        283         0.0         0.0
   Metal2        291      2243.2      4047.3
   Metal3        262      5907.6     12735.6
   Metal4        146      1336.3      9741.2
   Metal5         75      1908.2      9698.3

  Every routing layer from Metal2 to Metal5 changed, and Metal1 only in the
  via landings at the pins, so the change needs new masks for every metal
  and via layer up to Via4 but none below Metal1.

Strict antenna rules
--------------------

``make antenna-strict`` on both final GDS files of this run, outside
``make signoff``:

::

   base: antenna-strict: 693.41 s, 3370428 kB
         markers: 0 in 31 rules
   ECO:  antenna-strict: 847.82 s, 3314892 kB
         markers: 0 in 31 rules

Density
-------

The kit's density deck alone (its ``run_drc.py --density_only`` on 8
threads, by hand; ``make density`` now runs the same) on both final GDS
files of this run, 640 s and 670 s. Both fail, as an unfilled block must (integration notes, Fill
and density): base Activ 31.39%, Metal1 25.85%, Metal2 14.86%, Metal3
17.18%, Metal4 18.53%, Metal5 10.04%, TopMetal1 6.51%, TopMetal2 0%; the
ECO within 0.05 point of these. Violated rules: AFil.g, M1.j to M5.j,
M1Fil.h to M5Fil.h, TM1.c and TM2.c.

Crosstalk and current stand-ins
-------------------------------

``make crosstalk em SI_SIGNOFF=...`` on each revision's sign-off folder of
this run; the tables are in the integration notes (Crosstalk and
electromigration). The coupling bound fails in both revisions: at a factor
of 2, the base misses setup by 1.049 ns at 11 endpoints and the ECO by
1.099 ns at 19; at 1.5, by 0.066 ns at 2 and 0.232 ns at 5. Hold holds
with +0.075 ns. The current check passes, worst margin 5.4 on a clock net
and 6.9 on the Metal1 rails.

Files
-----

::

   5b8e36d7e1057127f2b288a4fd879a3b  base final DEF
   94434f2f5b6fb98b68690a6eeea4f365  base final GDS
   e18222f1e480bcc1a6823b01b6886886  ECO final DEF
   b052be96b478ae5cef2d7af4703bc143  ECO final GDS

The pictures ``runs/units_r22.png`` (placement by unit, with the spare
islands) and ``runs/congestion_r22.png`` (the router's use of the free
tracks) were drawn from the base's final DEF of this run by ``make
image-units`` and ``make image-congestion``.

Release 1.0 from its tag
------------------------

``make eco`` on a clean clone of commit 807620b (release 1.0), with an empty
build folder and an empty HOME, rebuilt both revisions of release 1.0 to
GDS in 2 min 34 s. Their final DEFs are byte for byte those of r19:

::

   8e24965476ddc7f160c8c69275044f88  base final DEF
   fd7602f8e33c434e1198b1adb479536a  ECO final DEF (the cell-adding ECO)

The sign-off was not run again on them.

CI
--

``.ci/run`` on a clean clone of the commit that adds this record, with
HOME unset: ``ci: 7 passed, 0 failed`` in 8 min 48 s.

Not run
-------

- Metal density; the SRAMs' insides (black boxes to DRC and LVS).
- Scan capture and fault coverage; timed gate-level simulation.
- Crosstalk with timing windows and crosstalk noise; RMS and peak current.
