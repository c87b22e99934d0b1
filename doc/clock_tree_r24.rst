.. Made by scripts/clock_tree.py from the final DEFs of runs r24; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - core_clk
     - r24
   * - sinks (registers, SRAM clock pins)
     - 7,545, 14
   * - tree buffers
     - 1713
   * - tree inverters
     - 0
   * - clock gates
     - 163
   * - other cells on clock nets
     - none
   * - other loads on clock nets
     - 0
   * - cells from port to sink
     - 7 to 12
   * - mean cells to a register
     - 11.14
   * - cells to an SRAM clock pin
     - 7 to 8
   * - leaf nets
     - 1133
   * - routed tree wire (um)
     - 292,261

Cells by level (level 1 is driven by the port):


.. list-table::
   :header-rows: 1

   * - level
     - r24
   * - 1
     - 1 buf_8
   * - 2
     - 1 buf_8
   * - 3
     - 1 buf_8
   * - 4
     - 2 buf_16
   * - 5
     - 2 buf_1, 3 buf_16, 1 buf_2, 2 buf_8
   * - 6
     - 8 buf_16, 5 buf_8
   * - 7
     - 3 buf_1, 13 buf_16, 1 buf_4, 8 buf_8, 4 gate
   * - 8
     - 12 buf_16, 1 buf_2, 1 buf_4, 18 buf_8, 44 gate
   * - 9
     - 28 buf_1, 5 buf_16, 9 buf_2, 12 buf_4, 60 buf_8, 89 gate
   * - 10
     - 40 buf_1, 10 buf_16, 53 buf_2, 83 buf_4, 184 buf_8, 26 gate
   * - 11
     - 62 buf_1, 1 buf_16, 298 buf_2, 330 buf_4, 234 buf_8
   * - 12
     - 9 buf_1, 47 buf_2, 99 buf_4, 66 buf_8

Sinks by the number of cells between them and the port:


.. list-table::
   :header-rows: 1

   * - cells
     - r24
   * - 7
     - 11
   * - 8
     - 3
   * - 9
     - 0
   * - 10
     - 426
   * - 11
     - 5,657
   * - 12
     - 1,462

Leaf nets by their number of sinks:


.. list-table::
   :header-rows: 1

   * - sinks
     - r24
   * - 1
     - 13
   * - 2
     - 18
   * - 3
     - 52
   * - 4
     - 64
   * - 5
     - 132
   * - 6
     - 121
   * - 7
     - 152
   * - 8
     - 581

Tree cells and clock gates by the pins that their output drives:


.. list-table::
   :header-rows: 1

   * - fan-out
     - r24
   * - 1
     - 339
   * - 2
     - 120
   * - 3
     - 160
   * - 4
     - 156
   * - 5
     - 192
   * - 6
     - 153
   * - 7
     - 175
   * - 8
     - 581

Cells by master:


.. list-table::
   :header-rows: 1

   * - master
     - r24
   * - buf_1
     - 144
   * - buf_2
     - 409
   * - buf_4
     - 526
   * - buf_8
     - 580
   * - buf_16
     - 54
   * - slgcp_1
     - 163

Routed wire of the nets driven at each level (um, level 0 is the port's net):


.. list-table::
   :header-rows: 1

   * - level
     - r24
   * - 0
     - 116
   * - 1
     - 1,098
   * - 2
     - 861
   * - 3
     - 1,736
   * - 4
     - 4,014
   * - 5
     - 2,947
   * - 6
     - 5,962
   * - 7
     - 13,357
   * - 8
     - 17,655
   * - 9
     - 31,854
   * - 10
     - 66,016
   * - 11
     - 120,615
   * - 12
     - 26,029
