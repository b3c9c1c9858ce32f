# Written by eco/cone_map.py: the ports of otx_eco_cone on the released database.
clk_checks clock u_lookup.u_session.u_checks.upper_3[0]$_DFF_P_
clk_header clock u_lookup.stage1_header_row[121]$_DFF_P_
clk_stage2 clock u_lookup.u_session.stage2_format$_DFF_P_
clk_registers clock u_apb.token_tick[0]$_SDFFE_PP0P_
apb_psel port apb_psel
apb_penable port apb_penable
apb_pwrite port apb_pwrite
rst_n port rst_n
div_rst_n port div_rst_n
test_mode port test_mode
apb_paddr[2] port apb_paddr[2]
apb_paddr[3] port apb_paddr[3]
apb_paddr[4] port apb_paddr[4]
apb_paddr[5] port apb_paddr[5]
apb_paddr[6] port apb_paddr[6]
apb_paddr[7] port apb_paddr[7]
apb_paddr[8] port apb_paddr[8]
apb_paddr[9] port apb_paddr[9]
apb_paddr[10] port apb_paddr[10]
apb_paddr[11] port apb_paddr[11]
apb_pwdata[0] port apb_pwdata[0]
apb_pwdata[1] port apb_pwdata[1]
apb_pwdata[2] port apb_pwdata[2]
apb_pwdata[3] port apb_pwdata[3]
apb_pwdata[4] port apb_pwdata[4]
apb_pwdata[5] port apb_pwdata[5]
apb_pwdata[6] port apb_pwdata[6]
apb_pwdata[7] port apb_pwdata[7]
apb_pwdata[8] port apb_pwdata[8]
apb_pwdata[9] port apb_pwdata[9]
apb_pwdata[10] port apb_pwdata[10]
apb_pwdata[11] port apb_pwdata[11]
apb_pwdata[12] port apb_pwdata[12]
apb_pwdata[13] port apb_pwdata[13]
apb_pwdata[14] port apb_pwdata[14]
apb_pwdata[15] port apb_pwdata[15]
apb_pwdata[16] port apb_pwdata[16]
apb_pwdata[17] port apb_pwdata[17]
apb_pwdata[18] port apb_pwdata[18]
apb_pwdata[19] port apb_pwdata[19]
apb_pwdata[20] port apb_pwdata[20]
apb_pwdata[21] port apb_pwdata[21]
apb_pwdata[22] port apb_pwdata[22]
apb_pwdata[23] port apb_pwdata[23]
apb_pwdata[24] port apb_pwdata[24]
apb_pwdata[25] port apb_pwdata[25]
apb_pwdata[26] port apb_pwdata[26]
apb_pwdata[27] port apb_pwdata[27]
apb_pwdata[28] port apb_pwdata[28]
apb_pwdata[29] port apb_pwdata[29]
apb_pwdata[30] port apb_pwdata[30]
apb_pwdata[31] port apb_pwdata[31]
slave_reset_n net u_apb.slave_reset$_DFF_P_ QN
waiting_n net u_apb.waiting$_SDFF_PP0_ QN
pready_n net u_apb.apb_pready$_SDFF_PP0_ QN
request_n net u_apb.request$_SDFFE_PP1P_ QN
acknowledge_seen_n net u_apb.u_acknowledge_sync.stage[1]$_DFF_P_ QN
core_ready_seen_n net u_apb.u_ready_sync.stage[1]$_DFF_P_ QN
waiting_next net u_apb.waiting$_SDFF_PP0_ D
waiting_eco drive u_apb.waiting$_SDFF_PP0_ D
pready_next net u_apb.apb_pready$_SDFF_PP0_ D
pready_eco drive u_apb.apb_pready$_SDFF_PP0_ D
pslverr_next net u_apb.apb_pslverr$_SDFF_PP0_ D
pslverr_eco drive u_apb.apb_pslverr$_SDFF_PP0_ D
request_next net u_apb.request$_SDFFE_PP1P_ D
request_eco drive u_apb.request$_SDFFE_PP1P_ D
operation_table_next net u_apb.operation_table$_DFFE_PP_ D
operation_table_eco drive u_apb.operation_table$_DFFE_PP_ D
operation_write_next net u_apb.operation_write$_DFFE_PP_ D
operation_write_eco drive u_apb.operation_write$_DFFE_PP_ D
operation_address_next[0] net u_apb.operation_address[0]$_DFFE_PP_ D
operation_address_eco[0] drive u_apb.operation_address[0]$_DFFE_PP_ D
operation_address_next[1] net u_apb.operation_address[1]$_DFFE_PP_ D
operation_address_eco[1] drive u_apb.operation_address[1]$_DFFE_PP_ D
operation_address_next[2] net u_apb.operation_address[2]$_DFFE_PP_ D
operation_address_eco[2] drive u_apb.operation_address[2]$_DFFE_PP_ D
operation_address_next[3] net u_apb.operation_address[3]$_DFFE_PP_ D
operation_address_eco[3] drive u_apb.operation_address[3]$_DFFE_PP_ D
operation_address_next[4] net u_apb.operation_address[4]$_DFFE_PP_ D
operation_address_eco[4] drive u_apb.operation_address[4]$_DFFE_PP_ D
operation_address_next[5] net u_apb.operation_address[5]$_DFFE_PP_ D
operation_address_eco[5] drive u_apb.operation_address[5]$_DFFE_PP_ D
operation_address_next[6] net u_apb.operation_address[6]$_DFFE_PP_ D
operation_address_eco[6] drive u_apb.operation_address[6]$_DFFE_PP_ D
operation_data_next[0] net u_apb.operation_data[0]$_DFFE_PP_ D
operation_data_eco[0] drive u_apb.operation_data[0]$_DFFE_PP_ D
operation_data_next[1] net u_apb.operation_data[1]$_DFFE_PP_ D
operation_data_eco[1] drive u_apb.operation_data[1]$_DFFE_PP_ D
operation_data_next[2] net u_apb.operation_data[2]$_DFFE_PP_ D
operation_data_eco[2] drive u_apb.operation_data[2]$_DFFE_PP_ D
operation_data_next[3] net u_apb.operation_data[3]$_DFFE_PP_ D
operation_data_eco[3] drive u_apb.operation_data[3]$_DFFE_PP_ D
operation_data_next[4] net u_apb.operation_data[4]$_DFFE_PP_ D
operation_data_eco[4] drive u_apb.operation_data[4]$_DFFE_PP_ D
operation_data_next[5] net u_apb.operation_data[5]$_DFFE_PP_ D
operation_data_eco[5] drive u_apb.operation_data[5]$_DFFE_PP_ D
operation_data_next[6] net u_apb.operation_data[6]$_DFFE_PP_ D
operation_data_eco[6] drive u_apb.operation_data[6]$_DFFE_PP_ D
operation_data_next[7] net u_apb.operation_data[7]$_DFFE_PP_ D
operation_data_eco[7] drive u_apb.operation_data[7]$_DFFE_PP_ D
operation_data_next[8] net u_apb.operation_data[8]$_DFFE_PP_ D
operation_data_eco[8] drive u_apb.operation_data[8]$_DFFE_PP_ D
operation_data_next[9] net u_apb.operation_data[9]$_DFFE_PP_ D
operation_data_eco[9] drive u_apb.operation_data[9]$_DFFE_PP_ D
operation_data_next[10] net u_apb.operation_data[10]$_DFFE_PP_ D
operation_data_eco[10] drive u_apb.operation_data[10]$_DFFE_PP_ D
operation_data_next[11] net u_apb.operation_data[11]$_DFFE_PP_ D
operation_data_eco[11] drive u_apb.operation_data[11]$_DFFE_PP_ D
operation_data_next[12] net u_apb.operation_data[12]$_DFFE_PP_ D
operation_data_eco[12] drive u_apb.operation_data[12]$_DFFE_PP_ D
operation_data_next[13] net u_apb.operation_data[13]$_DFFE_PP_ D
operation_data_eco[13] drive u_apb.operation_data[13]$_DFFE_PP_ D
operation_data_next[14] net u_apb.operation_data[14]$_DFFE_PP_ D
operation_data_eco[14] drive u_apb.operation_data[14]$_DFFE_PP_ D
operation_data_next[15] net u_apb.operation_data[15]$_DFFE_PP_ D
operation_data_eco[15] drive u_apb.operation_data[15]$_DFFE_PP_ D
operation_data_next[16] net u_apb.operation_data[16]$_DFFE_PP_ D
operation_data_eco[16] drive u_apb.operation_data[16]$_DFFE_PP_ D
operation_data_next[17] net u_apb.operation_data[17]$_DFFE_PP_ D
operation_data_eco[17] drive u_apb.operation_data[17]$_DFFE_PP_ D
operation_data_next[18] net u_apb.operation_data[18]$_DFFE_PP_ D
operation_data_eco[18] drive u_apb.operation_data[18]$_DFFE_PP_ D
operation_data_next[19] net u_apb.operation_data[19]$_DFFE_PP_ D
operation_data_eco[19] drive u_apb.operation_data[19]$_DFFE_PP_ D
operation_data_next[20] net u_apb.operation_data[20]$_DFFE_PP_ D
operation_data_eco[20] drive u_apb.operation_data[20]$_DFFE_PP_ D
operation_data_next[21] net u_apb.operation_data[21]$_DFFE_PP_ D
operation_data_eco[21] drive u_apb.operation_data[21]$_DFFE_PP_ D
operation_data_next[22] net u_apb.operation_data[22]$_DFFE_PP_ D
operation_data_eco[22] drive u_apb.operation_data[22]$_DFFE_PP_ D
operation_data_next[23] net u_apb.operation_data[23]$_DFFE_PP_ D
operation_data_eco[23] drive u_apb.operation_data[23]$_DFFE_PP_ D
operation_data_next[24] net u_apb.operation_data[24]$_DFFE_PP_ D
operation_data_eco[24] drive u_apb.operation_data[24]$_DFFE_PP_ D
operation_data_next[25] net u_apb.operation_data[25]$_DFFE_PP_ D
operation_data_eco[25] drive u_apb.operation_data[25]$_DFFE_PP_ D
operation_data_next[26] net u_apb.operation_data[26]$_DFFE_PP_ D
operation_data_eco[26] drive u_apb.operation_data[26]$_DFFE_PP_ D
operation_data_next[27] net u_apb.operation_data[27]$_DFFE_PP_ D
operation_data_eco[27] drive u_apb.operation_data[27]$_DFFE_PP_ D
operation_data_next[28] net u_apb.operation_data[28]$_DFFE_PP_ D
operation_data_eco[28] drive u_apb.operation_data[28]$_DFFE_PP_ D
operation_data_next[29] net u_apb.operation_data[29]$_DFFE_PP_ D
operation_data_eco[29] drive u_apb.operation_data[29]$_DFFE_PP_ D
operation_data_next[30] net u_apb.operation_data[30]$_DFFE_PP_ D
operation_data_eco[30] drive u_apb.operation_data[30]$_DFFE_PP_ D
operation_data_next[31] net u_apb.operation_data[31]$_DFFE_PP_ D
operation_data_eco[31] drive u_apb.operation_data[31]$_DFFE_PP_ D
core_reset_n net u_clocks.core_reset$_SDFFE_PP1P_ QN
busy_n net u_apb.busy$_SDFFE_PP0P_ QN
copy_table_n net u_apb.copy_table$_DFFE_PP_ QN
copy_write_n net u_apb.table_write$_DFFE_PP_ QN
copy_address_n[0] net u_apb.copy_address[0]$_DFFE_PP_ QN
copy_address_n[1] net u_apb.copy_address[1]$_DFFE_PP_ QN
copy_address_n[2] net u_apb.copy_address[2]$_DFFE_PP_ QN
copy_address_n[3] net u_apb.copy_address[3]$_DFFE_PP_ QN
copy_address_n[4] net u_apb.copy_address[4]$_DFFE_PP_ QN
copy_address_n[5] net u_apb.copy_address[5]$_DFFE_PP_ QN
copy_address_n[6] net u_apb.copy_address[6]$_DFFE_PP_ QN
copy_data_n net u_apb.table_wdata[0]$_DFFE_PP_ QN
read_data_next net u_apb.core_read_data[0]$_DFFE_PP_ D
read_data_eco drive u_apb.core_read_data[0]$_DFFE_PP_ D
header_bit net u_lookup.u_header.u_macro rd_out[122]
change_2_n[0] net u_lookup.u_session.u_checks.change_2[0]$_DFF_P_ QN
change_2_n[1] net u_lookup.u_session.u_checks.change_2[1]$_DFF_P_ QN
change_2_n[2] net u_lookup.u_session.u_checks.change_2[2]$_DFF_P_ QN
change_2_n[3] net u_lookup.u_session.u_checks.change_2[3]$_DFF_P_ QN
change_2_n[4] net u_lookup.u_session.u_checks.change_2[4]$_DFF_P_ QN
change_2_n[5] net u_lookup.u_session.u_checks.change_2[5]$_DFF_P_ QN
change_2_n[6] net u_lookup.u_session.u_checks.change_2[6]$_DFF_P_ QN
change_2_n[7] net u_lookup.u_session.u_checks.change_2[7]$_DFF_P_ QN
change_2_n[8] net u_lookup.u_session.u_checks.change_2[8]$_DFF_P_ QN
change_2_n[9] net u_lookup.u_session.u_checks.change_2[9]$_DFF_P_ QN
change_2_n[10] net u_lookup.u_session.u_checks.change_2[10]$_DFF_P_ QN
change_2_n[11] net u_lookup.u_session.u_checks.change_2[11]$_DFF_P_ QN
change_2_n[12] net u_lookup.u_session.u_checks.change_2[12]$_DFF_P_ QN
change_2_n[13] net u_lookup.u_session.u_checks.change_2[13]$_DFF_P_ QN
change_2_n[14] net u_lookup.u_session.u_checks.change_2[14]$_DFF_P_ QN
change_2_n[15] net u_lookup.u_session.u_checks.change_2[15]$_DFF_P_ QN
change_2_n[16] net u_lookup.u_session.u_checks.change_2[16]$_DFF_P_ QN
change_2_n[17] net u_lookup.u_session.u_checks.change_2[17]$_DFF_P_ QN
change_2_n[18] net u_lookup.u_session.u_checks.change_2[18]$_DFF_P_ QN
change_2_n[19] net u_lookup.u_session.u_checks.change_2[19]$_DFF_P_ QN
change_2_n[20] net u_lookup.u_session.u_checks.change_2[20]$_DFF_P_ QN
change_2_n[21] net u_lookup.u_session.u_checks.change_2[21]$_DFF_P_ QN
change_2_n[22] net u_lookup.u_session.u_checks.change_2[22]$_DFF_P_ QN
change_2_n[23] net u_lookup.u_session.u_checks.change_2[23]$_DFF_P_ QN
change_2_n[24] net u_lookup.u_session.u_checks.change_2[24]$_DFF_P_ QN
change_2_n[25] net u_lookup.u_session.u_checks.change_2[25]$_DFF_P_ QN
change_2_n[26] net u_lookup.u_session.u_checks.change_2[26]$_DFF_P_ QN
change_2_n[27] net u_lookup.u_session.u_checks.change_2[27]$_DFF_P_ QN
change_2_n[28] net u_lookup.u_session.u_checks.change_2[28]$_DFF_P_ QN
change_2_n[29] net u_lookup.u_session.u_checks.change_2[29]$_DFF_P_ QN
change_2_n[30] net u_lookup.u_session.u_checks.change_2[30]$_DFF_P_ QN
change_2_n[31] net u_lookup.u_session.u_checks.change_2[31]$_DFF_P_ QN
round_2_n net u_lookup.u_session.u_checks.round_2$_DFF_P_ QN
position_n[0] net u_lookup.u_session.stage3_position[0]$_DFF_P_ QN
position_n[1] net u_lookup.u_session.stage3_position[1]$_DFF_P_ QN
position_n[2] net u_lookup.u_session.stage3_position[2]$_DFF_P_ QN
position_n[3] net u_lookup.u_session.stage3_position[3]$_DFF_P_ QN
position_n[4] net u_lookup.u_session.stage3_position[4]$_DFF_P_ QN
position_n[5] net u_lookup.u_session.stage3_position[5]$_DFF_P_ QN
position_n[6] net u_lookup.u_session.stage3_position[6]$_DFF_P_ QN
position_n[7] net u_lookup.u_session.stage3_position[7]$_DFF_P_ QN
position_n[8] net u_lookup.u_session.stage3_position[8]$_DFF_P_ QN
position_n[9] net u_lookup.u_session.stage3_position[9]$_DFF_P_ QN
position_n[10] net u_lookup.u_session.stage3_position[10]$_DFF_P_ QN
position_n[11] net u_lookup.u_session.stage3_position[11]$_DFF_P_ QN
position_n[12] net u_lookup.u_session.stage3_position[12]$_DFF_P_ QN
position_n[13] net u_lookup.u_session.stage3_position[13]$_DFF_P_ QN
position_n[14] net u_lookup.u_session.stage3_position[14]$_DFF_P_ QN
position_n[15] net u_lookup.u_session.stage3_position[15]$_DFF_P_ QN
position_n[16] net u_lookup.u_session.stage3_position[16]$_DFF_P_ QN
position_n[17] net u_lookup.u_session.stage3_position[17]$_DFF_P_ QN
position_n[18] net u_lookup.u_session.stage3_position[18]$_DFF_P_ QN
position_n[19] net u_lookup.u_session.stage3_position[19]$_DFF_P_ QN
position_n[20] net u_lookup.u_session.stage3_position[20]$_DFF_P_ QN
position_n[21] net u_lookup.u_session.stage3_position[21]$_DFF_P_ QN
position_n[22] net u_lookup.u_session.stage3_position[22]$_DFF_P_ QN
position_n[23] net u_lookup.u_session.stage3_position[23]$_DFF_P_ QN
position_n[24] net u_lookup.u_session.stage3_position[24]$_DFF_P_ QN
position_n[25] net u_lookup.u_session.stage3_position[25]$_DFF_P_ QN
position_n[26] net u_lookup.u_session.stage3_position[26]$_DFF_P_ QN
position_n[27] net u_lookup.u_session.stage3_position[27]$_DFF_P_ QN
position_n[28] net u_lookup.u_session.stage3_position[28]$_DFF_P_ QN
position_n[29] net u_lookup.u_session.stage3_position[29]$_DFF_P_ QN
position_n[30] net u_lookup.u_session.stage3_position[30]$_DFF_P_ QN
position_n[31] net u_lookup.u_session.stage3_position[31]$_DFF_P_ QN
position_n[32] net u_lookup.u_session.stage3_position[32]$_DFF_P_ QN
position_n[33] net u_lookup.u_session.stage3_position[33]$_DFF_P_ QN
position_n[34] net u_lookup.u_session.stage3_position[34]$_DFF_P_ QN
position_n[35] net u_lookup.u_session.stage3_position[35]$_DFF_P_ QN
position_n[36] net u_lookup.u_session.stage3_position[36]$_DFF_P_ QN
position_n[37] net u_lookup.u_session.stage3_position[37]$_DFF_P_ QN
position_n[38] net u_lookup.u_session.stage3_position[38]$_DFF_P_ QN
position_n[39] net u_lookup.u_session.stage3_position[39]$_DFF_P_ QN
position_n[40] net u_lookup.u_session.stage3_position[40]$_DFF_P_ QN
position_n[41] net u_lookup.u_session.stage3_position[41]$_DFF_P_ QN
position_n[42] net u_lookup.u_session.stage3_position[42]$_DFF_P_ QN
position_n[43] net u_lookup.u_session.stage3_position[43]$_DFF_P_ QN
position_n[44] net u_lookup.u_session.stage3_position[44]$_DFF_P_ QN
position_n[45] net u_lookup.u_session.stage3_position[45]$_DFF_P_ QN
position_n[46] net u_lookup.u_session.stage3_position[46]$_DFF_P_ QN
position_n[47] net u_lookup.u_session.stage3_position[47]$_DFF_P_ QN
position_n[48] net u_lookup.u_session.stage3_position[48]$_DFF_P_ QN
position_n[49] net u_lookup.u_session.stage3_position[49]$_DFF_P_ QN
position_n[50] net u_lookup.u_session.stage3_position[50]$_DFF_P_ QN
position_n[51] net u_lookup.u_session.stage3_position[51]$_DFF_P_ QN
position_n[52] net u_lookup.u_session.stage3_position[52]$_DFF_P_ QN
position_n[53] net u_lookup.u_session.stage3_position[53]$_DFF_P_ QN
position_n[54] net u_lookup.u_session.stage3_position[54]$_DFF_P_ QN
position_n[55] net u_lookup.u_session.stage3_position[55]$_DFF_P_ QN
position_n[56] net u_lookup.u_session.stage3_position[56]$_DFF_P_ QN
position_n[57] net u_lookup.u_session.stage3_position[57]$_DFF_P_ QN
position_n[58] net u_lookup.u_session.stage3_position[58]$_DFF_P_ QN
position_n[59] net u_lookup.u_session.stage3_position[59]$_DFF_P_ QN
position_n[60] net u_lookup.u_session.stage3_position[60]$_DFF_P_ QN
position_n[61] net u_lookup.u_session.stage3_position[61]$_DFF_P_ QN
position_n[62] net u_lookup.u_session.stage3_position[62]$_DFF_P_ QN
position_n[63] net u_lookup.u_session.stage3_position[63]$_DFF_P_ QN
pass_next net u_lookup.u_session.u_checks.pass$_DFF_P_ D
pass_eco drive u_lookup.u_session.u_checks.pass$_DFF_P_ D
