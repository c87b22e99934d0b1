.. Made by scripts/power_breakdown.py from the sign-off of run r23; do not edit by hand.

Power by group, workload bench, typical corner (run r23):

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - %
   * - clock network
     - 10.913
     - 23.3
   * - registers
     - 23.939
     - 51.0
   * - combinational
     - 9.259
     - 19.7
   * - SRAM macros
     - 2.802
     - 6.0
   * - total
     - 46.912
     - 100.0

Of the total, 33.252 mW is internal, 13.644 mW switching and 0.016 mW leakage. The instances add up to 46.912 mW.

Power by unit and by the flow's own cells (run r23). Cells named by number (synthesis logic and cells that repairs cloned or rebuilt) are put into the unit of the cells that they drive; their share is given on its own. A unit written ``[*]`` sums its copies.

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
     - 23,939
     - 6.810
     - 2.569
     - 2.502
     - 0.000
     - 9.379
     - 20.0
   * - ``u_wave[*]``
     - 3,224
     - 4.164
     - 0.147
     - 0.132
     - 1.308
     - 5.619
     - 12.0
   * - ``u_weight[*]``
     - 1,597
     - 2.789
     - 0.052
     - 0.052
     - 0.971
     - 3.812
     - 8.1
   * - ``u_eddy``
     - 9,473
     - 1.776
     - 0.988
     - 0.969
     - 0.000
     - 2.763
     - 5.9
   * - ``u_passthrough``
     - 261
     - 1.790
     - 0.000
     - 0.000
     - 0.000
     - 1.790
     - 3.8
   * - ``u_slice_phase``
     - 6,505
     - 1.386
     - 0.201
     - 0.199
     - 0.000
     - 1.588
     - 3.4
   * - ``u_control``
     - 2,777
     - 1.286
     - 0.084
     - 0.020
     - 0.000
     - 1.370
     - 2.9
   * - ``u_phasor``
     - 977
     - 1.307
     - 0.024
     - 0.024
     - 0.000
     - 1.331
     - 2.8
   * - ``u_geometry``
     - 604
     - 0.794
     - 0.037
     - 0.036
     - 0.346
     - 1.177
     - 2.5
   * - ``u_sine``
     - 334
     - 0.451
     - 0.014
     - 0.014
     - 0.176
     - 0.641
     - 1.4
   * - ``u_frame``
     - 264
     - 0.310
     - 0.019
     - 0.019
     - 0.000
     - 0.329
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
     - 134,531
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - clock tree
     - 2,888
     - 0.000
     - 10.744
     - 0.000
     - 0.000
     - 10.744
     - 22.9
   * - hold buffers
     - 3,024
     - 0.000
     - 0.941
     - 0.000
     - 0.000
     - 0.941
     - 2.0
   * - repair: setup rebuffering
     - 7,236
     - 0.000
     - 2.891
     - 0.000
     - 0.000
     - 2.891
     - 6.2
   * - repair: fanout
     - 1,360
     - 0.000
     - 0.216
     - 0.000
     - 0.000
     - 0.216
     - 0.5
   * - repair: slew
     - 573
     - 0.000
     - 0.840
     - 0.000
     - 0.000
     - 0.840
     - 1.8
   * - repair: capacitance
     - 15
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0
   * - port buffers
     - 594
     - 0.000
     - 0.343
     - 0.000
     - 0.000
     - 0.343
     - 0.7
   * - scan port cells
     - 48
     - 0.000
     - 0.058
     - 0.000
     - 0.000
     - 0.058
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
     - 77
     - 0.000
     - -0.000
     - 0.000
     - 0.000
     - -0.000
     - -0.0
   * - spares and their ties
     - 1,052
     - 0.212
     - 0.000
     - 0.000
     - 0.000
     - 0.212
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
     - 410
     - 0.864
     - 0.000
     - 0.000
     - 0.000
     - 0.864
     - 1.8

Clock gates of core_clk (run r23). Enabled is the share of the workload's time with GATE high and clocked the share of core_clk cycles that pass the gate. Registers are those whose CLK lies in the gate's fan-out through buffers; the last column holds the gate and the tree cells between it and its registers.

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 10 10 10

   * - gate
     - enabled %
     - clocked %
     - registers
     - registers mW
     - gate and its tree mW
   * - ``u_control.u_regs.g_term[0].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.002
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
     - 0.001
     - 0.002
   * - ``u_control.u_regs.g_term[20].u_gate``
     - 0.1
     - 0.1
     - 16
     - 0.001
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
     - 0.005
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
   * - ``u_eddy.u_error_gate``
     - 18.5
     - 18.5
     - 130
     - 0.360
     - 0.051
   * - ``u_eddy.u_grad_gate``
     - 0.9
     - 0.9
     - 48
     - 0.097
     - 0.003
   * - ``u_eddy.u_sum_gate``
     - 9.2
     - 9.2
     - 129
     - 0.136
     - 0.023
   * - ``u_eddy.u_term[0].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.041
     - 0.005
   * - ``u_eddy.u_term[1].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.041
     - 0.005
   * - ``u_eddy.u_term[2].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.041
     - 0.005
   * - ``u_eddy.u_term[3].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.040
     - 0.005
   * - ``u_eddy.u_term[4].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.041
     - 0.005
   * - ``u_eddy.u_term[5].u_state_gate``
     - 1.6
     - 1.6
     - 72
     - 0.042
     - 0.005
   * - ``u_lane[0].u_lane.u_operand_gate``
     - 24.6
     - 24.6
     - 64
     - 0.150
     - 0.033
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
   * - ``u_lane[0].u_lane.u_pass[0].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.027
     - 0.005
   * - ``u_lane[0].u_lane.u_pass[0].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.024
     - 0.004
   * - ``u_lane[0].u_lane.u_pass[1].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.026
     - 0.005
   * - ``u_lane[0].u_lane.u_pass[1].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.026
     - 0.004
   * - ``u_lane[0].u_lane.u_sum_gate``
     - 12.3
     - 12.3
     - 70
     - 0.110
     - 0.019
   * - ``u_lane[1].u_lane.u_operand_gate``
     - 24.6
     - 24.6
     - 64
     - 0.141
     - 0.043
   * - ``u_lane[1].u_lane.u_output[0].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.014
     - 0.003
   * - ``u_lane[1].u_lane.u_output[1].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.014
     - 0.003
   * - ``u_lane[1].u_lane.u_pass[0].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.024
     - 0.005
   * - ``u_lane[1].u_lane.u_pass[0].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.026
     - 0.005
   * - ``u_lane[1].u_lane.u_pass[1].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.026
     - 0.005
   * - ``u_lane[1].u_lane.u_pass[1].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.004
   * - ``u_lane[1].u_lane.u_sum_gate``
     - 12.3
     - 12.3
     - 70
     - 0.109
     - 0.024
   * - ``u_lane[2].u_lane.u_operand_gate``
     - 24.6
     - 24.6
     - 64
     - 0.145
     - 0.036
   * - ``u_lane[2].u_lane.u_output[0].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.014
     - 0.003
   * - ``u_lane[2].u_lane.u_output[1].u_output_gate``
     - 1.5
     - 1.5
     - 32
     - 0.015
     - 0.003
   * - ``u_lane[2].u_lane.u_pass[0].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.023
     - 0.004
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
     - 0.025
     - 0.004
   * - ``u_lane[2].u_lane.u_pass[1].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.026
     - 0.004
   * - ``u_lane[2].u_lane.u_sum_gate``
     - 12.3
     - 12.3
     - 70
     - 0.115
     - 0.023
   * - ``u_lane[3].u_lane.u_operand_gate``
     - 24.6
     - 24.6
     - 64
     - 0.139
     - 0.040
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
   * - ``u_lane[3].u_lane.u_pass[0].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.024
     - 0.004
   * - ``u_lane[3].u_lane.u_pass[0].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.004
   * - ``u_lane[3].u_lane.u_pass[1].u_far_gate``
     - 1.5
     - 1.5
     - 64
     - 0.025
     - 0.004
   * - ``u_lane[3].u_lane.u_pass[1].u_near_gate``
     - 1.5
     - 1.5
     - 64
     - 0.026
     - 0.004
   * - ``u_lane[3].u_lane.u_sum_gate``
     - 12.3
     - 12.3
     - 70
     - 0.106
     - 0.021
   * - ``u_rf_gate``
     - 1.5
     - 1.5
     - 256
     - 0.046
     - 0.009
   * - ``u_slice_phase.u_accumulator_gate``
     - 6.2
     - 6.2
     - 128
     - 0.073
     - 0.016
   * - ``u_wave[0].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.008
     - 0.003
   * - ``u_wave[1].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.006
     - 0.003
   * - ``u_wave[2].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.008
     - 0.003
   * - ``u_wave[3].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.008
     - 0.003
   * - ``u_wave[4].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.010
     - 0.003
   * - ``u_wave[5].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.008
     - 0.003
   * - ``u_wave[6].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.012
     - 0.003
   * - ``u_wave[7].u_word_gate``
     - 1.5
     - 1.5
     - 32
     - 0.011
     - 0.003
   * - all 87 gates
     - 
     - 
     - 3,771
     - 2.568
     - 0.555

Registers behind no clock gate, by name, most power first (run r23). Q changes is the mean share of the register's own clock cycles in which its Q changes. A name written ``[*]`` covers every copy of an array.

.. list-table::
   :header-rows: 1
   :widths: 56 10 8 10 12

   * - register
     - clock
     - bits
     - mW
     - Q changes %
   * - ``u_wave[*].u_sram.din_q``
     - core_clk
     - 256
     - 1.889
     - 24.6
   * - ``u_wave[*].u_sram.dout``
     - core_clk
     - 256
     - 1.134
     - 0.4
   * - ``u_weight[*].u_sram.din_q``
     - core_clk
     - 128
     - 0.946
     - 24.6
   * - ``u_passthrough.south_data``
     - rx_clk
     - 128
     - 0.889
     - 25.0
   * - ``u_passthrough.north_data``
     - rx_clk
     - 128
     - 0.878
     - 25.0
   * - ``u_weight[*].u_sram.dout``
     - core_clk
     - 128
     - 0.691
     - 3.1
   * - ``u_lane[*].u_lane.imag_part``
     - core_clk
     - 132
     - 0.676
     - 6.1
   * - ``u_lane[*].u_lane.real_part``
     - core_clk
     - 132
     - 0.669
     - 6.1
   * - ``u_lane[*].u_lane.product_qq``
     - core_clk
     - 128
     - 0.664
     - 5.9
   * - ``u_lane[*].u_lane.product_qi``
     - core_clk
     - 128
     - 0.654
     - 5.8
   * - ``u_lane[*].u_lane.product_ii``
     - core_clk
     - 128
     - 0.646
     - 5.9
   * - ``u_lane[*].u_lane.product_iq``
     - core_clk
     - 128
     - 0.644
     - 5.9
   * - ``u_lane[*].u_lane.rotated``
     - core_clk
     - 128
     - 0.641
     - 6.1
   * - ``weight_far[*]``
     - core_clk
     - 128
     - 0.629
     - 3.1
   * - ``u_weight[*].near_side_q``
     - core_clk
     - 128
     - 0.620
     - 3.1
   * - ``u_wave[*].u_sram.addr_q``
     - core_clk
     - 72
     - 0.605
     - 22.0
   * - ``u_eddy.u_axis[*].product``
     - core_clk
     - 123
     - 0.598
     - 4.4
   * - ``u_phasor.u_replay.held[*]``
     - core_clk
     - 128
     - 0.579
     - 3.1
   * - ``u_lane[*].u_lane.phasor_q``
     - core_clk
     - 128
     - 0.561
     - 3.1
   * - ``u_geometry.din_q``
     - core_clk
     - 64
     - 0.407
     - 12.4
   * - ``u_geometry.dout``
     - core_clk
     - 64
     - 0.318
     - 1.6
   * - ``u_weight[*].u_sram.addr_q``
     - core_clk
     - 36
     - 0.302
     - 20.2
   * - ``u_slice_phase.start_phase[*]``
     - core_clk
     - 64
     - 0.297
     - 1.5
   * - ``u_wave[*].address_q``
     - core_clk
     - 72
     - 0.292
     - 0.2
   * - ``u_control.u_regs.mem_data``
     - core_clk
     - 64
     - 0.274
     - 0.0
   * - ``u_sine.din_q``
     - core_clk
     - 32
     - 0.233
     - 24.6
   * - ``spare flops``
     - core_clk
     - 42
     - 0.212
     - 0.0
   * - ``u_eddy.gradient``
     - core_clk
     - 48
     - 0.191
     - 0.3
   * - ``weight_tag[*]``
     - core_clk
     - 24
     - 0.178
     - 22.2
   * - ``u_weight[*].address_q``
     - core_clk
     - 36
     - 0.167
     - 1.2
   * - ``u_control.u_refill.buffer_data``
     - core_clk
     - 32
     - 0.160
     - 4.6
   * - ``u_phasor.phasor``
     - core_clk
     - 32
     - 0.152
     - 3.1
   * - ``u_control.u_refill.staging``
     - core_clk
     - 32
     - 0.151
     - 0.2
   * - ``u_sine.dout``
     - core_clk
     - 32
     - 0.150
     - 1.4
   * - ``u_slice_phase.offset``
     - core_clk
     - 34
     - 0.148
     - 1.8
   * - ``u_slice_phase.product_z``
     - core_clk
     - 32
     - 0.141
     - 1.6
   * - ``u_slice_phase.product_y``
     - core_clk
     - 32
     - 0.137
     - 1.7
   * - ``u_phasor.delayed``
     - core_clk
     - 32
     - 0.136
     - 1.5
   * - ``u_slice_phase.step``
     - core_clk
     - 32
     - 0.136
     - 1.8
   * - ``u_slice_phase.product_x``
     - core_clk
     - 32
     - 0.135
     - 1.8
   * - ``u_phasor.folded``
     - core_clk
     - 32
     - 0.134
     - 1.5
   * - ``u_phasor.phase_q``
     - core_clk
     - 32
     - 0.133
     - 1.5
   * - ``u_slice_phase.scaled_high``
     - core_clk
     - 31
     - 0.131
     - 1.8
   * - ``u_eddy.b0_step``
     - core_clk
     - 32
     - 0.127
     - 0.3
   * - ``u_lane[*].u_lane.step``
     - core_clk
     - 20
     - 0.110
     - 5.9
   * - ``u_phasor.lfsr``
     - core_clk
     - 22
     - 0.094
     - 1.2
   * - ``u_frame.switch_frame``
     - core_clk
     - 16
     - 0.081
     - 0.0
   * - ``u_control.u_regs.command_data``
     - core_clk
     - 16
     - 0.077
     - 0.1
   * - ``u_slice_phase.scaled_low``
     - core_clk
     - 17
     - 0.075
     - 1.7
   * - ``u_slice_phase.scale``
     - core_clk
     - 16
     - 0.072
     - 0.0
   * - ``u_control.u_regs.freq_scale``
     - core_clk
     - 16
     - 0.072
     - 0.0
   * - ``u_frame.frame_count``
     - core_clk
     - 16
     - 0.070
     - 0.1
   * - ``u_control.u_regs.reply_data``
     - core_clk
     - 16
     - 0.065
     - 0.1
   * - ``u_geometry.addr_q``
     - core_clk
     - 8
     - 0.058
     - 21.6
   * - ``u_sine.addr_q``
     - core_clk
     - 8
     - 0.058
     - 22.2
   * - ``u_control.u_regs.mem_select``
     - core_clk
     - 13
     - 0.051
     - 0.0
   * - ``u_wave[*].u_sram.men_q``
     - core_clk
     - 8
     - 0.046
     - 1.8
   * - ``u_control.u_refill.buffer_address``
     - core_clk
     - 9
     - 0.043
     - 1.9
   * - ``u_wave[*].capture_q``
     - core_clk
     - 8
     - 0.043
     - 1.5
   * - ``u_wave[*].u_sram.wen_q``
     - core_clk
     - 8
     - 0.042
     - 0.3
   * - ``u_wave[*].request_q``
     - core_clk
     - 8
     - 0.042
     - 1.5
   * - ``u_frame.slot``
     - core_clk
     - 6
     - 0.037
     - 16.3
   * - ``u_control.u_refill.read_address_held``
     - core_clk
     - 9
     - 0.037
     - 0.0
   * - ``u_frame.wave_address``
     - core_clk
     - 9
     - 0.036
     - 0.2
   * - ``u_slice_phase.geometry_address``
     - core_clk
     - 8
     - 0.036
     - 0.6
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
   * - ``u_phasor.quadrant[*]``
     - core_clk
     - 8
     - 0.033
     - 1.5
   * - ``u_frame.frame_group``
     - core_clk
     - 6
     - 0.027
     - 0.0
   * - ``u_control.u_regs.group``
     - core_clk
     - 6
     - 0.027
     - 0.0
   * - ``u_frame.weight_channel``
     - core_clk
     - 3
     - 0.025
     - 29.1
   * - ``u_weight[*].u_sram.wen_q``
     - core_clk
     - 4
     - 0.022
     - 0.0
   * - ``u_weight[*].u_sram.men_q``
     - core_clk
     - 4
     - 0.022
     - 1.6
   * - ``u_lane[*].u_lane.start_q``
     - core_clk
     - 4
     - 0.022
     - 1.5
   * - ``u_control.u_regs.hold_count``
     - core_clk
     - 4
     - 0.021
     - 0.0
   * - ``u_weight[*].request_q``
     - core_clk
     - 4
     - 0.019
     - 1.5
   * - ``u_control.u_refill.buffer_memory``
     - core_clk
     - 4
     - 0.018
     - 0.4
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
     - 21.0
   * - ``u_control.u_ring.data_high``
     - ring_clk
     - 8
     - 0.007
     - 2.0
   * - ``u_control.u_refill.read_pending``
     - core_clk
     - 1
     - 0.007
     - 0.1
   * - ``u_passthrough.north_valid``
     - rx_clk
     - 1
     - 0.007
     - 18.8
   * - ``rf_valid_q``
     - core_clk
     - 1
     - 0.006
     - 1.5
   * - ``u_passthrough.south_valid``
     - rx_clk
     - 1
     - 0.006
     - 18.8
   * - ``u_control.u_ring.address``
     - ring_clk
     - 8
     - 0.006
     - 0.7
   * - ``u_phasor.phasor_start``
     - core_clk
     - 1
     - 0.006
     - 1.5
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
   * - ``u_passthrough.u_reset_sync.held``
     - rx_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_refill.buffer_go``
     - core_clk
     - 1
     - 0.005
     - 1.2
   * - ``u_frame.wave_request``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_frame.wave_capture``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_sine.men_q``
     - core_clk
     - 1
     - 0.005
     - 1.6
   * - ``rf_load_q``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_frame.rf_load``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_geometry.wen_q``
     - core_clk
     - 1
     - 0.005
     - 0.7
   * - ``u_control.u_regs.memory_wait``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_control.u_refill.ready_enable``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.pending``
     - core_clk
     - 1
     - 0.005
     - 0.8
   * - ``u_frame.switch_armed``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_geometry.men_q``
     - core_clk
     - 1
     - 0.005
     - 2.2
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
   * - ``u_phasor.sine_men``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_slice_phase.geometry_men``
     - core_clk
     - 1
     - 0.005
     - 1.5
   * - ``u_sine.wen_q``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.u_ring_flag_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.u_ring_flag_sync.q``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_frame.reload``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.u_core_flag_ack_sync.meta``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.core_flag``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.reply_error``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.memory_owed``
     - core_clk
     - 1
     - 0.005
     - 0.1
   * - ``u_control.u_regs.group_write``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_control.u_regs.u_core_flag_ack_sync.q``
     - core_clk
     - 1
     - 0.005
     - 0.0
   * - ``u_frame.weight_request``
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
   * - ``u_passthrough.u_reset_sync.meta``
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
   * - ``u_control.u_regs.request_late``
     - core_clk
     - 1
     - 0.004
     - 0.4
   * - ``u_control.u_regs.u_request_sync.meta``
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
   * - ``u_control.u_ring.armed``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.u_core_flag_sync.q``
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
   * - ``u_control.u_ring.u_ring_flag_ack_sync.q``
     - ring_clk
     - 1
     - 0.001
     - 0.0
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
   * - ``u_control.u_ring.core_flag_late``
     - ring_clk
     - 1
     - 0.001
     - 0.0
   * - ``u_control.u_ring.fetch_hit``
     - ring_clk
     - 1
     - 0.001
     - 0.7
   * - ``u_control.u_ring.is_fetch``
     - ring_clk
     - 1
     - 0.001
     - 3.2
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
   * - ``u_control.u_ring.ours``
     - ring_clk
     - 1
     - 0.001
     - 0.2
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
   * - ``u_control.u_ring.request_toggle``
     - ring_clk
     - 1
     - 0.001
     - 2.2
   * - ``u_control.u_ring.reply_late``
     - ring_clk
     - 1
     - 0.001
     - 2.2
   * - all 156 groups
     - 
     - 4,102
     - 21.371
     - 

Placed cells by the reason that their names give, runs r22 and r23, fill and SRAMs left out. The kinds are those of r23.

.. list-table::
   :header-rows: 1
   :widths: 18 22 9 9 9 33

   * - class
     - reason
     - r22
     - r23
     - change
     - kinds in r23
   * - clock tree
     - clock tree builder
     - 2,901
     - 2,888
     - -13
     - 1,721 inverters, 1,167 buffers
   * - hold buffers
     - hold repair
     - 2,532
     - 3,024
     - +492
     - 2,267 buffers, 757 delay cells
   * - repair: setup rebuffering
     - setup repair, rebuffering
     - 6,785
     - 7,236
     - +451
     - 4,165 buffers, 3,070 inverters, 1 delay cell
   * - repair: fanout
     - fanout limit of 8
     - 1,043
     - 1,360
     - +317
     - 1,360 buffers
   * - repair: slew
     - slew limits, the library's and the flow's
     - 43
     - 573
     - +530
     - 573 buffers
   * - repair: capacitance
     - capacitance limit
     - 23
     - 15
     - -8
     - 15 buffers
   * - port buffers
     - a buffer at each port
     - 598
     - 594
     - -4
     - 522 buffers, 72 delay cells
   * - scan port cells
     - scan ports
     - 45
     - 48
     - +3
     - 29 buffers, 16 gates, 3 delay cells
   * - antenna diodes at the SRAMs
     - diodes in front of the SRAM pins
     - 2,774
     - 2,774
     - +0
     - 2,774 diodes
   * - antenna diodes of the router
     - antenna repair of the router
     - 83
     - 77
     - -6
     - 77 diodes
   * - spares and their ties
     - spare cells
     - 1,052
     - 1,052
     - +0
     - 485 gates, 282 tie cells, 116 inverters, 47 delay cells, 43 buffers, 42 registers, 37 diodes
   * - numbered logic
     - synthesis, or cloned and rebuilt by repairs
     - 38,937
     - 39,136
     - +199
     - 35,692 gates, 3,443 inverters, 1 tie cell
   * - named logic and registers
     - synthesis
     - 11,217
     - 11,217
     - +0
     - 7,831 registers, 3,296 tie cells, 90 gates
   * - placed cells
     - 
     - 68,033
     - 69,994
     - +1,961
     - 
