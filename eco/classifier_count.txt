# Release 3.2: a grid cell counts for the classifier only with two points or more
# Each cell's "has points" flag u_classify.prod_points[b] was (count != 0) of the read word of bank b in the set that
# sweep_set selects, and becomes count bit 1 alone. Count bit 0 enters each cone once per set, always beside bit 1
# in an OR, so moving that input onto the bit 1 net of the same read-data register gives the new function with no
# new gate. The read-data flops give inverted outputs, so the nets below carry NOT rdata_q.

# bank 0: NAND2 of the two inverted bits per set, into the set mux (AO32)
connect _072042_ A _013302_    # set 0: u_grid_ram_g0_b0.rdata_q[0] -> [1]
connect _072043_ A _013366_    # set 1: u_grid_ram_g1_b0.rdata_q[0] -> [1]

# bank 1: inverters of bit 0 into the set mux (AO221), whose third term carries bit 1
connect _071667_ A _013985_    # set 0: u_grid_ram_g0_b1.rdata_q[0] -> [1]
connect _071665_ A _013793_    # set 1: u_grid_ram_g1_b1.rdata_q[0] -> [1]

# bank 2: bit 0 straight into the set mux (OAI21 and OA21)
connect _097230_ A1 _013921_   # set 0: u_grid_ram_g0_b2.rdata_q[0] -> [1]
connect _097231_ A1 _013729_   # set 1: u_grid_ram_g1_b2.rdata_q[0] -> [1]

# bank 3: as bank 1
connect _071666_ A _013857_    # set 0: u_grid_ram_g0_b3.rdata_q[0] -> [1]
connect _071664_ A _013665_    # set 1: u_grid_ram_g1_b3.rdata_q[0] -> [1]
