s8: first synthesis of the eight-lane derivative
================================================

``make synth DESIGN=thurso_spm8`` on commit 2274dc5's sources (the define
``THURSO_SPM8``, LANES = 8, registers kept as written, slow corner), in
23 seconds:

.. list-table::
   :header-rows: 1

   * - figure
     - s8 (``thurso_spm8``)
     - s01 at LANES = 8
     - s02 at LANES = 4
   * - cells
     - 71,684
     - 71,363
     - 49,328
   * - registers
     - 9,335
     - 9,296
     -
   * - standard-cell area (um2)
     - 1,057,444
     - 1,050,800
     - 783,547
   * - clock gates (``sg13g2_slgcp_1``)
     - 185
     -
     -

The count is 321 cells (0.4%) over s01's. Since s01 the RTL gained the
clock gates of release 1.2 and the register policy that keeps every
register as written, at both lane counts. The locked ceiling is 142,800
cells with a size ratio of 1.0, so the netlist uses half of it.

After the scan swap the cells take 1,193,209 um2, which sets the outline
(plan, Outline): core 2675.04 x 1648.08 um, die 2715.36 x 1693.44 um,
52.0% and 1.603:1 by the project's floorplan check.

The four-lane block's synthesized netlist from the same sources is equal
byte for byte to run r25's (sha256 6606760b...), so the define leaves it as
released.
