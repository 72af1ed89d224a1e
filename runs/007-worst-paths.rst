.. Written by scripts/worst_paths.tcl from 6_final.odb, with the router's extraction.

.. list-table:: Worst slack of each mode (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Hold at TT
     - Hold at FF
   * - PLAYBACK
     - 45.8
     - 229.6
     - 27.2
     - 17.4
   * - REALTIME
     - 137.4
     - 235.0
     - 27.2
     - 17.4
   * - SHIFT
     - 753.4
     - 831.0
     - 30.2
     - 17.7

In the tables below, Cells counts the logic cells of a data path without the launching
register, and Buffers its buffers and delay cells. Wire is the share of wire delay in the
data path delay, from the launching clock pin or input port to the end pin.

.. list-table:: PLAYBACK, setup at SS
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[39]``
     - 45.8
     - 21
     - 6
     - 0.6
   * - register to register
     - ``u_corr.u_quad_xe.triple_q[6]$_DFFE_PP_``
     - ``u_corr.u_quad_xe.group[1].lag[2].u_cell.product_q[6]$_DFF_P_/D``
     - 81.6
     - 14
     - 0
     - 0.6
   * -
     - ``u_corr.u_quad_xe.triple_q[6]$_DFFE_PP_``
     - ``u_corr.u_quad_xe.group[1].lag[2].u_cell.product_q[7]$_DFF_P_/D``
     - 96.5
     - 14
     - 0
     - 0.6
   * -
     - ``u_corr.u_quad_ye.product_restart_q[0]$_DFF_P_``
     - ``u_corr.u_quad_ye.group[0].lag[3].u_cell.accumulator_q[15]$_DFFE_PP_/D``
     - 98.4
     - 21
     - 1
     - 0.5
   * -
     - ``u_corr.u_quad_ye.wide_q[29]$_DFFE_PP_``
     - ``u_corr.u_quad_ye.group[0].lag[2].u_cell.product_q[6]$_DFF_P_/D``
     - 98.4
     - 14
     - 0
     - 0.4
   * -
     - ``u_corr.u_quad_ye.product_restart_q[1]$_DFF_P_``
     - ``u_corr.u_quad_ye.group[1].lag[4].u_cell.accumulator_q[15]$_DFFE_PP_/D``
     - 99.1
     - 19
     - 1
     - 0.3
   * - input to register
     - ``lag_ready``
     - ``u_readout.lag_data[18]$_DFFE_PP_/D``
     - 74.3
     - 5
     - 6
     - 2.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[22]$_DFFE_PP_/D``
     - 76.8
     - 5
     - 6
     - 1.9
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[30]$_DFFE_PP_/D``
     - 77.1
     - 5
     - 6
     - 2.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[28]$_DFFE_PP_/D``
     - 77.5
     - 5
     - 6
     - 2.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[29]$_DFFE_PP_/D``
     - 78.8
     - 5
     - 6
     - 2.0
   * - register to output
     - ``u_readout.lag_data[13]$_DFFE_PP_``
     - ``lag_data[13]``
     - 299.6
     - 1
     - 1
     - 1.0
   * -
     - ``u_readout.lag_data[25]$_DFFE_PP_``
     - ``lag_data[25]``
     - 302.7
     - 1
     - 1
     - 0.9
   * -
     - ``u_readout.lag_data[9]$_DFFE_PP_``
     - ``lag_data[9]``
     - 305.0
     - 1
     - 1
     - 1.0
   * -
     - ``u_readout.lag_data[29]$_DFFE_PP_``
     - ``lag_data[29]``
     - 305.2
     - 1
     - 1
     - 1.0
   * -
     - ``u_readout.lag_data[27]$_DFFE_PP_``
     - ``lag_data[27]``
     - 305.6
     - 1
     - 1
     - 0.9
   * - into a macro
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[39]``
     - 45.8
     - 21
     - 6
     - 0.6
   * -
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[37]``
     - 64.2
     - 21
     - 4
     - 0.6
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[39]``
     - 69.4
     - 21
     - 4
     - 0.7
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[36]``
     - 83.3
     - 20
     - 4
     - 0.8
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[37]``
     - 85.1
     - 21
     - 3
     - 0.7
   * - out of a macro
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[15]$_DFF_P_/D``
     - 105.8
     - 14
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[15]$_DFF_P_/D``
     - 105.9
     - 15
     - 0
     - 0.4
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_carry$_DFF_P_/D``
     - 132.7
     - 12
     - 0
     - 0.5
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_carry$_DFF_P_/D``
     - 147.5
     - 13
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[14]$_DFF_P_/D``
     - 156.4
     - 13
     - 0
     - 0.4

.. list-table:: PLAYBACK, setup at TT
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``lag_ready``
     - ``u_readout.lag_data[18]$_DFFE_PP_/D``
     - 229.6
     - 5
     - 6
     - 3.0
   * - register to register
     - ``u_clock_mux.hold_a[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_a.u_flop/D``
     - 265.0
     - 6
     - 0
     - 0.3
   * -
     - ``u_clock_mux.u_reset_a.release_2$_DFF_PN0_``
     - ``u_clock_mux.u_enable_a.u_flop/SETN``
     - 354.6
     - 1
     - 0
     - 0.5
   * -
     - ``u_corr.u_quad_ye.product_restart_q[0]$_DFF_P_``
     - ``u_corr.u_quad_ye.group[0].lag[3].u_cell.accumulator_q[15]$_DFFE_PP_/D``
     - 363.4
     - 21
     - 1
     - 0.8
   * -
     - ``u_corr.u_quad_xw.product_restart_q[1]$_DFF_P_``
     - ``u_corr.u_quad_xw.group[1].lag[4].u_cell.accumulator_q[15]$_DFFE_PP_/D``
     - 367.6
     - 20
     - 1
     - 0.5
   * -
     - ``u_corr.u_quad_ye.product_restart_q[1]$_DFF_P_``
     - ``u_corr.u_quad_ye.group[1].lag[4].u_cell.accumulator_q[15]$_DFFE_PP_/D``
     - 368.9
     - 19
     - 1
     - 0.5
   * - input to register
     - ``lag_ready``
     - ``u_readout.lag_data[18]$_DFFE_PP_/D``
     - 229.6
     - 5
     - 6
     - 3.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[30]$_DFFE_PP_/D``
     - 231.0
     - 5
     - 6
     - 2.9
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[22]$_DFFE_PP_/D``
     - 231.2
     - 5
     - 6
     - 2.9
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[28]$_DFFE_PP_/D``
     - 231.2
     - 5
     - 6
     - 3.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[29]$_DFFE_PP_/D``
     - 232.2
     - 5
     - 6
     - 3.0
   * - register to output
     - ``u_readout.lag_data[13]$_DFFE_PP_``
     - ``lag_data[13]``
     - 375.2
     - 1
     - 1
     - 1.6
   * -
     - ``u_readout.lag_data[25]$_DFFE_PP_``
     - ``lag_data[25]``
     - 377.1
     - 1
     - 1
     - 1.4
   * -
     - ``u_readout.lag_data[29]$_DFFE_PP_``
     - ``lag_data[29]``
     - 378.7
     - 1
     - 1
     - 1.5
   * -
     - ``u_readout.lag_data[9]$_DFFE_PP_``
     - ``lag_data[9]``
     - 378.7
     - 1
     - 1
     - 1.5
   * -
     - ``u_readout.lag_data[31]$_DFFE_PP_``
     - ``lag_data[31]``
     - 379.0
     - 1
     - 1
     - 1.4
   * - into a macro
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[39]``
     - 292.4
     - 21
     - 6
     - 0.9
   * -
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[37]``
     - 307.7
     - 21
     - 4
     - 0.9
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[39]``
     - 319.5
     - 21
     - 4
     - 1.0
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[36]``
     - 329.6
     - 20
     - 4
     - 1.1
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[37]``
     - 330.0
     - 21
     - 3
     - 1.0
   * - out of a macro
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[15]$_DFF_P_/D``
     - 309.5
     - 14
     - 0
     - 0.6
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[15]$_DFF_P_/D``
     - 312.3
     - 15
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_carry$_DFF_P_/D``
     - 328.4
     - 12
     - 0
     - 0.7
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_carry$_DFF_P_/D``
     - 336.7
     - 13
     - 0
     - 0.7
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[14]$_DFF_P_/D``
     - 343.6
     - 12
     - 0
     - 0.6

.. list-table:: PLAYBACK, hold at TT
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 27.2
     - 0
     - 2
     - 13.4
   * - register to register
     - ``u_bank_xe.write_negative$_DFF_P_``
     - ``u_bank_xe.write_carry$_DFF_P_/SI``
     - 30.8
     - 0
     - 0
     - 0.7
   * -
     - ``u_corr.u_quad_xw.group[1].lag[2].u_cell.product_q[1]$_DFF_P_``
     - ``u_corr.u_quad_xw.group[1].lag[2].u_cell.product_q[7]$_DFF_P_/SI``
     - 31.4
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_quad_xw.product_restart_q[0]$_DFF_P_``
     - ``u_corr.u_quad_xw.group[0].lag[5].u_cell.accumulator_q[0]$_DFFE_PP_/SI``
     - 31.7
     - 0
     - 1
     - 0.4
   * -
     - ``u_corr.u_quad_xe.product_restart_q[3]$_DFF_P_``
     - ``u_corr.u_quad_xe.group[3].lag[3].u_cell.accumulator_q[0]$_DFFE_PP_/SI``
     - 32.0
     - 0
     - 1
     - 0.5
   * -
     - ``u_corr.u_quad_xw.group[1].lag[0].u_cell.accumulator_q[1]$_DFFE_PP_``
     - ``u_corr.u_quad_xw.group[1].lag[1].u_cell.shadow_q[1]$_DFFE_PP_/SI``
     - 32.3
     - 0
     - 1
     - 0.1
   * - input to register
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 27.2
     - 0
     - 2
     - 13.4
   * -
     - ``reg_wdata[15]``
     - ``u_reg_file.wdata_q[15]$_DFF_P_/D``
     - 31.1
     - 2
     - 1
     - 13.8
   * -
     - ``reg_wdata[4]``
     - ``u_reg_file.wdata_q[4]$_DFF_P_/D``
     - 32.3
     - 0
     - 2
     - 17.2
   * -
     - ``reg_wdata[2]``
     - ``u_reg_file.wdata_q[2]$_DFF_P_/D``
     - 34.5
     - 0
     - 2
     - 19.4
   * -
     - ``reg_wdata[3]``
     - ``u_reg_file.wdata_q[3]$_DFF_P_/D``
     - 36.1
     - 0
     - 2
     - 19.6
   * - register to output
     - ``u_readout.lag_data[54]$_DFFE_PP_``
     - ``lag_data[54]``
     - 47.1
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[53]$_DFFE_PP_``
     - ``lag_data[53]``
     - 47.2
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[63]$_DFFE_PP_``
     - ``lag_data[63]``
     - 47.2
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[48]$_DFFE_PP_``
     - ``lag_data[48]``
     - 48.0
     - 1
     - 1
     - 0.5
   * -
     - ``u_readout.lag_data[44]$_DFFE_PP_``
     - ``lag_data[44]``
     - 48.0
     - 1
     - 1
     - 0.7
   * - into a macro
     - ``u_bank_yw.write_negative$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[39]``
     - 52.2
     - 3
     - 0
     - 2.5
   * -
     - ``u_corr.u_hist_wx.pack_q[31]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[31]``
     - 55.3
     - 1
     - 3
     - 0.8
   * -
     - ``u_corr.u_hist_wy.pack_q[61]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[61]``
     - 56.5
     - 1
     - 3
     - 0.9
   * -
     - ``u_corr.u_hist_wy.pack_q[42]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[42]``
     - 56.7
     - 1
     - 2
     - 1.8
   * -
     - ``u_bank_yw.write_negative$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[22]``
     - 57.3
     - 3
     - 2
     - 1.1
   * - out of a macro
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[6]$_DFF_P_/D``
     - 210.7
     - 1
     - 0
     - 0.0
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[5]$_DFF_P_/D``
     - 211.0
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[8]$_DFF_P_/D``
     - 211.1
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[10]$_DFF_P_/D``
     - 211.1
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[7]$_DFF_P_/D``
     - 211.2
     - 1
     - 0
     - 0.1

.. list-table:: PLAYBACK, hold at FF
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 17.4
     - 0
     - 2
     - 17.3
   * - register to register
     - ``u_corr.u_quad_xw.wide_q[152]$_DFFE_PP_``
     - ``u_corr.u_quad_xw.wide_triple_q[222]$_DFFE_PP_/SI``
     - 18.5
     - 0
     - 0
     - 0.1
   * -
     - ``u_readout.header[45]$_DFFE_PP_``
     - ``u_readout.header[44]$_DFFE_PP_/SI``
     - 18.7
     - 0
     - 0
     - 0.4
   * -
     - ``u_corr.u_head_x.east_q[4]$_DFFE_PP_``
     - ``u_corr.u_head_x.east_q[7]$_DFFE_PP_/SI``
     - 18.8
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_quad_yw.group[2].lag[6].u_cell.shadow_q[14]$_DFFE_PP_``
     - ``u_corr.u_quad_yw.group[2].lag[6].u_cell.shadow_q[8]$_DFFE_PP_/SI``
     - 19.1
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_dec_x.u_hb1.out_data[18]$_DFF_P_``
     - ``u_corr.u_dec_x.u_hb1.out_data[19]$_DFF_P_/SI``
     - 19.1
     - 0
     - 0
     - 0.2
   * - input to register
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 17.4
     - 0
     - 2
     - 17.3
   * -
     - ``reg_wdata[15]``
     - ``u_reg_file.wdata_q[15]$_DFF_P_/D``
     - 19.0
     - 2
     - 1
     - 18.5
   * -
     - ``smp_data[23]``
     - ``u_corr.sample_q[23]$_DFF_P_/D``
     - 20.5
     - 0
     - 5
     - 1.0
   * -
     - ``smp_data[30]``
     - ``u_corr.sample_q[30]$_DFF_P_/D``
     - 20.7
     - 0
     - 5
     - 0.7
   * -
     - ``smp_data[29]``
     - ``u_corr.sample_q[29]$_DFF_P_/D``
     - 21.3
     - 0
     - 5
     - 0.9
   * - register to output
     - ``u_readout.lag_data[53]$_DFFE_PP_``
     - ``lag_data[53]``
     - 29.9
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[54]$_DFFE_PP_``
     - ``lag_data[54]``
     - 30.0
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[63]$_DFFE_PP_``
     - ``lag_data[63]``
     - 30.1
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[48]$_DFFE_PP_``
     - ``lag_data[48]``
     - 30.6
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[44]$_DFFE_PP_``
     - ``lag_data[44]``
     - 30.7
     - 1
     - 1
     - 0.9
   * - into a macro
     - ``u_corr.u_hist_wx.pack_q[31]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[31]``
     - 22.9
     - 1
     - 3
     - 1.1
   * -
     - ``u_corr.u_hist_wy.pack_q[61]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[61]``
     - 23.1
     - 1
     - 3
     - 1.2
   * -
     - ``u_bank_yw.write_high_old[8]$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[24]``
     - 24.1
     - 1
     - 3
     - 1.7
   * -
     - ``u_corr.u_hist_wx.pack_q[46]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[46]``
     - 24.8
     - 1
     - 3
     - 1.4
   * -
     - ``u_bank_yw.write_low[10]$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[10]``
     - 25.2
     - 1
     - 3
     - 1.6
   * - out of a macro
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[6]$_DFF_P_/D``
     - 203.1
     - 1
     - 0
     - 0.1
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[7]$_DFF_P_/D``
     - 203.3
     - 1
     - 0
     - 0.1
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_high_old[19]$_DFF_P_/D``
     - 203.6
     - 1
     - 0
     - 0.6
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_high_old[18]$_DFF_P_/D``
     - 203.8
     - 1
     - 0
     - 1.0
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[5]$_DFF_P_/D``
     - 204.2
     - 1
     - 0
     - 0.3

.. list-table:: REALTIME, setup at SS
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``u_clock_mux.hold_a[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_a.u_flop/D``
     - 137.4
     - 6
     - 0
     - 0.2
   * - register to register
     - ``u_clock_mux.hold_a[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_a.u_flop/D``
     - 137.4
     - 6
     - 0
     - 0.2
   * -
     - ``u_clock_mux.u_reset_a.release_2$_DFF_PN0_``
     - ``u_clock_mux.u_enable_a.u_flop/SETN``
     - 263.1
     - 1
     - 0
     - 0.3
   * -
     - ``u_cfg_cross.hold_set[1]$_DFFE_PP_``
     - ``u_cfg_cross.int_len[12]$_SDFFE_PP0P_/D``
     - 324.5
     - 4
     - 7
     - 2.8
   * -
     - ``u_cfg_cross.hold_set[1]$_DFFE_PP_``
     - ``u_int.open_remaining[9]$_SDFFE_PP0P_/D``
     - 328.4
     - 8
     - 0
     - 0.6
   * -
     - ``u_cfg_cross.hold_set[1]$_DFFE_PP_``
     - ``u_cfg_cross.int_len[6]$_SDFFE_PP0P_/D``
     - 341.4
     - 4
     - 6
     - 2.9
   * - input to register
     - ``lag_ready``
     - ``u_readout.lag_data[18]$_DFFE_PP_/D``
     - 617.3
     - 5
     - 6
     - 2.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[22]$_DFFE_PP_/D``
     - 619.8
     - 5
     - 6
     - 1.9
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[30]$_DFFE_PP_/D``
     - 620.0
     - 5
     - 6
     - 2.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[28]$_DFFE_PP_/D``
     - 620.4
     - 5
     - 6
     - 2.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[29]$_DFFE_PP_/D``
     - 621.8
     - 5
     - 6
     - 2.0
   * - register to output
     - ``u_readout.lag_data[13]$_DFFE_PP_``
     - ``lag_data[13]``
     - 792.7
     - 1
     - 1
     - 1.0
   * -
     - ``u_readout.lag_data[25]$_DFFE_PP_``
     - ``lag_data[25]``
     - 795.8
     - 1
     - 1
     - 0.9
   * -
     - ``u_readout.lag_data[9]$_DFFE_PP_``
     - ``lag_data[9]``
     - 798.1
     - 1
     - 1
     - 1.0
   * -
     - ``u_readout.lag_data[29]$_DFFE_PP_``
     - ``lag_data[29]``
     - 798.4
     - 1
     - 1
     - 1.0
   * -
     - ``u_readout.lag_data[27]$_DFFE_PP_``
     - ``lag_data[27]``
     - 798.7
     - 1
     - 1
     - 0.9
   * - into a macro
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[39]``
     - 968.9
     - 21
     - 6
     - 0.6
   * -
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[37]``
     - 987.3
     - 21
     - 4
     - 0.6
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[39]``
     - 992.5
     - 21
     - 4
     - 0.7
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[36]``
     - 1006.4
     - 20
     - 4
     - 0.8
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[37]``
     - 1008.3
     - 21
     - 3
     - 0.7
   * - out of a macro
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[15]$_DFF_P_/D``
     - 1028.9
     - 14
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[15]$_DFF_P_/D``
     - 1029.1
     - 15
     - 0
     - 0.4
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_carry$_DFF_P_/D``
     - 1055.8
     - 12
     - 0
     - 0.5
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_carry$_DFF_P_/D``
     - 1070.6
     - 13
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[14]$_DFF_P_/D``
     - 1079.5
     - 13
     - 0
     - 0.4

.. list-table:: REALTIME, setup at TT
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``u_clock_mux.hold_a[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_a.u_flop/D``
     - 235.0
     - 6
     - 0
     - 0.3
   * - register to register
     - ``u_clock_mux.hold_a[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_a.u_flop/D``
     - 235.0
     - 6
     - 0
     - 0.3
   * -
     - ``u_clock_mux.u_reset_a.release_2$_DFF_PN0_``
     - ``u_clock_mux.u_enable_a.u_flop/SETN``
     - 324.6
     - 1
     - 0
     - 0.5
   * -
     - ``u_cfg_cross.hold_set[1]$_DFFE_PP_``
     - ``u_int.open_remaining[9]$_SDFFE_PP0P_/D``
     - 553.0
     - 8
     - 0
     - 1.0
   * -
     - ``u_cfg_cross.hold_set[1]$_DFFE_PP_``
     - ``u_cfg_cross.int_len[12]$_SDFFE_PP0P_/D``
     - 556.7
     - 4
     - 7
     - 4.3
   * -
     - ``u_cfg_cross.hold_set[1]$_DFFE_PP_``
     - ``u_int.open_remaining[3]$_SDFFE_PP0P_/D``
     - 563.2
     - 8
     - 0
     - 0.8
   * - input to register
     - ``lag_ready``
     - ``u_readout.lag_data[18]$_DFFE_PP_/D``
     - 773.3
     - 5
     - 6
     - 3.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[30]$_DFFE_PP_/D``
     - 774.7
     - 5
     - 6
     - 2.9
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[22]$_DFFE_PP_/D``
     - 774.9
     - 5
     - 6
     - 2.9
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[28]$_DFFE_PP_/D``
     - 774.9
     - 5
     - 6
     - 3.0
   * -
     - ``lag_ready``
     - ``u_readout.lag_data[29]$_DFFE_PP_/D``
     - 775.9
     - 5
     - 6
     - 3.0
   * - register to output
     - ``u_readout.lag_data[13]$_DFFE_PP_``
     - ``lag_data[13]``
     - 868.3
     - 1
     - 1
     - 1.6
   * -
     - ``u_readout.lag_data[25]$_DFFE_PP_``
     - ``lag_data[25]``
     - 870.3
     - 1
     - 1
     - 1.4
   * -
     - ``u_readout.lag_data[29]$_DFFE_PP_``
     - ``lag_data[29]``
     - 871.8
     - 1
     - 1
     - 1.5
   * -
     - ``u_readout.lag_data[9]$_DFFE_PP_``
     - ``lag_data[9]``
     - 871.8
     - 1
     - 1
     - 1.5
   * -
     - ``u_readout.lag_data[31]$_DFFE_PP_``
     - ``lag_data[31]``
     - 872.1
     - 1
     - 1
     - 1.4
   * - into a macro
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[39]``
     - 1215.5
     - 21
     - 6
     - 0.9
   * -
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[37]``
     - 1230.8
     - 21
     - 4
     - 0.9
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[39]``
     - 1242.6
     - 21
     - 4
     - 1.0
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[36]``
     - 1252.7
     - 20
     - 4
     - 1.1
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[37]``
     - 1253.1
     - 21
     - 3
     - 1.0
   * - out of a macro
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[15]$_DFF_P_/D``
     - 1232.6
     - 14
     - 0
     - 0.6
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[15]$_DFF_P_/D``
     - 1235.5
     - 15
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_carry$_DFF_P_/D``
     - 1251.5
     - 12
     - 0
     - 0.7
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_carry$_DFF_P_/D``
     - 1259.9
     - 13
     - 0
     - 0.7
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[14]$_DFF_P_/D``
     - 1266.8
     - 12
     - 0
     - 0.6

.. list-table:: REALTIME, hold at TT
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 27.2
     - 0
     - 2
     - 13.4
   * - register to register
     - ``u_bank_xe.write_negative$_DFF_P_``
     - ``u_bank_xe.write_carry$_DFF_P_/SI``
     - 30.8
     - 0
     - 0
     - 0.7
   * -
     - ``u_corr.u_quad_xw.group[1].lag[2].u_cell.product_q[1]$_DFF_P_``
     - ``u_corr.u_quad_xw.group[1].lag[2].u_cell.product_q[7]$_DFF_P_/SI``
     - 31.4
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_quad_xw.product_restart_q[0]$_DFF_P_``
     - ``u_corr.u_quad_xw.group[0].lag[5].u_cell.accumulator_q[0]$_DFFE_PP_/SI``
     - 31.7
     - 0
     - 1
     - 0.4
   * -
     - ``u_corr.u_quad_xe.product_restart_q[3]$_DFF_P_``
     - ``u_corr.u_quad_xe.group[3].lag[3].u_cell.accumulator_q[0]$_DFFE_PP_/SI``
     - 32.0
     - 0
     - 1
     - 0.5
   * -
     - ``u_corr.u_quad_xw.group[1].lag[0].u_cell.accumulator_q[1]$_DFFE_PP_``
     - ``u_corr.u_quad_xw.group[1].lag[1].u_cell.shadow_q[1]$_DFFE_PP_/SI``
     - 32.3
     - 0
     - 1
     - 0.1
   * - input to register
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 27.2
     - 0
     - 2
     - 13.4
   * -
     - ``reg_wdata[15]``
     - ``u_reg_file.wdata_q[15]$_DFF_P_/D``
     - 31.1
     - 2
     - 1
     - 13.8
   * -
     - ``reg_wdata[4]``
     - ``u_reg_file.wdata_q[4]$_DFF_P_/D``
     - 32.3
     - 0
     - 2
     - 17.2
   * -
     - ``reg_wdata[2]``
     - ``u_reg_file.wdata_q[2]$_DFF_P_/D``
     - 34.5
     - 0
     - 2
     - 19.4
   * -
     - ``reg_wdata[3]``
     - ``u_reg_file.wdata_q[3]$_DFF_P_/D``
     - 36.1
     - 0
     - 2
     - 19.6
   * - register to output
     - ``u_readout.lag_data[54]$_DFFE_PP_``
     - ``lag_data[54]``
     - 47.1
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[53]$_DFFE_PP_``
     - ``lag_data[53]``
     - 47.2
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[63]$_DFFE_PP_``
     - ``lag_data[63]``
     - 47.2
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[48]$_DFFE_PP_``
     - ``lag_data[48]``
     - 48.0
     - 1
     - 1
     - 0.5
   * -
     - ``u_readout.lag_data[44]$_DFFE_PP_``
     - ``lag_data[44]``
     - 48.0
     - 1
     - 1
     - 0.7
   * - into a macro
     - ``u_bank_yw.write_negative$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[39]``
     - 52.2
     - 3
     - 0
     - 2.5
   * -
     - ``u_corr.u_hist_wx.pack_q[31]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[31]``
     - 55.3
     - 1
     - 3
     - 0.8
   * -
     - ``u_corr.u_hist_wy.pack_q[61]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[61]``
     - 56.5
     - 1
     - 3
     - 0.9
   * -
     - ``u_corr.u_hist_wy.pack_q[42]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[42]``
     - 56.7
     - 1
     - 2
     - 1.8
   * -
     - ``u_bank_yw.write_negative$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[22]``
     - 57.3
     - 3
     - 2
     - 1.1
   * - out of a macro
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[6]$_DFF_P_/D``
     - 210.7
     - 1
     - 0
     - 0.0
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[5]$_DFF_P_/D``
     - 211.0
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[8]$_DFF_P_/D``
     - 211.1
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[10]$_DFF_P_/D``
     - 211.1
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[7]$_DFF_P_/D``
     - 211.2
     - 1
     - 0
     - 0.1

.. list-table:: REALTIME, hold at FF
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 17.4
     - 0
     - 2
     - 17.3
   * - register to register
     - ``u_corr.u_quad_xw.wide_q[152]$_DFFE_PP_``
     - ``u_corr.u_quad_xw.wide_triple_q[222]$_DFFE_PP_/SI``
     - 18.5
     - 0
     - 0
     - 0.1
   * -
     - ``u_readout.header[45]$_DFFE_PP_``
     - ``u_readout.header[44]$_DFFE_PP_/SI``
     - 18.7
     - 0
     - 0
     - 0.4
   * -
     - ``u_corr.u_head_x.east_q[4]$_DFFE_PP_``
     - ``u_corr.u_head_x.east_q[7]$_DFFE_PP_/SI``
     - 18.8
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_quad_yw.group[2].lag[6].u_cell.shadow_q[14]$_DFFE_PP_``
     - ``u_corr.u_quad_yw.group[2].lag[6].u_cell.shadow_q[8]$_DFFE_PP_/SI``
     - 19.1
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_dec_x.u_hb1.out_data[18]$_DFF_P_``
     - ``u_corr.u_dec_x.u_hb1.out_data[19]$_DFF_P_/SI``
     - 19.1
     - 0
     - 0
     - 0.2
   * - input to register
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 17.4
     - 0
     - 2
     - 17.3
   * -
     - ``reg_wdata[15]``
     - ``u_reg_file.wdata_q[15]$_DFF_P_/D``
     - 19.0
     - 2
     - 1
     - 18.5
   * -
     - ``smp_data[23]``
     - ``u_corr.sample_q[23]$_DFF_P_/D``
     - 21.1
     - 0
     - 5
     - 1.0
   * -
     - ``smp_data[30]``
     - ``u_corr.sample_q[30]$_DFF_P_/D``
     - 21.2
     - 0
     - 5
     - 0.7
   * -
     - ``smp_data[29]``
     - ``u_corr.sample_q[29]$_DFF_P_/D``
     - 21.9
     - 0
     - 5
     - 0.9
   * - register to output
     - ``u_readout.lag_data[53]$_DFFE_PP_``
     - ``lag_data[53]``
     - 29.9
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[54]$_DFFE_PP_``
     - ``lag_data[54]``
     - 30.0
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[63]$_DFFE_PP_``
     - ``lag_data[63]``
     - 30.1
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[48]$_DFFE_PP_``
     - ``lag_data[48]``
     - 30.6
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[44]$_DFFE_PP_``
     - ``lag_data[44]``
     - 30.7
     - 1
     - 1
     - 0.9
   * - into a macro
     - ``u_corr.u_hist_wx.pack_q[31]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[31]``
     - 22.9
     - 1
     - 3
     - 1.1
   * -
     - ``u_corr.u_hist_wy.pack_q[61]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[61]``
     - 23.1
     - 1
     - 3
     - 1.2
   * -
     - ``u_bank_yw.write_high_old[8]$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[24]``
     - 24.1
     - 1
     - 3
     - 1.7
   * -
     - ``u_corr.u_hist_wx.pack_q[46]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[46]``
     - 24.8
     - 1
     - 3
     - 1.4
   * -
     - ``u_bank_yw.write_low[10]$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[10]``
     - 25.2
     - 1
     - 3
     - 1.6
   * - out of a macro
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[6]$_DFF_P_/D``
     - 203.1
     - 1
     - 0
     - 0.1
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[7]$_DFF_P_/D``
     - 203.3
     - 1
     - 0
     - 0.1
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_high_old[19]$_DFF_P_/D``
     - 203.6
     - 1
     - 0
     - 0.6
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_high_old[18]$_DFF_P_/D``
     - 203.8
     - 1
     - 0
     - 1.0
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[5]$_DFF_P_/D``
     - 204.2
     - 1
     - 0
     - 0.3

.. list-table:: SHIFT, setup at SS
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_a.release_1$_DFF_PN0_/RESETN``
     - 753.4
     - 0
     - 7
     - 5.2
   * - register to register
     - ``u_clock_mux.u_enable_b.u_flop``
     - ``u_int.u_source_sync.stage_1$_DFF_P_/D``
     - 847.3
     - 0
     - 0
     - 0.1
   * -
     - ``u_clock_mux.u_enable_b.u_flop``
     - ``u_clock_mux.u_other_sync_a.stage_1$_DFF_PN1_/D``
     - 852.3
     - 0
     - 0
     - 0.1
   * -
     - ``u_clock_mux.u_enable_a.u_flop``
     - ``u_clock_mux.u_other_sync_b.stage_1$_DFF_PN1_/D``
     - 888.1
     - 0
     - 0
     - 0.2
   * -
     - ``u_clock_mux.hold_b[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_b.u_flop/D``
     - 4379.5
     - 6
     - 0
     - 0.2
   * -
     - ``u_clock_mux.hold_a[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_a.u_flop/D``
     - 4397.4
     - 6
     - 0
     - 0.2
   * - input to register
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_a.release_1$_DFF_PN0_/RESETN``
     - 753.4
     - 0
     - 7
     - 5.2
   * -
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_a.release_2$_DFF_PN0_/RESETN``
     - 753.4
     - 0
     - 7
     - 5.2
   * -
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_b.release_2$_DFF_PN0_/RESETN``
     - 753.7
     - 0
     - 7
     - 5.1
   * -
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_b.release_1$_DFF_PN0_/RESETN``
     - 753.8
     - 0
     - 7
     - 5.1
   * -
     - ``rst_core_n``
     - ``u_rst_core.release_2$_DFF_PN0_/RESETN``
     - 757.1
     - 0
     - 7
     - 4.9
   * - register to output
     - ``u_corr.u_quad_xw.group[3].lag[7].u_cell.accumulator_q[14]$_DFFE_PP_``
     - ``scan_out[10]``
     - 5362.7
     - 1
     - 1
     - 0.6
   * -
     - ``u_corr.u_quad_xw.group[3].lag[7].u_cell.accumulator_q[10]$_DFFE_PP_``
     - ``scan_out[11]``
     - 5363.3
     - 1
     - 1
     - 0.9
   * -
     - ``u_corr.u_quad_xw.group[3].lag[7].u_cell.accumulator_q[5]$_DFFE_PP_``
     - ``scan_out[12]``
     - 5364.7
     - 1
     - 1
     - 1.1
   * -
     - ``u_corr.u_quad_yw.group[3].lag[7].u_cell.accumulator_q[7]$_DFFE_PP_``
     - ``scan_out[3]``
     - 5365.6
     - 1
     - 1
     - 0.9
   * -
     - ``u_corr.u_quad_yw.group[3].lag[7].u_cell.accumulator_q[3]$_DFFE_PP_``
     - ``scan_out[4]``
     - 5366.9
     - 1
     - 1
     - 0.9
   * - into a macro
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[39]``
     - 8775.8
     - 21
     - 6
     - 0.6
   * -
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[37]``
     - 8794.2
     - 21
     - 4
     - 0.6
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[39]``
     - 8799.4
     - 21
     - 4
     - 0.7
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[36]``
     - 8813.3
     - 20
     - 4
     - 0.8
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[37]``
     - 8815.1
     - 21
     - 3
     - 0.7
   * - out of a macro
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[15]$_DFF_P_/D``
     - 8835.8
     - 14
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[15]$_DFF_P_/D``
     - 8835.9
     - 15
     - 0
     - 0.4
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_carry$_DFF_P_/D``
     - 8862.7
     - 12
     - 0
     - 0.5
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_carry$_DFF_P_/D``
     - 8877.5
     - 13
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[14]$_DFF_P_/D``
     - 8886.4
     - 13
     - 0
     - 0.4

.. list-table:: SHIFT, setup at TT
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_a.release_1$_DFF_PN0_/RESETN``
     - 831.0
     - 0
     - 7
     - 7.7
   * - register to register
     - ``u_clock_mux.u_enable_b.u_flop``
     - ``u_int.u_source_sync.stage_1$_DFF_P_/D``
     - 899.6
     - 0
     - 0
     - 0.1
   * -
     - ``u_clock_mux.u_enable_b.u_flop``
     - ``u_clock_mux.u_other_sync_a.stage_1$_DFF_PN1_/D``
     - 903.2
     - 0
     - 0
     - 0.2
   * -
     - ``u_clock_mux.u_enable_a.u_flop``
     - ``u_clock_mux.u_other_sync_b.stage_1$_DFF_PN1_/D``
     - 923.8
     - 0
     - 0
     - 0.2
   * -
     - ``u_clock_mux.hold_b[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_b.u_flop/D``
     - 4487.3
     - 6
     - 0
     - 0.4
   * -
     - ``u_clock_mux.hold_a[1]$_DFFE_PP_``
     - ``u_clock_mux.u_enable_a.u_flop/D``
     - 4495.0
     - 6
     - 0
     - 0.3
   * - input to register
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_a.release_1$_DFF_PN0_/RESETN``
     - 831.0
     - 0
     - 7
     - 7.7
   * -
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_a.release_2$_DFF_PN0_/RESETN``
     - 831.1
     - 0
     - 7
     - 7.6
   * -
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_b.release_2$_DFF_PN0_/RESETN``
     - 831.3
     - 0
     - 7
     - 7.6
   * -
     - ``rst_core_n``
     - ``u_clock_mux.u_reset_b.release_1$_DFF_PN0_/RESETN``
     - 831.4
     - 0
     - 7
     - 7.6
   * -
     - ``rst_core_n``
     - ``u_rst_core.release_2$_DFF_PN0_/RESETN``
     - 834.0
     - 0
     - 7
     - 7.3
   * - register to output
     - ``u_corr.u_quad_xw.group[3].lag[7].u_cell.accumulator_q[10]$_DFFE_PP_``
     - ``scan_out[11]``
     - 5468.3
     - 1
     - 1
     - 1.3
   * -
     - ``u_corr.u_quad_xw.group[3].lag[7].u_cell.accumulator_q[5]$_DFFE_PP_``
     - ``scan_out[12]``
     - 5468.4
     - 1
     - 1
     - 1.7
   * -
     - ``u_corr.u_quad_yw.group[3].lag[7].u_cell.accumulator_q[7]$_DFFE_PP_``
     - ``scan_out[3]``
     - 5468.9
     - 1
     - 1
     - 1.4
   * -
     - ``u_corr.u_quad_xw.group[3].lag[7].u_cell.accumulator_q[14]$_DFFE_PP_``
     - ``scan_out[10]``
     - 5469.4
     - 1
     - 1
     - 1.0
   * -
     - ``u_corr.u_quad_yw.group[3].lag[7].u_cell.accumulator_q[3]$_DFFE_PP_``
     - ``scan_out[4]``
     - 5469.8
     - 1
     - 1
     - 1.4
   * - into a macro
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[39]``
     - 9022.4
     - 21
     - 6
     - 0.9
   * -
     - ``u_bank_ye.write_negative$_DFF_P_``
     - ``u_bank_ye.u_memory.u_macro/wdata_in[37]``
     - 9037.7
     - 21
     - 4
     - 0.9
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[39]``
     - 9049.5
     - 21
     - 4
     - 1.0
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[36]``
     - 9059.6
     - 20
     - 4
     - 1.1
   * -
     - ``u_bank_xw.write_negative$_DFF_P_``
     - ``u_bank_xw.u_memory.u_macro/wdata_in[37]``
     - 9060.0
     - 21
     - 3
     - 1.0
   * - out of a macro
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[15]$_DFF_P_/D``
     - 9039.5
     - 14
     - 0
     - 0.6
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_low[15]$_DFF_P_/D``
     - 9042.3
     - 15
     - 0
     - 0.5
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_carry$_DFF_P_/D``
     - 9058.4
     - 12
     - 0
     - 0.7
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_carry$_DFF_P_/D``
     - 9066.7
     - 13
     - 0
     - 0.7
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_low[14]$_DFF_P_/D``
     - 9073.6
     - 12
     - 0
     - 0.6

.. list-table:: SHIFT, hold at TT
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 30.2
     - 0
     - 2
     - 13.4
   * - register to register
     - ``u_bank_xe.write_negative$_DFF_P_``
     - ``u_bank_xe.write_carry$_DFF_P_/SI``
     - 30.8
     - 0
     - 0
     - 0.7
   * -
     - ``u_corr.u_quad_xw.group[1].lag[2].u_cell.product_q[1]$_DFF_P_``
     - ``u_corr.u_quad_xw.group[1].lag[2].u_cell.product_q[7]$_DFF_P_/SI``
     - 31.4
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_quad_xw.product_restart_q[0]$_DFF_P_``
     - ``u_corr.u_quad_xw.group[0].lag[5].u_cell.accumulator_q[0]$_DFFE_PP_/SI``
     - 31.7
     - 0
     - 1
     - 0.4
   * -
     - ``u_corr.u_quad_xe.product_restart_q[3]$_DFF_P_``
     - ``u_corr.u_quad_xe.group[3].lag[3].u_cell.accumulator_q[0]$_DFFE_PP_/SI``
     - 32.0
     - 0
     - 1
     - 0.5
   * -
     - ``u_corr.u_quad_xw.group[1].lag[0].u_cell.accumulator_q[1]$_DFFE_PP_``
     - ``u_corr.u_quad_xw.group[1].lag[1].u_cell.shadow_q[1]$_DFFE_PP_/SI``
     - 32.3
     - 0
     - 1
     - 0.1
   * - input to register
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 30.2
     - 0
     - 2
     - 13.4
   * -
     - ``scan_in[5]``
     - ``u_reg_file.wdata_q[12]$_DFF_P_/SI``
     - 32.0
     - 0
     - 2
     - 12.3
   * -
     - ``scan_in[14]``
     - ``u_reg_file.address_q[4]$_DFF_P_/SI``
     - 34.1
     - 0
     - 2
     - 6.9
   * -
     - ``reg_wdata[15]``
     - ``u_reg_file.wdata_q[15]$_DFF_P_/D``
     - 34.1
     - 2
     - 1
     - 13.8
   * -
     - ``reg_wdata[4]``
     - ``u_reg_file.wdata_q[4]$_DFF_P_/D``
     - 35.3
     - 0
     - 2
     - 17.2
   * - register to output
     - ``u_readout.lag_data[54]$_DFFE_PP_``
     - ``lag_data[54]``
     - 50.5
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[53]$_DFFE_PP_``
     - ``lag_data[53]``
     - 50.6
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[63]$_DFFE_PP_``
     - ``lag_data[63]``
     - 50.6
     - 1
     - 1
     - 0.6
   * -
     - ``u_readout.lag_data[48]$_DFFE_PP_``
     - ``lag_data[48]``
     - 51.4
     - 1
     - 1
     - 0.5
   * -
     - ``u_readout.lag_data[44]$_DFFE_PP_``
     - ``lag_data[44]``
     - 51.4
     - 1
     - 1
     - 0.7
   * - into a macro
     - ``u_bank_yw.write_negative$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[39]``
     - 52.2
     - 3
     - 0
     - 2.5
   * -
     - ``u_corr.u_hist_wx.pack_q[31]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[31]``
     - 55.3
     - 1
     - 3
     - 0.8
   * -
     - ``u_corr.u_hist_wy.pack_q[61]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[61]``
     - 56.5
     - 1
     - 3
     - 0.9
   * -
     - ``u_corr.u_hist_wy.pack_q[42]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[42]``
     - 56.7
     - 1
     - 2
     - 1.8
   * -
     - ``u_bank_yw.write_negative$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[22]``
     - 57.3
     - 3
     - 2
     - 1.1
   * - out of a macro
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[6]$_DFF_P_/D``
     - 210.7
     - 1
     - 0
     - 0.0
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[5]$_DFF_P_/D``
     - 211.0
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[8]$_DFF_P_/D``
     - 211.1
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[10]$_DFF_P_/D``
     - 211.1
     - 1
     - 0
     - 0.3
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[7]$_DFF_P_/D``
     - 211.2
     - 1
     - 0
     - 0.1

.. list-table:: SHIFT, hold at FF
   :header-rows: 1

   * - Paths
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (%)
   * - worst of all
     - ``scan_in[5]``
     - ``u_reg_file.wdata_q[12]$_DFF_P_/SI``
     - 17.7
     - 0
     - 2
     - 16.5
   * - register to register
     - ``u_corr.u_quad_xw.wide_q[152]$_DFFE_PP_``
     - ``u_corr.u_quad_xw.wide_triple_q[222]$_DFFE_PP_/SI``
     - 18.5
     - 0
     - 0
     - 0.1
   * -
     - ``u_readout.header[45]$_DFFE_PP_``
     - ``u_readout.header[44]$_DFFE_PP_/SI``
     - 18.7
     - 0
     - 0
     - 0.4
   * -
     - ``u_corr.u_head_x.east_q[4]$_DFFE_PP_``
     - ``u_corr.u_head_x.east_q[7]$_DFFE_PP_/SI``
     - 18.8
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_quad_yw.group[2].lag[6].u_cell.shadow_q[14]$_DFFE_PP_``
     - ``u_corr.u_quad_yw.group[2].lag[6].u_cell.shadow_q[8]$_DFFE_PP_/SI``
     - 19.1
     - 0
     - 0
     - 0.2
   * -
     - ``u_corr.u_dec_x.u_hb1.out_data[18]$_DFF_P_``
     - ``u_corr.u_dec_x.u_hb1.out_data[19]$_DFF_P_/SI``
     - 19.1
     - 0
     - 0
     - 0.2
   * - input to register
     - ``scan_in[5]``
     - ``u_reg_file.wdata_q[12]$_DFF_P_/SI``
     - 17.7
     - 0
     - 2
     - 16.5
   * -
     - ``scan_in[14]``
     - ``u_reg_file.address_q[4]$_DFF_P_/SI``
     - 19.2
     - 0
     - 2
     - 9.2
   * -
     - ``reg_wdata[14]``
     - ``u_reg_file.wdata_q[14]$_DFF_P_/D``
     - 19.7
     - 0
     - 2
     - 17.3
   * -
     - ``reg_wdata[15]``
     - ``u_reg_file.wdata_q[15]$_DFF_P_/D``
     - 21.3
     - 2
     - 1
     - 18.5
   * -
     - ``smp_data[23]``
     - ``u_corr.sample_q[23]$_DFF_P_/D``
     - 21.7
     - 0
     - 5
     - 1.0
   * - register to output
     - ``u_readout.lag_data[53]$_DFFE_PP_``
     - ``lag_data[53]``
     - 29.9
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[54]$_DFFE_PP_``
     - ``lag_data[54]``
     - 29.9
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[63]$_DFFE_PP_``
     - ``lag_data[63]``
     - 30.0
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[48]$_DFFE_PP_``
     - ``lag_data[48]``
     - 30.6
     - 1
     - 1
     - 0.8
   * -
     - ``u_readout.lag_data[44]$_DFFE_PP_``
     - ``lag_data[44]``
     - 30.7
     - 1
     - 1
     - 0.9
   * - into a macro
     - ``u_corr.u_hist_wx.pack_q[31]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[31]``
     - 22.9
     - 1
     - 3
     - 1.1
   * -
     - ``u_corr.u_hist_wy.pack_q[61]$_DFFE_PP_``
     - ``u_corr.u_hist_wy.u_sram.u_macro/wdata_in[61]``
     - 23.1
     - 1
     - 3
     - 1.2
   * -
     - ``u_bank_yw.write_high_old[8]$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[24]``
     - 24.1
     - 1
     - 3
     - 1.7
   * -
     - ``u_corr.u_hist_wx.pack_q[46]$_DFFE_PP_``
     - ``u_corr.u_hist_wx.u_sram.u_macro/wdata_in[46]``
     - 24.8
     - 1
     - 3
     - 1.4
   * -
     - ``u_bank_yw.write_low[10]$_DFF_P_``
     - ``u_bank_yw.u_memory.u_macro/wdata_in[10]``
     - 25.2
     - 1
     - 3
     - 1.6
   * - out of a macro
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[6]$_DFF_P_/D``
     - 203.1
     - 1
     - 0
     - 0.1
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[7]$_DFF_P_/D``
     - 203.3
     - 1
     - 0
     - 0.1
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_high_old[19]$_DFF_P_/D``
     - 203.6
     - 1
     - 0
     - 0.6
   * -
     - ``u_bank_yw.u_memory.u_macro``
     - ``u_bank_yw.write_high_old[18]$_DFF_P_/D``
     - 203.8
     - 1
     - 0
     - 1.0
   * -
     - ``u_bank_ye.u_memory.u_macro``
     - ``u_bank_ye.write_high_old[5]$_DFF_P_/D``
     - 204.2
     - 1
     - 0
     - 0.3
