# Release 1.1, change 1: status beat bit 6, saturated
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

# Release 1.1, change 2: a configuration packet of the wrong length is not also flagged out of range
#
# u_egress.report_flags[2] takes the out-of-range flag through the OAI22 gate _114922_, whose A1 input is the
# inverted flag (_022911_, the AND of the three range registers' inverted outputs). A1 becomes "in range, or the
# length is wrong", from the length register's inverted output (_015355_). Both gates are spares.

range_flag        inv                   eco_out_of_range        _022911_
range_judged_n    nand2                 eco_range_judged_n      eco_out_of_range _015355_

connect _114922_ A1 eco_range_judged_n

# Release 1.1, change 3: zero disparities beyond the image width are not counted in dropped_samples
#
# The count of a beat beyond the width is the sum of its sampled lanes in three full adders (_116117_ takes lanes 0
# to 2, _116113_ lanes 3 to 5, _116118_ lanes 6 and 7, inverted). Each of those inputs is gated with the lane's
# nonzero flag, which the sample engine's mask already forms for every lane but lane 2. Lane 2's flag is built here
# from the inverted outputs of head_data[47:32]. The nets were found by evaluating the 1.0 netlist's cones against
# the RTL's sampled and nonzero signals, over every phase and stride. The gates in the sampled lanes' path are new
# SLVT cells, since two spare levels there left the stride-to-count path 4 ps of slack. The rest are spares.

# lane 0: sampled _065154_, nonzero _048964_
lane0_counted     AND2x2_ASAP7_75t_SL   eco_lane0_counted       _065154_ _048964_
connect _116117_ CI eco_lane0_counted

# lane 1: sampled _065153_, nonzero _040868_
lane1_counted     AND2x2_ASAP7_75t_SL   eco_lane1_counted       _065153_ _040868_
connect _116117_ B eco_lane1_counted

# lane 3: sampled _065155_, nonzero _056494_
lane3_counted     AND2x2_ASAP7_75t_SL   eco_lane3_counted       _065155_ _056494_
connect _116113_ A eco_lane3_counted

# lane 4: sampled _056366_, nonzero _023775_
lane4_counted     AND2x2_ASAP7_75t_SL   eco_lane4_counted       _056366_ _023775_
connect _116113_ CI eco_lane4_counted

# lane 5: sampled _056367_, nonzero _046671_
lane5_counted     AND2x2_ASAP7_75t_SL   eco_lane5_counted       _056367_ _046671_
connect _116113_ B eco_lane5_counted

# lane 2: sampled _065159_, nonzero from head_data[47:32]'s inverted outputs
lane2_nand2_0     nand2                 eco_lane2_nand2_0       _002509_ _002510_
lane2_nand2_1     nand2                 eco_lane2_nand2_1       _002511_ _002512_
lane2_nand2_2     nand2                 eco_lane2_nand2_2       _002513_ _002514_
lane2_nand2_3     nand2                 eco_lane2_nand2_3       _002515_ _002516_
lane2_nand2_4     nand2                 eco_lane2_nand2_4       _002517_ _002518_
lane2_nand2_5     nand2                 eco_lane2_nand2_5       _002519_ _002520_
lane2_nand2_6     nand2                 eco_lane2_nand2_6       _002521_ _002522_
lane2_nand2_7     nand2                 eco_lane2_nand2_7       _002523_ _002524_
lane2_zero4_0     nor2                  eco_lane2_zero4_0       eco_lane2_nand2_0 eco_lane2_nand2_1
lane2_zero4_1     nor2                  eco_lane2_zero4_1       eco_lane2_nand2_2 eco_lane2_nand2_3
lane2_zero4_2     nor2                  eco_lane2_zero4_2       eco_lane2_nand2_4 eco_lane2_nand2_5
lane2_zero4_3     nor2                  eco_lane2_zero4_3       eco_lane2_nand2_6 eco_lane2_nand2_7
lane2_nzero8_0    nand2                 eco_lane2_nzero8_0      eco_lane2_zero4_0 eco_lane2_zero4_1
lane2_nzero8_1    nand2                 eco_lane2_nzero8_1      eco_lane2_zero4_2 eco_lane2_zero4_3
lane2_zero        nor2                  eco_lane2_zero          eco_lane2_nzero8_0 eco_lane2_nzero8_1
lane2_nonzero     inv                   eco_lane2_nonzero       eco_lane2_zero
lane2_counted     AND2x2_ASAP7_75t_SL   eco_lane2_counted       _065159_ eco_lane2_nonzero
connect _116117_ A eco_lane2_counted

# lane 6: the adder takes it inverted; sampled _056364_, nonzero _055851_
lane6_counted_n   nand2                 eco_lane6_counted_n     _056364_ _055851_
connect _116118_ A eco_lane6_counted_n

# lane 7: the adder takes it inverted; sampled _056362_, nonzero _048638_
lane7_counted_n   nand2                 eco_lane7_counted_n     _056362_ _048638_
connect _116118_ B eco_lane7_counted_n
