// Clock gate: the kit's integrated gating cell, held open in reset and in scan shift
module gpe_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  assign open = enable | rst;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
