// One 40-bit accumulator of a lane group, which folds the registered carry-save products in a single cycle.
// The product vectors are compressed to two first, and the accumulator joins them only in the last 3:2 stage,
// so the loop from acc back to acc is one full adder and the prefix adder.
// On the first tap (load) the accumulator input is forced to zero, and acc holds while enable is low.
module chn_accum #(
  parameter int PRODUCTS = 2
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic enable,
  input  logic load,
  input  logic [PRODUCTS*40-1:0] prod_sum,
  input  logic [PRODUCTS*40-1:0] prod_carry,
  output logic [39:0] acc
);

  localparam int INPUTS = 2 * PRODUCTS;

  function automatic logic [79:0] compress(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  logic [39:0] addend [INPUTS];
  logic [39:0] previous;
  logic [39:0] merged_sum;
  logic [39:0] merged_carry;
  logic [39:0] total;

  // Product compression
  for (genvar product = 0; product < PRODUCTS; product++) begin : unpack
    assign addend[2*product] = prod_sum[40*product+:40];
    assign addend[2*product+1] = prod_carry[40*product+:40];
  end

  // A chain of 3:2 stages is as shallow as a tree for up to two products.
  for (genvar index = 0; index < INPUTS - 1; index++) begin : chain
    logic [39:0] partial_sum;
    logic [39:0] partial_carry;

    if (index == 0) begin : start
      assign partial_sum = addend[0];
      assign partial_carry = addend[1];
    end else begin : step
      assign {partial_carry, partial_sum} = compress(chain[index-1].partial_sum, chain[index-1].partial_carry, addend[index+1]);
    end
  end

  // Accumulator stage
  assign previous = load ? 40'd0 : acc;
  assign {merged_carry, merged_sum} = compress(chain[INPUTS-2].partial_sum, chain[INPUTS-2].partial_carry, previous);

  chn_prefix_add #(
    .WIDTH(40)
  ) u_adder (
    .a(merged_sum),
    .b(merged_carry),
    .cin(1'b0),
    .sum(total)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acc <= 40'd0;
    end else if (enable) begin
      acc <= total;
    end
  end

endmodule
