# Release 1.1: status beat bit 6, saturated
#
# m_axis_res_tdata[6] = m_axis_res_tdata[6] | m_axis_res_tuser[1] & (aborted_frames == 255 | dropped_packets == 255
#                       | dropped_samples == 65535 | unstored_points == 65535), on the port register's bits
#
# A port name as input is the port register's bit as it enters the port's output buffer, and ~ before it is the
# register's inverted output, which drives that bit through an inverter. 'drive' gives the net that a port's
# output buffer takes instead of its register.
#
# The count bits are taken at the registers' inverted outputs, one inverter earlier than the port's path, and the
# 16-bit counts, the deepest trees, join the bit 6 register and tuser[1] only in the last two levels.

# gate               kind   output                    inputs

# aborted == 255, from the inverted bits 23:16
aborted_and2_0        nor2   eco_aborted_and2_0        ~m_axis_res_tdata[16] ~m_axis_res_tdata[17]
aborted_and2_1        nor2   eco_aborted_and2_1        ~m_axis_res_tdata[18] ~m_axis_res_tdata[19]
aborted_and2_2        nor2   eco_aborted_and2_2        ~m_axis_res_tdata[20] ~m_axis_res_tdata[21]
aborted_and2_3        nor2   eco_aborted_and2_3        ~m_axis_res_tdata[22] ~m_axis_res_tdata[23]
aborted_nand4_0       nand2  eco_aborted_nand4_0       eco_aborted_and2_0 eco_aborted_and2_1
aborted_nand4_1       nand2  eco_aborted_nand4_1       eco_aborted_and2_2 eco_aborted_and2_3
aborted_full          nor2   eco_aborted_full          eco_aborted_nand4_0 eco_aborted_nand4_1

# dropped == 255, from the inverted bits 31:24
dropped_and2_0        nor2   eco_dropped_and2_0        ~m_axis_res_tdata[24] ~m_axis_res_tdata[25]
dropped_and2_1        nor2   eco_dropped_and2_1        ~m_axis_res_tdata[26] ~m_axis_res_tdata[27]
dropped_and2_2        nor2   eco_dropped_and2_2        ~m_axis_res_tdata[28] ~m_axis_res_tdata[29]
dropped_and2_3        nor2   eco_dropped_and2_3        ~m_axis_res_tdata[30] ~m_axis_res_tdata[31]
dropped_nand4_0       nand2  eco_dropped_nand4_0       eco_dropped_and2_0 eco_dropped_and2_1
dropped_nand4_1       nand2  eco_dropped_nand4_1       eco_dropped_and2_2 eco_dropped_and2_3
dropped_full          nor2   eco_dropped_full          eco_dropped_nand4_0 eco_dropped_nand4_1

# samples != 65535, from the inverted bits 47:32
samples_and2_0        nor2   eco_samples_and2_0        ~m_axis_res_tdata[32] ~m_axis_res_tdata[33]
samples_and2_1        nor2   eco_samples_and2_1        ~m_axis_res_tdata[34] ~m_axis_res_tdata[35]
samples_and2_2        nor2   eco_samples_and2_2        ~m_axis_res_tdata[36] ~m_axis_res_tdata[37]
samples_and2_3        nor2   eco_samples_and2_3        ~m_axis_res_tdata[38] ~m_axis_res_tdata[39]
samples_and2_4        nor2   eco_samples_and2_4        ~m_axis_res_tdata[40] ~m_axis_res_tdata[41]
samples_and2_5        nor2   eco_samples_and2_5        ~m_axis_res_tdata[42] ~m_axis_res_tdata[43]
samples_and2_6        nor2   eco_samples_and2_6        ~m_axis_res_tdata[44] ~m_axis_res_tdata[45]
samples_and2_7        nor2   eco_samples_and2_7        ~m_axis_res_tdata[46] ~m_axis_res_tdata[47]
samples_nand4_0       nand2  eco_samples_nand4_0       eco_samples_and2_0 eco_samples_and2_1
samples_nand4_1       nand2  eco_samples_nand4_1       eco_samples_and2_2 eco_samples_and2_3
samples_nand4_2       nand2  eco_samples_nand4_2       eco_samples_and2_4 eco_samples_and2_5
samples_nand4_3       nand2  eco_samples_nand4_3       eco_samples_and2_6 eco_samples_and2_7
samples_and8_0        nor2   eco_samples_and8_0        eco_samples_nand4_0 eco_samples_nand4_1
samples_and8_1        nor2   eco_samples_and8_1        eco_samples_nand4_2 eco_samples_nand4_3
samples_not_full      nand2  eco_samples_not_full      eco_samples_and8_0 eco_samples_and8_1

# unstored != 65535, from the inverted bits 63:48
unstored_and2_0       nor2   eco_unstored_and2_0       ~m_axis_res_tdata[48] ~m_axis_res_tdata[49]
unstored_and2_1       nor2   eco_unstored_and2_1       ~m_axis_res_tdata[50] ~m_axis_res_tdata[51]
unstored_and2_2       nor2   eco_unstored_and2_2       ~m_axis_res_tdata[52] ~m_axis_res_tdata[53]
unstored_and2_3       nor2   eco_unstored_and2_3       ~m_axis_res_tdata[54] ~m_axis_res_tdata[55]
unstored_and2_4       nor2   eco_unstored_and2_4       ~m_axis_res_tdata[56] ~m_axis_res_tdata[57]
unstored_and2_5       nor2   eco_unstored_and2_5       ~m_axis_res_tdata[58] ~m_axis_res_tdata[59]
unstored_and2_6       nor2   eco_unstored_and2_6       ~m_axis_res_tdata[60] ~m_axis_res_tdata[61]
unstored_and2_7       nor2   eco_unstored_and2_7       ~m_axis_res_tdata[62] ~m_axis_res_tdata[63]
unstored_nand4_0      nand2  eco_unstored_nand4_0      eco_unstored_and2_0 eco_unstored_and2_1
unstored_nand4_1      nand2  eco_unstored_nand4_1      eco_unstored_and2_2 eco_unstored_and2_3
unstored_nand4_2      nand2  eco_unstored_nand4_2      eco_unstored_and2_4 eco_unstored_and2_5
unstored_nand4_3      nand2  eco_unstored_nand4_3      eco_unstored_and2_6 eco_unstored_and2_7
unstored_and8_0       nor2   eco_unstored_and8_0       eco_unstored_nand4_0 eco_unstored_nand4_1
unstored_and8_1       nor2   eco_unstored_and8_1       eco_unstored_nand4_2 eco_unstored_nand4_3
unstored_not_full     nand2  eco_unstored_not_full     eco_unstored_and8_0 eco_unstored_and8_1

# Bit 6 with an 8-bit count full on a status beat
full_8_n              nor2   eco_full_8_n              eco_aborted_full eco_dropped_full
status_full_8         nor2   eco_status_full_8         ~m_axis_res_tuser[1] eco_full_8_n
bit6_or_full_8_n      nor2   eco_bit6_or_full_8_n      m_axis_res_tdata[6] eco_status_full_8

# A 16-bit count full on a status beat, and the result
full_16               nand2  eco_full_16               eco_samples_not_full eco_unstored_not_full
status_full_16_n      nand2  eco_status_full_16_n      m_axis_res_tuser[1] eco_full_16
bit6                  nand2  eco_tdata6                eco_bit6_or_full_8_n eco_status_full_16_n

drive m_axis_res_tdata[6] eco_tdata6
