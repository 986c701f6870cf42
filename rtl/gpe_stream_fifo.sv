// Disparity stream FIFO between clk_disp and clk_core. Eight entries are written on clk_disp, each behind its own
// clock gate, and read on clk_core through a multiplexer selected by the read pointer. Gray pointers cross through
// gpe_sync, and an entry is read only after the synchronized write pointer shows it written, so it is stable while
// read. The write pointer is cleared only with the core's reset, so that after a disparity reset alone the core
// side can drain what the FIFO still holds.
module gpe_stream_fifo #(
  parameter int WIDTH = 131
) (
  input  logic             scan_en,

  // Write side
  input  logic             clk_disp,
  input  logic             disp_rst,
  input  logic             pointer_rst,
  input  logic             core_ready_disp,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,

  // Read side
  input  logic             clk_core,
  input  logic             core_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 8;

  // Write pointer and full flag
  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] wr_binary_next;
  logic [3:0] wr_gray_next;
  logic [3:0] rd_gray_disp;
  logic       write;
  logic       full_next;

  assign write = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + {3'd0, write};
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);
  assign full_next = wr_gray_next == {~rd_gray_disp[3:2], rd_gray_disp[1:0]};

  always_ff @(posedge clk_disp) begin
    if (pointer_rst) begin
      wr_binary <= 4'd0;
      wr_gray <= 4'd0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
    end
  end

  always_ff @(posedge clk_disp) begin
    if (disp_rst) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= !full_next & core_ready_disp;
    end
  end

  gpe_sync #(.WIDTH(4)) u_sync_rd_gray (
    .clk (clk_disp),
    .d   (rd_gray),
    .q   (rd_gray_disp)
  );

  // Storage
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = write & (wr_binary[2:0] == 3'(i));

    gpe_clock_gate u_gate (
      .clk       (clk_disp),
      .rst       (pointer_rst),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  // Read pointer and empty flag
  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] rd_binary_next;
  logic [3:0] rd_gray_next;
  logic [3:0] wr_gray_core;
  logic       empty;

  assign rd_binary_next = rd_binary + {3'd0, rd_valid & rd_ready};
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      rd_binary <= 4'd0;
      rd_gray <= 4'd0;
      empty <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;
      empty <= rd_gray_next == wr_gray_core;
    end
  end

  gpe_sync #(.WIDTH(4)) u_sync_wr_gray (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  assign rd_valid = !empty;
  assign rd_data = entry[rd_binary[2:0]];

endmodule
