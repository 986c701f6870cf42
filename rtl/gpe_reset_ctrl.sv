// Reset synchronizers and ordering between the two clock domains. Each reset port is synchronized in its own
// domain and its copy is synchronized into the other. A core reset first drops core_ready and puts the core logic
// into reset only CORE_HOLD cycles later, once s_axis_disp_tready is known to be low. A disparity reset holds the
// write side and asks the core side to flush.
module gpe_reset_ctrl #(
  parameter int CORE_HOLD = 6
) (
  input  logic clk_core,
  input  logic clk_disp,
  input  logic rst_core_n,
  input  logic rst_disp_n,

  input  logic core_ready,

  output logic core_reset_request,
  output logic core_rst,
  output logic disp_flush,

  output logic disp_rst,
  output logic core_rst_disp,
  output logic core_ready_disp
);

  // Port synchronizers
  logic core_port_q;
  logic disp_port_q;

  gpe_sync u_sync_core_port (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_port_q)
  );

  gpe_sync u_sync_disp_port (
    .clk (clk_disp),
    .d   (rst_disp_n),
    .q   (disp_port_q)
  );

  assign core_reset_request = !core_port_q;

  // Core logic reset after the hold
  logic [CORE_HOLD-1:0] hold_shift;

  always_ff @(posedge clk_core) begin
    hold_shift <= {hold_shift[CORE_HOLD-2:0], core_reset_request};
    core_rst <= core_reset_request & hold_shift[CORE_HOLD-1];
  end

  // Copies across the domains
  logic disp_copy_q;
  logic core_copy_q;

  gpe_sync u_sync_disp_copy (
    .clk (clk_core),
    .d   (disp_port_q),
    .q   (disp_copy_q)
  );

  gpe_sync u_sync_core_copy (
    .clk (clk_disp),
    .d   (core_rst),
    .q   (core_copy_q)
  );

  assign disp_flush = !disp_copy_q;
  assign disp_rst = !disp_port_q | core_copy_q;
  assign core_rst_disp = core_copy_q;

  // core_ready into the write side
  gpe_sync u_sync_ready (
    .clk (clk_disp),
    .d   (core_ready),
    .q   (core_ready_disp)
  );

endmodule
