Runs
====

One row per run that reached a stage, newest last. WNS and TNS are setup at
the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty, in ns. Hold is the worst hold slack at the fast corner where the
run reached the clock tree. Area is standard-cell area in um2, macros aside.
Records of the runs that decided something are linked in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - s01
     - 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 71,363
     - 1,050,800
     - `s01 <s01_first_synthesis.rst>`_
   * - s02
     - 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 49,328
     - 783,547
     - `s01 <s01_first_synthesis.rst>`_
   * - p02
     - 8
     - placement
     - -0.844
     - -0.980
     - 
     - 
     - 
     - 80,670
     - 1,232,901
     - `p02 <p02_lanes8_placement.rst>`_
   * - p03
     - 8
     - placement
     - +0.771
     - 0
     - 
     - 
     - 
     - 80,535
     - 1,233,248
     - `p02 <p02_lanes8_placement.rst>`_
   * - p05
     - 8
     - placement
     - +0.703
     - 0
     - 
     - 2 edges (trial route)
     - 
     - 80,871
     - 1,248,917
     - `p02 <p02_lanes8_placement.rst>`_
