.. Written by mute/map_table.py from the spare map of commit fe669ae (make mute-patch); do not edit.

Release 1.3: spare map
======================

Each row is one register or gate of the fix, the spare cell that plays it, its cluster
and the Manhattan distance from the spare to the mean place of the pins that it joins.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Cluster
     - Distance (um)
   * - ``u_chan_a.u_bb_ctrl.load_mute``
     - ``spare_37_flop_clk_bb``
     - 37
     - 9.5
   * - ``u_chan_a.u_dsm_ctrl.muted``
     - ``spare_51_flop_clk_dsm``
     - 51
     - 8.0
   * - ``u_chan_a.u_dsm_ctrl.run_mute``
     - ``spare_50_flop_clk_dsm``
     - 50
     - 8.8
   * - ``u_chan_a.u_node.overload_mute``
     - ``spare_37_flop_clk_ring``
     - 37
     - 13.4
   * - ``u_chan_b.u_bb_ctrl.load_mute``
     - ``spare_25_flop_clk_bb``
     - 25
     - 15.9
   * - ``u_chan_b.u_dsm_ctrl.muted``
     - ``spare_29_flop_clk_dsm``
     - 29
     - 10.8
   * - ``u_chan_b.u_dsm_ctrl.run_mute``
     - ``spare_16_flop_clk_dsm``
     - 16
     - 12.7
   * - ``u_chan_b.u_node.overload_mute``
     - ``spare_26_flop_clk_ring``
     - 26
     - 24.8
   * - AO21 in the cone of u_chan_a.u_bb_ctrl.load_mute D
     - ``spare_36_ao21``
     - 36
     - 10.4
   * - AO21 in the cone of u_chan_a.u_dsm_ctrl.muted D
     - ``spare_60_ao21``
     - 60
     - 19.7
   * - AO21 in the cone of u_chan_a.u_dsm_ctrl.muted D
     - ``spare_40_ao21``
     - 40
     - 18.2
   * - AO21 in the cone of u_chan_a.u_node.overload_mute D
     - ``spare_48_ao21``
     - 48
     - 9.3
   * - AO21 in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_49_ao21``
     - 49
     - 10.8
   * - AO21 in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_66_ao21``
     - 66
     - 5.8
   * - AO21 in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_47_ao21``
     - 47
     - 13.9
   * - AO21 in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_59_ao21``
     - 59
     - 5.3
   * - AO21 in the cone of u_chan_b.u_bb_ctrl.load_mute D
     - ``spare_3_ao21``
     - 3
     - 8.8
   * - AO21 in the cone of u_chan_b.u_dsm_ctrl.muted D
     - ``spare_28_ao21``
     - 28
     - 13.7
   * - AO21 in the cone of u_chan_b.u_dsm_ctrl.muted D
     - ``spare_17_ao21``
     - 17
     - 20.9
   * - AO21 in the cone of u_chan_b.u_dsm_ctrl.run_mute D
     - ``spare_27_ao21``
     - 27
     - 4.1
   * - AO21 in the cone of u_chan_b.u_dsm_ctrl.run_mute D
     - ``spare_38_ao21``
     - 38
     - 13.1
   * - AO21 in the cone of u_chan_b.u_dsm_ctrl.run_mute D
     - ``spare_16_ao21``
     - 16
     - 18.8
   * - AO21 in the cone of u_chan_b.u_node.ring_out[4] D
     - ``spare_25_ao21``
     - 25
     - 2.4
   * - AO21 to u_chan_a.u_dsm_ctrl.run_mute D
     - ``spare_39_ao21``
     - 39
     - 16.5
   * - AO21 to u_chan_a.u_dsm_ctrl.status_pending[2] D
     - ``spare_51_ao21``
     - 51
     - 12.7
   * - AO21 to u_chan_a.u_node.ring_out[4] D
     - ``spare_50_ao21``
     - 50
     - 32.1
   * - AO21 to u_chan_a.u_out.pulse[0] D
     - ``spare_63_ao21``
     - 63
     - 18.4
   * - AO21 to u_chan_a.u_out.pulse[1] D
     - ``spare_52_ao21``
     - 52
     - 22.6
   * - AO21 to u_chan_a.u_out.pulse[2] D
     - ``spare_53_ao21``
     - 53
     - 15.4
   * - AO21 to u_chan_a.u_out.pulse[3] D
     - ``spare_62_ao21``
     - 62
     - 25.4
   * - AO21 to u_chan_b.u_bb_ctrl.load_mute D
     - ``spare_37_ao21``
     - 37
     - 12.9
   * - AO21 to u_chan_b.u_out.pulse[0] D
     - ``spare_30_ao21``
     - 30
     - 11.1
   * - AO21 to u_chan_b.u_out.pulse[1] D
     - ``spare_31_ao21``
     - 31
     - 14.0
   * - AO21 to u_chan_b.u_out.pulse[2] D
     - ``spare_20_ao21``
     - 20
     - 27.3
   * - AO21 to u_chan_b.u_out.pulse[3] D
     - ``spare_19_ao21``
     - 19
     - 23.4
   * - BUF to the far loads of mute_map_066_
     - ``spare_58_buf``
     - 58
     - 1.5
   * - BUF to the far loads of mute_q_1
     - ``spare_52_buf``
     - 52
     - 9.2
   * - BUF to the far loads of mute_q_4
     - ``spare_38_buf``
     - 38
     - 8.2
   * - BUF to the far loads of mute_q_5
     - ``spare_19_buf``
     - 19
     - 11.3
   * - INV in the cone of u_chan_a.u_bb_ctrl.load_mute D
     - ``spare_48_inv``
     - 48
     - 7.2
   * - INV in the cone of u_chan_a.u_bb_ctrl.load_mute D
     - ``spare_35_inv``
     - 35
     - 22.8
   * - INV in the cone of u_chan_a.u_bb_ctrl.load_mute D, u_chan_a.u_node.overload_mute D, u_chan_a.u_node.ring_out[4] D
     - ``spare_36_inv``
     - 36
     - 11.6
   * - INV in the cone of u_chan_a.u_dsm_ctrl.muted D
     - ``spare_50_inv``
     - 50
     - 13.7
   * - INV in the cone of u_chan_a.u_dsm_ctrl.muted D
     - ``spare_60_inv``
     - 60
     - 4.5
   * - INV in the cone of u_chan_a.u_dsm_ctrl.run_mute D
     - ``spare_59_inv``
     - 59
     - 29.8
   * - INV in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_49_inv``
     - 49
     - 24.1
   * - INV in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_58_inv``
     - 58
     - 31.1
   * - INV in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_47_inv``
     - 47
     - 32.9
   * - INV in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_66_inv``
     - 66
     - 30.1
   * - INV in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_38_inv``
     - 38
     - 32.7
   * - INV in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_67_inv``
     - 67
     - 36.9
   * - INV in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_57_inv``
     - 57
     - 40.2
   * - INV in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_65_inv``
     - 65
     - 31.5
   * - INV in the cone of u_chan_b.u_bb_ctrl.load_mute D
     - ``spare_3_inv``
     - 3
     - 22.8
   * - INV in the cone of u_chan_b.u_bb_ctrl.load_mute D, u_chan_b.u_node.overload_mute D, u_chan_b.u_node.ring_out[4] D
     - ``spare_14_inv``
     - 14
     - 11.2
   * - INV in the cone of u_chan_b.u_dsm_ctrl.muted D
     - ``spare_30_inv``
     - 30
     - 2.5
   * - INV in the cone of u_chan_b.u_dsm_ctrl.muted D
     - ``spare_16_inv``
     - 16
     - 30.4
   * - INV in the cone of u_chan_b.u_dsm_ctrl.status_pending[2] D
     - ``spare_28_inv``
     - 28
     - 7.8
   * - INV in the cone of u_chan_b.u_node.overload_mute D
     - ``spare_27_inv``
     - 27
     - 19.7
   * - INV in the cone of u_chan_b.u_node.ring_out[4] D
     - ``spare_26_inv``
     - 26
     - 10.6
   * - INV in the cone of u_chan_b.u_node.ring_out[4] D
     - ``spare_37_inv``
     - 37
     - 20.2
   * - INV to u_chan_a.u_dsm_ctrl.muted D
     - ``spare_40_inv``
     - 40
     - 11.5
   * - INV to u_chan_b.u_dsm_ctrl.muted D
     - ``spare_29_inv``
     - 29
     - 19.8
   * - INV to u_chan_b.u_node.ring_out[4] D
     - ``spare_25_inv``
     - 25
     - 15.2
   * - MUX in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_37_mux``
     - 37
     - 15.6
   * - MUX in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_58_mux``
     - 58
     - 11.4
   * - MUX in the cone of u_chan_b.u_bb_ctrl.load_mute D
     - ``spare_26_mux``
     - 26
     - 8.7
   * - MUX to u_chan_a.u_node.overload_mute D
     - ``spare_48_mux``
     - 48
     - 13.7
   * - MUX to u_chan_b.u_node.overload_mute D
     - ``spare_15_mux``
     - 15
     - 14.4
   * - NAND in the cone of u_chan_a.u_dsm_ctrl.muted D
     - ``spare_60_nand``
     - 60
     - 13.4
   * - NAND in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_48_nand``
     - 48
     - 4.9
   * - NAND in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_49_nand``
     - 49
     - 16.9
   * - NAND in the cone of u_chan_b.u_dsm_ctrl.muted D
     - ``spare_29_nand``
     - 29
     - 10.0
   * - NAND to u_chan_b.u_dsm_ctrl.status_pending[2] D
     - ``spare_18_nand``
     - 18
     - 16.7
   * - NOR in the cone of u_chan_a.u_bb_ctrl.load_mute D
     - ``spare_37_nor``
     - 37
     - 19.2
   * - NOR in the cone of u_chan_a.u_dsm_ctrl.muted D
     - ``spare_51_nor``
     - 51
     - 20.7
   * - NOR in the cone of u_chan_a.u_dsm_ctrl.run_mute D
     - ``spare_50_nor``
     - 50
     - 11.8
   * - NOR in the cone of u_chan_a.u_dsm_ctrl.run_mute D
     - ``spare_39_nor``
     - 39
     - 13.8
   * - NOR in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_48_nor``
     - 48
     - 12.6
   * - NOR in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_36_nor``
     - 36
     - 16.7
   * - NOR in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_47_nor``
     - 47
     - 20.1
   * - NOR in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_49_nor``
     - 49
     - 19.9
   * - NOR in the cone of u_chan_a.u_node.ring_out[4] D
     - ``spare_66_nor``
     - 66
     - 21.8
   * - NOR in the cone of u_chan_b.u_dsm_ctrl.muted D
     - ``spare_28_nor``
     - 28
     - 6.4
   * - NOR in the cone of u_chan_b.u_node.overload_mute D
     - ``spare_38_nor``
     - 38
     - 9.5
   * - NOR to u_chan_a.u_bb_ctrl.load_mute D
     - ``spare_58_nor``
     - 58
     - 24.2
   * - NOR to u_chan_b.u_dsm_ctrl.run_mute D
     - ``spare_29_nor``
     - 29
     - 18.2
