// Differential residual and range check

module tamarack_zc_residual
  import tamarack_zc_pkg::*;
(
  input  logic [DEPTH_BITS-1:0] plus_first,
  input  logic [DEPTH_BITS-1:0] plus_second,
  input  logic [DEPTH_BITS-1:0] minus_first,
  input  logic [DEPTH_BITS-1:0] minus_second,
  output logic [6:0]            residual,
  output logic                  fits
);

  // The residual lies within +-2^25, so 26 bits hold it exactly.
  localparam int WIDTH = DEPTH_BITS + 2;
  localparam int UPPER = WIDTH - 6;

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] third;
  logic [WIDTH-1:0] fourth;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] shifted_carry;
  logic [WIDTH-1:0] majority;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [6:0]       low;
  logic [UPPER-1:0] upper_sum;
  logic [UPPER-1:0] upper_carry;
  logic [UPPER-1:0] upper_half;
  logic             zero_upper;
  logic             ones_upper;

  // operands, subtrahends inverted
  assign first = WIDTH'(plus_first);
  assign second = WIDTH'(plus_second);
  assign third = ~WIDTH'(minus_first);
  assign fourth = ~WIDTH'(minus_second);

  // Compress the four operands to a sum and a carry word. The empty low bit of each
  // carry word takes the +1 that completes one of the two negations.
  assign partial_sum = first ^ second ^ third;
  assign partial_carry = (first & second) | (first & third) | (second & third);
  assign shifted_carry = {partial_carry[WIDTH-2:0], 1'b1};
  assign sum = partial_sum ^ shifted_carry ^ fourth;
  assign majority = (partial_sum & shifted_carry) | (partial_sum & fourth) | (shifted_carry & fourth);
  assign carry = {majority[WIDTH-2:0], 1'b1};

  // low bits and the carry into bit 6
  assign low = {1'b0, sum[5:0]} + {1'b0, carry[5:0]};
  assign residual = {sum[6] ^ carry[6] ^ low[6], low[5:0]};

  // The residual fits when bits 25:6 of sum + carry are all zeros or all ones. Each case
  // is checked bit by bit against the carries it would need, without a carry chain.
  assign upper_sum = sum[WIDTH-1:6];
  assign upper_carry = carry[WIDTH-1:6];
  assign upper_half = upper_sum ^ upper_carry;
  assign zero_upper = (upper_half == {upper_sum[UPPER-2:0] | upper_carry[UPPER-2:0], low[6]});
  assign ones_upper = (~upper_half == {upper_sum[UPPER-2:0] & upper_carry[UPPER-2:0], low[6]});
  assign fits = zero_upper || ones_upper;

endmodule
