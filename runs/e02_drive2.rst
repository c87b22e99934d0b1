e02: drive-2 spares for the group switch
========================================

Builds of the base and the metal-only ECO in the working build folder,
after release 1.1's ECO revision missed the crosstalk stand-in's doubled
coupling by 0.314 ns (run r23). Each base went through ``make final``,
then ``make eco``, and was judged by the sign-off with
``--only timing,layout`` (base) or ``--only timing,layout,logic,goals``
(ECO), each with an ``--out`` of its own, and by ``make crosstalk`` on
that folder. The figures below come from the last build, commit 8853a76
(sign-off folders ``so_base2`` and ``so_eco4``, crosstalk folders
``si_base2`` and ``si_eco4``).

Cause
-----

The release 1.1 ECO's failing path, from ``make crosstalk`` on a fresh
timing run of its build, ran through seven single-drive spares of the
locus band::

   0.030    0.349    0.458    4.939 v spare_locus_nand2_1_138/Y (sg13g2_nand2_1)
   0.048    0.960    0.925    5.864 ^ spare_locus_nor3_1_194/Y (sg13g2_nor3_1)
   0.041    0.715    0.922    6.786 v spare_locus_nand3_1_160/Y (sg13g2_nand3_1)
   0.053    0.757    0.889    7.675 ^ spare_locus_nor2_1_169/Y (sg13g2_nor2_1)
   0.122    1.207    1.322    8.997 v spare_locus_nand2_1_77/Y (sg13g2_nand2_1)
   0.063    1.101    1.348   10.345 ^ spare_locus_o21ai_1_227/Y (sg13g2_o21ai_1)
                             -0.314   slack (VIOLATED)

The nets were long because the band was filled kind by kind: the inverters
stood at its west end, the ``nand3_1`` and ``nor2_1`` spares in a row
above, and so on, so a spare could stand up to 235 um from the nearest
spare of a kind it needed. The switch's spare-driven nets came to 15,700 um.

Fix
---

The band now holds its kinds interleaved, and drive-2 spares beside the
drive-1 ones (design plan, Spare cells). The ECO script gives a gate whose
output net spans over 100 um the drive-2 spare of its function, or a buffer
after it (Layout flow, ECO revision). The switch's spare-driven nets now
come to 11,600 um. With the coupling doubled its frame group endpoints
keep +2.853 ns or more::

   0.037    0.749    0.685    4.600 ^ spare_locus_nor3_1_155/Y (sg13g2_nor3_1)
   0.026    0.490    0.653    5.253 v spare_locus_nand3_1_174/Y (sg13g2_nand3_1)
   0.072    0.136    0.304    5.782 ^ spare_locus_buf_4_26/X (sg13g2_buf_4)
   0.007    0.135    0.192    6.709 v spare_locus_o21ai_1_58/Y (sg13g2_o21ai_1)
   0.024    0.054    0.185    6.895 v spare_locus_buf_4_330/X (sg13g2_buf_4)
                              2.853   slack (MET)

Three faults came up on the way:

- At a band of 300 um the spares of both drives filled six of its seven
  rows, and the global route overflowed by one track at the geometry
  SRAM's south-west corner. The band is 450 um wide now.
- The first ECO on the new base failed the sign-off's equivalence proof
  on 14 registers (frame group, pending group and two switch frame bits).
  ``flow/eco_patch.py`` had matched patched nets to layout nets by their
  values on 8,192 random vectors alone, and took a term that also clears
  on one register write for the core reset, and an incremented frame count
  bit for the bare one. It now also compares the sources that each net
  reads, and the proof passes.
- With the spares moved, the base at a transition limit of 1.0 ns missed
  the doubled coupling by 0.154 ns at 5 endpoints on the slot counter's
  paths to the waveform SRAM enables and the weight address registers, and
  the ECO revision by 0.646 ns at 13. Part of the ECO's loss came from the
  drive pass taking grid ``buf_2`` spares before the branch buffers, which
  left a base gate of the slot compare on a 250 um branch (16 fF to
  61 fF). The flow's limit is now 0.8 ns, and buffers after weak gates come
  after the branch buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r23 base
     - e02 base
     - r23 ECO
     - e02 ECO
   * - setup, slow corner, func (ns)
     - +0.757
     - +0.818
     - +0.756
     - +0.818
   * - hold, fast corner (ns)
     - +0.081
     - +0.108
     - +0.081
     - +0.107
   * - crosstalk, coupling doubled, setup (ns)
     - +0.349
     - +0.590
     - -0.314 (1)
     - +0.561
   * - crosstalk, coupling doubled, hold (ns)
     - +0.054
     - +0.054
     - +0.054
     - +0.054
   * - crosstalk, coupling 1.5 times, setup (ns)
     - +0.681
     - +0.735
     - +0.648
     - +0.735
   * - placed cells
     - 69,994
     - 70,148
     - 69,994
     - 70,148
   * - cell area (um2)
     - 1,061,687
     - 1,069,990
     - 1,061,687
     - 1,069,990
   * - wire length (um)
     - 4,093,094
     - 4,083,876
     - 4,118,080
     - 4,103,989
   * - power on the workload (mW)
     - 46.91
     - 47.95
     - 46.92
     - 47.96
   * - spare cells, of them spares
     - 1,052, 830
     - 1,208, 959
     -
     -
   * - spares used (locus, grid)
     -
     -
     - 119 (98, 21 in 6 islands)
     - 131 (114, 17 in 5 islands)
   * - nets rerouted by the ECO
     -
     -
     - 288
     - 327

The worst path with the coupling doubled is a lane multiplier's in the
base (``u_lane[3].u_lane.product_ii[30]``) and, in the ECO revision, a
base path from the core reset synchroniser into
``u_control.u_regs.mem_data[25]``. The change's own worst endpoint there is
the GROUP read-back bit (``u_control.u_regs.reply_data[15]``, +0.973 ns),
whose gates stand partly in grid islands. The sign-off's equiv, rtl,
frozen, structure and crossings checks pass on the ECO revision, with no
cell added, moved, removed or resized (``eco_cells`` 0).

The ECO stage's summary (``build/eco/eco_summary.txt``) and spare list:

.. list-table::
   :header-rows: 1

   * - kind
     - locus band
     - grid islands
   * - ``inv_1``, ``inv_2``
     - 15, 6
     - 1, 0
   * - ``nand2_1``, ``nand2_2``
     - 26, 4
     - 5, 0
   * - ``nand3_1``
     - 4
     - 2
   * - ``nor2_1``, ``nor2_2``
     - 9, 4
     - 1, 0
   * - ``nor3_1``, ``nor3_2``
     - 2, 0
     - 2, 0
   * - ``a21oi_1``, ``a21oi_2``
     - 3, 1
     - 0, 0
   * - ``o21ai_1``
     - 14
     - 1
   * - ``mux2_1``, ``mux2_2``
     - 5, 1
     - 0, 0
   * - ``buf_2``, ``buf_4``
     - 7, 7
     - 5, 0
   * - ``sdfrbpq_1``
     - 6
     - 0

Of 30 nets over 100 um, 16 took a drive-2 gate, 9 a buffer after the gate
(7 ``buf_4``, 2 ``buf_2``) and 5 kept a single-drive gate: all five stand
in grid islands, whose one ``buf_2`` the branch buffers took. Two fanout
and 8 branch buffers sit on base nets, and no delay cell or spare diode
was needed. ``scripts/eco_wires.py`` on the two final DEFs::

   nets in base 67138, in ECO 67244; nets whose wires differ 327 (new 131, gone 25)
   layer        nets   before um    after um
   Metal2        317      2142.0      4173.7
   Metal3        297      6408.8     11492.0
   Metal4        134      2554.0      9984.4
   Metal5         78      6140.8     11708.0

::

   3f4efc588e4845a523e524c9fba9f7ea  base final DEF
   996b82dd8676967151d4babb5b1cc5fa  ECO final DEF

Not run
-------

- The rest of the sign-off (lock, design, bench, coverage, mutants,
  gatesim, DRC, LVS, rebuilt) and the project's own scan shift, reset and
  floorplan checks. The committed views in ``views/`` are release 1.1's
  and differ from these builds', so the sign-off's rebuilt check will fail
  until ``make views`` is run on the next release build.
- ``make em``, ``make antenna-strict`` and ``make density`` on these GDS
  files.
- The goals check fails on power (47.96 mW against release 1.2's 42.0 mW),
  which the 0.8 ns limit raises by 0.72 mW; the bench figures of the goals
  were not measured in these partial runs.
