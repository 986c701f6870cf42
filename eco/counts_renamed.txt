# Release 3.5: a packet that takes the stored counts' configuration number forgets them
# The point store's u_pstore.prev_known is cleared when a configuration packet is accepted whose new number equals
# u_pstore.prev_config. The flop sits behind the clock gate u_pstore.u_gate_frame, which now also opens on every
# accepted packet. Every other register behind that gate loads only on a frame start or a commit, so the extra
# edges change nothing else.
#
#   mismatch_i = new_id[i] XNOR NOT prev_config[i], which is new_id[i] XOR prev_config[i]
#   keep       = NOT accepted OR any mismatch
#   prev_known = old AND-OR with its prev_known term ANDed with keep
#   gate       = old enable OR accepted
#
# The flops give inverted outputs, so the prev_config nets carry NOT prev_config. new_id is config_id + 1, the D
# inputs of the current configuration's number flops u_config.current[279:272]. Bit 0 is taken from the config_id[0]
# flop that drives it, and bits 0 and 7 before their hold buffers. The higher bits come later out of the
# increment's carry chain, so bits 1 to 7 enter the prev_known term one AND-OR each, in the order of their slack
# on the routed layout, the latest nearest the flop.
#
# The accept is inverted by a spare of its own, because the design's NOT (accepted OR reset) comes from a slow,
# heavily loaded buffer. Reset needs no term here, since the AND-OR that drives the flop already takes NOT reset.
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

# prev_known AND keep: bit 0 with the accept, then bits 1 to 5, 7 and 6 one AND-OR each, the latest nearest the flop
# prev_known comes from an INVx1 and reaches eight of these gates, so a spare buffer drives them.
known_q  buf  eco_pk       A=_034284_
refused  inv  eco_refused  A=_017672_
first    or4  eco_first    A=eco_refused B=eco_m0 C=eco_m0 D=eco_m0
known_0  and4 eco_known_0  A=eco_pk B=eco_first C=eco_first D=eco_first
known_1  ao21 eco_known_1  A1=eco_pk A2=eco_m1 B=eco_known_0
known_2  ao21 eco_known_2  A1=eco_pk A2=eco_m2 B=eco_known_1
known_3  ao21 eco_known_3  A1=eco_pk A2=eco_m3 B=eco_known_2
known_4  ao21 eco_known_4  A1=eco_pk A2=eco_m4 B=eco_known_3
known_5  ao21 eco_known_5  A1=eco_pk A2=eco_m5 B=eco_known_4
known_7  ao21 eco_known_7  A1=eco_pk A2=eco_m7 B=eco_known_5
known    ao21 eco_known    A1=eco_pk A2=eco_m6 B=eco_known_7
connect _113465_ A1 eco_known

# Clock gate of the frame registers
wake     or4  eco_wake     A=_018049_ B=_017672_ C=_017672_ D=_017672_
connect u_pstore.u_gate_frame.u_cell ENA eco_wake
