r20: spare cells in the base and the metal-only group switch
============================================================

The first builds of release 1.1, in the working build folder: the base
with its spare islands, and the group switch as a metal-only ECO on them.
Each build ran the whole flow from synthesis (a few minutes on 4 and 8
threads), and the sign-off was run on the timing, logic and layout groups
only (``--only logic,timing,layout``), to find faults before a whole run.

Spare placement
---------------

``flow/spares.tcl`` was tried first in a scratch session on the base's
resized placement. Three faults came up and were fixed before the first
build: ``FIXED`` is no placement status of the database (``LOCKED`` is),
a dont_touch instance takes no new connection (ODB-0369, so the gates are
held only after they are tied), and the legaliser refuses a fixed cell
under a partial blockage (DPL-9532, 97 cells of the island in front of the
geometry SRAM's control pins). That island now replaces the room's partial
blockage, and every island keeps clear of every blockage. The stage also
reads the SRAM halo as ``SRAM_HALO``, because the flow drops
``MACRO_PLACE_HALO`` after placement.

::

   Spare cells: 1052 in 29 islands (21 grid places dropped), 11283.8 um2
   [INFO FLW-0012] Placement violations .

Mapping the patch to the spares
-------------------------------

The patch against the new base takes the same 25 changed and 6 new
registers and 82 gates as at release 1.0. Synthesis of that cone to the
spare types alone first stopped on MAP-001 (it needs a buffer among the
types) and then gave 106 gates: 22 ``inv_1``, 35 ``nand2_1``, 6
``nand3_1``, 14 ``nor2_1``, 4 ``nor3_1``, 4 ``a21oi_1``, 15 ``o21ai_1``
and 6 ``mux2_1``.

The first assignment gave each gate the free spare nearest to the mean of
its pins, the gate nearest its spare first. It missed setup at the change
by 1.965 ns. The worst path, into the GROUP read-back bit
(``reply_data[15]``), took six gates from five islands up to 300 um apart,
because each grid island holds only one ``nand3_1`` and one ``nor3_1``,
and single-drive gates drove up to 98 fF:

::

   1    0.098    1.258    1.112    6.501 ^ spare_locus_nor2_1_169/Y (sg13g2_nor2_1)
   1    0.016    0.462    0.632    7.133 v spare_grid_4_1_nand3_1_574/Y (sg13g2_nand3_1)
   1    0.077    1.508    1.384    8.517 ^ spare_grid_5_1_nor3_1_601/Y (sg13g2_nor3_1)
   1    0.072    1.147    1.497   10.014 v spare_locus_nand3_1_141/Y (sg13g2_nand3_1)
   1    0.060    1.290    1.446   11.461 ^ spare_grid_1_2_nor3_1_693/Y (sg13g2_nor3_1)
                                 -1.965   slack (VIOLATED)

The assignment now prices each spare by the distance to the nearest pin of
every layout net that the gate reads and to every other part of its new
nets, and takes first the gate with most of its nets already in place.
The change then met setup by +1.622 ns and hold by +0.158 ns, with no cell
added, moved, removed or resized.

Sign-off faults and fixes
-------------------------

The first ECO sign-off (logic, timing and layout groups) passed frozen with
``base_layers``, equiv, rtl and structure, and failed electrical:

::

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst _043211_/X 9 (at most 8), u_frame.slot[5]$_SDFF_PP0_/Q 9 (at most 8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[14]

- Fanout: two layout nets already had 8 loads, so the spare buffer that
  took the patch's pins made a ninth. The buffer now also takes the inputs
  of dead gates on the net (then the nearest base loads) until the net has
  8.
- Port buffer: the base itself had lost the buffer of scan_in[14] in the
  setup repair after the clock tree (RSZ-0059, 1,985 buffers removed). A
  first fix held the scan ports' buffers dont_touch; the repair then took
  other choices (1,910 buffers removed), and the final global route left
  one gcell edge one track over capacity at the geometry SRAM's north-east
  corner (capacity 14, usage 15), which more congestion iterations did not
  clear. That fix was dropped. The repair now runs as before, and every
  input port that it leaves without a buffer gets one again before
  legalisation (scan_en, scan_in[6], [11], [14] and [15]). Global routing
  then had no overflow.

Results
-------

With both fixes the partial sign-offs of both revisions passed every check
they ran (20 for the base, 21 for the ECO, drc, lvs and the function group
not run). The flow's own figures on the extracted layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - r19 base
     - r20 base
     - r20 ECO
   * - setup, slow corner (flow)
     - +0.759 ns
     - +0.551 ns
     - 
   * - hold, fast corner (flow)
     - +0.082 ns
     - +0.076 ns
     - 
   * - worst endpoint of the change
     - 
     - 
     - setup +1.268 ns, hold +0.156 ns
   * - spares used
     - 
     - 
     - 106 gates, 6 flops, 2 buffers; no delay cell or diode
   * - cells added, removed, moved, resized
     - 
     - 
     - 0, 0, 0, 0

r21: whole sign-off of this build, and the islands put right
-------------------------------------------------------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on this build gave SIGNOFF
PASS for both revisions (30 and 31 checks passed, the kit's extra DRC
rules included, 2,175 s of DRC on the base) and wrote the new figures into
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - r19 base
     - r21 base
     - r19 ECO
     - r21 ECO
   * - setup, slow corner
     - +0.816 ns
     - +0.566 ns
     - +0.797 ns
     - +0.492 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.087 ns
     - +0.083 ns
     - +0.087 ns
   * - placed cells
     - 67,096
     - 68,102
     - 67,128
     - 68,102
   * - cell area
     - 1,034,838 um2
     - 1,044,837 um2
     - 1,035,429 um2
     - 1,044,837 um2
   * - cells added and moved (goal 300)
     - 
     - 
     - 100
     - 0

The placement picture of that build (``make image-units``) then showed the
grid's islands bunched in the west half: in rows 1 and 4 the islands of
columns 0 to 7 stood end to end from x = 192 um, where they should have
been 300 um apart. ``flow/spares.tcl`` kept a cursor per row so that two
islands never share a site, and a later island on the same row started at
that cursor even when its own box began further east. Only the first
island on each row, and islands on rows no earlier island had used, stood
in place. An island now starts at the later of its box's edge and the
cursor. The picture's islands now also get a frame of their own, so a
misplaced island shows at once.

The fixed build took the same counts (1,052 cells in 29 islands), with
every grid island at its pitch. The ECO took 96 spares of the locus band
and 18 of the grid's west islands, and met its endpoints by +1.373 ns of
setup and +0.174 ns of hold. r21's figures no longer describe a layout,
so the logic, timing, layout and goal checks of both revisions were run
again with ``--record`` on the fixed build. The base read +0.766 ns of
setup and +0.116 ns of hold.

The ECO read only +0.255 ns of setup there, 0.51 ns below the base. Its
worst path was the base's own, from the core reset synchroniser into
``u_control.u_regs.mem_data[3]``, and the whole loss lay on one net:

::

   base  1    2.9915    0.0557    0.1775    2.3791 ^ u_control.u_core_reset_sync.u_bypass/X (sg13g2_mux2_1)
   ECO   2   84.0075    0.5386    0.5415    2.7437 ^ u_control.u_core_reset_sync.u_bypass/X (sg13g2_mux2_1)

The patch reads the synchronised reset, and its inverter had taken a spare
of the locus band 470 um from the synchroniser, so the mux at the root of
the reset tree drove that whole branch. The ECO script now gives the
patch's pins on a layout net whose driver lies over 150 um from all of
them to the free spare buffer nearest the driver, where that buffer lies
at most half as far. Five nets took such a buffer (three from grid
islands near ``u_control``), the endpoints of the change met setup by
+1.942 ns, and the ECO's setup came back to +0.600 ns. Its logic, timing,
layout and goal checks were run again with ``--record``, and the whole
sign-off of this build is the release run r22.
