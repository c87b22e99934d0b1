.. Made by scripts/power_breakdown.py from the sign-off of run r28; do not edit by hand.

Power by group, workload bench, typical corner (run r28):

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - %
   * - clock network
     - 9.188
     - 22.5
   * - registers
     - 17.932
     - 44.0
   * - combinational
     - 12.144
     - 29.8
   * - SRAM macros
     - 1.533
     - 3.8
   * - total
     - 40.797
     - 100.0

Of the total, 25.960 mW is internal, 14.817 mW switching and 0.020 mW leakage. The instances add up to 40.797 mW.

Power by unit and by the flow's own cells (run r28). Cells named by number (synthesis logic and cells that repairs cloned or rebuilt) are put into the unit of the cells that they drive; their share is given on its own. A unit written ``[*]`` sums its copies.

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
     - 45,730
     - 7.452
     - 5.103
     - 4.920
     - 0.000
     - 12.555
     - 30.8
   * - ``u_eddy``
     - 9,452
     - 1.872
     - 1.641
     - 1.612
     - 0.000
     - 3.513
     - 8.6
   * - ``u_weight[*]``
     - 1,722
     - 1.506
     - 0.075
     - 0.022
     - 1.156
     - 2.738
     - 6.7
   * - ``u_passthrough``
     - 261
     - 1.827
     - 0.000
     - 0.000
     - 0.000
     - 1.827
     - 4.5
   * - ``u_control``
     - 3,088
     - 1.362
     - 0.173
     - 0.097
     - 0.000
     - 1.535
     - 3.8
   * - ``u_slice_phase``
     - 6,532
     - 1.080
     - 0.381
     - 0.374
     - 0.000
     - 1.461
     - 3.6
   * - ``u_wave[*]``
     - 3,188
     - 1.014
     - 0.106
     - 0.038
     - 0.205
     - 1.326
     - 3.2
   * - ``u_phasor``
     - 541
     - 0.746
     - 0.020
     - 0.020
     - 0.000
     - 0.767
     - 1.9
   * - ``u_frame``
     - 279
     - 0.321
     - 0.032
     - 0.032
     - 0.000
     - 0.353
     - 0.9
   * - ``u_geometry``
     - 584
     - 0.142
     - 0.010
     - 0.002
     - 0.112
     - 0.264
     - 0.6
   * - ``u_sine``
     - 328
     - 0.099
     - 0.010
     - 0.003
     - 0.059
     - 0.168
     - 0.4
   * - ``u_rf_gate``
     - 1
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0
   * - fill
     - 147,585
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - clock tree
     - 2,214
     - 0.000
     - 8.755
     - 0.000
     - 0.000
     - 8.755
     - 21.5
   * - hold buffers
     - 3,752
     - 0.000
     - 0.207
     - 0.000
     - 0.000
     - 0.207
     - 0.5
   * - repair: setup rebuffering
     - 9,275
     - 0.000
     - 3.621
     - 0.000
     - 0.000
     - 3.621
     - 8.9
   * - repair: fanout
     - 1,679
     - 0.000
     - 0.361
     - 0.000
     - 0.000
     - 0.361
     - 0.9
   * - repair: slew
     - 385
     - 0.000
     - 0.258
     - 0.000
     - 0.000
     - 0.258
     - 0.6
   * - repair: capacitance
     - 21
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.006
     - 0.0
   * - port buffers
     - 589
     - 0.000
     - 0.551
     - 0.000
     - 0.000
     - 0.551
     - 1.4
   * - scan port cells
     - 38
     - 0.000
     - 0.019
     - 0.000
     - 0.000
     - 0.019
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
     - 19
     - 0.000
     - -0.000
     - 0.000
     - 0.000
     - -0.000
     - -0.0
   * - spares and their ties
     - 1,277
     - 0.226
     - 0.000
     - 0.000
     - 0.000
     - 0.226
     - 0.6
   * - tie cells
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - top level
     - 282
     - 0.286
     - 0.000
     - 0.000
     - 0.000
     - 0.286
     - 0.7

Clock gates of core_clk (run r28). Enabled is the share of the workload's time with GATE high and clocked the share of core_clk cycles that pass the gate. Registers are those whose CLK lies in the gate's fan-out through buffers; the last column holds the gate and the tree cells between it and its registers.

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 10 10 10

   * - gate
     - enabled %
     - clocked %
     - registers
     - registers mW
     - gate and its tree mW
   * - ``u_control.u_refill.u_access_stage.u_access_gate``
     - 30.7
     - 30.7
     - 96
     - 0.249
     - 0.160
   * - ``u_control.u_refill.u_buffer_gate``
     - 30.6
     - 30.6
     - 45
     - 0.161
     - 0.067
   * - ``u_control.u_refill.u_read_late.u_read_gate``
     - 0.1
     - 0.1
     - 64
     - 0.014
     - 0.002
   * - ``u_control.u_refill.u_staging_gate``
     - 0.7
     - 0.7
     - 32
     - 0.080
     - 0.003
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
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[11].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[12].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[13].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[14].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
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
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[17].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[18].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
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
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[22].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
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
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[30].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[31].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[32].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
     - 0.002
   * - ``u_control.u_regs.g_term[33].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.000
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
     - 0.000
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
     - 0.001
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
     - 0.002
     - 0.002
   * - ``u_eddy.u_b0_gate``
     - 3.0
     - 3.0
     - 32
     - 0.021
     - 0.004
   * - ``u_eddy.u_error_gate``
     - 36.3
     - 36.3
     - 130
     - 0.520
     - 0.124
   * - ``u_eddy.u_grad_gate``
     - 1.7
     - 1.7
     - 48
     - 0.103
     - 0.004
   * - ``u_eddy.u_gradient_gate``
     - 3.0
     - 3.0
     - 48
     - 0.025
     - 0.005
   * - ``u_eddy.u_product_gate``
     - 36.3
     - 36.3
     - 123
     - 0.451
     - 0.092
   * - ``u_eddy.u_sum_gate``
     - 18.1
     - 18.1
     - 129
     - 0.253
     - 0.058
   * - ``u_eddy.u_term[0].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.077
     - 0.010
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
     - 0.077
     - 0.008
   * - ``u_eddy.u_term[3].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.078
     - 0.009
   * - ``u_eddy.u_term[4].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.079
     - 0.009
   * - ``u_eddy.u_term[5].u_state_gate``
     - 3.1
     - 3.1
     - 72
     - 0.080
     - 0.008
   * - ``u_geometry.u_address_gate``
     - 12.8
     - 12.8
     - 8
     - 0.008
     - 0.004
   * - ``u_geometry.u_data_gate``
     - 0.6
     - 0.6
     - 64
     - 0.030
     - 0.003
   * - ``u_geometry.u_read_gate``
     - 12.1
     - 12.1
     - 64
     - 0.089
     - 0.026
   * - ``u_lane[0].u_lane.u_operand_gate``
     - 24.2
     - 24.2
     - 64
     - 0.165
     - 0.040
   * - ``u_lane[0].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.016
     - 0.004
   * - ``u_lane[0].u_lane.u_part_gate``
     - 24.2
     - 24.2
     - 66
     - 0.140
     - 0.040
   * - ``u_lane[0].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.046
     - 0.005
   * - ``u_lane[0].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.047
     - 0.006
   * - ``u_lane[0].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.033
     - 0.009
   * - ``u_lane[0].u_lane.u_product_gate``
     - 24.2
     - 24.2
     - 128
     - 0.270
     - 0.069
   * - ``u_lane[0].u_lane.u_rotated_gate``
     - 24.2
     - 24.2
     - 32
     - 0.067
     - 0.018
   * - ``u_lane[0].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.104
     - 0.022
   * - ``u_lane[1].u_lane.u_operand_gate``
     - 24.2
     - 24.2
     - 64
     - 0.147
     - 0.044
   * - ``u_lane[1].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.017
     - 0.004
   * - ``u_lane[1].u_lane.u_part_gate``
     - 24.2
     - 24.2
     - 66
     - 0.140
     - 0.045
   * - ``u_lane[1].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.048
     - 0.006
   * - ``u_lane[1].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.048
     - 0.007
   * - ``u_lane[1].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.031
     - 0.009
   * - ``u_lane[1].u_lane.u_product_gate``
     - 24.2
     - 24.2
     - 128
     - 0.272
     - 0.069
   * - ``u_lane[1].u_lane.u_rotated_gate``
     - 24.2
     - 24.2
     - 32
     - 0.069
     - 0.018
   * - ``u_lane[1].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.102
     - 0.025
   * - ``u_lane[2].u_lane.u_operand_gate``
     - 24.2
     - 24.2
     - 64
     - 0.151
     - 0.051
   * - ``u_lane[2].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.016
     - 0.004
   * - ``u_lane[2].u_lane.u_part_gate``
     - 24.2
     - 24.2
     - 66
     - 0.142
     - 0.040
   * - ``u_lane[2].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.051
     - 0.006
   * - ``u_lane[2].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.051
     - 0.007
   * - ``u_lane[2].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.033
     - 0.011
   * - ``u_lane[2].u_lane.u_product_gate``
     - 24.2
     - 24.2
     - 128
     - 0.271
     - 0.077
   * - ``u_lane[2].u_lane.u_rotated_gate``
     - 24.2
     - 24.2
     - 32
     - 0.069
     - 0.022
   * - ``u_lane[2].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.099
     - 0.023
   * - ``u_lane[3].u_lane.u_operand_gate``
     - 24.2
     - 24.2
     - 64
     - 0.145
     - 0.031
   * - ``u_lane[3].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.014
     - 0.005
   * - ``u_lane[3].u_lane.u_part_gate``
     - 24.2
     - 24.2
     - 66
     - 0.144
     - 0.037
   * - ``u_lane[3].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.050
     - 0.006
   * - ``u_lane[3].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.051
     - 0.005
   * - ``u_lane[3].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.032
     - 0.009
   * - ``u_lane[3].u_lane.u_product_gate``
     - 24.2
     - 24.2
     - 128
     - 0.278
     - 0.073
   * - ``u_lane[3].u_lane.u_rotated_gate``
     - 24.2
     - 24.2
     - 32
     - 0.064
     - 0.017
   * - ``u_lane[3].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.101
     - 0.020
   * - ``u_lane[4].u_lane.u_operand_gate``
     - 24.2
     - 24.2
     - 64
     - 0.153
     - 0.052
   * - ``u_lane[4].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.017
     - 0.004
   * - ``u_lane[4].u_lane.u_part_gate``
     - 24.2
     - 24.2
     - 66
     - 0.151
     - 0.038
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
     - 0.047
     - 0.006
   * - ``u_lane[4].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.033
     - 0.009
   * - ``u_lane[4].u_lane.u_product_gate``
     - 24.2
     - 24.2
     - 128
     - 0.268
     - 0.068
   * - ``u_lane[4].u_lane.u_rotated_gate``
     - 24.2
     - 24.2
     - 32
     - 0.065
     - 0.018
   * - ``u_lane[4].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.100
     - 0.021
   * - ``u_lane[5].u_lane.u_operand_gate``
     - 24.2
     - 24.2
     - 64
     - 0.148
     - 0.052
   * - ``u_lane[5].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.017
     - 0.004
   * - ``u_lane[5].u_lane.u_part_gate``
     - 24.2
     - 24.2
     - 66
     - 0.142
     - 0.034
   * - ``u_lane[5].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.048
     - 0.006
   * - ``u_lane[5].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.051
     - 0.006
   * - ``u_lane[5].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.031
     - 0.013
   * - ``u_lane[5].u_lane.u_product_gate``
     - 24.2
     - 24.2
     - 128
     - 0.276
     - 0.063
   * - ``u_lane[5].u_lane.u_rotated_gate``
     - 24.2
     - 24.2
     - 32
     - 0.071
     - 0.017
   * - ``u_lane[5].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.099
     - 0.020
   * - ``u_lane[6].u_lane.u_operand_gate``
     - 24.2
     - 24.2
     - 64
     - 0.145
     - 0.039
   * - ``u_lane[6].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.015
     - 0.004
   * - ``u_lane[6].u_lane.u_part_gate``
     - 24.2
     - 24.2
     - 66
     - 0.141
     - 0.064
   * - ``u_lane[6].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.050
     - 0.007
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
     - 0.032
     - 0.011
   * - ``u_lane[6].u_lane.u_product_gate``
     - 24.2
     - 24.2
     - 128
     - 0.276
     - 0.078
   * - ``u_lane[6].u_lane.u_rotated_gate``
     - 24.2
     - 24.2
     - 32
     - 0.073
     - 0.016
   * - ``u_lane[6].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.102
     - 0.035
   * - ``u_lane[7].u_lane.u_operand_gate``
     - 24.2
     - 24.2
     - 64
     - 0.150
     - 0.041
   * - ``u_lane[7].u_lane.u_output[0].u_output_gate``
     - 3.0
     - 3.0
     - 32
     - 0.017
     - 0.005
   * - ``u_lane[7].u_lane.u_part_gate``
     - 24.2
     - 24.2
     - 66
     - 0.144
     - 0.041
   * - ``u_lane[7].u_lane.u_pass[0].u_far_gate``
     - 3.0
     - 3.0
     - 64
     - 0.050
     - 0.007
   * - ``u_lane[7].u_lane.u_pass[0].u_near_gate``
     - 3.0
     - 3.0
     - 64
     - 0.050
     - 0.006
   * - ``u_lane[7].u_lane.u_phasor_gate``
     - 12.1
     - 12.1
     - 32
     - 0.033
     - 0.011
   * - ``u_lane[7].u_lane.u_product_gate``
     - 24.2
     - 24.2
     - 128
     - 0.277
     - 0.087
   * - ``u_lane[7].u_lane.u_rotated_gate``
     - 24.2
     - 24.2
     - 32
     - 0.069
     - 0.019
   * - ``u_lane[7].u_lane.u_sum_gate``
     - 12.1
     - 12.1
     - 70
     - 0.105
     - 0.021
   * - ``u_rf_gate``
     - 3.0
     - 3.0
     - 256
     - 0.081
     - 0.028
   * - ``u_sine.u_address_gate``
     - 12.7
     - 12.7
     - 8
     - 0.013
     - 0.003
   * - ``u_sine.u_data_gate``
     - 0.6
     - 0.6
     - 32
     - 0.026
     - 0.002
   * - ``u_sine.u_read_gate``
     - 12.1
     - 12.1
     - 32
     - 0.044
     - 0.013
   * - ``u_slice_phase.u_accumulator_gate``
     - 12.1
     - 12.1
     - 128
     - 0.147
     - 0.029
   * - ``u_slice_phase.u_offset_gate``
     - 12.1
     - 12.1
     - 34
     - 0.037
     - 0.009
   * - ``u_slice_phase.u_product_gate``
     - 12.1
     - 12.1
     - 96
     - 0.117
     - 0.036
   * - ``u_wave[0].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.007
     - 0.005
   * - ``u_wave[0].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.032
     - 0.004
   * - ``u_wave[0].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.015
     - 0.005
   * - ``u_wave[0].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.005
   * - ``u_wave[1].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.006
     - 0.005
   * - ``u_wave[1].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.032
     - 0.004
   * - ``u_wave[1].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.015
     - 0.005
   * - ``u_wave[1].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.005
   * - ``u_wave[2].u_sram.u_address_gate``
     - 6.1
     - 6.1
     - 9
     - 0.006
     - 0.003
   * - ``u_wave[2].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.032
     - 0.004
   * - ``u_wave[2].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.004
   * - ``u_wave[2].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.004
   * - ``u_wave[3].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.007
     - 0.003
   * - ``u_wave[3].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.031
     - 0.004
   * - ``u_wave[3].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.004
   * - ``u_wave[3].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.004
   * - ``u_wave[4].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.007
     - 0.003
   * - ``u_wave[4].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.030
     - 0.004
   * - ``u_wave[4].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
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
     - 0.006
     - 0.004
   * - ``u_wave[5].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.030
     - 0.004
   * - ``u_wave[5].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.005
   * - ``u_wave[5].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.011
     - 0.005
   * - ``u_wave[6].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.006
     - 0.004
   * - ``u_wave[6].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.031
     - 0.004
   * - ``u_wave[6].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.013
     - 0.004
   * - ``u_wave[6].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.013
     - 0.006
   * - ``u_wave[7].u_sram.u_address_gate``
     - 6.0
     - 6.0
     - 9
     - 0.007
     - 0.003
   * - ``u_wave[7].u_sram.u_data_gate``
     - 3.0
     - 3.0
     - 32
     - 0.032
     - 0.004
   * - ``u_wave[7].u_sram.u_read_gate``
     - 3.0
     - 3.0
     - 32
     - 0.012
     - 0.004
   * - ``u_wave[7].u_word_gate``
     - 3.0
     - 3.0
     - 32
     - 0.013
     - 0.005
   * - ``u_weight[0].u_far_side_gate``
     - 24.2
     - 24.2
     - 32
     - 0.108
     - 0.017
   * - ``u_weight[0].u_near_side_gate``
     - 24.2
     - 24.2
     - 32
     - 0.101
     - 0.018
   * - ``u_weight[0].u_sram.u_address_gate``
     - 25.5
     - 25.5
     - 9
     - 0.016
     - 0.007
   * - ``u_weight[0].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.030
     - 0.003
   * - ``u_weight[0].u_sram.u_read_gate``
     - 24.2
     - 24.2
     - 32
     - 0.093
     - 0.022
   * - ``u_weight[1].u_far_side_gate``
     - 24.2
     - 24.2
     - 32
     - 0.086
     - 0.023
   * - ``u_weight[1].u_near_side_gate``
     - 24.2
     - 24.2
     - 32
     - 0.079
     - 0.019
   * - ``u_weight[1].u_sram.u_address_gate``
     - 25.5
     - 25.5
     - 9
     - 0.016
     - 0.006
   * - ``u_weight[1].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.030
     - 0.003
   * - ``u_weight[1].u_sram.u_read_gate``
     - 24.2
     - 24.2
     - 32
     - 0.081
     - 0.021
   * - ``u_weight[2].u_far_side_gate``
     - 24.2
     - 24.2
     - 32
     - 0.103
     - 0.018
   * - ``u_weight[2].u_near_side_gate``
     - 24.2
     - 24.2
     - 32
     - 0.101
     - 0.017
   * - ``u_weight[2].u_sram.u_address_gate``
     - 25.5
     - 25.5
     - 9
     - 0.015
     - 0.007
   * - ``u_weight[2].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.031
     - 0.003
   * - ``u_weight[2].u_sram.u_read_gate``
     - 24.2
     - 24.2
     - 32
     - 0.099
     - 0.018
   * - ``u_weight[3].u_far_side_gate``
     - 24.2
     - 24.2
     - 32
     - 0.082
     - 0.019
   * - ``u_weight[3].u_near_side_gate``
     - 24.2
     - 24.2
     - 32
     - 0.074
     - 0.015
   * - ``u_weight[3].u_sram.u_address_gate``
     - 25.5
     - 25.5
     - 9
     - 0.016
     - 0.014
   * - ``u_weight[3].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.030
     - 0.003
   * - ``u_weight[3].u_sram.u_read_gate``
     - 24.2
     - 24.2
     - 32
     - 0.074
     - 0.017
   * - all 187 gates
     - 
     - 
     - 8,345
     - 11.780
     - 3.012

Registers behind no clock gate, by name, most power first (run r28). Q changes is the mean share of the register's own clock cycles in which its Q changes. A name written ``[*]`` covers every copy of an array.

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
     - 0.926
     - 25.0
   * - ``u_passthrough.north_data``
     - rx_clk
     - 128
     - 0.876
     - 25.0
   * - ``u_slice_phase.start_phase[*]``
     - core_clk
     - 64
     - 0.309
     - 3.0
   * - ``u_wave[*].address_q``
     - core_clk
     - 72
     - 0.296
     - 0.3
   * - ``u_lane[*].u_lane.step``
     - core_clk
     - 40
     - 0.229
     - 6.6
   * - ``spare flops``
     - core_clk
     - 45
     - 0.226
     - 0.0
   * - ``weight_tag[*]``
     - core_clk
     - 24
     - 0.194
     - 22.6
   * - ``u_weight[*].address_q``
     - core_clk
     - 36
     - 0.165
     - 2.4
   * - ``u_slice_phase.step``
     - core_clk
     - 32
     - 0.143
     - 3.0
   * - ``u_phasor.phasor``
     - core_clk
     - 32
     - 0.143
     - 3.0
   * - ``u_phasor.folded``
     - core_clk
     - 32
     - 0.141
     - 3.0
   * - ``u_phasor.phase_q``
     - core_clk
     - 32
     - 0.140
     - 3.0
   * - ``u_phasor.delayed``
     - core_clk
     - 32
     - 0.140
     - 3.0
   * - ``u_slice_phase.scaled_high``
     - core_clk
     - 31
     - 0.137
     - 2.9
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
   * - ``u_control.u_regs.command_data``
     - core_clk
     - 16
     - 0.076
     - 0.1
   * - ``u_slice_phase.scaled_low``
     - core_clk
     - 17
     - 0.076
     - 2.6
   * - ``u_control.u_refill.acc_men``
     - core_clk
     - 14
     - 0.075
     - 1.1
   * - ``u_control.u_refill.acc_wen``
     - core_clk
     - 14
     - 0.074
     - 1.1
   * - ``u_control.u_regs.freq_scale``
     - core_clk
     - 16
     - 0.074
     - 0.0
   * - ``u_slice_phase.scale``
     - core_clk
     - 16
     - 0.072
     - 0.0
   * - ``u_frame.frame_count``
     - core_clk
     - 16
     - 0.071
     - 0.2
   * - ``u_control.u_refill.u_read_late.read_hot``
     - core_clk
     - 14
     - 0.067
     - 0.0
   * - ``u_control.u_regs.reply_data``
     - core_clk
     - 16
     - 0.064
     - 0.2
   * - ``u_control.u_regs.mem_select``
     - core_clk
     - 13
     - 0.051
     - 0.0
   * - ``u_wave[*].capture_q``
     - core_clk
     - 8
     - 0.045
     - 3.0
   * - ``u_wave[*].u_sram.men_q``
     - core_clk
     - 8
     - 0.045
     - 4.8
   * - ``u_wave[*].request_q``
     - core_clk
     - 8
     - 0.043
     - 3.0
   * - ``u_wave[*].u_sram.read_q``
     - core_clk
     - 8
     - 0.043
     - 3.0
   * - ``u_lane[*].u_lane.start_q``
     - core_clk
     - 8
     - 0.043
     - 3.0
   * - ``u_wave[*].u_sram.wen_q``
     - core_clk
     - 8
     - 0.043
     - 1.8
   * - ``u_frame.slot``
     - core_clk
     - 6
     - 0.040
     - 16.0
   * - ``u_phasor.sine_address``
     - core_clk
     - 8
     - 0.039
     - 3.0
   * - ``u_slice_phase.geometry_address``
     - core_clk
     - 8
     - 0.036
     - 1.1
   * - ``u_control.u_refill.read_address_held``
     - core_clk
     - 9
     - 0.036
     - 0.0
   * - ``u_phasor.quadrant[*]``
     - core_clk
     - 8
     - 0.035
     - 3.1
   * - ``u_frame.wave_address``
     - core_clk
     - 9
     - 0.035
     - 0.3
   * - ``u_control.u_regs.command_address``
     - core_clk
     - 8
     - 0.035
     - 0.1
   * - ``u_frame.weight_channel``
     - core_clk
     - 3
     - 0.029
     - 29.1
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
   * - ``u_weight[*].u_sram.wen_q``
     - core_clk
     - 4
     - 0.021
     - 0.1
   * - ``u_control.u_regs.hold_count``
     - core_clk
     - 4
     - 0.020
     - 0.0
   * - ``u_weight[*].u_sram.read_q``
     - core_clk
     - 4
     - 0.019
     - 3.0
   * - ``u_weight[*].u_sram.men_q``
     - core_clk
     - 4
     - 0.019
     - 3.1
   * - ``u_weight[*].request_q``
     - core_clk
     - 4
     - 0.018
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
   * - ``u_control.u_regs.ring_flag_delay``
     - core_clk
     - 3
     - 0.015
     - 0.0
   * - ``u_control.u_refill.read_stage``
     - core_clk
     - 3
     - 0.015
     - 0.1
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
   * - ``u_passthrough.north_valid``
     - rx_clk
     - 1
     - 0.009
     - 18.6
   * - ``u_passthrough.south_valid``
     - rx_clk
     - 1
     - 0.007
     - 18.6
   * - ``u_control.u_ring.data_high``
     - ring_clk
     - 8
     - 0.006
     - 1.9
   * - ``u_control.u_regs.u_ring_flag_sync.meta``
     - core_clk
     - 1
     - 0.006
     - 0.0
   * - ``u_control.u_ring.request_address``
     - ring_clk
     - 8
     - 0.006
     - 0.6
   * - ``u_control.u_ring.address``
     - ring_clk
     - 8
     - 0.006
     - 0.7
   * - ``u_eddy.product_first``
     - core_clk
     - 1
     - 0.006
     - 6.0
   * - ``u_frame.rf_load``
     - core_clk
     - 1
     - 0.006
     - 3.0
   * - ``u_sine.read_q``
     - core_clk
     - 1
     - 0.006
     - 3.0
   * - ``u_phasor.phasor_start``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_frame.wave_request``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``rf_load_q``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_control.u_regs.memory_wait``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_frame.wave_capture``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``rf_valid_q``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_control.u_refill.ready_enable``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_frame.reload``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.memory_owed``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_passthrough.u_reset_sync.held``
     - rx_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_sine.wen_q``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_geometry.wen_q``
     - core_clk
     - 1
     - 0.005
     - 0.6
   * - ``u_control.u_regs.pending``
     - core_clk
     - 1
     - 0.005
     - 0.7
   * - ``u_control.u_core_reset_sync.held``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_core_reset_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_slice_phase.geometry_men``
     - core_clk
     - 1
     - 0.005
     - 3.0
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
   * - ``u_control.u_regs.core_flag``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_phasor.sine_men``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_geometry.read_q``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_control.u_regs.u_core_flag_ack_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_refill.read_done``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_control.u_refill.u_read_late.read_arrived``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_control.u_refill.read_pending``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_frame.switch_armed``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.group_write``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.reply_error``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_geometry.men_q``
     - core_clk
     - 1
     - 0.005
     - 3.7
   * - ``u_sine.men_q``
     - core_clk
     - 1
     - 0.005
     - 3.1
   * - ``u_frame.weight_request``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_eddy.product_enable``
     - core_clk
     - 1
     - 0.005
     - 3.0
   * - ``u_control.u_regs.command_write``
     - core_clk
     - 1
     - 0.004
     - 0.1
   * - ``u_control.u_refill.buffer_go``
     - core_clk
     - 1
     - 0.004
     - 3.2
   * - ``u_passthrough.u_reset_sync.meta``
     - rx_clk
     - 1
     - 0.004
     - 0.0
   * - ``u_control.u_refill.buffer_valid``
     - core_clk
     - 1
     - 0.004
     - 2.4
   * - ``u_frame.last_running``
     - core_clk
     - 1
     - 0.004
     - 0.0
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
   * - ``u_control.u_regs.u_request_sync.meta``
     - core_clk
     - 1
     - 0.004
     - 0.4
   * - ``u_control.u_ring.position``
     - ring_clk
     - 3
     - 0.003
     - 17.0
   * - ``u_control.u_ring.settle``
     - ring_clk
     - 3
     - 0.003
     - 0.0
   * - ``u_control.u_ring.u_ring_flag_ack_sync.q``
     - ring_clk
     - 1
     - 0.002
     - 0.0
   * - ``u_control.u_ring.reply_state``
     - ring_clk
     - 2
     - 0.002
     - 3.1
   * - ``u_control.u_ring.status``
     - ring_clk
     - 2
     - 0.002
     - 0.7
   * - ``u_control.u_ring_reset_sync.held``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.armed``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.ring_out_valid``
     - ring_clk
     - 1
     - 0.001
     - 8.5
   * - ``u_control.u_ring.u_ring_flag_ack_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.core_flag_ack``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_core_flag_sync.q``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.core_flag_late``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring_reset_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.ring_flag``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_core_flag_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.is_read``
     - ring_clk
     - 1
     - 0.001
     - 3.1
   * - ``u_control.u_ring.is_write``
     - ring_clk
     - 1
     - 0.001
     - 0.7
   * - ``u_control.u_ring.request_write``
     - ring_clk
     - 1
     - 0.001
     - 0.7
   * - ``u_control.u_ring.is_fetch``
     - ring_clk
     - 1
     - 0.001
     - 3.1
   * - ``u_control.u_ring.ours``
     - ring_clk
     - 1
     - 0.001
     - 0.2
   * - ``u_control.u_ring.request_toggle``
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
   * - ``u_control.u_ring.u_reply_sync.q``
     - ring_clk
     - 1
     - 0.001
     - 2.2
   * - ``u_control.u_ring.fetch_hit``
     - ring_clk
     - 1
     - 0.001
     - 0.7
   * - all 133 groups
     - 
     - 1,239
     - 6.153
     - 

Placed cells by the reason that their names give, runs r26 and r28, fill and SRAMs left out. The kinds are those of r28.

.. list-table::
   :header-rows: 1
   :widths: 18 22 9 9 9 33

   * - class
     - reason
     - r26
     - r28
     - change
     - kinds in r28
   * - clock tree
     - clock tree builder
     - 2,085
     - 2,214
     - +129
     - 2,214 buffers
   * - hold buffers
     - hold repair
     - 3,303
     - 3,752
     - +449
     - 3,210 buffers, 542 delay cells
   * - repair: setup rebuffering
     - setup repair, rebuffering
     - 11,714
     - 9,275
     - -2,439
     - 4,746 inverters, 4,527 buffers, 2 delay cells
   * - repair: fanout
     - fanout limit of 8
     - 1,612
     - 1,679
     - +67
     - 1,679 buffers
   * - repair: slew
     - slew limits, the library's and the flow's
     - 1,516
     - 385
     - -1,131
     - 383 buffers, 2 delay cells
   * - repair: capacitance
     - capacitance limit
     - 24
     - 21
     - -3
     - 21 buffers
   * - port buffers
     - a buffer at each port
     - 606
     - 589
     - -17
     - 589 buffers
   * - scan port cells
     - scan ports
     - 38
     - 38
     - +0
     - 20 buffers, 16 gates, 2 delay cells
   * - antenna diodes at the SRAMs
     - diodes in front of the SRAM pins
     - 2,774
     - 2,774
     - +0
     - 2,774 diodes
   * - antenna diodes of the router
     - antenna repair of the router
     - 23
     - 19
     - -4
     - 19 diodes
   * - spares and their ties
     - spare cells
     - 1,208
     - 1,277
     - +69
     - 594 gates, 330 tie cells, 144 inverters, 74 buffers, 50 delay cells, 45 registers, 40 diodes
   * - numbered logic
     - synthesis, or cloned and rebuilt by repairs
     - 59,059
     - 58,950
     - -109
     - 53,826 gates, 5,123 inverters, 1 tie cell
   * - named logic and registers
     - synthesis
     - 12,820
     - 13,025
     - +205
     - 9,539 registers, 3,296 tie cells, 190 gates
   * - placed cells
     - 
     - 96,782
     - 93,998
     - -2,784
     - 
