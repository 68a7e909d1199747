// Quadratic interleaver, the coded bit carried at a channel position

module sccc_interleaver (
  input  logic [10:0] position,
  output logic [10:0] coded_bit
);

  // sigma(p) = (31*p + 64*((p mod 32)^2 mod 32)) mod 2048
  logic [4:0]  low;
  logic [4:0]  square;
  logic [10:0] linear;

  assign low = position[4:0];
  assign square = 5'(low * low);
  assign linear = {position[5:0], 5'd0} - position;
  assign coded_bit = linear + {square, 6'd0};

endmodule
