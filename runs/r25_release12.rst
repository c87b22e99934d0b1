r25: release 1.2
================

The release run of 1.2: ``make signoff`` on a clean clone of commit
52f6b66, with ``build`` linked to a new empty folder, run
under ``env -i`` with only PATH and PYTHON_EXE kept and an empty HOME, on
15 cores. It rebuilt both revisions from the RTL to GDS and their
hand-off views, ran the project's own checks, the whole sign-off of each
with the kit's extra DRC rules, the crosstalk stand-in's bound after each
and the view-pins check against release 1.1.

::

   SIGNOFF PASS thurso_spm: 30 passed; not applicable: lock, frozen, levels, faults
   crosstalk: pass                                               (base, plain 2 / 2 slow setup +0.299)
   SIGNOFF PASS thurso_spm_eco: 31 passed; not applicable: lock, levels, faults
   crosstalk: pass                                               (ECO, plain 2 / 2 slow setup +0.327)
   view-pins: 691 pins and the pin order equal those of ab4ce50   (base)
   view-pins: 691 pins and the pin order equal those of ab4ce50   (ECO)
   real	185m2.014s
   EXIT 0

The lock check was not applicable: in a clone with no locked limits
beside it, it has nothing to compare. It passed in run r24, in the project's own checkout, on the same
limits file. The power goal (at most 42.0 mW) is one of the goals that
passed (8 of 8 for the base, 9 of 9 for the ECO revision). The rebuilt
check found the committed views equal to the rebuilt ones (9 of 9 on each
revision), the record check the figures within 2% of
``runs/signoff.csv`` (19 of 19 and 20 of 20), and the ECO's frozen check,
with ``base_layers``, 0 changes in each of its 6 items, its ECO cells
added, removed, moved or resized 0.

Project checks in the same run:

::

   EQUIV PASS: .../build/verif/ci_flow.v equals the RTL, Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 16 chains, 7858 flops, 1073 shift cycles, A_MEN of all 14 SRAMs low throughout   (base, placed and final)
   SCAN SHIFT PASS: 16 chains, 7864 flops, 1085 shift cycles, A_MEN of all 14 SRAMs low throughout   (ECO, final)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes   (base synthesized, ECO final)
   floorplan: 8 passed, 0 failed   (both final DEFs)

Figures
-------

From the sign-off's report.json of each revision. The base's final DEF
is equal byte for byte to run r24's, and the ECO's to trial x1's, so the
tables of the design plan (run r24) and the pictures ``*_r24.png`` hold
for this layout too.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - power on the workload (mW)
     - 28.74
     - 28.76
   * - clock / registers / logic / macros (mW)
     - 6.48 / 12.70 / 9.07 / 0.48
     - 6.49 / 12.70 / 9.08 / 0.49
   * - setup slack, slow corner, func (ns)
     - +0.979
     - +0.929
   * - hold slack, worst mode and corner (ns)
     - +0.104
     - +0.104
   * - setup with every coupling capacitor doubled (ns)
     - +0.299
     - +0.327
   * - hold with no coupling, fast corner (ns)
     - +0.050
     - +0.050
   * - cells at synthesis, placed
     - 48,882, 70,763
     - 48,715, 70,763
   * - cell area (um2)
     - 1,088,733
     - 1,088,733
   * - wire length (um), vias
     - 4,061,657, 488,245
     - 4,121,076, 490,098
   * - static IR drop
     - 0.120% (1.445 mV)
     - 0.120% (1.445 mV)
   * - core_clk latency, skew, slow corner (ns)
     - 2.306, 0.229
     - 2.310, 0.228
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The ECO wired 105 spare gates, 26 spare buffers and 6 spare flops in metal
alone and rerouted 303 nets; 822 of the 959 spares stay free.
