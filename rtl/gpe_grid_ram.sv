// One grid bank: fakeregfile_128x64 with its read data registered
module gpe_grid_ram (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata_q
);

  logic [63:0] rdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    rdata_q <= rdata;
  end

endmodule
