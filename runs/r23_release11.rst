r23: release 1.1, with the flow's transition limit
==================================================

The release run of 1.1: ``make signoff`` on a clean clone of commit
ab4ce50, with ``build`` linked to a new empty folder and an
empty HOME, on 15 cores. It rebuilt both revisions from the RTL to GDS and
their hand-off views, ran the project's own checks and the whole sign-off
of each, the kit's extra DRC rules included.

::

   SIGNOFF PASS thurso_spm: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS thurso_spm_eco: 32 passed; not applicable: levels, faults
   real	80m14.888s
   EXIT 0

Project checks in the same run: the equivalence proof of the base's placed
netlist, scan shift on the base's placed and final netlists and on the
ECO's final one, the four-state reset simulation on the base's synthesized
netlist and the ECO's final one, and the floorplan check on both final
DEFs:

::

   EQUIV PASS: .../build/verif/ci_flow.v equals the RTL, Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (76 s)
   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (107 s)
   SCAN SHIFT PASS: 16 chains, 7837 flops, 1081 shift cycles, A_MEN of all 14 SRAMs low throughout (73 s)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes   (base, synthesized)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes   (ECO, final)
   floorplan: 8 passed, 0 failed        (base: 42 idle spare flops off the chains)
   floorplan: 8 passed, 0 failed        (ECO: 36 idle spare flops off the chains)

The sign-off's ``rebuilt`` check found the committed views in ``views/``
equal to the rebuilt ones for both revisions (9 of 9 each). The ECO's
``frozen`` check, with ``base_layers``, ports, pins, pin order, outline
and clock tree, found 0 changes in each of its 6 items, and its goal of
at most 300 cells added or moved read 0.

Why a second release run
------------------------

The first release run (r22, commit a6a3480) passed, but the project's
crosstalk stand-in (``make crosstalk``) found its base missing setup by
1.049 ns at 11 endpoints with every coupling capacitor doubled, and by
0.066 ns at 2 even at 1.5 times. The worst path ran from the frame slot
counter to ``u_wave[7].u_sram.men_q`` through ``sg13g2_nand2_1``,
``sg13g2_inv_1`` and ``sg13g2_and2_1`` cells driving 159 to 264 fF with
slews of 1.0 to 1.7 ns at the slow corner. Those met the library's limit
of 2.5 ns and every sign-off check, so no repair had touched them.

A first try set a transition limit of 1.0 ns in the functional
constraints themselves, in a scratch build. The base then missed the
doubled coupling by only 0.092 ns at one endpoint, but the sign-off,
which read the same limit, found 62 pins over it, and the chip would have
read it too. The limit was moved into the flow's hooks
(``FLOW_MAX_TRANSITION`` in ``flow/config.mk``, set in
``flow/constraints.tcl`` and ``flow/modes.tcl``), where only the repairs
see it. That build met the doubled coupling by
+0.174 ns, but the sign-off found three pins over the library's own limit:
the test enables of two clock gates, 2.8 ns at the end of a 2 mm wire from
one ``sg13g2_inv_1``. scan_en and scan_mode hold those nets constant in
both modes, so no repair after placement looks at them. Setting the limit
in the shift mode as well gave a byte-identical layout, which pointed to
that cause.
``flow/post_global_route.tcl`` now lifts the case analysis after the
stock global routing step, repairs those nets on the global routes (3
slew, 1 capacitance and 470 fanout violations found; 78 buffers inserted,
28 cells resized) and sets it back. With both, the scratch build passed
the sign-off's electrical, slack and parasitics checks for both revisions
and the ECO's frozen check, and this release run was started on the
commit that carries them.

Figures against the first run
-----------------------------

All figures come from the sign-off's report.json files of r22 and r23.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 base
     - r23 base
     - r22 ECO
     - r23 ECO
   * - setup slack, slow corner, func (ns)
     - +0.766
     - +0.757
     - +0.600
     - +0.756
   * - hold slack, fast corner (ns)
     - +0.116
     - +0.081
     - +0.116
     - +0.081
   * - hold slack, slow corner, shift (ns)
     - +0.380
     - +0.281
     - +0.380
     - +0.282
   * - placed cells
     - 68,033
     - 69,994
     - 68,033
     - 69,994
   * - cell area (um2)
     - 1,041,384
     - 1,061,687
     - 1,041,384
     - 1,061,687
   * - utilisation (%)
     - 55.8
     - 56.3
     - 55.8
     - 56.3
   * - wire length (um)
     - 4,008,593
     - 4,093,094
     - 4,033,420
     - 4,118,080
   * - vias
     - 470,010
     - 480,155
     - 470,890
     - 481,082
   * - power on the workload (mW)
     - 46.52
     - 46.91
     - 46.53
     - 46.92
   * - static IR drop
     - 0.110% (1.319 mV)
     - 0.110% (1.324 mV)
     - 0.110% (1.322 mV)
     - 0.110% (1.324 mV)
   * - core_clk latency, skew (ns)
     - 1.760, 0.185
     - 2.318, 0.170
     - 1.761, 0.185
     - 2.319, 0.172
   * - nets rerouted by the ECO
     -
     -
     - 291
     - 288
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - crosstalk bound, coupling doubled, setup (ns)
     - -1.049 (11)
     - +0.349
     - -1.099 (19)
     - -0.314 (1)
   * - crosstalk bound, coupling 1.5 times, setup (ns)
     - -0.066 (2)
     - +0.681
     - -0.232 (5)
     - +0.648

The limit cost 1,961 placed cells and 20,303 um2 of cell area (2.0%),
2.1% more wire and 0.39 mW. core_clk's latency rose by 0.56 ns; the tree
is built on the changed placement, before the limit is set in the clock
tree step, and the cause of the rise was not traced. The ECO no longer
costs setup: its worst path is the base's own (+0.756 against +0.757 ns).
Hold fell by 35 ps to +0.081 ns. In the ECO revision the sign-off's proof
did not settle the saturation compare mutant that it had found equal to
the design in r22 and in this run's base, so that mutant survived there
(verification plan, Mutants).

The metal-only ECO
------------------

The ECO took the same 119 spares as in r22 (98 from the locus band, 21
from six grid islands; by type as in ``runs/r22_release11.rst``), left
246 free near the locus and 711 over the core, needed no delay cell and no
spare diode, and met its endpoints by +1.585 ns of setup and +0.141 ns of
hold. Nets rerouted: 288 by the sign-off's count, 259 by the ECO script's.
``python3 scripts/eco_wires.py`` on the two final DEFs:

::

   nets in base 67069, in ECO 67163; nets whose wires differ 288 (new 119, gone 25)
   layer        nets   before um    after um
   Metal1        284         0.0         0.0
   Metal2        288      1769.4      3984.9
   Metal3        267      5449.7     12185.1
   Metal4        143      1200.7      9389.8
   Metal5         83      2442.8     10288.6

Checks outside make signoff
---------------------------

The strict antenna rules and the density deck were run on the scratch
build of ab4ce50's code, whose final DEFs are byte for byte those of this
run and whose GDS files equal this run's but for header dates
(``scripts/gds_same.py``). The current and crosstalk stand-ins were run on
this run's own sign-off folders.

- ``make antenna-strict``: 0 markers in 31 rules on both GDS files
  (base 791 s, ECO 831 s).
- ``make density``: fails on both, as the unfilled block must (integration
  notes, Fill and density). Base Activ 31.45%, Metal1 26.00%, Metal2
  14.96%, Metal3 17.22%, Metal4 18.59%, Metal5 10.28%, TopMetal1 6.51%,
  TopMetal2 0%; the ECO within 0.05 point of these (730 s and 660 s).
- ``make em`` on this run's sign-off folders: pass, worst margin 4.9 on
  ``clknet_4_0_0_core_clk`` and 8.1 on the Metal1 rails, in both
  revisions; the same output as on the scratch build.
- ``make crosstalk`` and ``scripts/crosstalk.py --late-factor 1.5 --only
  plain`` on this run's sign-off folders: the figures in the table above,
  the same as on the scratch build. Coupling is 25.2% of the nets'
  capacitance in the base and 25.4% in the ECO revision.

Files
-----

::

   a0dfbf9a894fc7d09a24a2d35c57bd99  base final DEF
   ccf0e364d59d783e3727afa6ebf801aa  base final GDS
   256f9f10f139c895a773bb25026cd83f  ECO final DEF
   16a32dbcd2a140675035f78dd3773c00  ECO final GDS

The pictures ``runs/units_r23.png`` and ``runs/congestion_r23.png`` were
drawn from the base's final DEF by ``make image-units`` and ``make
image-congestion``.

CI
--

``.ci/run`` on a clean clone of the commit that adds this record, with
HOME unset: ``ci: 7 passed, 0 failed`` in 11 min 26 s.

Not run
-------

- Metal density beyond the kit's density deck, which fails on the
  unfilled block (integration notes, Fill and density); the SRAMs'
  insides (black boxes to DRC and LVS).
- Scan capture and fault coverage; timed gate-level simulation.
- Crosstalk with timing windows and crosstalk noise; RMS and peak current.
