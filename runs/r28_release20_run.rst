r28: the release 2.0 run of the eight-lane derivative
=====================================================

``make signoff8 SIGNOFF_FLAGS="-j 7 --record"`` on a clean clone of commit
7ec7b75, with ``build`` linked to a new empty folder, under ``env -i`` with
only PATH and PYTHON_EXE kept and an empty HOME, on 15 cores. It rebuilt
both revisions from the RTL to GDS and their hand-off views, ran the
project's own checks, then both sign-offs side by side on 7 cores each,
each followed by the crosstalk bound, and the view-pins check against the
derivative's committed views. It took 149 minutes (r26: 278 minutes with
the base layout already built), of which the sign-offs took 101 and 112
minutes, the DRC with the kit's extra rules 6,021 s and 6,673 s::

   SIGNOFF FAIL thurso_spm8 (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, levels, faults, record
   crosstalk: pass                                              (base, plain 2 / 2 slow setup +0.277)
   SIGNOFF FAIL thurso_spm8_eco (not signed off): 29 passed; failed: goals; not applicable: lock, levels, faults, record
   crosstalk: pass                                              (ECO, plain 2 / 2 slow setup +0.279)
   view-pins: 691 pins and the pin order equal those of HEAD    (base and ECO)
   real 149 min
   EXIT 2

Both revisions failed one goal item and passed every other check, DRC,
LVS, antennas, IR, timing, the bench, gate-level simulation, coverage,
mutants and the rebuilt views (9 of 9 each) among them::

   FAIL  goals        6 of 7 items passed, 0 s
           fail workload_ns: 3.3853e+05 (at least 3.39e+05)

Cause: the bench's workload run ends after its random ring traffic, once
the last operation that started before the last file frame has finished,
so its length depends on the draw. Runs of the same workload gave 1,202 to
1,224 frames: 338,533 ns in this run's power simulation and 342,838 ns in
its bench run, 341,733 and 339,885 ns in r26's. The derivative's locked
floor of 339,000 ns lies inside that spread. Fix: at eight lanes the bench
plays the frames on to frame 1,243 after the random traffic and then stops
(commit 5f23ce9), so the run's length no longer depends on the draw: it
ended at 347,085.716 ns with eight seeds of the bench. Run r28p,
``signoff run signoff/thurso_spm8.toml --only bench,power,goals`` in the
project checkout on r27's layout (byte-equal to r28's) with the fixed
bench::

   PASS  bench        12 of 12 items passed
   ERROR goals        4 of 6 items passed
           error macro_area_um2: this run measured no figure macro_area_um2; ...
           error die_area_um2: this run measured no figure die_area_um2; ...
   workload_ns: 3.4709e+05 (at least 3.39e+05)   pass
   figures: power_mw=40.986

The two errors are figures that only a whole run measures (r28 passed
both). The power over the longer run is 40.99 mW (clock 9.20, registers
18.01, logic 12.22, SRAMs 1.55). The ECO bench with the fix passed 16 of 16.
The whole sign-off was not run again with the fix.

The lock check was not applicable in the clone. In the project checkout,
beside the locked limits, ``signoff run ... --only lock`` passed for
``thurso_spm8``, ``thurso_spm8_eco`` and ``thurso_spm`` (2 of 2 each).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r26 base
     - r28 base
     - r28 ECO
   * - setup, slow corner
     - +0.995 ns
     - +0.542 ns
     - +0.542 ns
   * - hold, fast corner
     - +0.122 ns
     - +0.103 ns
     - +0.103 ns
   * - setup with coupling doubled
     - +0.250 ns
     - +0.277 ns
     - +0.279 ns
   * - hold with coupling left out, fast corner
     - +0.066 ns
     - +0.069 ns
     - +0.069 ns
   * - flow's final report, worst setup
     - +1.004 ns
     - +0.62 ns
     - +0.62 ns
   * - power on the workload
     - 42.56 mW
     - 40.80 mW
     - 40.81 mW
   * - clock, registers, logic, SRAMs
     - 8.17, 18.01, 14.85, 1.54 mW
     - 9.19, 17.93, 12.14, 1.53 mW
     - 9.19, 17.93, 12.15, 1.53 mW
   * - setup rebuffering cells, their power
     - 11,714, 5.35 mW
     - 9,275, 3.62 mW
     -
   * - slew repair cells
     - 1,516
     - 385
     -
   * - static IR drop, worst rail
     - 0.200%
     - 0.080% (0.961 mV)
     - 0.080%
   * - cells at synthesis, placed
     - 71,670, 96,782
     - 71,673, 93,998
     - 71,705, 93,998
   * - cell area
     - 1,417,446 um2
     - 1,391,799 um2
     - 1,391,799 um2
   * - core_clk latency, skew (sign-off)
     - 2.542, 0.236 ns
     - 2.239, 0.218 ns
     - 2.240, 0.217 ns
   * - clock slew at the sinks, typical
     - 98.8 ps
     - 96.0 ps
     - 96.0 ps
   * - gcell edges over the reserve
     - 6
     - 5
     -
   * - ECO
     - 142 gates, 16 buffers, 6 flops
     -
     - 141 gates, 16 buffers, 6 flops, 0 cells added or moved, 430 nets
       rerouted
   * - workload_ns
     - 341,733 ns
     - 338,533 ns (floor 339,000)
     - 338,533 ns

The flow's final report gives its worst setup to two places only. Both
final DEFs are byte-equal to those of run r27 in the project checkout, so
the pictures (``units_r28.png``, ``congestion_r28.png``,
``clock_tree_r28.png``) and the strict antenna runs were made on r27's
layout: 0 markers in 31 rules on the base GDS (2,023 s) and on the ECO GDS
(2,081 s). The density deck on the base GDS: Activ 31.2%, GatPoly 21.4%,
Metal1 26.2%, Metal2 14.1%, Metal3 17.2%, Metal4 17.6%, Metal5 11.2%,
TopMetal1 6.4% (the block is not filled). The power tables by group and
the cells by reason against r26 are in the design plan (Power measurement
at eight lanes). CI (``.ci/run`` on a clean clone of 7ec7b75): 8 passed,
0 failed, 20 minutes.

Not run: the whole sign-off with the bench fix, electromigration on the
derivative (``make em``), and the density deck on the ECO GDS.
