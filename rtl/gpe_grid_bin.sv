// Grid binning. Each point reads its cell from the bank of its set and column, and one cycle after the read data
// arrives the updated word is written back. Updates that were not yet in the RAM when the read was sampled (the
// three writes behind the point) are forwarded, so points of one cell in consecutive cycles count exactly. The end
// token follows the last write and reports the set as binned.
module gpe_grid_bin
  import gpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pt_valid,
  input  logic                  pt_eof,
  input  logic                  pt_set,
  input  point_t                pt,
  input  logic [2:0]            pt_seg,
  input  logic [5:0]            pt_col,

  output logic [7:0]            bin_ren,
  output logic [7:0][6:0]       bin_raddr,
  output logic [7:0]            bin_wen,
  output logic [7:0][6:0]       bin_waddr,
  output logic [7:0][63:0]      bin_wdata,
  input  logic [7:0][63:0]      grid_rdata_q,

  output logic                  bin_done,
  output logic                  bin_done_set
);

  // Read issue
  logic               issue_valid;
  logic               issue_eof;
  logic               issue_set;
  logic [2:0]         issue_bank;
  logic [6:0]         issue_word;
  logic signed [15:0] issue_y;
  logic signed [7:0]  issue_x;
  logic [6:0]         issue_z;
  logic [7:0]         issue_read;
  logic               issue_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_eof <= 1'b0;
      issue_read <= '0;
    end else begin
      issue_valid <= pt_valid && !pt_eof;
      issue_eof <= pt_valid && pt_eof;
      issue_read <= (pt_valid && !pt_eof) ? 8'(1 << {pt_set, pt_col[1:0]}) : 8'd0;
    end
    issue_set <= pt_set;
  end

  // Each stage's point registers load only behind a valid point, and are read only with that point.
  gpe_clock_gate u_gate_issue (
    .clk       (clk),
    .rst       (rst),
    .enable    (pt_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bank <= {pt_set, pt_col[1:0]};
    issue_word <= {pt_seg, pt_col[5:2]};
    issue_y <= pt.y;
    issue_x <= pt.x[15:8];
    issue_z <= pt.z[14:8];
  end

  assign bin_ren = issue_read;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bin_raddr[k] = issue_word;
    end
  end

  // Stages after the read: wait for the macro, update, then the write register and two more that remember
  // what is still on its way into the RAM.
  logic               wait_valid;
  logic               wait_eof;
  logic               wait_set;
  logic [9:0]         wait_cell;
  logic signed [15:0] wait_y;
  logic signed [7:0]  wait_x;
  logic [6:0]         wait_z;

  logic               update_valid;
  logic               update_eof;
  logic               update_set;
  logic [9:0]         update_cell;
  logic [7:0]         update_bank;
  logic signed [15:0] update_y;
  logic signed [7:0]  update_x;
  logic [6:0]         update_z;
  logic [2:0]         update_hit;

  logic               write_valid;
  logic               write_eof;
  logic               write_set;
  logic [9:0]         write_cell;
  logic [63:0]        write_word;

  logic               held_valid  [2];
  logic [9:0]         held_cell0;
  logic [9:0]         held_cell1;
  logic [63:0]        held_word0;
  logic [63:0]        held_word1;

  logic               wait_clk;
  logic               update_clk;
  logic               write_clk;
  logic               held0_clk;
  logic               held1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      wait_eof <= 1'b0;
    end else begin
      wait_valid <= issue_valid;
      wait_eof <= issue_eof;
    end
    wait_set <= issue_set;
  end

  gpe_clock_gate u_gate_wait (
    .clk       (clk),
    .rst       (rst),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_cell <= {issue_bank, issue_word};
    wait_y <= issue_y;
    wait_x <= issue_x;
    wait_z <= issue_z;
  end

  // Forwarding compare, one cycle ahead: against the point now in update and the two writes behind it, which
  // are the three writes in flight when this point reaches update.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_eof <= 1'b0;
      update_hit <= '0;
    end else begin
      update_valid <= wait_valid;
      update_eof <= wait_eof;
      update_hit[0] <= wait_valid && update_valid && wait_cell == update_cell;
      update_hit[1] <= wait_valid && write_valid && wait_cell == write_cell;
      update_hit[2] <= wait_valid && held_valid[0] && wait_cell == held_cell0;
    end
    update_set <= wait_set;
  end

  gpe_clock_gate u_gate_update (
    .clk       (clk),
    .rst       (rst),
    .enable    (wait_valid),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_cell <= wait_cell;
    update_bank <= 8'(1 << wait_cell[9:7]);
    update_y <= wait_y;
    update_x <= wait_x;
    update_z <= wait_z;
  end

  // Cell update
  logic [63:0]        read_word;
  logic [63:0]        old_word;
  logic [1:0]         old_count;
  logic [6:0]         old_z_min;
  logic [6:0]         old_z_max;
  logic signed [15:0] old_y_min;
  logic signed [15:0] old_y_max;
  logic signed [7:0]  old_x_min;
  logic signed [7:0]  old_x_max;
  logic [1:0]         new_count;
  logic [6:0]         new_z_min;
  logic [6:0]         new_z_max;
  logic signed [15:0] new_y_min;
  logic signed [15:0] new_y_max;
  logic signed [7:0]  new_x_min;
  logic signed [7:0]  new_x_max;

  always_comb begin
    read_word = '0;
    for (int k = 0; k < 8; k++) begin
      if (update_bank[k]) begin
        read_word = read_word | grid_rdata_q[k];
      end
    end
  end

  always_comb begin
    if (update_hit[0]) begin
      old_word = write_word;
    end else if (update_hit[1]) begin
      old_word = held_word0;
    end else if (update_hit[2]) begin
      old_word = held_word1;
    end else begin
      old_word = read_word;
    end
  end

  assign old_count = old_word[1:0];
  assign old_z_min = old_word[8:2];
  assign old_z_max = old_word[15:9];
  assign old_y_min = old_word[31:16];
  assign old_y_max = old_word[47:32];
  assign old_x_min = old_word[55:48];
  assign old_x_max = old_word[63:56];

  always_comb begin
    new_count = (old_count == 2'd3) ? old_count : old_count + 2'd1;
    if (old_count == 2'd0) begin
      new_z_min = update_z;
      new_z_max = update_z;
      new_y_min = update_y;
      new_y_max = update_y;
      new_x_min = update_x;
      new_x_max = update_x;
    end else begin
      new_z_min = (update_z < old_z_min) ? update_z : old_z_min;
      new_z_max = (update_z > old_z_max) ? update_z : old_z_max;
      new_y_min = (update_y < old_y_min) ? update_y : old_y_min;
      new_y_max = (update_y > old_y_max) ? update_y : old_y_max;
      new_x_min = (update_x < old_x_min) ? update_x : old_x_min;
      new_x_max = (update_x > old_x_max) ? update_x : old_x_max;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_eof <= 1'b0;
      bin_wen <= '0;
    end else begin
      write_valid <= update_valid;
      write_eof <= update_eof;
      bin_wen <= update_valid ? update_bank : 8'd0;
    end
    write_set <= update_set;
  end

  gpe_clock_gate u_gate_write (
    .clk       (clk),
    .rst       (rst),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_cell <= update_cell;
    write_word <= {new_x_max, new_x_min, new_y_max, new_y_min, new_z_max, new_z_min, new_count};
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bin_waddr[k] = write_cell[6:0];
      bin_wdata[k] = write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
    end else begin
      held_valid[0] <= write_valid;
      held_valid[1] <= held_valid[0];
    end
  end

  gpe_clock_gate u_gate_held0 (
    .clk       (clk),
    .rst       (rst),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (held0_clk)
  );

  gpe_clock_gate u_gate_held1 (
    .clk       (clk),
    .rst       (rst),
    .enable    (held_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (held1_clk)
  );

  always_ff @(posedge held0_clk) begin
    held_cell0 <= write_cell;
    held_word0 <= write_word;
  end

  always_ff @(posedge held1_clk) begin
    held_cell1 <= held_cell0;
    held_word1 <= held_word0;
  end

  // The end token reaches the write register one cycle after the last write has gone in.
  assign bin_done = write_eof;
  assign bin_done_set = write_set;

endmodule
