r13: whole sign-off of the base revision
========================================

r12 left two items open, neither in the layout:

- ``gatesim:final/test=passthrough,ring_timing,freq,registers,scan`` failed
  from every start. In the bench's scan scenario the final netlist's rx
  flops shift their scan chain, and the bench kept comparing rx_out_data
  with the input of two edges before. The bench now holds that check off
  while it shifts and for two functional edges after. The synthesized
  netlist, which has no chains, had passed all along.
- ``structure:unread_input`` listed refill_data[59:41], the refill word's
  reserved field, which the interface note fixes at 0. The sign-off
  configuration now allows those 19 inputs with that reason.

The layout is r12's: every stage reported its inputs unchanged. The whole
run (``signoff run signoff/thurso_spm.toml -j 8 --record``, 45 minutes)
ended::

   PASS  slack        42 of 42 items passed, 217 s
   PASS  gatesim      14 of 14 items passed, 653 s
   PASS  ir           2 of 2 items passed, 846 s
   PASS  lvs          12 of 12 items passed, 947 s
   PASS  drc          3 of 3 items passed, 2712 s
   SIGNOFF PASS thurso_spm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - verdict
     - FAIL (2 items, both pending)
     - PASS
   * - setup slack, func, slow
     - +0.816 ns
     - +0.816 ns
   * - hold slack, func, fast
     - +0.029 ns
     - +0.029 ns
   * - hold slack, shift, slow / fast
     - +0.250 / +0.058 ns
     - +0.250 / +0.058 ns
   * - IR drop
     - 0.09%
     - 0.09% (1.13 mV)
   * - power, workload
     - 47.2 mW
     - 47.2 mW
   * - clock latency / skew / slew
     - 2.01 ns / 0.208 ns / 67 ps
     - 2.01 ns / 0.208 ns / 67 ps

The equivalence of the final netlist with the RTL (``rtl``) is not a full
proof: 689 of 26,198 compare points, in the eddy model's products, rest on
20,000 random cycles. ``equiv`` against the synthesized netlist is a proof.
The project's scan shift simulation also passes on the routed netlist with
its clock trees (``make scan-sim-final``)::

   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (123 s)

Two mutants survive (28 of 30 caught, 20 of 20 in control): an inverted
clock on one coefficient register's clock gate, which moves a register
write by half a cycle inside the handshake's window, and a stuck bit in a
lane's saturation compare that cannot change its output. Hold at the fast
corner passes with 29 ps, the thinnest margin of the run. The SRAMs are
black boxes to LVS, and the stricter antenna deck for the SRAM pins was not
run (the flow puts a diode in front of each SRAM input instead).
