Release 1.2 power trials t1 to t8
=================================

Routed scratch builds of release 1.2's power measures, each judged with the
sign-off's power check alone (``signoff run --only power``, about 3.5
minutes, workload window 333,231 ns of the bench's run test=workload, typical
corner, functional mode) and, from t5 on, with the crosstalk stand-in
(``make crosstalk``). Figures in mW for power and ns for slack; the groups are
those of the power report: clock, registers, combinational logic, macros.
The build folders were on a machine that has since been replaced; what is
written here was read from their reports at the time.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - power (clock / registers / logic / macros)
     - timing and crosstalk
   * - r23
     - release 1.1 base, the reference
     - 46.91 (10.91 / 23.94 / 9.26 / 2.80)
     - setup +0.757, doubled coupling +0.349
   * - t1
     - clock tree of buffers alone, 0.15 ns slew, leaves of 8 within 60 um;
       RTL of 1.1
     - 46.03 (10.03 / 23.87 / 9.33 / 2.80)
     - not run
   * - t2
     - t1 with the first RTL clock gates (SRAM wrappers' address, data and
       read registers, lane pipeline stages, phasor)
     - 33.54 (9.05 / 15.84 / 8.16 / 0.49)
     - not run
   * - t3
     - all 163 RTL clock gates
     - not reached: global route stopped (FLW-0960), one gcell edge one track
       over at the row-B pocket (x 1,430, y 860 um)
     - 
   * - t4
     - t3 with no span bound on the leaves and the row-B pocket at 15%
       density
     - 27.16 (6.24 / 12.82 / 7.62 / 0.49)
     - core_clk: 1,661 buffers and 163 gates, 1,121 leaves, latency 2.077
       (late mean), skew 0.335
   * - t5
     - t4 rebuilt as a base sign-off (all checks but power's record pass)
     - as t4
     - setup +0.795, hold +0.084; doubled coupling -0.013 (1 endpoint, an
       SRAM address register behind single-drive gates with 0.7 to 0.8 ns
       slews), split coupling -0.082: misses the bound
   * - t6
     - t5 with the flow's transition limit at 0.75 ns
     - not measured
     - setup +0.497, doubled coupling -0.225 (an SRAM clock gate's enable)
   * - t7
     - t5 with a setup margin of 0.8 ns in the flow's repairs
     - not measured
     - setup +0.999, doubled coupling -0.307 (the MEM_DATA read path, slew
       1.0 ns)
   * - t8
     - t5 with both, transition limit 0.6 ns and setup margin 0.8 ns
     - not measured
     - setup +1.084, hold +0.087; doubled coupling +0.533, split +0.529,
       hold +0.040: meets the bound

t1 to t8 were built without the drive-2 spares of the locus band (run e02),
which came in after them. The early estimate on t5's clock-tree database read
27.34 mW calibrated (28.20 mW raw), against 27.16 mW signed off on t4's
equal layout.
