// Signed radix-4 Booth multiplier that stops at carry-save form: sum + carry equals a x b modulo 2^WIDTH
module gpe_booth_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 48
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int remaining;
    count = 0;
    remaining = rows;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      count++;
    end
    return count;
  endfunction

  function automatic int rows_at(input int level);
    int remaining;
    remaining = ROWS;
    for (int step = 0; step < level; step++) begin
      remaining = rows_after(remaining);
    end
    return remaining;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [B_WIDTH:0]  b_extended;
  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0]  partial_rows [ROWS];

  assign b_extended = {b, 1'b0};

  // Partial products
  // The +1 of a negated row is placed in bit 2i of the next row, which is always zero there.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : partial
    logic                  one;
    logic                  two;
    logic [A_WIDTH:0]      selected;
    logic [WIDTH-1:0]      extended;
    logic [WIDTH-1:0]      shifted;

    assign one = b_extended[2*digit+1] ^ b_extended[2*digit];
    assign two = (b_extended[2*digit+2] & ~b_extended[2*digit+1] & ~b_extended[2*digit])
               | (~b_extended[2*digit+2] & b_extended[2*digit+1] & b_extended[2*digit]);
    assign negative[digit] = b_extended[2*digit+2];
    assign selected = ({(A_WIDTH+1){one}} & {a[A_WIDTH-1], a})
                    | ({(A_WIDTH+1){two}} & {a, 1'b0});
    assign extended = {{(WIDTH-A_WIDTH-1){selected[A_WIDTH] ^ negative[digit]}},
                       selected ^ {(A_WIDTH+1){negative[digit]}}};
    assign shifted = extended << (2 * digit);

    if (digit == 0) begin : first
      assign partial_rows[digit] = shifted;
    end else begin : later
      assign partial_rows[digit] = shifted | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign partial_rows[DIGITS] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);

  // Row-wise 3:2 reduction
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] next [rows_after(COUNT)];

    if (level == 0) begin : start
      assign current = partial_rows;
    end else begin : chain
      assign current = reduce[level-1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = current[3*group];
      assign y = current[3*group+1];
      assign z = current[3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign next[2*group] = x ^ y ^ z;
      assign next[2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : pass
      assign next[row-GROUPS] = current[row];
    end
  end

  if (LEVELS == 0) begin : direct
    assign sum = partial_rows[0];
    assign carry = partial_rows[1];
  end else begin : reduced
    assign sum = reduce[LEVELS-1].next[0];
    assign carry = reduce[LEVELS-1].next[1];
  end

endmodule
