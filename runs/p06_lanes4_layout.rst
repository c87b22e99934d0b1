p06 to r12: the four-lane layout and its first sign-off
=======================================================

These runs took the four-lane netlist from a new floorplan to a routed and
merged GDS, and through the first whole sign-off. The floorplan derivation
is in the layout flow's note. Slack below is the sign-off's where a
sign-off ran, else the flow's own at the stage named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - p06
     - floorplan for 52% on 896,379 um2 of scan-swapped cells
     - placement met setup by +0.443 ns (estimated wires)
   * - g07
     - clock trees with the SRAM offsets, repair, global route
     - overflow of 47 tracks on 43 gcell edges, all in row B between the
       geometry SRAM and weight0
   * - g08
     - that pocket held to 25% density
     - 7 tracks on 6 edges, along the geometry SRAM's east edge
   * - g09
     - Metal2 and Metal4 reserves 0.60 and 0.10, placement density 0.50,
       a whole global route after repair
     - no overflow; detailed routing clean in six iterations
   * - r10
     - detailed route, fill, GDS; first whole sign-off
     - func met at every corner; shift hold -0.533 ns, 23 ports unbuffered
   * - r11
     - shift mode in every repair, scan port buffers, low density at the
       geometry SRAM's north-west corner
     - slack passes; slew 2.561 ns (limit 2.507) and 66.9 fF (limit 64)
   * - r12
     - 15% margin on slew and capacitance in repair
     - slack and electrical pass; second whole sign-off

Global route
------------

The first global route overflowed in one place. Row B opens only between
the geometry SRAM and weight0 and in the corridor east of weight0, so the
weight words for the far channel, the waveform addresses and the phasors
all cross there, and the placer had filled the pocket to 58% with cells
whose pins took its Metal2. The congestion report named them::

    80 weight_far[][]
    51 u_lane[].u_lane.u_pass[].u_band[].value[]
    32 u_wave[].u_sram.addr_q[]
    29 u_phasor.phasor[]

Holding the pocket to 25% left single tracks beside the SRAM edges, and
corridors of 80 um only moved them to the front end. Taking 0.05 off the
reserve of both vertical layers cleared a whole route. The repairs at
global route then reroute only what they touch, and that brought one track
back at a SRAM corner, so the flow routes the repaired netlist once more
and stops on any overflow.

Sign-off
--------

The first whole sign-off (r10, 44 minutes) passed routing, antennas, DRC,
LVS, IR drop, equivalence and every functional-mode timing check::

    PASS  routing      6 of 6 items passed, 547 s
    PASS  lvs          12 of 12 items passed, 818 s
    PASS  drc          3 of 3 items passed, 2638 s
    PASS  ir           2 of 2 items passed, 640 s

It failed shift-mode hold and the port buffers::

    fail hold/shift/slow_1p08V_125C: -0.5325 ns (at least 0),
      u_control.u_ring.core_flag_ack$_DFF_PN0_/Q to
      u_control.u_regs.u_core_flag_ack_sync.meta$_DFF_P_/D; 28 of 15747 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.32732 ns, u_passthrough.north_data[29]$_DFF_P_/Q to scan_out[14]
    fail port_buffers: 23 ports meet logic with no buffer or pad between: scan_in[10], ...

In shift one tester clock drives all three trees, and the core tree is
about 1 ns later than the ring and rx trees, while the flow had repaired
hold under the functional constraints alone, which cut those paths. The
flow now repairs and reports both modes. The chains were stitched after
the ports were buffered, so scan_in met flops and scan_out met the AND
gates directly; the stitching now adds a buffer at each. A partial run
(r11) then showed two nets over their limits by the sign-off's 12% higher
capacitance, which the repair margins cured (r12)::

    PASS  electrical   19 of 19 items passed, 97 s
    PASS  slack        42 of 42 items passed, 98 s
    figures: period_ns=8.51 setup_slack_ns=0.81613 hold_slack_ns=0.029463

The second whole sign-off (r12, 42 minutes, with ``--record``) failed only
on two items outside the layout, both listed as pending::

    FAIL  structure    5 of 6 items passed, 33 s
    FAIL  gatesim      13 of 14 items passed, 563 s
    PASS  drc          3 of 3 items passed, 2494 s
    SIGNOFF FAIL thurso_spm (not signed off): 27 passed; failed: gatesim, structure; ...

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r12
   * - setup, func, slow (ns)
     - +0.813
     - +0.816
   * - hold, worst of all modes and corners (ns)
     - -0.533
     - +0.029
   * - ports without a buffer
     - 23
     - 0
   * - hold, fast corner, func and shift (ns)
     - +0.038, -0.347
     - +0.029, +0.058
   * - clock latency and skew, core_clk (ns)
     - 1.84, 0.14
     - 2.01, 0.21
   * - static IR drop
     - 0.11%
     - 0.09%
   * - placed cells
     - 66,674
     - 65,637
   * - cell area (um2)
     - 1,031,875
     - 1,024,100
   * - router violations, DRC
     - 0, 0
     - 0, 0

The worst setup paths are the lane multipliers (lane 1, ``product_qq[0]``
to ``real_part[31]``, and lane 3, ``right_q[4]`` to ``product_iq[31]``,
about 60 cells deep) with +0.81 ns at the slow corner.

Left open: the bench's pass-through check keeps comparing during its scan
test, where the final netlist's rx flops shift their chain, so that gate
simulation fails on the final netlist only; the refill word's reserved bits
(refill_data[59:41]) are unread inputs with no entry that allows them. DRC
density was not checked.
