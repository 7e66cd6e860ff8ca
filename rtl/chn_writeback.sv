// Rounding, high-band subtraction and the write-back registers of both groups
module chn_writeback (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic [39:0] model_acc [2],
  input  logic [39:0] mask_acc [2],
  input  logic        model_closing,
  input  logic        model_round,
  input  logic        mask_round,
  input  logic [31:0] centre_sample,
  input  logic [31:0] high_sample,
  input  logic        low_strobe,
  input  logic        high_strobe,
  input  logic [2:0]  band_splitter,
  output logic [63:0] line_word,
  output logic [31:0] low_band,
  output logic [31:0] high_band,
  output logic        out_push,
  output logic [31:0] out_data,
  output logic [2:0]  out_dest
);

  logic        model_second;
  logic        mask_second;
  logic [31:0] centre;
  logic [15:0] ya [2];
  logic [15:0] yc [2];
  logic [39:0] complement [2];
  logic [15:0] low [2];
  logic [15:0] high [2];
  logic [39:0] difference [2];
  logic        centre_clk;
  logic        model_clk;
  logic        model_second_clk;
  logic        mask_clk;
  logic        mask_second_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      model_second <= 1'b0;
      mask_second <= 1'b0;
    end else begin
      model_second <= model_round;
      mask_second <= mask_round;
    end
  end

  // The centre tap is copied while the last product is summed, because the
  // next model job may already be loading its own.
  chn_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (model_closing),
    .test_enable (scan_en),
    .gclk        (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre <= centre_sample;
  end

  chn_clock_gate u_model_gate (
    .clk         (clk),
    .enable      (model_round),
    .test_enable (scan_en),
    .gclk        (model_clk)
  );

  chn_clock_gate u_model_second_gate (
    .clk         (clk),
    .enable      (model_second),
    .test_enable (scan_en),
    .gclk        (model_second_clk)
  );

  chn_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_round),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  chn_clock_gate u_mask_second_gate (
    .clk         (clk),
    .enable      (mask_second),
    .test_enable (scan_en),
    .gclk        (mask_second_clk)
  );

  // ya and lo in the first cycle, yc and hi from the unrounded sums in the second
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:0] ya_next;
    logic [15:0] yc_next;
    logic [15:0] low_next;
    logic [15:0] high_next;
    logic [39:0] complement_next;
    logic [39:0] difference_next;
    logic [15:0] centre_part;
    logic [15:0] high_part;

    assign centre_part = centre[16*part+:16];
    assign high_part = high_sample[16*part+:16];

    chn_round_sat u_round_ya (
      .value  (model_acc[part]),
      .result (ya_next)
    );

    chn_prefix_add #(
      .WIDTH(40)
    ) u_complement (
      .a   ({{9{centre_part[15]}}, centre_part, 15'd0}),
      .b   (~model_acc[part]),
      .cin (1'b1),
      .sum (complement_next)
    );

    chn_round_sat u_round_yc (
      .value  (complement[part]),
      .result (yc_next)
    );

    chn_round_sat u_round_low (
      .value  (mask_acc[part]),
      .result (low_next)
    );

    chn_prefix_add #(
      .WIDTH(40)
    ) u_difference (
      .a   ({{9{high_part[15]}}, high_part, 15'd0}),
      .b   (~mask_acc[part]),
      .cin (1'b1),
      .sum (difference_next)
    );

    chn_round_sat u_round_high (
      .value  (difference[part]),
      .result (high_next)
    );

    always_ff @(posedge model_clk) begin
      ya[part] <= ya_next;
      complement[part] <= complement_next;
    end

    always_ff @(posedge model_second_clk) begin
      yc[part] <= yc_next;
    end

    always_ff @(posedge mask_clk) begin
      low[part] <= low_next;
      difference[part] <= difference_next;
    end

    always_ff @(posedge mask_second_clk) begin
      high[part] <= high_next;
    end
  end

  // masking line word and child samples
  assign line_word = {yc[1], yc[0], ya[1], ya[0]};
  assign low_band = {low[1], low[0]};
  assign high_band = {high[1], high[0]};

  // channel samples of level three
  assign out_push = (low_strobe || high_strobe) && band_splitter >= 3'd3;
  assign out_data = high_strobe ? high_band : low_band;
  assign out_dest = {2'(band_splitter - 3'd3), high_strobe};

endmodule
