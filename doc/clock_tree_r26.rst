.. Made by scripts/clock_tree.py from the final DEFs of runs r26; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - core_clk
     - r26
   * - sinks (registers, SRAM clock pins)
     - 9,022, 14
   * - tree buffers
     - 2011
   * - tree inverters
     - 0
   * - clock gates
     - 185
   * - other cells on clock nets
     - none
   * - other loads on clock nets
     - 0
   * - cells from port to sink
     - 7 to 13
   * - mean cells to a register
     - 11.15
   * - cells to an SRAM clock pin
     - 7 to 8
   * - leaf nets
     - 1365
   * - routed tree wire (um)
     - 333,012

Cells by level (level 1 is driven by the port):


.. list-table::
   :header-rows: 1

   * - level
     - r26
   * - 1
     - 1 buf_8
   * - 2
     - 1 buf_8
   * - 3
     - 1 buf_8
   * - 4
     - 2 buf_16
   * - 5
     - 6 buf_16, 2 buf_8
   * - 6
     - 2 buf_1, 10 buf_16, 2 buf_8, 1 gate
   * - 7
     - 4 buf_1, 14 buf_16, 1 buf_4, 8 buf_8, 7 gate
   * - 8
     - 4 buf_1, 17 buf_16, 1 buf_2, 1 buf_4, 17 buf_8, 44 gate
   * - 9
     - 4 buf_1, 23 buf_16, 7 buf_2, 6 buf_4, 70 buf_8, 111 gate
   * - 10
     - 52 buf_1, 7 buf_16, 112 buf_2, 100 buf_4, 229 buf_8, 15 gate
   * - 11
     - 102 buf_1, 383 buf_2, 303 buf_4, 185 buf_8, 7 gate
   * - 12
     - 7 buf_1, 4 buf_16, 123 buf_2, 91 buf_4, 43 buf_8
   * - 13
     - 3 buf_1, 9 buf_2, 17 buf_4, 37 buf_8

Sinks by the number of cells between them and the port:


.. list-table::
   :header-rows: 1

   * - cells
     - r26
   * - 7
     - 6
   * - 8
     - 8
   * - 9
     - 0
   * - 10
     - 1,359
   * - 11
     - 5,410
   * - 12
     - 1,788
   * - 13
     - 465

Leaf nets by their number of sinks:


.. list-table::
   :header-rows: 1

   * - sinks
     - r26
   * - 1
     - 15
   * - 2
     - 29
   * - 3
     - 87
   * - 4
     - 87
   * - 5
     - 120
   * - 6
     - 146
   * - 7
     - 170
   * - 8
     - 711

Tree cells and clock gates by the pins that their output drives:


.. list-table::
   :header-rows: 1

   * - fan-out
     - r26
   * - 1
     - 341
   * - 2
     - 181
   * - 3
     - 193
   * - 4
     - 192
   * - 5
     - 185
   * - 6
     - 184
   * - 7
     - 208
   * - 8
     - 712

Cells by master:


.. list-table::
   :header-rows: 1

   * - master
     - r26
   * - buf_1
     - 178
   * - buf_2
     - 635
   * - buf_4
     - 519
   * - buf_8
     - 596
   * - buf_16
     - 83
   * - slgcp_1
     - 185

Routed wire of the nets driven at each level (um, level 0 is the port's net):


.. list-table::
   :header-rows: 1

   * - level
     - r26
   * - 0
     - 205
   * - 1
     - 1,022
   * - 2
     - 1,557
   * - 3
     - 1,898
   * - 4
     - 3,628
   * - 5
     - 4,554
   * - 6
     - 7,960
   * - 7
     - 14,540
   * - 8
     - 21,504
   * - 9
     - 45,321
   * - 10
     - 87,661
   * - 11
     - 103,883
   * - 12
     - 33,050
   * - 13
     - 6,227
