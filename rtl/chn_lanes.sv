// Multiply lanes with their carry-save product registers, and the four accumulators
module chn_lanes #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic [16:0] model_operand [LANES/2],
  input  logic [15:0] model_coef [LANES/2],
  input  logic [16:0] mask_operand [LANES/2],
  input  logic [15:0] mask_coef [LANES/2],
  input  logic        model_valid_preadd,
  input  logic        model_first_preadd,
  input  logic        model_last_preadd,
  input  logic        mask_valid_preadd,
  input  logic        mask_first_preadd,
  input  logic        mask_last_preadd,
  output logic [39:0] model_acc [2],
  output logic [39:0] mask_acc [2],
  output logic        model_closing,
  output logic        model_round,
  output logic        mask_round
);

  localparam int GROUP = LANES / 2;
  localparam int PRODUCTS = LANES / 4;

  logic [39:0] model_sum [GROUP];
  logic [39:0] model_carry [GROUP];
  logic [39:0] mask_sum [GROUP];
  logic [39:0] mask_carry [GROUP];
  logic        model_valid_product;
  logic        model_last_product;
  logic        mask_last_product;
  logic        mask_valid_product;
  logic        mask_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      model_valid_product <= 1'b0;
      mask_valid_product <= 1'b0;
      model_round <= 1'b0;
      mask_round <= 1'b0;
    end else begin
      model_valid_product <= model_valid_preadd;
      mask_valid_product <= mask_valid_preadd;
      model_round <= model_valid_product && model_last_product;
      mask_round <= mask_valid_product && mask_last_product;
    end
  end

  always_ff @(posedge clk) begin
    model_last_product <= model_last_preadd;
    mask_last_product <= mask_last_preadd;
  end

  assign model_closing = model_valid_product && model_last_product;

  // Lanes
  // The first half of the lanes serves the model filter and the second half
  // the masking filters. Only the masking lanes have long idle phases.
  chn_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_valid_preadd),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [39:0] sum;
    logic [39:0] carry;

    if (lane < GROUP) begin : g_model
      chn_mul_cs u_mul (
        .a     (model_operand[lane]),
        .b     (model_coef[lane]),
        .sum   (sum),
        .carry (carry)
      );

      always_ff @(posedge clk) begin
        model_sum[lane] <= sum;
        model_carry[lane] <= carry;
      end
    end else begin : g_mask
      chn_mul_cs u_mul (
        .a     (mask_operand[lane-GROUP]),
        .b     (mask_coef[lane-GROUP]),
        .sum   (sum),
        .carry (carry)
      );

      always_ff @(posedge mask_clk) begin
        mask_sum[lane-GROUP] <= sum;
        mask_carry[lane-GROUP] <= carry;
      end
    end
  end

  // Accumulators, I from the even lanes of a group and Q from the odd ones
  for (genvar part = 0; part < 2; part++) begin : g_acc
    logic [PRODUCTS*40-1:0] model_sums;
    logic [PRODUCTS*40-1:0] model_carries;
    logic [PRODUCTS*40-1:0] mask_sums;
    logic [PRODUCTS*40-1:0] mask_carries;
    logic                   model_first_product;
    logic                   mask_first_product;

    // Each accumulator has its own copy of the first-tap select, placed with
    // it. A single register drove all 80 select inputs of a pair, 1.1 mm
    // apart, through three buffer stages. Synthesis would merge the copies,
    // so they are kept.
    (* keep *) always_ff @(posedge clk) begin
      model_first_product <= model_first_preadd;
      mask_first_product <= mask_first_preadd;
    end

    for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
      assign model_sums[40*product+:40] = model_sum[2*product+part];
      assign model_carries[40*product+:40] = model_carry[2*product+part];
      assign mask_sums[40*product+:40] = mask_sum[2*product+part];
      assign mask_carries[40*product+:40] = mask_carry[2*product+part];
    end

    chn_accum #(
      .PRODUCTS(PRODUCTS)
    ) u_model_acc (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .enable     (model_valid_product),
      .load       (model_first_product),
      .prod_sum   (model_sums),
      .prod_carry (model_carries),
      .acc        (model_acc[part])
    );

    chn_accum #(
      .PRODUCTS(PRODUCTS)
    ) u_mask_acc (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .enable     (mask_valid_product),
      .load       (mask_first_product),
      .prod_sum   (mask_sums),
      .prod_carry (mask_carries),
      .acc        (mask_acc[part])
    );
  end

endmodule
