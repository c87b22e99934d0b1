r15: clean rebuild of the base
==============================

r13 passed a whole sign-off on a layout carried over from r12. r15 rebuilt
the base from a clean clone of commit 1c92313, with ``build`` linked to a
new, empty folder, by ``make signoff``: synthesis, floorplan, placement,
clock trees, routing with the hold repair of r14, GDS, the hand-off views,
the project's equivalence, scan and reset checks, then the whole sign-off.

Every stage ran from committed files, and the final DEF came out byte for
byte the same as the one r14 had built in a reused folder
(md5 ``8e24965476ddc7f160c8c69275044f88``), so no stage leaned on a file
left from an earlier run. An earlier clean rebuild of the r13 flow had
likewise reproduced r13's DEF exactly.

::

   EQUIV PASS: .../build/verif/ci_flow.v equals the RTL, Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (93 s)
   RESET SIM PASS: 1137 checks, no control output X, 4 intakes and 3 rf_valid strobes
   SCAN SHIFT PASS: 16 chains, 7831 flops, 1069 shift cycles, A_MEN of all 14 SRAMs low throughout (125 s)

The whole sign-off was stopped after 44 minutes by a stray command that
ended every sign-off process on the machine. By then 28 checks had passed,
LVS last, and only DRC was left. DRC was then run alone on the same build
(``--only drc,goals,levels,faults``) and passed in 2,413 s; its goals check
failed only because the figures it judges come from checks outside that
partial run. r15 is therefore not a SIGNOFF PASS. The release run r16
repeats the whole rebuild with both revisions.

.. list-table::
   :header-rows: 1

   * - check
     - r15
   * - lock, design, size, structure, bench, crossings, antenna, placement,
       equiv, parasitics, electrical, slack, corners, coverage, grid,
       exceptions, clocks, constrained, sdc, macros, gatesim, power,
       routing, mutants, rtl, ir, lvs
     - pass, in the whole run
   * - drc
     - pass, run alone on the same layout
   * - goals, record
     - not reached in the whole run
