// Rounds a 40-bit sum at a scale of 2^15 half to even, and saturates it to a 16-bit sample.
module chn_round_sat (
  input  logic [39:0] value,
  output logic [15:0] result
);

  logic round_up;
  logic negative;
  logic in_range;
  logic at_maximum;
  logic saturate;
  logic [15:0] limit;
  logic [15:0] rounded;

  // Round half to even
  assign round_up = value[14] & ((|value[13:0]) | value[15]);

  // Saturation is decided on the quotient before rounding, so the increment needs only 16 bits.
  // Rounding then overflows only from 32767, and that case saturates as well.
  assign negative = value[39];
  assign in_range = (value[39:30] == {10{negative}});
  assign at_maximum = (value[30:15] == 16'h7fff);

  chn_prefix_add #(
    .WIDTH(16)
  ) u_increment (
    .a(value[30:15]),
    .b(16'd0),
    .cin(round_up),
    .sum(rounded)
  );

  // Saturate
  assign saturate = !in_range || (round_up && at_maximum);
  assign limit = negative ? 16'h8000 : 16'h7fff;
  assign result = saturate ? limit : rounded;

endmodule
