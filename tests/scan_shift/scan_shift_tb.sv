// Scan shift through all eight chains of a gate-level netlist at 100 MHz
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 64;

  logic clk_core = 1'b0;
  logic clk_disp = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  wire [63:0] m_axis_res_tdata;
  wire [1:0] m_axis_res_tuser;
  wire m_axis_res_tlast;
  wire m_axis_res_tvalid;
  wire s_axis_disp_tready;

  // Both clocks in phase, as from the tester
  always #5 clk_core = ~clk_core;
  always #5 clk_disp = ~clk_disp;

  hosta_gpe dut (
    .clk_core           (clk_core),
    .clk_disp           (clk_disp),
    .rst_core_n         (1'b1),
    .rst_disp_n         (1'b1),
    .s_axis_disp_tdata  (128'd0),
    .s_axis_disp_tuser  (2'd0),
    .s_axis_disp_tlast  (1'b0),
    .s_axis_disp_tvalid (1'b0),
    .s_axis_disp_tready (s_axis_disp_tready),
    .m_axis_res_tdata   (m_axis_res_tdata),
    .m_axis_res_tuser   (m_axis_res_tuser),
    .m_axis_res_tlast   (m_axis_res_tlast),
    .m_axis_res_tvalid  (m_axis_res_tvalid),
    .m_axis_res_tready  (1'b0),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  int expected_length [CHAINS];
  int measured_length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  int mismatches [CHAINS];
  int inverted_matches [CHAINS];
  int errors = 0;

  // Chain lengths from the order that the layout wrote
  task automatic read_chains(string path);
    int file;
    int chain;
    int index;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %s\n", chain, index, name) == 3) begin
      if (chain < 0 || chain >= CHAINS || index != expected_length[chain]) begin
        $fatal(1, "%s: chain %0d index %0d out of order", path, chain, index);
      end
      expected_length[chain]++;
    end
    $fclose(file);
  endtask

  initial begin
    string chains_file;
    int shifts;
    int longest;
    int seed;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chains_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] == 0 || expected_length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has %0d flops in %s", chain, expected_length[chain], chains_file);
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
      measured_length[chain] = 0;
    end
    shifts = longest + EXTRA;

    // A different random pattern on each chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < shifts; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1);
      end
    end

    // Inputs change on the falling edge, outputs are sampled just before it
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk_core);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, cycle, scan_out[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] == 0) begin
        $error("chain %0d: output still unknown after %0d shifts", chain, shifts);
        errors++;
      end else if (measured_length[chain] != expected_length[chain]) begin
        $error("chain %0d: output known after %0d shifts, but %0d flops in %s", chain, measured_length[chain],
               expected_length[chain], chains_file);
        errors++;
      end
      if (mismatches[chain] != 0) begin
        $error("chain %0d: %0d of %0d bits wrong (%0d match the pattern inverted)", chain, mismatches[chain],
               shifts - measured_length[chain] + 1, inverted_matches[chain]);
        errors++;
      end
      $display("chain %0d: length %0d, %0d bits shifted out, %0d wrong", chain, measured_length[chain],
               shifts - measured_length[chain] + 1, mismatches[chain]);
    end
    if (errors != 0) begin
      $fatal(1, "scan shift: %0d errors", errors);
    end
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

  // The chain's length is the first shift that makes its output known, since every flop starts unknown. Each scan
  // flop inverts (SDFH drives QN), so a chain of odd length gives the pattern inverted.
  task automatic check_output(int chain, int cycle, logic value);
    int length;
    bit expected;
    if (measured_length[chain] == 0) begin
      if ($isunknown(value)) begin
        return;
      end
      measured_length[chain] = cycle + 1;
    end
    length = measured_length[chain];
    expected = pattern[chain][cycle - length + 1] ^ length[0];
    if (value !== expected) begin
      mismatches[chain]++;
      if (value === ~expected) begin
        inverted_matches[chain]++;
      end
    end
  endtask

endmodule
