// Symmetric pre-adders and the coefficient registers in front of the lanes
module chn_preadd #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic [31:0] first_sample [2],
  input  logic [31:0] second_sample [2],
  input  logic [63:0] mask_first_word,
  input  logic [63:0] mask_second_word,
  input  logic [31:0] coef_model,
  input  logic [31:0] coef_mask,
  input  logic        model_valid_gather,
  input  logic        model_first_gather,
  input  logic        model_last_gather,
  input  logic        model_centre_gather,
  input  logic        model_odd_gather,
  input  logic        mask_valid_gather,
  input  logic        mask_first_gather,
  input  logic        mask_last_gather,
  input  logic        mask_centre_gather,
  input  logic        mask_odd_gather,
  output logic [16:0] model_operand [LANES/2],
  output logic [15:0] model_coef [LANES/2],
  output logic [16:0] mask_operand [LANES/2],
  output logic [15:0] mask_coef [LANES/2],
  output logic        model_valid_preadd,
  output logic        model_first_preadd,
  output logic        model_last_preadd,
  output logic        mask_valid_preadd,
  output logic        mask_first_preadd,
  output logic        mask_last_preadd
);

  localparam int PAIRS = LANES / 4;

  function automatic logic [16:0] widen(input logic [15:0] value);
    return {value[15], value};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      model_valid_preadd <= 1'b0;
      mask_valid_preadd <= 1'b0;
    end else begin
      model_valid_preadd <= model_valid_gather;
      mask_valid_preadd <= mask_valid_gather;
    end
  end

  always_ff @(posedge clk) begin
    model_first_preadd <= model_first_gather;
    model_last_preadd <= model_last_gather;
    mask_first_preadd <= mask_first_gather;
    mask_last_preadd <= mask_last_gather;
  end

  // Model pairs
  // The mirror of the centre tap is not read, so its operand is forced to zero.
  for (genvar q = 0; q < PAIRS; q++) begin : g_model
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [15:0] mirror;
      logic [16:0] sum;

      assign mirror = (model_centre_gather && q == PAIRS - 1) ? 16'd0 : second_sample[q][16*part+:16];

      chn_prefix_add #(
        .WIDTH(17)
      ) u_add (
        .a   (widen(first_sample[q][16*part+:16])),
        .b   (widen(mirror)),
        .cin (1'b0),
        .sum (sum)
      );

      always_ff @(posedge clk) begin
        model_operand[2*q+part] <= sum;
        if (LANES == 8)
          model_coef[2*q+part] <= coef_model[16*q+:16];
        else
          model_coef[2*q+part] <= model_odd_gather ? coef_model[31:16] : coef_model[15:0];
      end
    end
  end

  // Masking pairs: ya I, ya Q, yc I, yc Q
  // u_mask0 is not read for the centre tap, so its half of the pair is zero.
  logic [16:0] mask_sum [4];
  logic        mask_clk;

  for (genvar part = 0; part < 4; part++) begin : g_mask
    logic [15:0] near;

    assign near = mask_centre_gather ? 16'd0 : mask_first_word[16*part+:16];

    chn_prefix_add #(
      .WIDTH(17)
    ) u_add (
      .a   (widen(near)),
      .b   (widen(mask_second_word[16*part+:16])),
      .cin (1'b0),
      .sum (mask_sum[part])
    );
  end

  chn_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_valid_gather),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  // With four lanes one product of each component is taken per cycle, ya with
  // ma in the even cycle and yc with mc in the odd one.
  if (LANES == 8) begin : g_mask_eight
    always_ff @(posedge mask_clk) begin
      for (int part = 0; part < 4; part++) begin
        mask_operand[part] <= mask_sum[part];
        mask_coef[part] <= coef_mask[16*(part/2)+:16];
      end
    end
  end else begin : g_mask_four
    always_ff @(posedge mask_clk) begin
      for (int part = 0; part < 2; part++) begin
        mask_operand[part] <= mask_odd_gather ? mask_sum[part+2] : mask_sum[part];
        mask_coef[part] <= mask_odd_gather ? coef_mask[31:16] : coef_mask[15:0];
      end
    end
  end

endmodule
