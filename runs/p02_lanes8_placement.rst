p02 to p05: placement at eight lanes
====================================

These runs took the eight-lane netlist through the floorplan (core
2649.12 x 1655.64 um, 52.1% on the scan-swapped netlist) to detailed
placement. They set up the flow, and their figures no longer describe the
block, which is now built with four lanes.

p02 missed setup by 0.844 ns for two reasons:

- The stage SDC was written before the scan chains were stitched, so the
  scan_in budget was missing and ``scan_in[14]`` was timed into the rx reset
  synchroniser. Placement and its report now read the functional SDC again
  after stitching.
- Repair passes over nets of ports under case analysis, so scan_en drove
  every flop directly. The resize step now lifts the case analysis, which
  gives scan_en a tree of 1,965 buffers and scan_mode one of 34.

p03 then met setup with +0.771 ns, and p05, after RTL changes, with
+0.703 ns. The worst paths in p05:

.. list-table::
   :header-rows: 1

   * - slack
     - path
   * - +0.703
     - ``u_wave[7]`` A_CLK to A_DOUT (6.806 ns), two buffers to the output register
   * - +0.710
     - lane 6 multiplier operand to product, about 40 cells deep
   * - +0.720
     - ``refill_data[34]`` through the access mux to a waveform address register across the die
   * - +0.787
     - lane 2 band sum, a 35-bit add

A trial global route of p05 outside the flow found two gcell edges over the
adjusted capacity and none over the real one. Hold was not analysed (ideal
clocks), nor IR drop or antennas.
