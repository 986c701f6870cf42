# Release 3.5: a packet that takes the stored counts' configuration number forgets them
# The point store's u_pstore.prev_known is cleared when a configuration packet is accepted whose new number equals
# u_pstore.prev_config. The flop sits behind the clock gate u_pstore.u_gate_frame, so the gate also opens then.
#
#   mismatch_i = new_id[i] XNOR NOT prev_config[i], which is new_id[i] XOR prev_config[i]
#   equal      = NOT (OR of the eight mismatches)
#   keep       = NOT (accepted AND equal), which is NOT counts_renamed
#   prev_known = old AND-OR with its prev_known term ANDed with keep
#   gate       = old enable OR counts_renamed
#
# The flops give inverted outputs, so the prev_config nets carry NOT prev_config. new_id is config_id + 1, the D
# inputs of the current configuration's number flops u_config.current[279:272]. Bit 0 is taken from the config_id[0]
# flop that drives it, and bits 0 and 7 before their hold buffers.
#
# Nets: accepted _017672_, prev_known _034284_, old gate enable _018049_

# bit 0: new_id _001249_, NOT prev_config _013164_
m0_low   nor2 eco_m0_low   A=_001249_ B=_013164_
m0       ao21 eco_m0       A1=_001249_ A2=_013164_ B=eco_m0_low

# bit 1: _018496_, _013165_
m1_low   nor2 eco_m1_low   A=_018496_ B=_013165_
m1       ao21 eco_m1       A1=_018496_ A2=_013165_ B=eco_m1_low

# bit 2: _018497_, _013166_
m2_low   nor2 eco_m2_low   A=_018497_ B=_013166_
m2       ao21 eco_m2       A1=_018497_ A2=_013166_ B=eco_m2_low

# bit 3: _018498_, _013167_
m3_low   nor2 eco_m3_low   A=_018498_ B=_013167_
m3       ao21 eco_m3       A1=_018498_ A2=_013167_ B=eco_m3_low

# bit 4: _018499_, _013168_
m4_low   nor2 eco_m4_low   A=_018499_ B=_013168_
m4       ao21 eco_m4       A1=_018499_ A2=_013168_ B=eco_m4_low

# bit 5: _018500_, _013169_
m5_low   nor2 eco_m5_low   A=_018500_ B=_013169_
m5       ao21 eco_m5       A1=_018500_ A2=_013169_ B=eco_m5_low

# bit 6: _018501_, _013170_
m6_low   nor2 eco_m6_low   A=_018501_ B=_013170_
m6       ao21 eco_m6       A1=_018501_ A2=_013170_ B=eco_m6_low

# bit 7: _018502_, _013171_
m7_low   nor2 eco_m7_low   A=_018502_ B=_013171_
m7       ao21 eco_m7       A1=_018502_ A2=_013171_ B=eco_m7_low

# Compare and event
low_any  or4  eco_low_any  A=eco_m0 B=eco_m1 C=eco_m2 D=eco_m3
high_any or4  eco_high_any A=eco_m4 B=eco_m5 C=eco_m6 D=eco_m7
equal    nor2 eco_equal    A=eco_low_any B=eco_high_any
keep     nand2 eco_keep    A=_017672_ B=eco_equal
renamed  inv  eco_renamed  A=eco_keep

# prev_known's D: (prev_known AND keep AND NOT rst) OR (commit AND NOT rst)
known    and4 eco_known    A=_034284_ B=eco_keep C=eco_keep D=eco_keep
connect _113465_ A1 eco_known

# Clock gate of the frame registers
wake     or4  eco_wake     A=_018049_ B=eco_renamed C=eco_renamed D=eco_renamed
connect u_pstore.u_gate_frame.u_cell ENA eco_wake
