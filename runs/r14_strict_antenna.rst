r14: strict antenna rules at the SRAM pins
==========================================

The kit's antenna deck counts a driver that reaches a net only through a
higher metal, so it passes most long nets into an SRAM input, and the SRAM
LEFs carry no antenna figures for the router to use. We ran a copy of the
deck that counts no such driver, built at run time by ``make
antenna-strict`` from the kit's own deck, on the streamed GDS of the base
block. Nothing of the deck is committed.

The flow places an ``sg13g2_antennanp`` diode in front of every SRAM input
pin and beside every gate that an SRAM output drives
(``flow/macro_antennas.tcl``), so the run was expected to be clean.

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
     - rules
     - run time
     - peak memory
   * - r13 layout (before the hold repair on the extracted routes)
     - 0
     - 31
     - 896 s
     - 3.3 GB
   * - r14 layout (1,458 hold buffers more)
     - 0
     - 31
     - 1,106 s
     - 3.4 GB
   * - e01 layout (the ECO on r14)
     - 0
     - 31
     - 984 s
     - 3.4 GB

::

   antenna-strict: 1105.86 s, 3442892 kB
   python3 scripts/count_markers.py build/antenna_r14/antenna.lyrdb
   markers: 0 in 31 rules

The marker count comes from ``scripts/count_markers.py``, which fails on a
report with any marker and on one it cannot read; both were tried on small
hand-written reports. The run is not part of ``make signoff``, because it
takes a quarter of an hour on top of the sign-off.
