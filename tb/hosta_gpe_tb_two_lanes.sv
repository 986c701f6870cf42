// The testbench with two IRLS lanes in the design and in the bench's throughput check
config hosta_gpe_tb_two_lanes;
  design hosta_gpe_tb;
  instance hosta_gpe_tb use #(.LANES(2));
  instance hosta_gpe_tb.dut use #(.LANES(2));
endconfig
