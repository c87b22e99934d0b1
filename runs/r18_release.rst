r18 and r19: release 1.0
========================

Both runs started from a clean clone of ``main``, with ``build`` linked to a
new, empty folder and an empty HOME. Each rebuilt both revisions from the
RTL in one make: the base through synthesis, layout, GDS and its hand-off
views, the project's own checks on its netlists and final layout, and its
whole sign-off; then the ECO patches applied to a copy of the sources, the
copy synthesized, the ECO script run on the base's routed database, the
ECO's hand-off views and own checks, and the ECO's whole sign-off.

- r18: ``make signoff`` on commit 31634d3, 85 min 42 s, exit 0. SIGNOFF
  PASS for both revisions.
- r19: ``make release`` on commit 807620b, 40 min 8 s, exit 0. SIGNOFF
  PASS for both revisions under the sign-off's release bars
  (``--release``; ``"release": true`` in both report.json files).
  Commit 807620b adds only that make target and its README paragraph to
  31634d3.

Release 1.0 is commit 807620b, by run r19.

The difference between the two sign-offs is the DRC. A whole run without
``--release`` runs the kit's main and extra rules (862 rules in r18, 2,337 s
on the base). A release of over 10,000 cells leaves the extra rules out
(590 rules in r19, 808 s on the base), and the sign-off says so in a note.
The extra rules therefore passed in r18 on the same layout: the final DEFs
of r18 and r19 are byte for byte the same (md5 below), and so are their GDS
files but for the dates that a GDS writer stamps into its headers.

Closing lines of r19
--------------------

::

   PASS  lvs          12 of 12 items passed, 757 s
   PASS  drc          3 of 3 items passed, 808 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thurso_spm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS  lvs          12 of 12 items passed, 848 s
   PASS  drc          3 of 3 items passed, 1032 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS thurso_spm_eco: 31 passed; not applicable: rebuilt, levels, faults

Closing lines of r18
--------------------

::

   PASS  drc          3 of 3 items passed, 2337 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thurso_spm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS  drc          3 of 3 items passed, 2317 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS thurso_spm_eco: 31 passed; not applicable: rebuilt, levels, faults

Not applicable in both: ``rebuilt`` (no committed view is compared with a
rebuilt one), ``levels`` (no hardened block), ``faults`` (no project fault
is listed), and ``frozen`` for the base, which has no earlier database to
hold.

Project checks in r19
---------------------

::

   EQUIV PASS: build/verif/ci_flow.v equals the RTL, Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (78 s)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes
   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (83 s)
   floorplan: 8 passed, 0 failed
   ECO PATCH: 25 registers changed, 6 new, 82 gates to add, 79 layout nets reused
   ECO cells added     100
   ECO cells removed    68
   ECO cells resized     0
   ECO cells moved       0
   SCAN SHIFT PASS: 16 chains, 7837 flops, 1081 shift cycles, A_MEN of all 14 SRAMs low throughout (98 s)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes
   floorplan: 8 passed, 0 failed

The first scan shift runs on the netlist after global placement, the second
on the routed base; the last four lines are the ECO's routed netlist and
layout. r18 printed the same lines but for the simulators' times.

Figures
-------

The figures are those of both report.json files of r19; r18's are the same
to the digits shown, but for the RTL simulation time.

.. list-table::
   :header-rows: 1

   * - figure
     - thurso_spm
     - thurso_spm_eco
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
   * - utilisation (%)
     - 55.6
     - 55.6
   * - wire length (um)
     - 3,978,246
     - 3,983,033
   * - vias
     - 468,937
     - 469,386
   * - power on the workload (mW)
     - 47.46
     - 47.50
   * - static IR drop
     - 0.095% (1.145 mV)
     - 0.095% (1.145 mV)
   * - core_clk latency, skew (ns)
     - 2.012, 0.209
     - 2.013, 0.222
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - sample interval, gradient latency (cycles)
     - 48, 47
     - 48, 47
   * - cells added, removed, resized, moved
     -
     - 100, 68, 0, 0

Same layout in r16, r18 and r19
-------------------------------

::

   8e24965476ddc7f160c8c69275044f88  base final DEF (r14, r15, r16, r18, r19)
   fd7602f8e33c434e1198b1adb479536a  ECO final DEF (e01, r16, r18, r19)
   GDS SAME PASS: 8392645 records equal but for the dates of 342 headers
   GDS SAME PASS: 8400750 records equal but for the dates of 342 headers

The last two lines are ``scripts/gds_same.py`` on the r18 and r19 GDS files,
base and ECO. The same script fails on the base against the ECO GDS
(8,392,645 records against 8,400,750), and its ``--selftest`` passes a
changed date and fails a moved coordinate and a cut stream. The layout
picture ``route_r16.png`` therefore shows the released base.

Not run or not checked
----------------------

- Metal density: the DRC deck ran without its density rules ("density was
  not checked"), in both runs.
- The kit's extra DRC rules in the release run r19, by the sign-off's rule
  for a release of this size; they ran and passed in r18 on the same
  layout.
- The insides of the SRAMs, which are black boxes to DRC and LVS.
- The strict antenna rules, which ran on the same layouts in r14 and e01
  (0 markers), not in these runs.
- Scan capture, and gate-level simulation with delays.
