.. Made by scripts/power_breakdown.py from the sign-off of run r24; do not edit by hand.

Power by group, workload bench, typical corner (run r24):

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - %
   * - clock network
     - 6.484
     - 22.6
   * - registers
     - 12.702
     - 44.2
   * - combinational
     - 9.065
     - 31.5
   * - SRAM macros
     - 0.485
     - 1.7
   * - total
     - 28.737
     - 100.0

Of the total, 18.149 mW is internal, 10.572 mW switching and 0.017 mW leakage. The instances add up to 28.737 mW.

Power by unit and by the flow's own cells (run r24). Cells named by number (synthesis logic and cells that repairs cloned or rebuilt) are put into the unit of the cells that they drive; their share is given on its own. A unit written ``[*]`` sums its copies.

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
     - 24,014
     - 3.783
     - 2.530
     - 2.419
     - 0.000
     - 6.313
     - 22.0
   * - ``u_eddy``
     - 9,479
     - 1.104
     - 0.966
     - 0.941
     - 0.000
     - 2.070
     - 7.2
   * - ``u_passthrough``
     - 261
     - 1.802
     - 0.000
     - 0.000
     - 0.000
     - 1.802
     - 6.3
   * - ``u_wave[*]``
     - 3,278
     - 1.376
     - 0.177
     - 0.116
     - 0.072
     - 1.625
     - 5.7
   * - ``u_weight[*]``
     - 1,764
     - 1.096
     - 0.086
     - 0.041
     - 0.356
     - 1.537
     - 5.4
   * - ``u_slice_phase``
     - 6,500
     - 0.896
     - 0.194
     - 0.188
     - 0.000
     - 1.090
     - 3.8
   * - ``u_control``
     - 2,648
     - 0.855
     - 0.117
     - 0.047
     - 0.000
     - 0.972
     - 3.4
   * - ``u_phasor``
     - 756
     - 0.753
     - 0.022
     - 0.018
     - 0.000
     - 0.775
     - 2.7
   * - ``u_frame``
     - 273
     - 0.311
     - 0.012
     - 0.012
     - 0.000
     - 0.323
     - 1.1
   * - ``u_geometry``
     - 599
     - 0.159
     - 0.025
     - 0.018
     - 0.038
     - 0.221
     - 0.8
   * - ``u_sine``
     - 357
     - 0.131
     - 0.061
     - 0.055
     - 0.020
     - 0.211
     - 0.7
   * - ``u_rf_gate``
     - 1
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0
   * - fill
     - 131,576
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - clock tree
     - 1,783
     - 0.000
     - 6.149
     - 0.000
     - 0.000
     - 6.149
     - 21.4
   * - hold buffers
     - 3,344
     - 0.000
     - 0.158
     - 0.000
     - 0.000
     - 0.158
     - 0.6
   * - repair: setup rebuffering
     - 8,294
     - 0.000
     - 3.397
     - 0.000
     - 0.000
     - 3.397
     - 11.8
   * - repair: fanout
     - 1,068
     - 0.000
     - 0.187
     - 0.000
     - 0.000
     - 0.187
     - 0.7
   * - repair: slew
     - 1,392
     - 0.000
     - 0.899
     - 0.000
     - 0.000
     - 0.899
     - 3.1
   * - repair: capacitance
     - 7
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.0
   * - port buffers
     - 633
     - 0.000
     - 0.549
     - 0.000
     - 0.000
     - 0.549
     - 1.9
   * - scan port cells
     - 39
     - 0.000
     - 0.018
     - 0.000
     - 0.000
     - 0.018
     - 0.1
   * - antenna diodes at the SRAMs
     - 2,774
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - antenna diodes of the router
     - 22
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
     - 0.7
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
     - 0.226
     - 0.000
     - 0.000
     - 0.000
     - 0.226
     - 0.8

Clock gates of core_clk (run r24). Enabled is the share of the workload's time with GATE high and clocked the share of core_clk cycles that pass the gate. Registers are those whose CLK lies in the gate's fan-out through buffers; the last column holds the gate and the tree cells between it and its registers.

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
     - 18.8
     - 18.8
     - 45
     - 0.143
     - 0.035
   * - ``u_control.u_refill.u_staging_gate``
     - 0.7
     - 0.7
     - 32
     - 0.079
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
     - 0.000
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
     - 0.001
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
     - 0.000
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
     - 0.010
     - 0.002
   * - ``u_eddy.u_b0_gate``
     - 1.5
     - 1.5
     - 32
     - 0.011
     - 0.003
   * - ``u_eddy.u_error_gate``
     - 18.5
     - 18.5
     - 130
     - 0.364
     - 0.065
   * - ``u_eddy.u_grad_gate``
     - 0.9
     - 0.9
     - 48
     - 0.099
     - 0.003
   * - ``u_eddy.u_gradient_gate``
     - 1.5
     - 1.5
     - 48
     - 0.013
     - 0.003
   * - ``u_eddy.u_product_gate``
     - 18.5
     - 18.5
     - 123
     - 0.218
     - 0.057
   * - ``u_eddy.u_sum_gate``
     - 9.2
     - 9.2
     - 129
     - 0.133
     - 0.027
   * - ``u_eddy.u_term[0].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.040
     - 0.006
   * - ``u_eddy.u_term[1].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.040
     - 0.005
   * - ``u_eddy.u_term[2].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.039
     - 0.005
   * - ``u_eddy.u_term[3].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.041
     - 0.006
   * - ``u_eddy.u_term[4].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.041
     - 0.006
   * - ``u_eddy.u_term[5].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.040
     - 0.005
   * - ``u_geometry.u_address_gate``
     - 6.8
     - 6.8
     - 8
     - 0.019
     - 0.003
   * - ``u_geometry.u_data_gate``
     - 0.7
     - 0.7
     - 64
     - 0.082
     - 0.003
   * - ``u_geometry.u_read_gate``
     - 6.2
     - 6.2
     - 64
     - 0.043
     - 0.014
   * - ``u_lane[0].u_lane.u_operand_gate``
     - 24.6
     - 24.6
     - 64
     - 0.141
     - 0.051
   * - ``u_lane[0].u_lane.u_output[0].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_lane[0].u_lane.u_output[1].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_lane[0].u_lane.u_part_gate``
     - 24.6
     - 24.6
     - 66
     - 0.147
     - 0.041
   * - ``u_lane[0].u_lane.u_pass[0].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.005
   * - ``u_lane[0].u_lane.u_pass[0].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.023
     - 0.005
   * - ``u_lane[0].u_lane.u_pass[1].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.023
     - 0.005
   * - ``u_lane[0].u_lane.u_pass[1].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.024
     - 0.005
   * - ``u_lane[0].u_lane.u_phasor_gate``
     - 12.3
     - 12.3
     - 32
     - 0.031
     - 0.013
   * - ``u_lane[0].u_lane.u_product_gate``
     - 24.6
     - 24.6
     - 128
     - 0.285
     - 0.065
   * - ``u_lane[0].u_lane.u_rotated_gate``
     - 24.6
     - 24.6
     - 32
     - 0.070
     - 0.019
   * - ``u_lane[0].u_lane.u_sum_gate``
     - 12.3
     - 12.3
     - 70
     - 0.102
     - 0.027
   * - ``u_lane[1].u_lane.u_operand_gate``
     - 24.6
     - 24.6
     - 64
     - 0.137
     - 0.034
   * - ``u_lane[1].u_lane.u_output[0].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_lane[1].u_lane.u_output[1].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_lane[1].u_lane.u_part_gate``
     - 24.6
     - 24.6
     - 66
     - 0.148
     - 0.039
   * - ``u_lane[1].u_lane.u_pass[0].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.005
   * - ``u_lane[1].u_lane.u_pass[0].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.005
   * - ``u_lane[1].u_lane.u_pass[1].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.024
     - 0.005
   * - ``u_lane[1].u_lane.u_pass[1].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.004
   * - ``u_lane[1].u_lane.u_phasor_gate``
     - 12.3
     - 12.3
     - 32
     - 0.032
     - 0.015
   * - ``u_lane[1].u_lane.u_product_gate``
     - 24.6
     - 24.6
     - 128
     - 0.285
     - 0.073
   * - ``u_lane[1].u_lane.u_rotated_gate``
     - 24.6
     - 24.6
     - 32
     - 0.070
     - 0.021
   * - ``u_lane[1].u_lane.u_sum_gate``
     - 12.3
     - 12.3
     - 70
     - 0.101
     - 0.021
   * - ``u_lane[2].u_lane.u_operand_gate``
     - 24.6
     - 24.6
     - 64
     - 0.138
     - 0.051
   * - ``u_lane[2].u_lane.u_output[0].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_lane[2].u_lane.u_output[1].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_lane[2].u_lane.u_part_gate``
     - 24.6
     - 24.6
     - 66
     - 0.153
     - 0.041
   * - ``u_lane[2].u_lane.u_pass[0].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.024
     - 0.005
   * - ``u_lane[2].u_lane.u_pass[0].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.005
   * - ``u_lane[2].u_lane.u_pass[1].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.026
     - 0.005
   * - ``u_lane[2].u_lane.u_pass[1].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.024
     - 0.005
   * - ``u_lane[2].u_lane.u_phasor_gate``
     - 12.3
     - 12.3
     - 32
     - 0.034
     - 0.015
   * - ``u_lane[2].u_lane.u_product_gate``
     - 24.6
     - 24.6
     - 128
     - 0.288
     - 0.073
   * - ``u_lane[2].u_lane.u_rotated_gate``
     - 24.6
     - 24.6
     - 32
     - 0.066
     - 0.015
   * - ``u_lane[2].u_lane.u_sum_gate``
     - 12.3
     - 12.3
     - 70
     - 0.098
     - 0.024
   * - ``u_lane[3].u_lane.u_operand_gate``
     - 24.6
     - 24.6
     - 64
     - 0.139
     - 0.035
   * - ``u_lane[3].u_lane.u_output[0].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_lane[3].u_lane.u_output[1].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_lane[3].u_lane.u_part_gate``
     - 24.6
     - 24.6
     - 66
     - 0.148
     - 0.041
   * - ``u_lane[3].u_lane.u_pass[0].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.024
     - 0.005
   * - ``u_lane[3].u_lane.u_pass[0].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.005
   * - ``u_lane[3].u_lane.u_pass[1].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.005
   * - ``u_lane[3].u_lane.u_pass[1].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.026
     - 0.005
   * - ``u_lane[3].u_lane.u_phasor_gate``
     - 12.3
     - 12.3
     - 32
     - 0.032
     - 0.013
   * - ``u_lane[3].u_lane.u_product_gate``
     - 24.6
     - 24.6
     - 128
     - 0.290
     - 0.088
   * - ``u_lane[3].u_lane.u_rotated_gate``
     - 24.6
     - 24.6
     - 32
     - 0.076
     - 0.020
   * - ``u_lane[3].u_lane.u_sum_gate``
     - 12.3
     - 12.3
     - 70
     - 0.100
     - 0.022
   * - ``u_phasor.u_replay.u_held_gate``
     - 12.3
     - 12.3
     - 128
     - 0.137
     - 0.046
   * - ``u_phasor.u_replay.u_phasor_gate``
     - 12.3
     - 12.3
     - 32
     - 0.037
     - 0.009
   * - ``u_rf_gate``
     - 1.5
     - 1.5
     - 256
     - 0.036
     - 0.010
   * - ``u_sine.u_address_gate``
     - 6.8
     - 6.8
     - 8
     - 0.021
     - 0.003
   * - ``u_sine.u_data_gate``
     - 0.7
     - 0.7
     - 32
     - 0.076
     - 0.002
   * - ``u_sine.u_read_gate``
     - 6.2
     - 6.2
     - 32
     - 0.019
     - 0.005
   * - ``u_slice_phase.u_accumulator_gate``
     - 6.2
     - 6.2
     - 128
     - 0.071
     - 0.020
   * - ``u_slice_phase.u_offset_gate``
     - 6.2
     - 6.2
     - 34
     - 0.019
     - 0.009
   * - ``u_slice_phase.u_product_gate``
     - 6.2
     - 6.2
     - 96
     - 0.058
     - 0.014
   * - ``u_wave[0].u_sram.u_address_gate``
     - 3.1
     - 3.1
     - 9
     - 0.020
     - 0.002
   * - ``u_wave[0].u_sram.u_data_gate``
     - 1.5
     - 1.5
     - 32
     - 0.078
     - 0.003
   * - ``u_wave[0].u_sram.u_read_gate``
     - 1.5
     - 1.5
     - 32
     - 0.006
     - 0.003
   * - ``u_wave[0].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.007
     - 0.003
   * - ``u_wave[1].u_sram.u_address_gate``
     - 3.1
     - 3.1
     - 9
     - 0.021
     - 0.003
   * - ``u_wave[1].u_sram.u_data_gate``
     - 1.5
     - 1.5
     - 32
     - 0.078
     - 0.003
   * - ``u_wave[1].u_sram.u_read_gate``
     - 1.5
     - 1.5
     - 32
     - 0.007
     - 0.003
   * - ``u_wave[1].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.008
     - 0.003
   * - ``u_wave[2].u_sram.u_address_gate``
     - 3.1
     - 3.1
     - 9
     - 0.020
     - 0.003
   * - ``u_wave[2].u_sram.u_data_gate``
     - 1.5
     - 1.5
     - 32
     - 0.078
     - 0.003
   * - ``u_wave[2].u_sram.u_read_gate``
     - 1.5
     - 1.5
     - 32
     - 0.005
     - 0.003
   * - ``u_wave[2].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.005
     - 0.003
   * - ``u_wave[3].u_sram.u_address_gate``
     - 3.1
     - 3.1
     - 9
     - 0.020
     - 0.002
   * - ``u_wave[3].u_sram.u_data_gate``
     - 1.5
     - 1.5
     - 32
     - 0.079
     - 0.003
   * - ``u_wave[3].u_sram.u_read_gate``
     - 1.5
     - 1.5
     - 32
     - 0.006
     - 0.003
   * - ``u_wave[3].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.005
     - 0.003
   * - ``u_wave[4].u_sram.u_address_gate``
     - 3.1
     - 3.1
     - 9
     - 0.020
     - 0.002
   * - ``u_wave[4].u_sram.u_data_gate``
     - 1.5
     - 1.5
     - 32
     - 0.079
     - 0.003
   * - ``u_wave[4].u_sram.u_read_gate``
     - 1.5
     - 1.5
     - 32
     - 0.005
     - 0.003
   * - ``u_wave[4].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.006
     - 0.003
   * - ``u_wave[5].u_sram.u_address_gate``
     - 3.1
     - 3.1
     - 9
     - 0.020
     - 0.002
   * - ``u_wave[5].u_sram.u_data_gate``
     - 1.5
     - 1.5
     - 32
     - 0.079
     - 0.003
   * - ``u_wave[5].u_sram.u_read_gate``
     - 1.5
     - 1.5
     - 32
     - 0.006
     - 0.003
   * - ``u_wave[5].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.006
     - 0.003
   * - ``u_wave[6].u_sram.u_address_gate``
     - 3.1
     - 3.1
     - 9
     - 0.020
     - 0.002
   * - ``u_wave[6].u_sram.u_data_gate``
     - 1.5
     - 1.5
     - 32
     - 0.079
     - 0.003
   * - ``u_wave[6].u_sram.u_read_gate``
     - 1.5
     - 1.5
     - 32
     - 0.005
     - 0.003
   * - ``u_wave[6].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.006
     - 0.003
   * - ``u_wave[7].u_sram.u_address_gate``
     - 3.1
     - 3.1
     - 9
     - 0.021
     - 0.003
   * - ``u_wave[7].u_sram.u_data_gate``
     - 1.5
     - 1.5
     - 32
     - 0.079
     - 0.003
   * - ``u_wave[7].u_sram.u_read_gate``
     - 1.5
     - 1.5
     - 32
     - 0.005
     - 0.003
   * - ``u_wave[7].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.006
     - 0.003
   * - ``u_weight[0].u_far_side_gate``
     - 12.3
     - 12.3
     - 32
     - 0.038
     - 0.012
   * - ``u_weight[0].u_near_side_gate``
     - 12.3
     - 12.3
     - 32
     - 0.034
     - 0.012
   * - ``u_weight[0].u_sram.u_address_gate``
     - 13.6
     - 13.6
     - 9
     - 0.023
     - 0.006
   * - ``u_weight[0].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.079
     - 0.003
   * - ``u_weight[0].u_sram.u_read_gate``
     - 12.3
     - 12.3
     - 32
     - 0.040
     - 0.011
   * - ``u_weight[1].u_far_side_gate``
     - 12.3
     - 12.3
     - 32
     - 0.039
     - 0.013
   * - ``u_weight[1].u_near_side_gate``
     - 12.3
     - 12.3
     - 32
     - 0.035
     - 0.013
   * - ``u_weight[1].u_sram.u_address_gate``
     - 13.6
     - 13.6
     - 9
     - 0.023
     - 0.006
   * - ``u_weight[1].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.079
     - 0.003
   * - ``u_weight[1].u_sram.u_read_gate``
     - 12.3
     - 12.3
     - 32
     - 0.037
     - 0.010
   * - ``u_weight[2].u_far_side_gate``
     - 12.3
     - 12.3
     - 32
     - 0.037
     - 0.010
   * - ``u_weight[2].u_near_side_gate``
     - 12.3
     - 12.3
     - 32
     - 0.037
     - 0.009
   * - ``u_weight[2].u_sram.u_address_gate``
     - 13.6
     - 13.6
     - 9
     - 0.023
     - 0.004
   * - ``u_weight[2].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.080
     - 0.003
   * - ``u_weight[2].u_sram.u_read_gate``
     - 12.3
     - 12.3
     - 32
     - 0.037
     - 0.011
   * - ``u_weight[3].u_far_side_gate``
     - 12.3
     - 12.3
     - 32
     - 0.040
     - 0.012
   * - ``u_weight[3].u_near_side_gate``
     - 12.3
     - 12.3
     - 32
     - 0.036
     - 0.009
   * - ``u_weight[3].u_sram.u_address_gate``
     - 13.6
     - 13.6
     - 9
     - 0.023
     - 0.006
   * - ``u_weight[3].u_sram.u_data_gate``
     - 1.3
     - 1.3
     - 32
     - 0.078
     - 0.003
   * - ``u_weight[3].u_sram.u_read_gate``
     - 12.3
     - 12.3
     - 32
     - 0.040
     - 0.011
   * - all 163 gates
     - 
     - 
     - 6,777
     - 7.277
     - 1.644

Registers behind no clock gate, by name, most power first (run r24). Q changes is the mean share of the register's own clock cycles in which its Q changes. A name written ``[*]`` covers every copy of an array.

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
     - 0.905
     - 25.0
   * - ``u_passthrough.north_data``
     - rx_clk
     - 128
     - 0.874
     - 25.0
   * - ``u_slice_phase.start_phase[*]``
     - core_clk
     - 64
     - 0.296
     - 1.5
   * - ``u_wave[*].address_q``
     - core_clk
     - 72
     - 0.283
     - 0.2
   * - ``spare flops``
     - core_clk
     - 42
     - 0.211
     - 0.0
   * - ``weight_tag[*]``
     - core_clk
     - 24
     - 0.179
     - 22.2
   * - ``u_weight[*].address_q``
     - core_clk
     - 36
     - 0.162
     - 1.2
   * - ``u_phasor.phase_q``
     - core_clk
     - 32
     - 0.134
     - 1.5
   * - ``u_phasor.delayed``
     - core_clk
     - 32
     - 0.134
     - 1.5
   * - ``u_slice_phase.step``
     - core_clk
     - 32
     - 0.133
     - 1.5
   * - ``u_phasor.folded``
     - core_clk
     - 32
     - 0.133
     - 1.5
   * - ``u_slice_phase.scaled_high``
     - core_clk
     - 31
     - 0.130
     - 1.5
   * - ``u_lane[*].u_lane.step``
     - core_clk
     - 20
     - 0.110
     - 5.9
   * - ``u_phasor.lfsr``
     - core_clk
     - 22
     - 0.093
     - 1.2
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
     - 0.073
     - 1.3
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
     - 0.069
     - 0.1
   * - ``u_control.u_regs.reply_data``
     - core_clk
     - 16
     - 0.064
     - 0.1
   * - ``u_lane[*].u_lane.stage_load``
     - core_clk
     - 12
     - 0.056
     - 1.5
   * - ``u_control.u_regs.mem_select``
     - core_clk
     - 13
     - 0.050
     - 0.0
   * - ``u_wave[*].capture_q``
     - core_clk
     - 8
     - 0.042
     - 1.5
   * - ``u_wave[*].u_sram.men_q``
     - core_clk
     - 8
     - 0.041
     - 1.8
   * - ``u_wave[*].u_sram.read_q``
     - core_clk
     - 8
     - 0.041
     - 1.5
   * - ``u_wave[*].request_q``
     - core_clk
     - 8
     - 0.041
     - 1.5
   * - ``u_wave[*].u_sram.wen_q``
     - core_clk
     - 8
     - 0.041
     - 0.3
   * - ``u_phasor.quadrant[*]``
     - core_clk
     - 8
     - 0.040
     - 1.5
   * - ``u_frame.slot``
     - core_clk
     - 6
     - 0.039
     - 16.3
   * - ``u_slice_phase.geometry_address``
     - core_clk
     - 8
     - 0.038
     - 0.6
   * - ``u_control.u_refill.read_address_held``
     - core_clk
     - 9
     - 0.035
     - 0.0
   * - ``u_frame.wave_address``
     - core_clk
     - 9
     - 0.035
     - 0.2
   * - ``u_control.u_regs.command_address``
     - core_clk
     - 8
     - 0.035
     - 0.1
   * - ``u_phasor.sine_address``
     - core_clk
     - 8
     - 0.034
     - 1.5
   * - ``u_frame.weight_channel``
     - core_clk
     - 3
     - 0.027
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
   * - ``u_lane[*].u_lane.start_q``
     - core_clk
     - 4
     - 0.021
     - 1.5
   * - ``u_control.u_regs.hold_count``
     - core_clk
     - 4
     - 0.020
     - 0.0
   * - ``u_weight[*].u_sram.wen_q``
     - core_clk
     - 4
     - 0.020
     - 0.0
   * - ``u_weight[*].u_sram.read_q``
     - core_clk
     - 4
     - 0.019
     - 1.5
   * - ``u_weight[*].u_sram.men_q``
     - core_clk
     - 4
     - 0.019
     - 1.6
   * - ``u_weight[*].request_q``
     - core_clk
     - 4
     - 0.019
     - 1.5
   * - ``u_control.u_refill.read_memory``
     - core_clk
     - 4
     - 0.016
     - 0.0
   * - ``u_eddy.product_term``
     - core_clk
     - 3
     - 0.015
     - 5.1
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
     - 0.011
     - 21.0
   * - ``u_passthrough.north_valid``
     - rx_clk
     - 1
     - 0.007
     - 18.8
   * - ``u_passthrough.south_valid``
     - rx_clk
     - 1
     - 0.007
     - 18.8
   * - ``u_control.u_ring.data_high``
     - ring_clk
     - 8
     - 0.006
     - 2.0
   * - ``u_control.u_ring.address``
     - ring_clk
     - 8
     - 0.006
     - 0.7
   * - ``u_control.u_ring.request_address``
     - ring_clk
     - 8
     - 0.006
     - 0.6
   * - ``u_eddy.product_first``
     - core_clk
     - 1
     - 0.005
     - 3.1
   * - ``u_frame.wave_request``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_frame.rf_load``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``rf_load_q``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_control.u_regs.u_ring_flag_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_refill.ready_enable``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_phasor.phasor_start``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_passthrough.u_reset_sync.meta``
     - rx_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_geometry.read_q``
     - core_clk
     - 1
     - 0.005
     - 1.6
   * - ``rf_valid_q``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_control.u_refill.read_pending``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_geometry.wen_q``
     - core_clk
     - 1
     - 0.005
     - 0.7
   * - ``u_frame.wave_capture``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_control.u_regs.reply_error``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_sine.wen_q``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.pending``
     - core_clk
     - 1
     - 0.005
     - 0.8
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
   * - ``u_phasor.sine_men``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_geometry.men_q``
     - core_clk
     - 1
     - 0.005
     - 2.2
   * - ``u_control.u_regs.u_core_flag_ack_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_refill.buffer_go``
     - core_clk
     - 1
     - 0.005
     - 1.2
   * - ``u_control.u_regs.core_flag``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.memory_wait``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_frame.reload``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_frame.switch_armed``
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
   * - ``u_control.u_regs.group_write``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_sine.read_q``
     - core_clk
     - 1
     - 0.005
     - 1.6
   * - ``u_control.u_regs.memory_owed``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_sine.men_q``
     - core_clk
     - 1
     - 0.005
     - 1.6
   * - ``u_slice_phase.geometry_men``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_frame.weight_request``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_eddy.product_enable``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_control.u_regs.command_write``
     - core_clk
     - 1
     - 0.004
     - 0.1
   * - ``u_control.u_refill.buffer_valid``
     - core_clk
     - 1
     - 0.004
     - 0.9
   * - ``u_passthrough.u_reset_sync.held``
     - rx_clk
     - 1
     - 0.004
     - 0.0
   * - ``u_control.u_regs.dither``
     - core_clk
     - 1
     - 0.004
     - 0.0
   * - ``u_frame.running``
     - core_clk
     - 1
     - 0.004
     - 0.0
   * - ``u_control.u_regs.run``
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
     - 17.2
   * - ``u_control.u_ring.settle``
     - ring_clk
     - 3
     - 0.003
     - 0.0
   * - ``u_control.u_ring_reset_sync.meta``
     - ring_clk
     - 1
     - 0.002
     - 0.0
   * - ``u_control.u_ring.reply_state``
     - ring_clk
     - 2
     - 0.002
     - 3.2
   * - ``u_control.u_ring.status``
     - ring_clk
     - 2
     - 0.002
     - 0.7
   * - ``u_control.u_ring.armed``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring_reset_sync.held``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.ring_out_valid``
     - ring_clk
     - 1
     - 0.001
     - 8.6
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
   * - ``u_control.u_ring.u_core_flag_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.ring_flag``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_ring_flag_ack_sync.meta``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.core_flag_late``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_core_flag_sync.q``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.fetch_hit``
     - ring_clk
     - 1
     - 0.001
     - 0.7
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
   * - ``u_control.u_ring.is_read``
     - ring_clk
     - 1
     - 0.001
     - 3.2
   * - ``u_control.u_ring.is_fetch``
     - ring_clk
     - 1
     - 0.001
     - 3.2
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
   * - all 126 groups
     - 
     - 1,123
     - 5.425
     - 
