.. Made by scripts/power_breakdown.py from the sign-off of run r26; do not edit by hand.

Power by group, workload bench, typical corner (run r26):

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - %
   * - clock network
     - 8.167
     - 19.2
   * - registers
     - 18.008
     - 42.3
   * - combinational
     - 14.851
     - 34.9
   * - SRAM macros
     - 1.539
     - 3.6
   * - total
     - 42.564
     - 100.0

Of the total, 26.457 mW is internal, 16.087 mW switching and 0.021 mW leakage. The instances add up to 42.564 mW.

Power by unit and by the flow's own cells (run r26). Cells named by number (synthesis logic and cells that repairs cloned or rebuilt) are put into the unit of the cells that they drive; their share is given on its own. A unit written ``[*]`` sums its copies.

.. list-table::
   :header-rows: 1

   * - unit or class
     - cells
     - registers mW
     - other cells mW
     - of them numbered mW
     - SRAMs mW
     - total mW
     - %
   * - ``u_lane[*]``
     - 45,828
     - 7.487
     - 5.063
     - 4.881
     - 0.000
     - 12.550
     - 29.5
   * - ``u_eddy``
     - 9,608
     - 1.838
     - 1.593
     - 1.564
     - 0.000
     - 3.431
     - 8.1
   * - ``u_weight[*]``
     - 1,754
     - 1.535
     - 0.096
     - 0.044
     - 1.163
     - 2.794
     - 6.6
   * - ``u_wave[*]``
     - 3,254
     - 1.488
     - 0.158
     - 0.090
     - 0.204
     - 1.850
     - 4.3
   * - ``u_passthrough``
     - 261
     - 1.805
     - 0.000
     - 0.000
     - 0.000
     - 1.805
     - 4.2
   * - ``u_slice_phase``
     - 6,470
     - 1.066
     - 0.368
     - 0.361
     - 0.000
     - 1.434
     - 3.4
   * - ``u_control``
     - 2,654
     - 0.896
     - 0.127
     - 0.056
     - 0.000
     - 1.023
     - 2.4
   * - ``u_phasor``
     - 542
     - 0.747
     - 0.022
     - 0.022
     - 0.000
     - 0.770
     - 1.8
   * - ``u_geometry``
     - 611
     - 0.200
     - 0.037
     - 0.030
     - 0.113
     - 0.350
     - 0.8
   * - ``u_frame``
     - 268
     - 0.318
     - 0.015
     - 0.015
     - 0.000
     - 0.332
     - 0.8
   * - ``u_sine``
     - 358
     - 0.149
     - 0.027
     - 0.020
     - 0.059
     - 0.234
     - 0.5
   * - ``u_rf_gate``
     - 1
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0
   * - fill
     - 145,549
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - clock tree
     - 2,085
     - 0.000
     - 7.743
     - 0.000
     - 0.000
     - 7.743
     - 18.2
   * - hold buffers
     - 3,303
     - 0.000
     - 0.252
     - 0.000
     - 0.000
     - 0.252
     - 0.6
   * - repair: setup rebuffering
     - 11,714
     - 0.000
     - 5.347
     - 0.000
     - 0.000
     - 5.347
     - 12.6
   * - repair: fanout
     - 1,612
     - 0.000
     - 0.383
     - 0.000
     - 0.000
     - 0.383
     - 0.9
   * - repair: slew
     - 1,516
     - 0.000
     - 1.152
     - 0.000
     - 0.000
     - 1.152
     - 2.7
   * - repair: capacitance
     - 24
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.0
   * - port buffers
     - 606
     - 0.000
     - 0.613
     - 0.000
     - 0.000
     - 0.613
     - 1.4
   * - scan port cells
     - 38
     - 0.000
     - 0.015
     - 0.000
     - 0.000
     - 0.015
     - 0.0
   * - antenna diodes at the SRAMs
     - 2,774
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - antenna diodes of the router
     - 23
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - spares and their ties
     - 1,208
     - 0.211
     - 0.000
     - 0.000
     - 0.000
     - 0.211
     - 0.5
   * - tie cells
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - top level
     - 283
     - 0.269
     - 0.000
     - 0.000
     - 0.000
     - 0.269
     - 0.6

Clock gates of core_clk (run r26). Enabled is the share of the workload's time with GATE high and clocked the share of core_clk cycles that pass the gate. Registers are those whose CLK lies in the gate's fan-out through buffers; the last column holds the gate and the tree cells between it and its registers.

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 10 10 10

   * - gate
     - enabled %
     - clocked %
     - registers
     - registers mW
     - gate and its tree mW
   * - ``u_control.u_refill.u_buffer_gate``
     - 30.3
     - 30.3
     - 45
     - 0.163
     - 0.058
   * - ``u_control.u_refill.u_staging_gate``
     - 0.7
     - 0.7
     - 32
     - 0.078
     - 0.002
   * - ``u_control.u_regs.g_term[0].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[10].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[11].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[12].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.002
     - 0.002
   * - ``u_control.u_regs.g_term[13].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[14].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[15].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[16].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[17].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[18].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[19].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[1].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[20].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[21].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[22].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[23].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[24].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[25].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[26].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[27].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[28].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[29].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[2].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[30].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[31].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.003
     - 0.002
   * - ``u_control.u_regs.g_term[32].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.002
     - 0.002
   * - ``u_control.u_regs.g_term[33].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[34].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[35].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[3].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[4].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[5].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[6].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[7].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[8].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[9].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.u_mem_data_gate``
     - 0.2
     - 0.2
     - 64
     - 0.017
     - 0.002
   * - ``u_eddy.u_b0_gate``
     - 3.0
     - 3.0
     - 32
     - 0.020
     - 0.004
   * - ``u_eddy.u_error_gate``
     - 36.4
     - 36.4
     - 130
     - 0.514
     - 0.114
   * - ``u_eddy.u_grad_gate``
     - 1.7
     - 1.7
     - 48
     - 0.099
     - 0.003
   * - ``u_eddy.u_gradient_gate``
     - 3.0
     - 3.0
     - 48
     - 0.025
     - 0.005
   * - ``u_eddy.u_product_gate``
     - 36.4
     - 36.4
     - 123
     - 0.417
     - 0.102
   * - ``u_eddy.u_sum_gate``
     - 18.2
     - 18.2
     - 129
     - 0.261
     - 0.051
   * - ``u_eddy.u_term[0].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.079
     - 0.009
   * - ``u_eddy.u_term[1].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.079
     - 0.009
   * - ``u_eddy.u_term[2].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.079
     - 0.008
   * - ``u_eddy.u_term[3].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.078
     - 0.010
   * - ``u_eddy.u_term[4].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.079
     - 0.010
   * - ``u_eddy.u_term[5].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.079
     - 0.009
   * - ``u_geometry.u_address_gate``
     - 12.8
     - 12.8
     - 8
     - 0.019
     - 0.003
   * - ``u_geometry.u_data_gate``
     - 0.6
     - 0.6
     - 64
     - 0.084
     - 0.003
   * - ``u_geometry.u_read_gate``
     - 12.1
     - 12.1
     - 64
     - 0.081
     - 0.029
   * - ``u_lane[0].u_lane.u_operand_gate``
     - 24.3
     - 24.3
     - 64
     - 0.162
     - 0.039
   * - ``u_lane[0].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.015
     - 0.004
   * - ``u_lane[0].u_lane.u_part_gate``
     - 24.3
     - 24.3
     - 66
     - 0.144
     - 0.054
   * - ``u_lane[0].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.045
     - 0.006
   * - ``u_lane[0].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.048
     - 0.005
   * - ``u_lane[0].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.032
     - 0.009
   * - ``u_lane[0].u_lane.u_product_gate``
     - 24.3
     - 24.3
     - 128
     - 0.279
     - 0.066
   * - ``u_lane[0].u_lane.u_rotated_gate``
     - 24.3
     - 24.3
     - 32
     - 0.064
     - 0.019
   * - ``u_lane[0].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.107
     - 0.025
   * - ``u_lane[1].u_lane.u_operand_gate``
     - 24.3
     - 24.3
     - 64
     - 0.146
     - 0.041
   * - ``u_lane[1].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.015
     - 0.004
   * - ``u_lane[1].u_lane.u_part_gate``
     - 24.3
     - 24.3
     - 66
     - 0.142
     - 0.054
   * - ``u_lane[1].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.048
     - 0.005
   * - ``u_lane[1].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.048
     - 0.006
   * - ``u_lane[1].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.032
     - 0.011
   * - ``u_lane[1].u_lane.u_product_gate``
     - 24.3
     - 24.3
     - 128
     - 0.275
     - 0.087
   * - ``u_lane[1].u_lane.u_rotated_gate``
     - 24.3
     - 24.3
     - 32
     - 0.071
     - 0.018
   * - ``u_lane[1].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.103
     - 0.024
   * - ``u_lane[2].u_lane.u_operand_gate``
     - 24.3
     - 24.3
     - 64
     - 0.151
     - 0.047
   * - ``u_lane[2].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.015
     - 0.004
   * - ``u_lane[2].u_lane.u_part_gate``
     - 24.3
     - 24.3
     - 66
     - 0.141
     - 0.042
   * - ``u_lane[2].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.050
     - 0.005
   * - ``u_lane[2].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.052
     - 0.006
   * - ``u_lane[2].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.033
     - 0.010
   * - ``u_lane[2].u_lane.u_product_gate``
     - 24.3
     - 24.3
     - 128
     - 0.274
     - 0.062
   * - ``u_lane[2].u_lane.u_rotated_gate``
     - 24.3
     - 24.3
     - 32
     - 0.067
     - 0.018
   * - ``u_lane[2].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.102
     - 0.025
   * - ``u_lane[3].u_lane.u_operand_gate``
     - 24.3
     - 24.3
     - 64
     - 0.148
     - 0.040
   * - ``u_lane[3].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.014
     - 0.004
   * - ``u_lane[3].u_lane.u_part_gate``
     - 24.3
     - 24.3
     - 66
     - 0.149
     - 0.039
   * - ``u_lane[3].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.049
     - 0.005
   * - ``u_lane[3].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.052
     - 0.007
   * - ``u_lane[3].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.032
     - 0.008
   * - ``u_lane[3].u_lane.u_product_gate``
     - 24.3
     - 24.3
     - 128
     - 0.280
     - 0.065
   * - ``u_lane[3].u_lane.u_rotated_gate``
     - 24.3
     - 24.3
     - 32
     - 0.066
     - 0.016
   * - ``u_lane[3].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.103
     - 0.023
   * - ``u_lane[4].u_lane.u_operand_gate``
     - 24.3
     - 24.3
     - 64
     - 0.150
     - 0.031
   * - ``u_lane[4].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.016
     - 0.004
   * - ``u_lane[4].u_lane.u_part_gate``
     - 24.3
     - 24.3
     - 66
     - 0.143
     - 0.039
   * - ``u_lane[4].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.045
     - 0.006
   * - ``u_lane[4].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.048
     - 0.006
   * - ``u_lane[4].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.032
     - 0.013
   * - ``u_lane[4].u_lane.u_product_gate``
     - 24.3
     - 24.3
     - 128
     - 0.277
     - 0.072
   * - ``u_lane[4].u_lane.u_rotated_gate``
     - 24.3
     - 24.3
     - 32
     - 0.068
     - 0.015
   * - ``u_lane[4].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.102
     - 0.024
   * - ``u_lane[5].u_lane.u_operand_gate``
     - 24.3
     - 24.3
     - 64
     - 0.146
     - 0.048
   * - ``u_lane[5].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.016
     - 0.004
   * - ``u_lane[5].u_lane.u_part_gate``
     - 24.3
     - 24.3
     - 66
     - 0.143
     - 0.045
   * - ``u_lane[5].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.050
     - 0.005
   * - ``u_lane[5].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.048
     - 0.006
   * - ``u_lane[5].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.035
     - 0.016
   * - ``u_lane[5].u_lane.u_product_gate``
     - 24.3
     - 24.3
     - 128
     - 0.278
     - 0.073
   * - ``u_lane[5].u_lane.u_rotated_gate``
     - 24.3
     - 24.3
     - 32
     - 0.071
     - 0.018
   * - ``u_lane[5].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.100
     - 0.023
   * - ``u_lane[6].u_lane.u_operand_gate``
     - 24.3
     - 24.3
     - 64
     - 0.146
     - 0.038
   * - ``u_lane[6].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.015
     - 0.004
   * - ``u_lane[6].u_lane.u_part_gate``
     - 24.3
     - 24.3
     - 66
     - 0.142
     - 0.068
   * - ``u_lane[6].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.050
     - 0.005
   * - ``u_lane[6].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.049
     - 0.006
   * - ``u_lane[6].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.033
     - 0.010
   * - ``u_lane[6].u_lane.u_product_gate``
     - 24.3
     - 24.3
     - 128
     - 0.276
     - 0.070
   * - ``u_lane[6].u_lane.u_rotated_gate``
     - 24.3
     - 24.3
     - 32
     - 0.075
     - 0.016
   * - ``u_lane[6].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.105
     - 0.032
   * - ``u_lane[7].u_lane.u_operand_gate``
     - 24.3
     - 24.3
     - 64
     - 0.153
     - 0.044
   * - ``u_lane[7].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.016
     - 0.006
   * - ``u_lane[7].u_lane.u_part_gate``
     - 24.3
     - 24.3
     - 66
     - 0.144
     - 0.040
   * - ``u_lane[7].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.050
     - 0.006
   * - ``u_lane[7].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.052
     - 0.006
   * - ``u_lane[7].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.033
     - 0.009
   * - ``u_lane[7].u_lane.u_product_gate``
     - 24.3
     - 24.3
     - 128
     - 0.274
     - 0.068
   * - ``u_lane[7].u_lane.u_rotated_gate``
     - 24.3
     - 24.3
     - 32
     - 0.065
     - 0.020
   * - ``u_lane[7].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.106
     - 0.022
   * - ``u_rf_gate``
     - 3.0
     - 3.0
     - 256
     - 0.078
     - 0.033
   * - ``u_sine.u_address_gate``
     - 12.8
     - 12.8
     - 8
     - 0.020
     - 0.003
   * - ``u_sine.u_data_gate``
     - 0.6
     - 0.6
     - 32
     - 0.077
     - 0.002
   * - ``u_sine.u_read_gate``
     - 12.1
     - 12.1
     - 32
     - 0.035
     - 0.010
   * - ``u_slice_phase.u_accumulator_gate``
     - 12.2
     - 12.2
     - 128
     - 0.141
     - 0.032
   * - ``u_slice_phase.u_offset_gate``
     - 12.1
     - 12.1
     - 34
     - 0.038
     - 0.013
   * - ``u_slice_phase.u_product_gate``
     - 12.1
     - 12.1
     - 96
     - 0.111
     - 0.027
   * - ``u_wave[0].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.019
     - 0.003
   * - ``u_wave[0].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.080
     - 0.004
   * - ``u_wave[0].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.004
   * - ``u_wave[0].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.013
     - 0.004
   * - ``u_wave[1].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.019
     - 0.003
   * - ``u_wave[1].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.082
     - 0.004
   * - ``u_wave[1].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.013
     - 0.005
   * - ``u_wave[1].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.005
   * - ``u_wave[2].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.021
     - 0.003
   * - ``u_wave[2].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.081
     - 0.004
   * - ``u_wave[2].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.004
   * - ``u_wave[2].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.004
   * - ``u_wave[3].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.019
     - 0.003
   * - ``u_wave[3].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.080
     - 0.004
   * - ``u_wave[3].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.010
     - 0.004
   * - ``u_wave[3].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.010
     - 0.004
   * - ``u_wave[4].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.019
     - 0.003
   * - ``u_wave[4].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.080
     - 0.004
   * - ``u_wave[4].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.010
     - 0.004
   * - ``u_wave[4].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.004
   * - ``u_wave[5].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.018
     - 0.003
   * - ``u_wave[5].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.081
     - 0.004
   * - ``u_wave[5].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.004
   * - ``u_wave[5].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.004
   * - ``u_wave[6].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.019
     - 0.003
   * - ``u_wave[6].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.081
     - 0.004
   * - ``u_wave[6].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.004
   * - ``u_wave[6].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.005
   * - ``u_wave[7].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.019
     - 0.003
   * - ``u_wave[7].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.079
     - 0.004
   * - ``u_wave[7].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.004
   * - ``u_wave[7].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.013
     - 0.005
   * - ``u_weight[0].u_far_side_gate``
     - 24.3
     - 24.3
     - 32
     - 0.073
     - 0.017
   * - ``u_weight[0].u_near_side_gate``
     - 24.3
     - 24.3
     - 32
     - 0.070
     - 0.017
   * - ``u_weight[0].u_sram.u_address_gate``
     - 25.6
     - 25.6
     - 9
     - 0.023
     - 0.007
   * - ``u_weight[0].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.080
     - 0.003
   * - ``u_weight[0].u_sram.u_read_gate``
     - 24.3
     - 24.3
     - 32
     - 0.072
     - 0.016
   * - ``u_weight[1].u_far_side_gate``
     - 24.3
     - 24.3
     - 32
     - 0.072
     - 0.016
   * - ``u_weight[1].u_near_side_gate``
     - 24.3
     - 24.3
     - 32
     - 0.073
     - 0.016
   * - ``u_weight[1].u_sram.u_address_gate``
     - 25.6
     - 25.6
     - 9
     - 0.023
     - 0.009
   * - ``u_weight[1].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.080
     - 0.003
   * - ``u_weight[1].u_sram.u_read_gate``
     - 24.3
     - 24.3
     - 32
     - 0.073
     - 0.020
   * - ``u_weight[2].u_far_side_gate``
     - 24.3
     - 24.3
     - 32
     - 0.080
     - 0.018
   * - ``u_weight[2].u_near_side_gate``
     - 24.3
     - 24.3
     - 32
     - 0.068
     - 0.023
   * - ``u_weight[2].u_sram.u_address_gate``
     - 25.5
     - 25.5
     - 9
     - 0.024
     - 0.006
   * - ``u_weight[2].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.081
     - 0.003
   * - ``u_weight[2].u_sram.u_read_gate``
     - 24.3
     - 24.3
     - 32
     - 0.080
     - 0.023
   * - ``u_weight[3].u_far_side_gate``
     - 24.3
     - 24.3
     - 32
     - 0.072
     - 0.018
   * - ``u_weight[3].u_near_side_gate``
     - 24.3
     - 24.3
     - 32
     - 0.070
     - 0.016
   * - ``u_weight[3].u_sram.u_address_gate``
     - 25.6
     - 25.6
     - 9
     - 0.023
     - 0.006
   * - ``u_weight[3].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.079
     - 0.003
   * - ``u_weight[3].u_sram.u_read_gate``
     - 24.3
     - 24.3
     - 32
     - 0.075
     - 0.018
   * - all 185 gates
     - 
     - 
     - 8,185
     - 12.148
     - 2.817

Registers behind no clock gate, by name, most power first (run r26). Q changes is the mean share of the register's own clock cycles in which its Q changes. A name written ``[*]`` covers every copy of an array.

.. list-table::
   :header-rows: 1
   :widths: 56 10 8 10 12

   * - register
     - clock
     - bits
     - mW
     - Q changes %
   * - ``u_passthrough.south_data``
     - rx_clk
     - 128
     - 0.906
     - 25.0
   * - ``u_passthrough.north_data``
     - rx_clk
     - 128
     - 0.875
     - 25.0
   * - ``u_slice_phase.start_phase[*]``
     - core_clk
     - 64
     - 0.307
     - 3.0
   * - ``u_wave[*].address_q``
     - core_clk
     - 72
     - 0.289
     - 0.3
   * - ``u_lane[*].u_lane.step``
     - core_clk
     - 40
     - 0.224
     - 6.7
   * - ``spare flops``
     - core_clk
     - 42
     - 0.211
     - 0.0
   * - ``weight_tag[*]``
     - core_clk
     - 24
     - 0.180
     - 22.6
   * - ``u_weight[*].address_q``
     - core_clk
     - 36
     - 0.167
     - 2.4
   * - ``u_phasor.phasor``
     - core_clk
     - 32
     - 0.145
     - 3.0
   * - ``u_phasor.phase_q``
     - core_clk
     - 32
     - 0.141
     - 3.0
   * - ``u_slice_phase.step``
     - core_clk
     - 32
     - 0.141
     - 3.0
   * - ``u_phasor.folded``
     - core_clk
     - 32
     - 0.140
     - 3.0
   * - ``u_phasor.delayed``
     - core_clk
     - 32
     - 0.139
     - 3.0
   * - ``u_slice_phase.scaled_high``
     - core_clk
     - 31
     - 0.137
     - 3.0
   * - ``u_lane[*].u_lane.stage_load``
     - core_clk
     - 24
     - 0.117
     - 3.0
   * - ``u_phasor.lfsr``
     - core_clk
     - 22
     - 0.098
     - 2.6
   * - ``u_frame.switch_frame``
     - core_clk
     - 16
     - 0.080
     - 0.0
   * - ``u_slice_phase.scaled_low``
     - core_clk
     - 17
     - 0.077
     - 2.7
   * - ``u_control.u_regs.command_data``
     - core_clk
     - 16
     - 0.076
     - 0.1
   * - ``u_slice_phase.scale``
     - core_clk
     - 16
     - 0.072
     - 0.0
   * - ``u_control.u_regs.freq_scale``
     - core_clk
     - 16
     - 0.071
     - 0.0
   * - ``u_frame.frame_count``
     - core_clk
     - 16
     - 0.070
     - 0.2
   * - ``u_control.u_regs.reply_data``
     - core_clk
     - 16
     - 0.066
     - 0.1
   * - ``u_control.u_regs.mem_select``
     - core_clk
     - 13
     - 0.051
     - 0.0
   * - ``u_wave[*].u_sram.men_q``
     - core_clk
     - 8
     - 0.045
     - 4.8
   * - ``u_wave[*].capture_q``
     - core_clk
     - 8
     - 0.044
     - 3.0
   * - ``u_wave[*].u_sram.read_q``
     - core_clk
     - 8
     - 0.044
     - 3.0
   * - ``u_wave[*].request_q``
     - core_clk
     - 8
     - 0.044
     - 3.0
   * - ``u_lane[*].u_lane.start_q``
     - core_clk
     - 8
     - 0.043
     - 3.0
   * - ``u_wave[*].u_sram.wen_q``
     - core_clk
     - 8
     - 0.042
     - 1.8
   * - ``u_frame.slot``
     - core_clk
     - 6
     - 0.042
     - 16.0
   * - ``u_frame.wave_address``
     - core_clk
     - 9
     - 0.038
     - 0.3
   * - ``u_phasor.sine_address``
     - core_clk
     - 8
     - 0.036
     - 3.0
   * - ``u_slice_phase.geometry_address``
     - core_clk
     - 8
     - 0.036
     - 1.1
   * - ``u_phasor.quadrant[*]``
     - core_clk
     - 8
     - 0.035
     - 3.1
   * - ``u_control.u_refill.read_address_held``
     - core_clk
     - 9
     - 0.035
     - 0.0
   * - ``u_control.u_regs.command_address``
     - core_clk
     - 8
     - 0.035
     - 0.1
   * - ``u_control.u_regs.group``
     - core_clk
     - 6
     - 0.026
     - 0.0
   * - ``u_frame.frame_group``
     - core_clk
     - 6
     - 0.026
     - 0.0
   * - ``u_frame.weight_channel``
     - core_clk
     - 3
     - 0.024
     - 29.1
   * - ``u_control.u_regs.hold_count``
     - core_clk
     - 4
     - 0.021
     - 0.0
   * - ``u_weight[*].u_sram.wen_q``
     - core_clk
     - 4
     - 0.020
     - 0.1
   * - ``u_weight[*].u_sram.men_q``
     - core_clk
     - 4
     - 0.020
     - 3.1
   * - ``u_weight[*].request_q``
     - core_clk
     - 4
     - 0.020
     - 3.0
   * - ``u_weight[*].u_sram.read_q``
     - core_clk
     - 4
     - 0.019
     - 3.0
   * - ``u_eddy.product_term``
     - core_clk
     - 3
     - 0.017
     - 10.1
   * - ``u_control.u_refill.read_memory``
     - core_clk
     - 4
     - 0.016
     - 0.0
   * - ``u_control.u_refill.read_stage``
     - core_clk
     - 3
     - 0.015
     - 0.1
   * - ``u_control.u_regs.ring_flag_delay``
     - core_clk
     - 3
     - 0.015
     - 0.0
   * - ``u_control.u_ring.request_data``
     - ring_clk
     - 16
     - 0.013
     - 0.4
   * - ``u_control.u_ring.reply_value``
     - ring_clk
     - 16
     - 0.012
     - 0.7
   * - ``u_control.u_ring.ring_out_data``
     - ring_clk
     - 8
     - 0.010
     - 21.2
   * - ``u_passthrough.south_valid``
     - rx_clk
     - 1
     - 0.008
     - 18.7
   * - ``u_phasor.phasor_start``
     - core_clk
     - 1
     - 0.006
     - 3.0
   * - ``u_control.u_ring.data_high``
     - ring_clk
     - 8
     - 0.006
     - 1.9
   * - ``u_control.u_ring.request_address``
     - ring_clk
     - 8
     - 0.006
     - 0.5
   * - ``u_control.u_ring.address``
     - ring_clk
     - 8
     - 0.006
     - 0.7
   * - ``u_eddy.product_first``
     - core_clk
     - 1
     - 0.006
     - 6.1
   * - ``u_passthrough.north_valid``
     - rx_clk
     - 1
     - 0.006
     - 18.7
   * - ``rf_load_q``
     - core_clk
     - 1
     - 0.006
     - 3.0
   * - ``u_passthrough.u_reset_sync.meta``
     - rx_clk
     - 1
     - 0.006
     - 0.0
   * - ``u_frame.rf_load``
     - core_clk
     - 1
     - 0.006
     - 3.0
   * - ``u_geometry.wen_q``
     - core_clk
     - 1
     - 0.005
     - 0.6
   * - ``u_geometry.read_q``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_sine.wen_q``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_sine.read_q``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_frame.wave_capture``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_control.u_refill.ready_enable``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_frame.wave_request``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``rf_valid_q``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_geometry.men_q``
     - core_clk
     - 1
     - 0.005
     - 3.7
   * - ``u_phasor.sine_men``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_control.u_refill.read_pending``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_passthrough.u_reset_sync.held``
     - rx_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_frame.switch_armed``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_core_reset_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_core_reset_sync.held``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.pending``
     - core_clk
     - 1
     - 0.005
     - 0.7
   * - ``u_control.u_regs.memory_wait``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_control.u_regs.u_ring_flag_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.u_core_flag_ack_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.reply_error``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.u_ring_flag_sync.q``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.u_core_flag_ack_sync.q``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_frame.reload``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.group_write``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.core_flag``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.memory_owed``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_sine.men_q``
     - core_clk
     - 1
     - 0.005
     - 3.1
   * - ``u_slice_phase.geometry_men``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_eddy.product_enable``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_frame.weight_request``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_control.u_refill.buffer_go``
     - core_clk
     - 1
     - 0.004
     - 3.1
   * - ``u_control.u_regs.command_write``
     - core_clk
     - 1
     - 0.004
     - 0.1
   * - ``u_control.u_refill.buffer_valid``
     - core_clk
     - 1
     - 0.004
     - 2.4
   * - ``u_control.u_regs.dither``
     - core_clk
     - 1
     - 0.004
     - 0.0
   * - ``u_control.u_regs.run``
     - core_clk
     - 1
     - 0.004
     - 0.0
   * - ``u_frame.running``
     - core_clk
     - 1
     - 0.004
     - 0.0
   * - ``u_frame.last_running``
     - core_clk
     - 1
     - 0.004
     - 0.0
   * - ``u_control.u_regs.u_request_sync.meta``
     - core_clk
     - 1
     - 0.004
     - 0.4
   * - ``u_control.u_regs.request_late``
     - core_clk
     - 1
     - 0.004
     - 0.4
   * - ``u_control.u_regs.u_request_sync.q``
     - core_clk
     - 1
     - 0.004
     - 0.4
   * - ``u_control.u_regs.reply_toggle``
     - core_clk
     - 1
     - 0.004
     - 0.4
   * - ``u_control.u_ring.position``
     - ring_clk
     - 3
     - 0.004
     - 17.0
   * - ``u_control.u_ring.settle``
     - ring_clk
     - 3
     - 0.003
     - 0.0
   * - ``u_control.u_ring.ring_out_valid``
     - ring_clk
     - 1
     - 0.002
     - 8.5
   * - ``u_control.u_ring.status``
     - ring_clk
     - 2
     - 0.002
     - 0.6
   * - ``u_control.u_ring.reply_state``
     - ring_clk
     - 2
     - 0.002
     - 3.0
   * - ``u_control.u_ring_reset_sync.held``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring_reset_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.armed``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_core_flag_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.core_flag_late``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.ring_flag``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_core_flag_sync.q``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_ring_flag_ack_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_ring_flag_ack_sync.q``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.core_flag_ack``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.request_write``
     - ring_clk
     - 1
     - 0.001
     - 0.7
   * - ``u_control.u_ring.is_write``
     - ring_clk
     - 1
     - 0.001
     - 0.7
   * - ``u_control.u_ring.is_read``
     - ring_clk
     - 1
     - 0.001
     - 3.0
   * - ``u_control.u_ring.is_fetch``
     - ring_clk
     - 1
     - 0.001
     - 3.0
   * - ``u_control.u_ring.request_toggle``
     - ring_clk
     - 1
     - 0.001
     - 2.2
   * - ``u_control.u_ring.ours``
     - ring_clk
     - 1
     - 0.001
     - 0.3
   * - ``u_control.u_ring.u_reply_sync.q``
     - ring_clk
     - 1
     - 0.001
     - 2.2
   * - ``u_control.u_ring.u_reply_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 2.2
   * - ``u_control.u_ring.reply_late``
     - ring_clk
     - 1
     - 0.001
     - 2.2
   * - ``u_control.u_ring.fetch_hit``
     - ring_clk
     - 1
     - 0.001
     - 0.7
   * - all 128 groups
     - 
     - 1,192
     - 5.859
     - 

Placed cells by the reason that their names give, runs t8a and r26, fill and SRAMs left out. The kinds are those of r26.

.. list-table::
   :header-rows: 1
   :widths: 18 22 9 9 9 33

   * - class
     - reason
     - t8a
     - r26
     - change
     - kinds in r26
   * - clock tree
     - clock tree builder
     - 2,165
     - 2,085
     - -80
     - 2,085 buffers
   * - hold buffers
     - hold repair
     - 2,521
     - 3,303
     - +782
     - 2,748 buffers, 555 delay cells
   * - repair: setup rebuffering
     - setup repair, rebuffering
     - 9,201
     - 11,714
     - +2,513
     - 6,266 inverters, 5,448 buffers
   * - repair: fanout
     - fanout limit of 8
     - 1,814
     - 1,612
     - -202
     - 1,612 buffers
   * - repair: slew
     - slew limits, the library's and the flow's
     - 337
     - 1,516
     - +1,179
     - 1,516 buffers
   * - repair: capacitance
     - capacitance limit
     - 32
     - 24
     - -8
     - 24 buffers
   * - port buffers
     - a buffer at each port
     - 480
     - 606
     - +126
     - 605 buffers, 1 delay cell
   * - scan port cells
     - scan ports
     - 39
     - 38
     - -1
     - 20 buffers, 16 gates, 2 delay cells
   * - antenna diodes at the SRAMs
     - diodes in front of the SRAM pins
     - 2,774
     - 2,774
     - +0
     - 2,774 diodes
   * - antenna diodes of the router
     - antenna repair of the router
     - 49
     - 23
     - -26
     - 23 diodes
   * - spares and their ties
     - spare cells
     - 1,208
     - 1,208
     - +0
     - 564 gates, 309 tie cells, 138 inverters, 71 buffers, 47 delay cells, 42 registers, 37 diodes
   * - numbered logic
     - synthesis, or cloned and rebuilt by repairs
     - 58,886
     - 59,059
     - +173
     - 54,109 gates, 4,949 inverters, 1 tie cell
   * - named logic and registers
     - synthesis
     - 12,819
     - 12,820
     - +1
     - 9,335 registers, 3,296 tie cells, 188 gates, 1 buffer
   * - placed cells
     - 
     - 92,325
     - 96,782
     - +4,457
     - 
