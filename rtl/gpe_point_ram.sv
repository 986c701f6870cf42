// One point store bank: fakeram_256x128 with its read data registered
module gpe_point_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata_q
);

  logic [127:0] rdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The macro's read data changes only after a read, so rdata_q loads one edge after each read and holds the same
  // value as an ungated register would. The gate needs no reset term because rdata_q has no reset.
  logic read_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_q <= ce & !we;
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
