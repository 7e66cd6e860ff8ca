// Signed 17x16 multiplier that stops at carry-save form, so the lane register holds two vectors.
// We Booth-recode b in radix 4 into eight digits, each of which selects 0, a or 2a and may invert it.
// The sign extension of every row is replaced by constant ones, which keeps the nine rows narrow,
// and a Wallace tree of 3:2 compressors reduces them to two vectors whose sum is a*b modulo 2^40.
module chn_mul_cs (
  input  logic signed [16:0] a,
  input  logic signed [15:0] b,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;

  function automatic logic [79:0] compress(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  logic [17:0] partial [DIGITS];
  logic [DIGITS-1:0] negative;
  logic [39:0] row [ROWS];
  logic [39:0] first_sum [3];
  logic [39:0] first_carry [3];
  logic [39:0] second_sum [2];
  logic [39:0] second_carry [2];
  logic [39:0] third_sum;
  logic [39:0] third_carry;

  // Booth digits
  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [2:0] window;
    logic [2:0] select;
    logic [17:0] multiple;

    if (digit == 0) begin : first
      assign window = {b[1:0], 1'b0};
    end else begin : other
      assign window = b[2*digit+1:2*digit-1];
    end

    // The select bits are {negate, two, one}. Window 3'b111 is a negative zero and is taken as plain zero.
    always_comb begin
      case (window)
        3'b001, 3'b010: select = 3'b001;
        3'b011: select = 3'b010;
        3'b100: select = 3'b110;
        3'b101, 3'b110: select = 3'b101;
        default: select = 3'b000;
      endcase
    end

    assign multiple = ({18{select[0]}} & {a[16], a}) | ({18{select[1]}} & {a, 1'b0});
    assign partial[digit] = multiple ^ {18{select[2]}};
    assign negative[digit] = select[2];
  end

  // Partial product rows
  // A row holds the one's complement of a negative multiple. The missing +1 of digit d
  // goes into the free column 2d of the next row, and the last one into a row of its own.
  assign row[0] = {20'd0, ~partial[0][17], partial[0][17], partial[0]};

  for (genvar digit = 1; digit < DIGITS - 1; digit++) begin : middle
    logic [39:0] shifted;
    logic [39:0] increment;

    assign shifted = {22'd1, ~partial[digit][17], partial[digit][16:0]} << (2 * digit);
    assign increment = {39'd0, negative[digit-1]} << (2 * digit - 2);
    assign row[digit] = shifted | increment;
  end

  assign row[DIGITS-1] = {8'hff, ~partial[DIGITS-1][17], partial[DIGITS-1][16:0], 1'b0, negative[DIGITS-2], 12'd0};
  assign row[DIGITS] = {25'd0, negative[DIGITS-1], 14'd0};

  // Wallace tree, four full-adder levels
  // We chose this grouping because it leaves the fewest half adders of all four-level groupings.
  assign {first_carry[0], first_sum[0]} = compress(row[0], row[7], row[8]);
  assign {first_carry[1], first_sum[1]} = compress(row[1], row[2], row[3]);
  assign {first_carry[2], first_sum[2]} = compress(row[4], row[5], row[6]);

  assign {second_carry[0], second_sum[0]} = compress(first_sum[0], first_sum[2], first_carry[2]);
  assign {second_carry[1], second_sum[1]} = compress(first_carry[0], first_sum[1], first_carry[1]);

  assign {third_carry, third_sum} = compress(second_carry[0], second_sum[1], second_carry[1]);

  // Bits 39 to 32 of sum are always one and bits 39 to 33 of carry always zero,
  // so a product register without reset loses them in synthesis.
  assign {carry, sum} = compress(third_sum, third_carry, second_sum[0]);

endmodule
