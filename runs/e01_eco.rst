e01: the group switch ECO
=========================

The ECO revision holds a written group in a pending register and takes it
at the intake of the next running frame with W = 0, as the patch
``eco/thurso_spm_eco.patch`` gives it. We built it from the base of the
hold-repair merge (r14 flow, rebuilt in this working folder) with
``make eco`` and its neighbouring targets, and ran the partial sign-offs
on the result.

The patch
---------

The patched copy synthesized to 49 cells fewer than the base, with the
six pending-group flops added. Most of the difference is synthesis
restructuring logic that the patch never touched, so the two netlists
were compared by value rather than by structure. Simulating both on the
same 8,192 random vectors found 25 registers whose next state changed and
6 new ones::

   ECO SOURCE: 1 patch(es), 4 file(s) changed: rtl/spm_control.sv, rtl/spm_frame.sv, rtl/spm_regs.sv, rtl/thurso_spm.sv
   cells           49561    49512    -49
   flops            7831     7837     +6
   ECO PATCH: 25 registers changed, 6 new, 82 gates to add, 79 layout nets reused

The changed registers are the frame group (6), the reload flag, the armed
bit, SWITCH_FRAME (16) and bit 15 of the ring reply, which now carries the
armed bit on a GROUP read. Their new logic reaches 79 nets that the layout
already has, such as the slot compare and the frame number, so only 82
gates were copied.

The layout
----------

The script added the gates and flops, swept 68 gates of the old cones,
placed the new cells with every base cell locked, and routed the touched
nets again. The first placement moved new cells by up to 27 um, and the
legalisation after the repair moved nothing. The repair buffered 11 nets of
the change for fanout and slew. Before the base cells were held with
``set_dont_touch``, the same repair resized eight base buffers and moved
five on nets the change never reached. The router ended with no violation
and no antenna.

::

   Hold round 0: 0 endpoints of the change under 0.1 ns.
   Endpoints of the change: setup 1.325 ns, hold 0.164 ns
   ECO cells added     100
   ECO cells removed    68
   ECO cells resized     0
   ECO cells moved       0

The new flops joined core_clk leaves with fewer than eight sinks, and
chain 8 grew from 534 to 540 flops. The new cells lie between the pins
they connect, from the frame registers in the front end to the address
selects, so they are spread rather than gathered in the ECO room.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - synthesized cells
     - 49,561
     - 49,512
   * - flops
     - 7,831
     - 7,837
   * - cells added, removed, resized, moved
     -
     - 100, 68, 0, 0
   * - setup, slow corner (ns)
     - +0.759
     - +0.725
   * - hold, fast corner (ns)
     - +0.082
     - +0.082
   * - setup, shift, slow corner (ns)
     - +6.667
     - +6.672
   * - hold, shift, fast corner (ns)
     - +0.082
     - +0.082

Slack is from the flow's final report on the extracted layout. The 34 ps
lost at the slow corner is on paths that the change loads, not at its own
endpoints, whose worst setup slack is +1.325 ns.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 16 chains at the new lengths
     - pass, 7,837 flops
   * - reset simulation of the final netlist
     - pass, 1,137 checks
   * - floorplan check on the final DEF
     - failed at first on the scan chains item only, exactly as on the
       base's final DEF: its trace gave up after six cells, and chains 0, 1
       and 5 end in longer repair chains. With the trace bound raised it
       passes 8 of 8 on both final DEFs
   * - sign-off, frozen and the goal on added and moved cells
     - frozen passes with 68 removed cells and 6 new flops excepted, and
       the goal reads 100 of 300 (the other goals need figures of checks
       that were not run)
   * - sign-off, logic group
     - size, structure, crossings, equiv, frozen and rtl pass (rtl rests
       on 20,000 random cycles for 689 of 26,216 points, all in the
       multipliers)
   * - sign-off, slack and electrical
     - pass: setup +0.797 ns (slow), hold +0.083 ns (fast), shift hold
       +0.083 ns, and every slew, load and fanout limit met

The simulation that finds the changed registers was checked on a netlist
with one register removed, and stopped as it should. A patch whose context
had moved applied with fuzz at first, so the patch is now applied with
none, and the same patch then failed.

Run times, on this machine with the pinned threads: ``make eco-source``
and ``make eco-synth`` 10 s together, ``make eco`` 45 s (the script 30 s,
the final report and GDS merge the rest), ``make eco-handoff`` 20 s,
``make eco-scan-sim`` 90 s and ``make eco-reset-sim`` a few seconds. The
partial sign-offs took 4.5 minutes (logic), 1.5 (slack and electrical) and
1.5 (frozen and goals). A second run of ``make eco`` on the same base wrote
the same DEF, byte for byte.

Not checked
-----------

- No whole sign-off was run on the ECO layout. DRC, LVS, IR drop, power,
  coverage, mutants and the bench on the patched sources were left out.
- The floorplan check's scan chains item does not pass on a final DEF,
  base or ECO, so it was not a check of the new chain order here. The scan
  shift simulation was.
- The random-vector comparison is not a proof. The sign-off's equivalence
  check is, and a wrong match would show there.
- The names of the removed cells follow the base's build, so the frozen
  check's exceptions are written by the script, not fixed in the
  configuration.
