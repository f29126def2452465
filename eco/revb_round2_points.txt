# Revision B, round 2's points: the registers whose next state the dropped context access changes
g_lane[0].u_token.access_data[0]
g_lane[0].u_token.access_data[10]
g_lane[0].u_token.access_data[11]
g_lane[0].u_token.access_data[12]
g_lane[0].u_token.access_data[13]
g_lane[0].u_token.access_data[14]
g_lane[0].u_token.access_data[15]
g_lane[0].u_token.access_data[16]
g_lane[0].u_token.access_data[17]
g_lane[0].u_token.access_data[18]
g_lane[0].u_token.access_data[19]
g_lane[0].u_token.access_data[1]
g_lane[0].u_token.access_data[20]
g_lane[0].u_token.access_data[21]
g_lane[0].u_token.access_data[22]
g_lane[0].u_token.access_data[23]
g_lane[0].u_token.access_data[2]
g_lane[0].u_token.access_data[3]
g_lane[0].u_token.access_data[4]
g_lane[0].u_token.access_data[5]
g_lane[0].u_token.access_data[6]
g_lane[0].u_token.access_data[7]
g_lane[0].u_token.access_data[8]
g_lane[0].u_token.access_data[9]
g_lane[0].u_token.access_field[0]
g_lane[0].u_token.access_field[1]
g_lane[0].u_token.access_write
g_lane[0].u_token.missed
g_lane[0].u_token.r_other_context[0]
g_lane[0].u_token.r_other_context[1]
g_lane[0].u_token.r_other_context[2]
g_lane[0].u_token.r_other_context[3]
g_lane[0].u_token.r_other_context[4]
g_lane[0].u_token.r_other_context[5]
g_lane[0].u_token.r_other_context[6]
g_lane[0].u_token.r_other_context[7]
g_lane[0].u_token.r_other_kind[0]
g_lane[0].u_token.r_other_kind[1]
g_lane[0].u_token.r_other_kind[2]
g_lane[0].u_token.r_valid
g_lane[1].u_token.access_data[0]
g_lane[1].u_token.access_data[10]
g_lane[1].u_token.access_data[11]
g_lane[1].u_token.access_data[12]
g_lane[1].u_token.access_data[13]
g_lane[1].u_token.access_data[14]
g_lane[1].u_token.access_data[15]
g_lane[1].u_token.access_data[16]
g_lane[1].u_token.access_data[17]
g_lane[1].u_token.access_data[18]
g_lane[1].u_token.access_data[19]
g_lane[1].u_token.access_data[1]
g_lane[1].u_token.access_data[20]
g_lane[1].u_token.access_data[21]
g_lane[1].u_token.access_data[22]
g_lane[1].u_token.access_data[23]
g_lane[1].u_token.access_data[2]
g_lane[1].u_token.access_data[3]
g_lane[1].u_token.access_data[4]
g_lane[1].u_token.access_data[5]
g_lane[1].u_token.access_data[6]
g_lane[1].u_token.access_data[7]
g_lane[1].u_token.access_data[8]
g_lane[1].u_token.access_data[9]
g_lane[1].u_token.access_field[0]
g_lane[1].u_token.access_field[1]
g_lane[1].u_token.access_write
g_lane[1].u_token.missed
g_lane[1].u_token.r_other_context[0]
g_lane[1].u_token.r_other_context[1]
g_lane[1].u_token.r_other_context[2]
g_lane[1].u_token.r_other_context[3]
g_lane[1].u_token.r_other_context[4]
g_lane[1].u_token.r_other_context[5]
g_lane[1].u_token.r_other_context[6]
g_lane[1].u_token.r_other_context[7]
g_lane[1].u_token.r_other_kind[0]
g_lane[1].u_token.r_other_kind[1]
g_lane[1].u_token.r_other_kind[2]
g_lane[1].u_token.r_valid
g_lane[2].u_token.access_data[0]
g_lane[2].u_token.access_data[10]
g_lane[2].u_token.access_data[11]
g_lane[2].u_token.access_data[12]
g_lane[2].u_token.access_data[13]
g_lane[2].u_token.access_data[14]
g_lane[2].u_token.access_data[15]
g_lane[2].u_token.access_data[16]
g_lane[2].u_token.access_data[17]
g_lane[2].u_token.access_data[18]
g_lane[2].u_token.access_data[19]
g_lane[2].u_token.access_data[1]
g_lane[2].u_token.access_data[20]
g_lane[2].u_token.access_data[21]
g_lane[2].u_token.access_data[22]
g_lane[2].u_token.access_data[23]
g_lane[2].u_token.access_data[2]
g_lane[2].u_token.access_data[3]
g_lane[2].u_token.access_data[4]
g_lane[2].u_token.access_data[5]
g_lane[2].u_token.access_data[6]
g_lane[2].u_token.access_data[7]
g_lane[2].u_token.access_data[8]
g_lane[2].u_token.access_data[9]
g_lane[2].u_token.access_field[0]
g_lane[2].u_token.access_field[1]
g_lane[2].u_token.access_write
g_lane[2].u_token.missed
g_lane[2].u_token.r_other_context[0]
g_lane[2].u_token.r_other_context[1]
g_lane[2].u_token.r_other_context[2]
g_lane[2].u_token.r_other_context[3]
g_lane[2].u_token.r_other_context[4]
g_lane[2].u_token.r_other_context[5]
g_lane[2].u_token.r_other_context[6]
g_lane[2].u_token.r_other_context[7]
g_lane[2].u_token.r_other_kind[0]
g_lane[2].u_token.r_other_kind[1]
g_lane[2].u_token.r_other_kind[2]
g_lane[2].u_token.r_valid
g_lane[3].u_token.access_data[0]
g_lane[3].u_token.access_data[10]
g_lane[3].u_token.access_data[11]
g_lane[3].u_token.access_data[12]
g_lane[3].u_token.access_data[13]
g_lane[3].u_token.access_data[14]
g_lane[3].u_token.access_data[15]
g_lane[3].u_token.access_data[16]
g_lane[3].u_token.access_data[17]
g_lane[3].u_token.access_data[18]
g_lane[3].u_token.access_data[19]
g_lane[3].u_token.access_data[1]
g_lane[3].u_token.access_data[20]
g_lane[3].u_token.access_data[21]
g_lane[3].u_token.access_data[22]
g_lane[3].u_token.access_data[23]
g_lane[3].u_token.access_data[2]
g_lane[3].u_token.access_data[3]
g_lane[3].u_token.access_data[4]
g_lane[3].u_token.access_data[5]
g_lane[3].u_token.access_data[6]
g_lane[3].u_token.access_data[7]
g_lane[3].u_token.access_data[8]
g_lane[3].u_token.access_data[9]
g_lane[3].u_token.access_field[0]
g_lane[3].u_token.access_field[1]
g_lane[3].u_token.access_write
g_lane[3].u_token.missed
g_lane[3].u_token.r_other_context[0]
g_lane[3].u_token.r_other_context[1]
g_lane[3].u_token.r_other_context[2]
g_lane[3].u_token.r_other_context[3]
g_lane[3].u_token.r_other_context[4]
g_lane[3].u_token.r_other_context[5]
g_lane[3].u_token.r_other_context[6]
g_lane[3].u_token.r_other_context[7]
g_lane[3].u_token.r_other_kind[0]
g_lane[3].u_token.r_other_kind[1]
g_lane[3].u_token.r_other_kind[2]
g_lane[3].u_token.r_valid
u_ratectl.queue_alarm[0][0]
u_ratectl.queue_alarm[0][1]
u_ratectl.queue_alarm[0][2]
u_ratectl.queue_alarm[0][3]
u_ratectl.queue_alarm[1][0]
u_ratectl.queue_alarm[1][1]
u_ratectl.queue_alarm[1][2]
u_ratectl.queue_alarm[1][3]
u_ratectl.queue_alarm[2][0]
u_ratectl.queue_alarm[2][1]
u_ratectl.queue_alarm[2][2]
u_ratectl.queue_alarm[2][3]
u_ratectl.queue_alarm[3][0]
u_ratectl.queue_alarm[3][1]
u_ratectl.queue_alarm[3][2]
u_ratectl.queue_alarm[3][3]
u_ratectl.queue_context[0][0][0]
u_ratectl.queue_context[0][0][1]
u_ratectl.queue_context[0][0][2]
u_ratectl.queue_context[0][0][3]
u_ratectl.queue_context[0][0][4]
u_ratectl.queue_context[0][0][5]
u_ratectl.queue_context[0][0][6]
u_ratectl.queue_context[0][0][7]
u_ratectl.queue_context[0][1][0]
u_ratectl.queue_context[0][1][1]
u_ratectl.queue_context[0][1][2]
u_ratectl.queue_context[0][1][3]
u_ratectl.queue_context[0][1][4]
u_ratectl.queue_context[0][1][5]
u_ratectl.queue_context[0][1][6]
u_ratectl.queue_context[0][1][7]
u_ratectl.queue_context[0][2][0]
u_ratectl.queue_context[0][2][1]
u_ratectl.queue_context[0][2][2]
u_ratectl.queue_context[0][2][3]
u_ratectl.queue_context[0][2][4]
u_ratectl.queue_context[0][2][5]
u_ratectl.queue_context[0][2][6]
u_ratectl.queue_context[0][2][7]
u_ratectl.queue_context[0][3][0]
u_ratectl.queue_context[0][3][1]
u_ratectl.queue_context[0][3][2]
u_ratectl.queue_context[0][3][3]
u_ratectl.queue_context[0][3][4]
u_ratectl.queue_context[0][3][5]
u_ratectl.queue_context[0][3][6]
u_ratectl.queue_context[0][3][7]
u_ratectl.queue_context[1][0][0]
u_ratectl.queue_context[1][0][1]
u_ratectl.queue_context[1][0][2]
u_ratectl.queue_context[1][0][3]
u_ratectl.queue_context[1][0][4]
u_ratectl.queue_context[1][0][5]
u_ratectl.queue_context[1][0][6]
u_ratectl.queue_context[1][0][7]
u_ratectl.queue_context[1][1][0]
u_ratectl.queue_context[1][1][1]
u_ratectl.queue_context[1][1][2]
u_ratectl.queue_context[1][1][3]
u_ratectl.queue_context[1][1][4]
u_ratectl.queue_context[1][1][5]
u_ratectl.queue_context[1][1][6]
u_ratectl.queue_context[1][1][7]
u_ratectl.queue_context[1][2][0]
u_ratectl.queue_context[1][2][1]
u_ratectl.queue_context[1][2][2]
u_ratectl.queue_context[1][2][3]
u_ratectl.queue_context[1][2][4]
u_ratectl.queue_context[1][2][5]
u_ratectl.queue_context[1][2][6]
u_ratectl.queue_context[1][2][7]
u_ratectl.queue_context[1][3][0]
u_ratectl.queue_context[1][3][1]
u_ratectl.queue_context[1][3][2]
u_ratectl.queue_context[1][3][3]
u_ratectl.queue_context[1][3][4]
u_ratectl.queue_context[1][3][5]
u_ratectl.queue_context[1][3][6]
u_ratectl.queue_context[1][3][7]
u_ratectl.queue_context[2][0][0]
u_ratectl.queue_context[2][0][1]
u_ratectl.queue_context[2][0][2]
u_ratectl.queue_context[2][0][3]
u_ratectl.queue_context[2][0][4]
u_ratectl.queue_context[2][0][5]
u_ratectl.queue_context[2][0][6]
u_ratectl.queue_context[2][0][7]
u_ratectl.queue_context[2][1][0]
u_ratectl.queue_context[2][1][1]
u_ratectl.queue_context[2][1][2]
u_ratectl.queue_context[2][1][3]
u_ratectl.queue_context[2][1][4]
u_ratectl.queue_context[2][1][5]
u_ratectl.queue_context[2][1][6]
u_ratectl.queue_context[2][1][7]
u_ratectl.queue_context[2][2][0]
u_ratectl.queue_context[2][2][1]
u_ratectl.queue_context[2][2][2]
u_ratectl.queue_context[2][2][3]
u_ratectl.queue_context[2][2][4]
u_ratectl.queue_context[2][2][5]
u_ratectl.queue_context[2][2][6]
u_ratectl.queue_context[2][2][7]
u_ratectl.queue_context[2][3][0]
u_ratectl.queue_context[2][3][1]
u_ratectl.queue_context[2][3][2]
u_ratectl.queue_context[2][3][3]
u_ratectl.queue_context[2][3][4]
u_ratectl.queue_context[2][3][5]
u_ratectl.queue_context[2][3][6]
u_ratectl.queue_context[2][3][7]
u_ratectl.queue_context[3][0][0]
u_ratectl.queue_context[3][0][1]
u_ratectl.queue_context[3][0][2]
u_ratectl.queue_context[3][0][3]
u_ratectl.queue_context[3][0][4]
u_ratectl.queue_context[3][0][5]
u_ratectl.queue_context[3][0][6]
u_ratectl.queue_context[3][0][7]
u_ratectl.queue_context[3][1][0]
u_ratectl.queue_context[3][1][1]
u_ratectl.queue_context[3][1][2]
u_ratectl.queue_context[3][1][3]
u_ratectl.queue_context[3][1][4]
u_ratectl.queue_context[3][1][5]
u_ratectl.queue_context[3][1][6]
u_ratectl.queue_context[3][1][7]
u_ratectl.queue_context[3][2][0]
u_ratectl.queue_context[3][2][1]
u_ratectl.queue_context[3][2][2]
u_ratectl.queue_context[3][2][3]
u_ratectl.queue_context[3][2][4]
u_ratectl.queue_context[3][2][5]
u_ratectl.queue_context[3][2][6]
u_ratectl.queue_context[3][2][7]
u_ratectl.queue_context[3][3][0]
u_ratectl.queue_context[3][3][1]
u_ratectl.queue_context[3][3][2]
u_ratectl.queue_context[3][3][3]
u_ratectl.queue_context[3][3][4]
u_ratectl.queue_context[3][3][5]
u_ratectl.queue_context[3][3][6]
u_ratectl.queue_context[3][3][7]
u_ratectl.queue_count[0][0]
u_ratectl.queue_count[0][1]
u_ratectl.queue_count[0][2]
u_ratectl.queue_count[1][0]
u_ratectl.queue_count[1][1]
u_ratectl.queue_count[1][2]
u_ratectl.queue_count[2][0]
u_ratectl.queue_count[2][1]
u_ratectl.queue_count[2][2]
u_ratectl.queue_count[3][0]
u_ratectl.queue_count[3][1]
u_ratectl.queue_count[3][2]
u_regs.acknowledge
u_regs.response_data[0]
u_regs.response_data[10]
u_regs.response_data[11]
u_regs.response_data[12]
u_regs.response_data[13]
u_regs.response_data[14]
u_regs.response_data[15]
u_regs.response_data[16]
u_regs.response_data[17]
u_regs.response_data[18]
u_regs.response_data[19]
u_regs.response_data[1]
u_regs.response_data[20]
u_regs.response_data[21]
u_regs.response_data[22]
u_regs.response_data[23]
u_regs.response_data[24]
u_regs.response_data[25]
u_regs.response_data[26]
u_regs.response_data[27]
u_regs.response_data[28]
u_regs.response_data[29]
u_regs.response_data[2]
u_regs.response_data[30]
u_regs.response_data[31]
u_regs.response_data[3]
u_regs.response_data[4]
u_regs.response_data[5]
u_regs.response_data[6]
u_regs.response_data[7]
u_regs.response_data[8]
u_regs.response_data[9]
u_regs.response_error
u_regs.state[0]
u_regs.state[1]
