// Port trace of hosta_gpe, bound into the design for the lockstep comparison
module hosta_gpe_port_trace (
  input logic        clk_core,
  input logic        clk_disp,
  input logic        rst_core_n,
  input logic        rst_disp_n,
  input logic        s_axis_disp_tready,
  input logic [63:0] m_axis_res_tdata,
  input logic [1:0]  m_axis_res_tuser,
  input logic        m_axis_res_tlast,
  input logic        m_axis_res_tvalid,
  input logic        m_axis_res_tready
);

  // The trace goes to the file that +trace_file names, so that the bench's own output stays as it is
  int trace = 0;
  string trace_name;

  initial begin
    if ($value$plusargs("trace_file=%s", trace_name)) trace = $fopen(trace_name, "w");
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

  // Result stream, once per clk_core cycle
  // Data, user and last are free while tvalid is low, so they are printed only with it.
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    if (trace != 0) begin
      if (m_axis_res_tvalid)
        $fdisplay(trace, "core %0d rst_n %b tvalid 1 tdata %h tuser %b tlast %b tready %b", core_cycle, rst_core_n,
                  m_axis_res_tdata, m_axis_res_tuser, m_axis_res_tlast, m_axis_res_tready);
      else
        $fdisplay(trace, "core %0d rst_n %b tvalid 0 tready %b", core_cycle, rst_core_n, m_axis_res_tready);
    end
    core_cycle <= core_cycle + 1;
  end

  // Disparity stream, once per clk_disp cycle
  longint disp_cycle = 0;

  always @(posedge clk_disp) begin
    if (trace != 0)
      $fdisplay(trace, "disp %0d rst_n %b tready %b", disp_cycle, rst_disp_n, s_axis_disp_tready);
    disp_cycle <= disp_cycle + 1;
  end

endmodule

bind hosta_gpe hosta_gpe_port_trace u_port_trace (
  .clk_core           (clk_core),
  .clk_disp           (clk_disp),
  .rst_core_n         (rst_core_n),
  .rst_disp_n         (rst_disp_n),
  .s_axis_disp_tready (s_axis_disp_tready),
  .m_axis_res_tdata   (m_axis_res_tdata),
  .m_axis_res_tuser   (m_axis_res_tuser),
  .m_axis_res_tlast   (m_axis_res_tlast),
  .m_axis_res_tvalid  (m_axis_res_tvalid),
  .m_axis_res_tready  (m_axis_res_tready)
);
