// Shared types and sizes
package gpe_pkg;

  localparam int SEGMENTS = 8;
  localparam int COLUMNS = 64;
  localparam int SLICE_WORDS = 64;

  // Applied configuration, one copy per buffer set
  typedef struct packed {
    logic [7:0]        config_id;
    logic [15:0]       focal;
    logic [15:0]       cx;
    logic [15:0]       cy;
    logic [9:0]        width_beats;
    logic [12:0]       height_rows;
    logic [15:0]       col_scale;
    logic [15:0]       baseline;
    logic [4:0]        stride;
    logic [3:0]        iterations;
    logic signed [15:0] huber_k;
    logic [8:0][15:0]  bounds;
  } config_t;

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] z;
  } point_t;

  typedef struct packed {
    logic               valid;
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
  } plane_t;

  typedef struct packed {
    logic signed [63:0] sxx;
    logic signed [63:0] sxz;
    logic signed [63:0] sx;
    logic signed [63:0] szz;
    logic signed [63:0] sz;
    logic signed [63:0] s1;
    logic signed [63:0] sxy;
    logic signed [63:0] szy;
    logic signed [63:0] sy;
  } moments_t;

  // Column result codes
  localparam logic [3:0] COLUMN_NONE = 4'd8;
  localparam logic [3:0] COLUMN_UNKNOWN = 4'd9;

endpackage
