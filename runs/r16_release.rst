r16 and r17: the first release attempt
======================================

r16 was ``make signoff`` on a clean clone of commit 0d91ca1, with ``build``
linked to a new, empty folder and an empty HOME. It rebuilt the base from
synthesis to GDS and its hand-off views, applied the ECO patches to a copy
of the sources, synthesized the copy, ran the ECO script on the base's
routed database, wrote the ECO's views, ran the project's own checks on both
final layouts, and ran the whole sign-off of each revision. The make took
105 minutes.

The base passed. The ECO revision passed 30 checks and failed only the
record check, because two of its goal figures had never been written to
``runs/signoff.csv``::

   SIGNOFF PASS thurso_spm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): eco_cells, lane_sample_cycles
   SIGNOFF FAIL thurso_spm_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The ECO's figures had been recorded from partial runs that left out the
goals check, which computes both. They were recorded from a partial run on
the r16 build (``--only bench,frozen,placement,goals --record``), and
committed as 9c60082. r17 then ran the ECO's whole sign-off again on the same
build, with nothing rebuilt:

::

      PASS  drc          3 of 3 items passed, 2780 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS thurso_spm_eco: 31 passed; not applicable: rebuilt, levels, faults

r16 is therefore not the single clean run that releases both revisions.
The ECO's whole sign-off took 46 minutes in r17. The release followed in
r18 and r19 (`r18 and r19 <r18_release.rst>`_).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - thurso_spm (r16)
     - thurso_spm_eco (r17)
   * - setup slack, slow corner, func (ns)
     - +0.816
     - +0.797
   * - hold slack, fast corner, func and shift (ns)
     - +0.083
     - +0.083
   * - hold slack, slow corner, shift (ns)
     - +0.300
     - +0.300
   * - cells at synthesis
     - 49,561
     - 49,512
   * - logic cells
     - 47,602
     - 48,013
   * - registers
     - 7,831
     - 7,837
   * - placed cells
     - 67,096
     - 67,128
   * - cell area (um2)
     - 1,034,838
     - 1,035,429
   * - die area (um2)
     - 4,014,794
     - 4,014,794
   * - wire length (um)
     - 3,978,246
     - 3,983,033
   * - power on the workload (mW)
     - 47.46
     - 47.50
   * - static IR drop
     - 0.095% (1.15 mV)
     - 0.095% (1.15 mV)
   * - core_clk latency, skew (ns)
     - 2.012, 0.209
     - 2.013, 0.222
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cells added, removed, resized, moved
     - 
     - 100, 68, 0, 0

The base's final DEF is byte for byte the one of r14 and r15, and the ECO's
the one of e01.

Project checks in r16
---------------------

::

   EQUIV PASS: build/verif/ci_flow.v equals the RTL, Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (113 s)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes
   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (110 s)
   floorplan: 8 passed, 0 failed
   ECO PATCH: 25 registers changed, 6 new, 82 gates to add, 79 layout nets reused
   ECO cells added     100
   ECO cells removed    68
   ECO cells resized     0
   ECO cells moved       0
   SCAN SHIFT PASS: 16 chains, 7837 flops, 1081 shift cycles, A_MEN of all 14 SRAMs low throughout (127 s)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes
   floorplan: 8 passed, 0 failed

The first scan shift runs on the netlist after global placement, the second
on the routed base; the last four lines are the ECO's routed netlist and
layout.

Not run or not checked
----------------------

- Metal density: the DRC deck ran without its density rules ("density was
  not checked").
- The insides of the SRAMs, which are black boxes to DRC and LVS.
- The strict antenna rules, which ran on the same GDS files in r14 and e01.
- Scan capture, and gate-level simulation with delays.
