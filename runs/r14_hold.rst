r14: hold at the fast corner
============================

r13 passed sign-off with +0.029 ns of hold at the fast corner, although
every repair before routing had aimed at 0.1 ns. We followed sign-off's
worst endpoints through the stages, changed the flow where the margin was
lost and rebuilt from the clock trees.

Where the margin went
---------------------

The worst endpoints at sign-off were the data and address pins of
``u_weight[3]`` and ``u_wave[0]``, driven straight from the wrapper's
registers::

   0.8132 ^ u_weight[3].u_sram.din_q[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.9709 ^ u_weight[3].u_sram.u_macro/A_DIN[24] (RM_IHPSG13_1P_512x32_c2_bm_bist)
   0.6321 ^ u_weight[3].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
   0.2992    0.9414   library hold time
             0.0295   slack (MET)

The same path timed at each stage of r13, at the fast corner (ns):

.. list-table::
   :header-rows: 1

   * - stage, parasitics
     - register clock
     - SRAM clock
     - SRAM clock ahead by
     - clock to pin
     - slack
   * - clock trees after repair, placement estimate
     - 0.960
     - 0.735
     - 0.225
     - 0.177
     - +0.121
   * - global route, estimate
     - 0.920
     - 0.658
     - 0.262
     - 0.162
     - +0.121
   * - final report, one nominal SPEF
     - 0.764
     - 0.593
     - 0.171
     - 0.161
     - +0.026
   * - sign-off
     - 0.813
     - 0.632
     - 0.181
     - 0.158
     - +0.029

The data side hardly moves. The SRAM clock pins hang on short branches,
while these registers sit behind long trunks, and the estimates price those
trunks too slow: the stage that ends at ``clkbuf_5_14_0_core_clk`` takes
0.132 ns on the placement estimate and 0.169 ns on the global-route
estimate, against 0.089 ns at sign-off. The estimates therefore saw the
SRAM clock 44 to 81 ps further ahead of the registers than it is, and both
hold repairs stopped short by that much. We also estimated the routed
layout again from a global route: at half of the SRAM pins its fast-corner
hold came within 8 ps of sign-off's, but at the 99th percentile it was
96 ps too optimistic, so a larger margin before routing would have cost
buffers on every path to cover a few.

Two smaller differences were found on the way:

- The platform's wire values write 2 ohm or less into each via layer of
  the technology, and every database keeps it. The flow's extraction then
  had a tenth of the kit's 20 ohm a cut (a clock net of 617 ohm against
  sign-off's 1,103 ohm), which made clock arrivals 40 to 50 ps early at the
  fast corner.
- The final report read one nominal SPEF for every corner, while sign-off
  scales capacitance by 1.12 and 0.88.

Both views load the same Liberty at the fast corner (standard cells at
fast_1p32V_m40C, SRAMs at fast_1p32V_m55C). Sign-off's copy of the 256x64
view is equal to the kit's.

Fix
---

- Before every extraction the kit's cut resistances are set again from the
  technology LEF, and each corner reads its own scaled copy of the SPEF
  with ``read_spef -corner`` (``flow/extracted_parasitics.tcl``).
- After detailed routing, ``flow/route_hold.tcl`` times the extracted
  routes that way, repairs hold to 0.08 ns and routes the changed nets
  again. It added 1,458 hold buffers, and the router ended with no
  violations and no antenna violation.

The route step reports the fast corner before and after the repair::

   fast       setup   2.899 ns, hold   0.032 ns
   fast       setup   2.898 ns, hold   0.094 ns

Results
-------

Worst slack (ns), functional mode. The stages up to global route were
rebuilt with unchanged inputs and gave the same figures.

.. list-table::
   :header-rows: 1

   * - stage
     - r13 setup, slow
     - r13 hold, fast
     - r14 setup, slow
     - r14 hold, fast
   * - clock trees, placement estimate
     - +0.751
     - +0.091
     - +0.751
     - +0.091
   * - global route, estimate
     - +0.810
     - +0.036
     - +0.810
     - +0.036
   * - detailed route, extracted, before the hold repair
     - 
     - 
     - +0.758
     - +0.032
   * - detailed route, extracted, after the hold repair
     - 
     - 
     - +0.759
     - +0.094
   * - final report
     - +0.822
     - +0.026
     - +0.759
     - +0.082
   * - sign-off
     - +0.816
     - +0.029
     - +0.816
     - +0.083

Sign-off's other figures moved as follows: hold in shift at the fast
corner from +0.058 to +0.083 ns, hold at the slow corner from +0.076 to
+0.228 ns, and setup at the fast corner stayed at +2.944 ns. The worst
hold endpoint is now the rx pass-through input (``rx_in_data[72]`` at
+0.083 ns), and the worst SRAM pin is ``u_geometry.u_macro/A_DIN[1]`` at
+0.096 ns. The partial sign-off ended::

   PASS  electrical   19 of 19 items passed, 94 s
   PASS  slack        42 of 42 items passed, 94 s
   PASS  clocks       22 of 22 items passed, 210 s
   figures: period_ns=8.51 setup_slack_ns=0.81614 hold_slack_ns=0.082945

Not checked
-----------

- No whole sign-off was run, so DRC, LVS, antennas, IR drop and the
  gate-level simulations of this layout are unchecked. The router's own
  check found no violation after the hold repair.
- ``make handoff``, ``make scan-sim-final`` and the equivalence of the
  final netlist were not run. The hand-off extraction now reads the kit's
  cut resistances from the final database as well, which changes its views.
- The flow's final setup (+0.759 ns) is now 57 ps below sign-off's. The
  flow's extraction gives the core clock nets about 5% more capacitance than
  sign-off's, which we have not traced.
- The estimates before routing are unchanged, so the repairs there still
  stop short at the SRAM pins, and the routed repair makes up the rest.
