# Release 1.1: status beat bit 6, saturated
#
# m_axis_res_tdata[6] = m_axis_res_tdata[6] | m_axis_res_tuser[1] & (aborted_frames == 255 | dropped_packets == 255
#                       | dropped_samples == 65535 | unstored_points == 65535), on the port register's bits
#
# A port name as input is the port register's bit as it enters the port's output buffer, and ~ before it is the
# register's inverted output, which drives that bit through an inverter. 'drive' gives the net that a port's
# output buffer takes instead of its register. An input may name its pin (PIN=net).
#
# New cells, because seven levels of spare NAND2 and NOR2 gates miss the result port's output budget (run E1).
# SLVT cells, since this path has the port budget alone.

# gate           cell                  output                  inputs

# aborted count full, bits 23:16
aborted_and4_0    AND4x1_ASAP7_75t_SL   eco_aborted_and4_0      m_axis_res_tdata[16] m_axis_res_tdata[17] m_axis_res_tdata[18] m_axis_res_tdata[19]
aborted_and4_1    AND4x1_ASAP7_75t_SL   eco_aborted_and4_1      m_axis_res_tdata[20] m_axis_res_tdata[21] m_axis_res_tdata[22] m_axis_res_tdata[23]
aborted_full      AND2x2_ASAP7_75t_SL   eco_aborted_full        eco_aborted_and4_0 eco_aborted_and4_1

# dropped count full, bits 31:24
dropped_and4_0    AND4x1_ASAP7_75t_SL   eco_dropped_and4_0      m_axis_res_tdata[24] m_axis_res_tdata[25] m_axis_res_tdata[26] m_axis_res_tdata[27]
dropped_and4_1    AND4x1_ASAP7_75t_SL   eco_dropped_and4_1      m_axis_res_tdata[28] m_axis_res_tdata[29] m_axis_res_tdata[30] m_axis_res_tdata[31]
dropped_full      AND2x2_ASAP7_75t_SL   eco_dropped_full        eco_dropped_and4_0 eco_dropped_and4_1

# samples count full, bits 47:32
samples_and4_0    AND4x1_ASAP7_75t_SL   eco_samples_and4_0      m_axis_res_tdata[32] m_axis_res_tdata[33] m_axis_res_tdata[34] m_axis_res_tdata[35]
samples_and4_1    AND4x1_ASAP7_75t_SL   eco_samples_and4_1      m_axis_res_tdata[36] m_axis_res_tdata[37] m_axis_res_tdata[38] m_axis_res_tdata[39]
samples_and4_2    AND4x1_ASAP7_75t_SL   eco_samples_and4_2      m_axis_res_tdata[40] m_axis_res_tdata[41] m_axis_res_tdata[42] m_axis_res_tdata[43]
samples_and4_3    AND4x1_ASAP7_75t_SL   eco_samples_and4_3      m_axis_res_tdata[44] m_axis_res_tdata[45] m_axis_res_tdata[46] m_axis_res_tdata[47]
samples_full      AND4x1_ASAP7_75t_SL   eco_samples_full        eco_samples_and4_0 eco_samples_and4_1 eco_samples_and4_2 eco_samples_and4_3

# unstored count full, bits 63:48
unstored_and4_0   AND4x1_ASAP7_75t_SL   eco_unstored_and4_0     m_axis_res_tdata[48] m_axis_res_tdata[49] m_axis_res_tdata[50] m_axis_res_tdata[51]
unstored_and4_1   AND4x1_ASAP7_75t_SL   eco_unstored_and4_1     m_axis_res_tdata[52] m_axis_res_tdata[53] m_axis_res_tdata[54] m_axis_res_tdata[55]
unstored_and4_2   AND4x1_ASAP7_75t_SL   eco_unstored_and4_2     m_axis_res_tdata[56] m_axis_res_tdata[57] m_axis_res_tdata[58] m_axis_res_tdata[59]
unstored_and4_3   AND4x1_ASAP7_75t_SL   eco_unstored_and4_3     m_axis_res_tdata[60] m_axis_res_tdata[61] m_axis_res_tdata[62] m_axis_res_tdata[63]
unstored_full     AND4x1_ASAP7_75t_SL   eco_unstored_full       eco_unstored_and4_0 eco_unstored_and4_1 eco_unstored_and4_2 eco_unstored_and4_3

# Any count full, on a status beat, joined with the register's bit 6
saturated         OR4x1_ASAP7_75t_SL    eco_saturated           eco_aborted_full eco_dropped_full eco_samples_full eco_unstored_full
bit6              AO21x1_ASAP7_75t_SL   eco_tdata6              A1=m_axis_res_tuser[1] A2=eco_saturated B=m_axis_res_tdata[6]

drive m_axis_res_tdata[6] eco_tdata6
