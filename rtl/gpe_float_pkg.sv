// Solver floating-point format
package gpe_float_pkg;

  localparam int EXPONENT_WIDTH = 12;

  // Value (-1)^sign x mantissa x 2^exponent; mantissa bit 31 is set unless the value is zero, which is all zeros
  typedef struct packed {
    logic                             sign;
    logic signed [EXPONENT_WIDTH-1:0] exponent;
    logic [31:0]                      mantissa;
  } float_t;

endpackage
