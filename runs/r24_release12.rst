r24: release 1.2's design, first whole sign-off
===============================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on commit 7c14005, on a
fresh checkout with an empty build folder, on 15 cores. It rebuilt both
revisions from the RTL to GDS and their hand-off views, ran the project's
own checks, the whole sign-off of each, the crosstalk stand-in on each and
the view-pins check. The committed views were still release 1.1's, so the
sign-off's rebuilt check failed on both revisions, as it had to; every
other check passed, and the base met the power goal:

::

   SIGNOFF FAIL thurso_spm (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL thurso_spm_eco (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record
   crosstalk: pass                                   (base)
   crosstalk: FAIL, negative slack with coupling bounded   (ECO)
   view-pins: 691 pins and the pin order equal those of ab4ce50   (both revisions)

``record`` is not applicable under ``--record``, which writes the figures
to ``runs/signoff.csv`` in place of comparing them.

Project checks in the same run:

::

   EQUIV PASS: .../build/verif/ci_flow.v equals the RTL, Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 16 chains, 7858 flops, 1073 shift cycles, A_MEN of all 14 SRAMs low throughout   (base, placed and final)
   SCAN SHIFT PASS: 16 chains, 7864 flops, 1085 shift cycles, A_MEN of all 14 SRAMs low throughout   (ECO, final)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes   (base synthesized, ECO final)
   floorplan: 8 passed, 0 failed   (both final DEFs)

Figures
-------

From the sign-off's report.json of the base:

.. list-table::
   :header-rows: 1

   * - figure
     - r23 base (release 1.1)
     - r24 base
   * - power on the workload (mW)
     - 46.91
     - 28.74
   * - clock / registers / logic / macros (mW)
     - 10.91 / 23.94 / 9.26 / 2.80
     - 6.48 / 12.70 / 9.07 / 0.48
   * - setup slack, slow corner, func (ns)
     - +0.757
     - +0.979
   * - hold slack, worst mode and corner (ns)
     - +0.081
     - +0.104
   * - cells at synthesis, placed
     - 49,561, 69,994
     - 48,882, 70,763
   * - cell area (um2), utilisation
     - 1,061,687, 56.3%
     - 1,088,733, 57.0%
   * - wire length (um), vias
     - 4,093,094, 480,155
     - 4,061,657, 488,245
   * - static IR drop
     - 0.110% (1.324 mV)
     - 0.120% (1.445 mV)
   * - core_clk latency, skew (ns)
     - 2.318, 0.170
     - 2.306, 0.229
   * - clock slew, worst (ps)
     -
     - 93
   * - mutants caught
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

The ECO revision of r24 took 28.77 mW (clock 6.50, registers 12.70,
logic 9.09, macros 0.49), setup +0.587 ns and hold +0.104 ns.

Crosstalk
---------

``make crosstalk`` on each revision's sign-off outputs (ns):

.. list-table::
   :header-rows: 1

   * - run
     - base
     - ECO, old spare cost
     - ECO, new spare cost (x1)
   * - as extracted, slow, setup
     - +0.979
     - +0.587
     - +0.929
   * - as extracted, fast, hold
     - +0.109
     - +0.109
     - +0.109
   * - plain 2 / 2, slow, setup
     - +0.299
     - -0.139 (6 endpoints, -0.397)
     - +0.327
   * - plain 0 / 0, fast, hold
     - +0.050
     - +0.050
     - +0.050
   * - split 0 / 2, slow, setup
     - +0.298
     - -0.150 (7 endpoints, -0.445)
     - +0.326
   * - split 0 / 2, fast, hold
     - +0.050
     - +0.050
     - +0.050

The ECO's six failing endpoints were the frame's switch registers
(``u_frame.switch_frame[3, 5, 11, 12, 14, 15]``). Their worst path ran
from ``u_frame.running`` through a base ``nand2_1`` that the patch loads
to 131 fF (slew 1.2 ns), three locus-band spare gates and a ``buf_4``,
and then a
``nand2_1`` of grid island 2_1 driving 194 fF (slew 1.8 ns), a ``buf_2``
and a ``nor2_1`` of island 3_1 that drove the register's D pin 490 um
away. On the 1.2 base the frame's registers stand about 280 um south of
the locus band. The ECO script's spare cost counted every part of a new
net that a gate reads, so a gate on a wide net was pulled to the middle of
that net rather than towards the pins that it drives. Trial x1 changed the
cost to count only the nearest part of a net that a gate reads (commit
e27cdf2), rebuilt the ECO alone on r24's base (``make eco``, 2 minutes),
ran the sign-off's slack check on it (``signoff run
signoff/thurso_spm_eco.toml --only slack --out ...``, setup +0.929 ns,
hold +0.104 ns) and the crosstalk stand-in on that output. The ECO script
reported the change's own endpoints at setup +1.234 ns and hold
+0.165 ns, against +0.616 and +0.162 ns with the old cost; it wired 105
spare gates, 26 spare buffers and 6 spare flops, rerouted 303 nets and
added, removed, moved or resized no cell.

Clock tree, and its repeat
--------------------------

The core_clk tree of r24 (``make tree-tables``, tables in the design
plan): 1,713 buffers and 163 clock gates, no inverter and no other cell on
a clock net, 1,133 leaf nets, 7 to 12 cells from the port to a sink, and
292,261 um of routed tree wire, against 2,781 tree cells, 87 gates and
257,069 um in r23.

Scratch run k6 built the same commit to GDS in a build folder of its own
with six threads for every step (``make final NUM_CORES=6
ROUTE_CORES=6``). Its final DEF is equal to r24's byte for byte, and so
are its clock tree tables and the flow's clock report (core_clk late
mean 2.430 ns, skew 0.235 ns at the slow corner).

Release 1.0's power split
-------------------------

Run v10 checked out commit 807620b (release 1.0) in a clone of its own, built
its base to GDS (``make final``) and ran that commit's own sign-off
configuration on it with only the power check (``signoff run
signoff/thurso_spm.toml --only power --out ...``). It gave 47.459 mW, as
release 1.0's run r19 did, split into clock 11.94, registers 23.91,
combinational logic 8.82 and macros 2.80 mW.

Pictures
--------

``units_r24.png`` (placement by unit), ``congestion_r24.png`` (a fresh
global route's use of the free tracks) and ``clock_tree_r24.png``
(core_clk by level) are drawn from r24's final base DEF with ``make
image-units``, ``make image-congestion`` and ``make image-tree``.
