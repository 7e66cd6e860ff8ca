// Kogge-Stone adder, written out because a plain + maps to a slow carry chain at this width.
// Level k joins each generate/propagate pair with the one 2^(k-1) bits below it,
// so every carry is known after ceil(log2(WIDTH)) levels with a fanout of two.
module chn_prefix_add #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic cin,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] g [LEVELS+1];
  logic [WIDTH-1:0] p [LEVELS];

  // Bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;
  assign g[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & cin};
  assign p[0] = half_sum;

  // Prefix levels
  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int SPAN = 1 << (level - 1);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : node
      if (bit_index < SPAN) begin : pass
        assign g[level][bit_index] = g[level-1][bit_index];
      end else begin : combine
        assign g[level][bit_index] = g[level-1][bit_index] | (p[level-1][bit_index] & g[level-1][bit_index-SPAN]);
      end

      // The last level needs no propagate
      if (level < LEVELS) begin : group
        if (bit_index < SPAN) begin : pass
          assign p[level][bit_index] = p[level-1][bit_index];
        end else begin : combine
          assign p[level][bit_index] = p[level-1][bit_index] & p[level-1][bit_index-SPAN];
        end
      end
    end
  end

  // Sum bits
  assign sum = half_sum ^ {g[LEVELS][WIDTH-2:0], cin};

endmodule
