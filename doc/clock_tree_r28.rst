.. Made by scripts/clock_tree.py from the final DEFs of runs r26 and r28; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - core_clk
     - r26
     - r28
   * - sinks (registers, SRAM clock pins)
     - 9,022, 14
     - 9,229, 14
   * - tree buffers
     - 2011
     - 2154
   * - tree inverters
     - 0
     - 0
   * - clock gates
     - 185
     - 187
   * - other cells on clock nets
     - none
     - none
   * - other loads on clock nets
     - 0
     - 0
   * - cells from port to sink
     - 7 to 13
     - 8 to 14
   * - mean cells to a register
     - 11.15
     - 12.54
   * - cells to an SRAM clock pin
     - 7 to 8
     - 8 to 9
   * - leaf nets
     - 1365
     - 1496
   * - routed tree wire (um)
     - 333,012
     - 351,900

Cells by level (level 1 is driven by the port):


.. list-table::
   :header-rows: 1

   * - level
     - r26
     - r28
   * - 1
     - 1 buf_8
     - 1 buf_16
   * - 2
     - 1 buf_8
     - 1 buf_16
   * - 3
     - 1 buf_8
     - 1 buf_16
   * - 4
     - 2 buf_16
     - 2 buf_16
   * - 5
     - 6 buf_16, 2 buf_8
     - 5 buf_16, 3 buf_8
   * - 6
     - 2 buf_1, 10 buf_16, 2 buf_8, 1 gate
     - 6 buf_16, 5 buf_8
   * - 7
     - 4 buf_1, 14 buf_16, 1 buf_4, 8 buf_8, 7 gate
     - 4 buf_16, 9 buf_8, 2 gate
   * - 8
     - 4 buf_1, 17 buf_16, 1 buf_2, 1 buf_4, 17 buf_8, 44 gate
     - 14 buf_16, 1 buf_2, 2 buf_4, 7 buf_8, 1 gate
   * - 9
     - 4 buf_1, 23 buf_16, 7 buf_2, 6 buf_4, 70 buf_8, 111 gate
     - 1 buf_1, 27 buf_16, 1 buf_2, 5 buf_4, 16 buf_8, 26 gate
   * - 10
     - 52 buf_1, 7 buf_16, 112 buf_2, 100 buf_4, 229 buf_8, 15 gate
     - 4 buf_1, 18 buf_16, 3 buf_2, 2 buf_4, 28 buf_8, 95 gate
   * - 11
     - 102 buf_1, 383 buf_2, 303 buf_4, 185 buf_8, 7 gate
     - 18 buf_1, 18 buf_16, 38 buf_2, 23 buf_4, 169 buf_8, 47 gate
   * - 12
     - 7 buf_1, 4 buf_16, 123 buf_2, 91 buf_4, 43 buf_8
     - 66 buf_1, 18 buf_16, 368 buf_2, 197 buf_4, 257 buf_8, 16 gate
   * - 13
     - 3 buf_1, 9 buf_2, 17 buf_4, 37 buf_8
     - 85 buf_1, 323 buf_2, 174 buf_4, 169 buf_8
   * - 14
     - 
     - 26 buf_1, 20 buf_2, 14 buf_4, 5 buf_8

Sinks by the number of cells between them and the port:


.. list-table::
   :header-rows: 1

   * - cells
     - r26
     - r28
   * - 7
     - 6
     - 0
   * - 8
     - 8
     - 1
   * - 9
     - 0
     - 13
   * - 10
     - 1,359
     - 0
   * - 11
     - 5,410
     - 64
   * - 12
     - 1,788
     - 4,339
   * - 13
     - 465
     - 4,565
   * - 14
     - 0
     - 261

Leaf nets by their number of sinks:


.. list-table::
   :header-rows: 1

   * - sinks
     - r26
     - r28
   * - 1
     - 15
     - 20
   * - 2
     - 29
     - 44
   * - 3
     - 87
     - 117
   * - 4
     - 87
     - 173
   * - 5
     - 120
     - 150
   * - 6
     - 146
     - 208
   * - 7
     - 170
     - 178
   * - 8
     - 711
     - 606

Tree cells and clock gates by the pins that their output drives:


.. list-table::
   :header-rows: 1

   * - fan-out
     - r26
     - r28
   * - 1
     - 341
     - 334
   * - 2
     - 181
     - 174
   * - 3
     - 193
     - 234
   * - 4
     - 192
     - 308
   * - 5
     - 185
     - 211
   * - 6
     - 184
     - 254
   * - 7
     - 208
     - 220
   * - 8
     - 712
     - 606

Cells by master:


.. list-table::
   :header-rows: 1

   * - master
     - r26
     - r28
   * - buf_1
     - 178
     - 200
   * - buf_2
     - 635
     - 754
   * - buf_4
     - 519
     - 417
   * - buf_8
     - 596
     - 668
   * - buf_16
     - 83
     - 115
   * - slgcp_1
     - 185
     - 187

Routed wire of the nets driven at each level (um, level 0 is the port's net):


.. list-table::
   :header-rows: 1

   * - level
     - r26
     - r28
   * - 0
     - 205
     - 186
   * - 1
     - 1,022
     - 828
   * - 2
     - 1,557
     - 704
   * - 3
     - 1,898
     - 1,115
   * - 4
     - 3,628
     - 4,711
   * - 5
     - 4,554
     - 2,504
   * - 6
     - 7,960
     - 2,634
   * - 7
     - 14,540
     - 5,026
   * - 8
     - 21,504
     - 13,367
   * - 9
     - 45,321
     - 17,877
   * - 10
     - 87,661
     - 33,432
   * - 11
     - 103,883
     - 70,749
   * - 12
     - 33,050
     - 115,821
   * - 13
     - 6,227
     - 78,023
   * - 14
     - 0
     - 4,923
