// Four-state check that no control output is unknown once both resets have acted
`timescale 1ns/1ps
module hosta_gpe_reset_x_tb;

  logic clk_core = 1'b0;
  logic clk_disp = 1'b0;
  logic rst_core_n;
  logic rst_disp_n;
  logic [127:0] s_axis_disp_tdata;
  logic [1:0] s_axis_disp_tuser;
  logic s_axis_disp_tlast;
  logic s_axis_disp_tvalid;
  logic s_axis_disp_tready;
  logic [63:0] m_axis_res_tdata;
  logic [1:0] m_axis_res_tuser;
  logic m_axis_res_tlast;
  logic m_axis_res_tvalid;
  logic m_axis_res_tready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #0.4545 clk_core = ~clk_core;
  always #0.625 clk_disp = ~clk_disp;

  hosta_gpe dut (
    .clk_core           (clk_core),
    .clk_disp           (clk_disp),
    .rst_core_n         (rst_core_n),
    .rst_disp_n         (rst_disp_n),
    .s_axis_disp_tdata  (s_axis_disp_tdata),
    .s_axis_disp_tuser  (s_axis_disp_tuser),
    .s_axis_disp_tlast  (s_axis_disp_tlast),
    .s_axis_disp_tvalid (s_axis_disp_tvalid),
    .s_axis_disp_tready (s_axis_disp_tready),
    .m_axis_res_tdata   (m_axis_res_tdata),
    .m_axis_res_tuser   (m_axis_res_tuser),
    .m_axis_res_tlast   (m_axis_res_tlast),
    .m_axis_res_tvalid  (m_axis_res_tvalid),
    .m_axis_res_tready  (m_axis_res_tready),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  int errors = 0;
  int beats = 0;
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    if (m_axis_res_tvalid === 1'b1 && m_axis_res_tready) begin
      beats++;
    end
  end

  // Control outputs, and the qualifiers of a valid beat
  always @(posedge clk_core) begin
    if (checking) begin
      if ($isunknown(m_axis_res_tvalid)) begin
        errors++;
        $display("unknown m_axis_res_tvalid at %0t", $time);
      end else if (m_axis_res_tvalid && $isunknown({m_axis_res_tuser, m_axis_res_tlast})) begin
        errors++;
        $display("unknown m_axis_res_tuser or tlast on a valid beat at %0t", $time);
      end
      if ($isunknown(scan_out)) begin
        errors++;
        $display("unknown scan_out at %0t", $time);
      end
    end
  end

  always @(posedge clk_disp) begin
    if (checking && $isunknown(s_axis_disp_tready)) begin
      errors++;
      $display("unknown s_axis_disp_tready at %0t", $time);
    end
  end

  // Configuration packet: focal 1000, cx 64, cy 48, 16 beats by 8 rows, stride 1, 2 iterations
  function automatic logic [127:0] config_beat(int index);
    logic [127:0] beat = '0;
    case (index)
      0: beat = {16'h0201, 16'h4CCD, 16'h8000, 16'd8, 16'd16, 16'd768, 16'd1024, 16'd16000};
      1: beat = {16'd2560, 16'd2048, 16'd1536, 16'd1280, 16'd1024, 16'd768, 16'd512, 16'd26};
      default: beat = {96'd0, 16'd5120, 16'd3840};
    endcase
    return beat;
  endfunction

  task automatic send(input logic [127:0] data, input logic [1:0] user, input logic last);
    s_axis_disp_tdata <= data;
    s_axis_disp_tuser <= user;
    s_axis_disp_tlast <= last;
    s_axis_disp_tvalid <= 1'b1;
    @(posedge clk_disp);
    while (!s_axis_disp_tready) @(posedge clk_disp);
    s_axis_disp_tvalid <= 1'b0;
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_disp_n = 1'b0;
    s_axis_disp_tvalid = 1'b0;
    s_axis_disp_tdata = 'x;
    s_axis_disp_tuser = 'x;
    s_axis_disp_tlast = 'x;
    m_axis_res_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets for the minimum length, then a margin for the synchronizers and the hold.
    // +skip_reset leaves them released from the start, which must fail.
    if ($test$plusargs("skip_reset")) begin
      rst_core_n = 1'b1;
      rst_disp_n = 1'b1;
    end
    repeat (16) @(posedge clk_disp);
    rst_core_n = 1'b1;
    rst_disp_n = 1'b1;
    repeat (12) @(posedge clk_core);
    checking = 1'b1;

    // The grid clear, then one configuration and one frame
    repeat (200) @(posedge clk_core);
    for (int index = 0; index < 3; index++) begin
      send(config_beat(index), 2'b10, index == 2);
    end
    for (int row = 0; row < 8; row++) begin
      for (int beat = 0; beat < 16; beat++) begin
        send({8{16'd640 + 16'(row * 16)}}, {1'b0, row == 0 && beat == 0}, beat == 15);
      end
    end
    repeat (6000) @(posedge clk_core);

    if (beats < 26) begin
      errors++;
      $display("only %0d result beats, expected a report and a frame result", beats);
    end
    if (errors == 0) begin
      $display("RESET-X PASS: %0d result beats, no unknown control output", beats);
      $finish;
    end
    $error("RESET-X FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #50000;
    $error("RESET-X FAIL: watchdog");
    $finish;
  end

endmodule
