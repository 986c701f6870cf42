# Release 3.4: a grid cell with one point has points again in segments 4 to 7
# The points flag u_classify.prod_points[b] was count bit 1 of the read word of bank b in the set that sweep_set
# selects. It becomes that OR (count bit 0 of the same word AND bit 2 of prep_seg, the segment index in step with
# the read data). The read-data and prep_seg flops give inverted outputs, so the nets below carry NOT rdata_q and
# NOT prep_seg[2]. sweep_set is taken from the two buffered nets that already steer the bit 1 muxes.
#
# Per bank, one gate of four spare kinds:
#   low     = NOT sweep_set AND NOT bit0(set 0)
#   select  = (sweep_set AND NOT bit0(set 1)) OR low, which is NOT bit0 of the selected set
#   far     = NOT (NOT prep_seg[2] OR select), which is prep_seg[2] AND bit0 of the selected set
#   points  = old flag OR far, onto the flop's D input
#
# Nets: sweep_set net7429, NOT sweep_set net7417, NOT prep_seg[2] _001903_

# bank 0: bit 0 of u_grid_ram_g0_b0 _013301_, of u_grid_ram_g1_b0 _013365_, old flag _048091_
b0_low     and4 eco_b0_low    A=net7417 B=_013301_ C=_013301_ D=_013301_
b0_select  ao21 eco_b0_select A1=net7429 A2=_013365_ B=eco_b0_low
b0_far     nor2 eco_b0_far    A=_001903_ B=eco_b0_select
b0_points  or4  eco_b0_points A=_048091_ B=eco_b0_far C=eco_b0_far D=eco_b0_far
connect u_classify.prod_points[0]$_DFF_P_ D eco_b0_points

# bank 1: bit 0 _013984_ (set 0), _013792_ (set 1), old flag _048092_
b1_low     and4 eco_b1_low    A=net7417 B=_013984_ C=_013984_ D=_013984_
b1_select  ao21 eco_b1_select A1=net7429 A2=_013792_ B=eco_b1_low
b1_far     nor2 eco_b1_far    A=_001903_ B=eco_b1_select
b1_points  or4  eco_b1_points A=_048092_ B=eco_b1_far C=eco_b1_far D=eco_b1_far
connect u_classify.prod_points[1]$_DFF_P_ D eco_b1_points

# bank 2: bit 0 _013920_ (set 0), _013728_ (set 1), old flag _048093_
b2_low     and4 eco_b2_low    A=net7417 B=_013920_ C=_013920_ D=_013920_
b2_select  ao21 eco_b2_select A1=net7429 A2=_013728_ B=eco_b2_low
b2_far     nor2 eco_b2_far    A=_001903_ B=eco_b2_select
b2_points  or4  eco_b2_points A=_048093_ B=eco_b2_far C=eco_b2_far D=eco_b2_far
connect u_classify.prod_points[2]$_DFF_P_ D eco_b2_points

# bank 3: bit 0 _013856_ (set 0), _013664_ (set 1), old flag _048094_
b3_low     and4 eco_b3_low    A=net7417 B=_013856_ C=_013856_ D=_013856_
b3_select  ao21 eco_b3_select A1=net7429 A2=_013664_ B=eco_b3_low
b3_far     nor2 eco_b3_far    A=_001903_ B=eco_b3_select
b3_points  or4  eco_b3_points A=_048094_ B=eco_b3_far C=eco_b3_far D=eco_b3_far
connect u_classify.prod_points[3]$_DFF_P_ D eco_b3_points
