r26: first full pass of the eight-lane derivative
=================================================

``make signoff8 SIGNOFF_FLAGS="-j 8 --record"`` in the project checkout,
on the layouts of ``thurso_spm8`` and its ECO revision that the flow of
commit 24e98a3 built (the base from synthesis in the e8b build of the
floorplan record, which r26 found up to date, the ECO made again because
the bench patch had changed). It ran the project's own checks, the whole
sign-off of ``thurso_spm8``, the crosstalk bound, the same for
``thurso_spm8_eco``, and wrote the derivative's figures into
``runs/signoff.csv`` (the record check is then not applicable).

::

   SIGNOFF PASS thurso_spm8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL thurso_spm8_eco (not signed off): 29 passed; failed: gatesim; not applicable: rebuilt, levels, faults, record

The run took 277 min 48 s and exited 2, since the ECO revision failed.
Each revision's DRC, with the kit's 862 rules, took most of its sign-off
(6,947 s and 6,633 s).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``thurso_spm8``
     - ``thurso_spm8_eco``
   * - setup, slow corner (ns)
     - +0.995
     - +0.994
   * - hold, fast corner (ns)
     - +0.122
     - +0.114
   * - setup with every coupling capacitor doubled (ns)
     - +0.250
     - +0.263
   * - hold with coupling left out, fast corner (ns)
     - +0.066
     - +0.066
   * - flow's final report: setup slow, hold fast (ns)
     - +1.004, +0.124
     - +1.016, +0.115
   * - cells at synthesis (sign-off's count), placed
     - 71,670, 96,782
     - 71,416, 96,782
   * - cell area (um2)
     - 1,417,446
     - 1,417,446
   * - die (um)
     - 2715.36 x 1693.44
     - the same
   * - power on the workload, typical corner (mW): clock, registers,
       logic, SRAMs
     - 42.56: 8.17, 18.01, 14.85, 1.54
     - 42.57: 8.17, 18.00, 14.86, 1.54
   * - workload run (ns)
     - 341,733
     - 341,733
   * - static IR drop, VDD and VSS
     - 0.200% (2.40 mV), 0.127%
     - 0.200% (2.40 mV)
   * - core_clk latency, skew (sign-off, slow corner)
     - 2.542 ns, 0.236 ns
     - 2.543 ns, 0.238 ns
   * - coverage, mutants
     - 100/100, 29 of 30 and 20 of 20
     - 100/100, 29 of 30 and 20 of 20
   * - router violations, DRC, LVS, antennas
     - 0, clean, clean, clean
     - 0, clean, clean, clean
   * - strict antenna deck at the SRAM pins (``make antenna-strict``)
     - 0 markers in 31 rules (2,304 s)
     - 0 markers in 31 rules (2,374 s)

Project checks passed in the same run: the equivalence proof of the
placed netlist with the RTL (eqcheck, 13 s), scan shift through 16
chains of 9,335 flops on the placed and on the routed netlist, the
four-state reset simulation of the synthesized netlist, and the
floorplan check on the final DEF (8 of 8: 52.0%, 1.603:1, pins on their
edges, 14 macros, halos, scan, chains, Metal2 to Metal5).

The sign-off's RTL check rests 1,136 of 30,710 compare points on 20,000
random cycles, all in the eddy model's and the lanes' multipliers (688
at four lanes). The survivor of the mutants is the four-lane block's:
the inverted clock at a coefficient term's clock gate.

The flow's setup figure reads 9 ps above the sign-off's and its hold
figure 2 ps above (the flow's final report against the sign-off's slack
check on the same layout).

ECO
---

The group switch was made in metal alone on the routed base
(``flow/eco_metal.tcl``): 25 registers changed and 6 new, mapped to the
spare types and wired onto 142 spare gates, 16 spare buffers (2 on
layout nets that the patch loads, 5 near the drivers of long branches, the
rest after weak gates on long nets) and 6 spare flops, 17 of the gates on
drive-2 spares. No cell was added, removed, moved or resized, 408 nets
were rerouted, and the frozen check passed with the base's layers. The
change's endpoints met setup by +1.817 ns and hold by +0.115 ns in the
ECO script.

The ECO revision's sign-off failed in one check, gatesim: 18 of 22 items
passed. Ten runs of the ECO bench on the synthesized and final netlists,
from random starts and from all ones, stopped in ``eco_wrap`` and
``eco_writes`` with "no ring cycle puts a byte 4 between core cycles
115993 and 115998" (and 37033 to 37038). The same runs passed on the RTL
(bench 16 of 16). The cause is in the bench: at a start, it chose the
first frame 48 cycles ahead (two 24-cycle frames) whose wrap a write
could reach, and then aimed the CONTROL write's byte 4 at 25 to 20
cycles before that frame's intake, which can lie before the first ring
cycle that can still carry it; the random starts of the gate-level runs
reseed the bench and chose such a frame. The ECO bench patch now starts
the search four frames ahead at eight lanes (96 cycles, as at four
lanes), and leaves the four-lane bench as it was. With it, the ECO
revision's design, bench and gatesim checks were run again on the same
netlists (run r26g, ``--only design,bench,gatesim``): design 14 of 14,
bench 16 of 16 and gatesim 22 of 22 passed (717 s). The whole ECO sign-off was not run again
with the fixed bench.

Four-lane block
---------------

The four-lane block was rebuilt in ``build`` after each change to a shared
file (last on commit a30077c): its synthesized netlist, its base's final
DEF and its ECO revision's final DEF are equal byte for byte to run r25's
(``cmp``; sha256 6606760b..., 6d931a72... and f572323a...). CI on a clean
clone of 1e0c62a (8 steps passed, 0 failed, 21 min 33 s on a loaded
machine) ran the four-lane bench with all 12 runs passing and FIGURE lines
48, 4 and 47, as at release 1.2, and the derivative's with 24, 8 and 39.
The four-lane ECO bench with the fixed patch passes 16 of 16 runs with
the same figures.

Crosstalk and repair cells
--------------------------

The first pass keeps the four-lane flow's whole-design measures for the
crosstalk bound, a setup margin of 0.8 ns and a transition limit of
0.6 ns, and meets the bound by +0.250 ns. What they cost, and which nets
the coupling hurts without them, is in the coupling trials' record (runs
t8a to t8d).

Repair cells by reason in r26 against t8a (the same flow without the
margin and with a limit of 1.0 ns; table made by
``scripts/power_breakdown.py``, ``doc/power_r26.rst``):

.. list-table::
   :header-rows: 1

   * - class
     - t8a
     - r26
     - r26 mW
   * - setup rebuffering
     - 9,201
     - 11,714
     - 5.347 (12.6%)
   * - slew
     - 337
     - 1,516
     - 1.152 (2.7%)
   * - hold
     - 2,521
     - 3,303
     - 0.252
   * - fanout
     - 1,814
     - 1,612
     - 0.383
   * - port buffers
     - 480
     - 606
     - 0.613
   * - placed cells, power
     - 92,325, 41.71 mW
     - 96,782, 42.56 mW
     -

Pictures: ``runs/units_r26.png`` (placement by unit), ``runs/congestion_r26.png``
(a fresh global route of the final DEF; worst gcell at 100% of its free
tracks at x = 806 um, y = 914 um, the geometry SRAM's south-west corner),
``runs/clock_tree_r26.png`` (the core_clk tree by level).

Not run: the gate-level timing simulation and scan capture, as for the
four-lane block; the density deck (no fill in the block).
