// One grid bank: fakeregfile_128x64 with its read data registered
module gpe_grid_ram (
  input  logic        clk,
  input  logic        scan_en,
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

  // The macro's read data changes only after a read, so rdata_q loads one edge after each read and holds the same
  // value as an ungated register would. The gate needs no reset term because rdata_q has no reset.
  logic read_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_q <= ren;
  end

  gpe_clock_gate u_gate_read (
    .clk       (clk),
    .rst       (1'b0),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= rdata;
  end

endmodule
