.. Made by scripts/clock_tree.py from the final DEFs of runs r23, r22 and v1.0; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - core_clk
     - r23
     - r22
     - v1.0
   * - sinks (registers, SRAM clock pins)
     - 7,518, 14
     - 7,518, 14
     - 7,476, 14
   * - tree buffers
     - 1142
     - 1194
     - 1098
   * - tree inverters
     - 1639
     - 1602
     - 1619
   * - clock gates
     - 87
     - 87
     - 87
   * - other cells on clock nets
     - none
     - none
     - none
   * - other loads on clock nets
     - 0
     - 0
     - 0
   * - cells from port to sink
     - 10 to 18
     - 8 to 15
     - 8 to 15
   * - mean cells to a register
     - 15.49
     - 12.61
     - 12.57
   * - cells to an SRAM clock pin
     - 10 to 11
     - 8 to 9
     - 8 to 9
   * - leaf nets
     - 2138
     - 2147
     - 2019
   * - routed tree wire (um)
     - 257,069
     - 253,723
     - 253,057

Cells by level (level 1 is driven by the port):


.. list-table::
   :header-rows: 1

   * - level
     - r23
     - r22
     - v1.0
   * - 1
     - 1 inv_8
     - 1 inv_8
     - 1 inv_16
   * - 2
     - 1 inv_8
     - 1 inv_16
     - 1 inv_8
   * - 3
     - 1 inv_4
     - 1 inv_16
     - 1 buf_8
   * - 4
     - 1 inv_8
     - 2 buf_16
     - 1 buf_16, 1 buf_8
   * - 5
     - 1 buf_16
     - 2 buf_16, 2 buf_2, 1 buf_8
     - 5 buf_16
   * - 6
     - 1 buf_1, 1 buf_16, 1 buf_4
     - 3 inv_2, 8 inv_4, 2 inv_8
     - 3 buf_1, 5 buf_16, 2 buf_2, 1 buf_4, 4 buf_8
   * - 7
     - 3 buf_16, 1 buf_8
     - 2 buf_1, 4 buf_16, 1 buf_4, 7 buf_8
     - 4 buf_1, 16 buf_16, 2 buf_2, 3 buf_8
   * - 8
     - 5 buf_16, 2 buf_8
     - 3 buf_1, 14 buf_16, 10 buf_8
     - 12 buf_1, 15 buf_16, 1 buf_4, 21 buf_8, 3 gate
   * - 9
     - 2 buf_1, 10 buf_16, 4 buf_8
     - 5 buf_1, 14 buf_16, 1 buf_4, 18 buf_8, 23 gate
     - 9 buf_1, 7 buf_16, 1 buf_2, 5 buf_4, 41 buf_8, 25 gate, 1 inv_4, 1 inv_8
   * - 10
     - 5 buf_1, 5 buf_16, 1 buf_2, 11 buf_8, 1 gate
     - 1 buf_1, 10 buf_16, 2 buf_2, 41 buf_4, 27 buf_8, 24 gate, 4 inv_2, 17 inv_4, 2 inv_8
     - 5 buf_1, 10 buf_16, 4 buf_2, 4 buf_4, 38 buf_8, 26 gate, 1 inv_16, 3 inv_2, 18 inv_4, 9 inv_8
   * - 11
     - 1 buf_1, 10 buf_16, 2 buf_4, 11 buf_8, 5 gate, 1 inv_4
     - 44 buf_1, 272 buf_2, 72 buf_4, 21 buf_8, 40 gate, 8 inv_16, 6 inv_2, 28 inv_4, 20 inv_8
     - 7 buf_1, 2 buf_16, 71 buf_2, 38 buf_4, 84 buf_8, 33 gate, 16 inv_1, 12 inv_16, 16 inv_2, 42 inv_4, 26 inv_8
   * - 12
     - 13 buf_16, 11 buf_8, 21 gate, 1 inv_1, 5 inv_4, 1 inv_8
     - 40 buf_1, 538 buf_2, 11 buf_4, 4 buf_8, 1 inv_1, 9 inv_16, 20 inv_2, 67 inv_4, 85 inv_8
     - 60 buf_1, 1 buf_16, 305 buf_2, 216 buf_4, 12 buf_8, 38 inv_1, 5 inv_16, 97 inv_2, 96 inv_4, 87 inv_8
   * - 13
     - 9 buf_16, 4 buf_2, 21 buf_4, 22 buf_8, 46 gate, 6 inv_16, 7 inv_2, 16 inv_4
     - 5 buf_1, 20 buf_2, 141 inv_1, 1 inv_16, 502 inv_2, 71 inv_4, 63 inv_8
     - 10 buf_1, 61 buf_2, 10 buf_4, 213 inv_1, 447 inv_2, 78 inv_4, 52 inv_8
   * - 14
     - 11 buf_1, 3 buf_16, 176 buf_2, 70 buf_4, 35 buf_8, 14 gate, 4 inv_1, 8 inv_16, 19 inv_2, 66 inv_4, 27 inv_8
     - 97 inv_1, 293 inv_2, 36 inv_4, 9 inv_8
     - 86 inv_1, 224 inv_2, 37 inv_4, 3 inv_8
   * - 15
     - 78 buf_1, 599 buf_2, 12 buf_4, 1 buf_8, 86 inv_1, 11 inv_16, 171 inv_2, 43 inv_4, 79 inv_8
     - 16 inv_1, 70 inv_2, 20 inv_4
     - 3 inv_2, 6 inv_4
   * - 16
     - 160 inv_1, 3 inv_16, 292 inv_2, 83 inv_4, 60 inv_8
     - 
     - 
   * - 17
     - 109 inv_1, 312 inv_2, 47 inv_4
     - 
     - 
   * - 18
     - 13 inv_1, 5 inv_2
     - 
     - 

Sinks by the number of cells between them and the port:


.. list-table::
   :header-rows: 1

   * - cells
     - r23
     - r22
     - v1.0
   * - 8
     - 0
     - 4
     - 10
   * - 9
     - 0
     - 10
     - 4
   * - 10
     - 8
     - 0
     - 0
   * - 11
     - 6
     - 1,260
     - 504
   * - 12
     - 0
     - 2,461
     - 3,402
   * - 13
     - 0
     - 2,144
     - 2,395
   * - 14
     - 920
     - 1,237
     - 1,143
   * - 15
     - 3,553
     - 416
     - 32
   * - 16
     - 1,554
     - 0
     - 0
   * - 17
     - 1,459
     - 0
     - 0
   * - 18
     - 32
     - 0
     - 0

Leaf nets by their number of sinks:


.. list-table::
   :header-rows: 1

   * - sinks
     - r23
     - r22
     - v1.0
   * - 1
     - 213
     - 162
     - 170
   * - 2
     - 377
     - 349
     - 404
   * - 3
     - 473
     - 508
     - 493
   * - 4
     - 470
     - 633
     - 303
   * - 5
     - 425
     - 406
     - 255
   * - 6
     - 132
     - 48
     - 242
   * - 7
     - 35
     - 30
     - 122
   * - 8
     - 13
     - 11
     - 30

Tree cells and clock gates by the pins that their output drives:


.. list-table::
   :header-rows: 1

   * - fan-out
     - r23
     - r22
     - v1.0
   * - 1
     - 391
     - 348
     - 410
   * - 2
     - 478
     - 435
     - 489
   * - 3
     - 520
     - 568
     - 563
   * - 4
     - 525
     - 689
     - 371
   * - 5
     - 524
     - 512
     - 374
   * - 6
     - 252
     - 153
     - 347
   * - 7
     - 164
     - 166
     - 220
   * - 8
     - 14
     - 12
     - 30

Cells by master:


.. list-table::
   :header-rows: 1

   * - master
     - r23
     - r22
     - v1.0
   * - buf_1
     - 98
     - 100
     - 110
   * - buf_2
     - 780
     - 834
     - 446
   * - buf_4
     - 106
     - 126
     - 275
   * - buf_8
     - 98
     - 88
     - 205
   * - buf_16
     - 60
     - 46
     - 62
   * - inv_1
     - 373
     - 255
     - 353
   * - inv_2
     - 806
     - 898
     - 790
   * - inv_4
     - 262
     - 247
     - 278
   * - inv_8
     - 170
     - 182
     - 179
   * - inv_16
     - 28
     - 20
     - 19
   * - slgcp_1
     - 87
     - 87
     - 87

Routed wire of the nets driven at each level (um, level 0 is the port's net):


.. list-table::
   :header-rows: 1

   * - level
     - r23
     - r22
     - v1.0
   * - 0
     - 124
     - 75
     - 51
   * - 1
     - 543
     - 772
     - 672
   * - 2
     - 533
     - 786
     - 943
   * - 3
     - 507
     - 955
     - 1,377
   * - 4
     - 709
     - 1,556
     - 1,986
   * - 5
     - 2,005
     - 2,640
     - 4,778
   * - 6
     - 1,171
     - 2,439
     - 3,070
   * - 7
     - 2,872
     - 3,128
     - 8,264
   * - 8
     - 3,976
     - 7,519
     - 9,008
   * - 9
     - 3,608
     - 14,184
     - 6,338
   * - 10
     - 4,969
     - 26,559
     - 24,043
   * - 11
     - 5,961
     - 49,386
     - 50,615
   * - 12
     - 13,099
     - 69,009
     - 80,401
   * - 13
     - 27,305
     - 49,385
     - 46,652
   * - 14
     - 54,961
     - 20,759
     - 14,468
   * - 15
     - 72,263
     - 4,571
     - 391
   * - 16
     - 42,034
     - 0
     - 0
   * - 17
     - 19,912
     - 0
     - 0
   * - 18
     - 518
     - 0
     - 0
