// Bank multiplexers and gather registers at the memory outputs
module chn_gather #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic [31:0] bank_dout [4],
  input  logic [63:0] mask_dout [2],
  input  logic [31:0] coef_dout [2],
  input  logic [1:0]  mask_ren,
  input  logic [1:0]  coef_ren,
  input  logic        model_read_pin,
  input  logic        model_first_pin,
  input  logic        model_last_pin,
  input  logic        model_centre_pin,
  input  logic        model_odd_pin,
  input  logic        model_swap_pin,
  input  logic        mask_read_pin,
  input  logic        mask_first_pin,
  input  logic        mask_last_pin,
  input  logic        mask_centre_pin,
  input  logic        mask_odd_pin,
  input  logic        high_read_pin,
  input  logic        high_bank_pin,
  input  logic        host_read_pin,
  input  logic        host_space_pin,
  output logic [31:0] first_sample [2],
  output logic [31:0] second_sample [2],
  output logic [63:0] mask_first_word,
  output logic [63:0] mask_second_word,
  output logic [31:0] high_sample,
  output logic [31:0] centre_sample,
  output logic [31:0] coef_model,
  output logic [31:0] coef_mask,
  output logic        model_valid_gather,
  output logic        model_first_gather,
  output logic        model_last_gather,
  output logic        model_centre_gather,
  output logic        model_odd_gather,
  output logic        mask_valid_gather,
  output logic        mask_first_gather,
  output logic        mask_last_gather,
  output logic        mask_centre_gather,
  output logic        mask_odd_gather,
  output logic        coef_rvalid,
  output logic [31:0] coef_rdata
);

  localparam int CENTRE_SLOT = (LANES == 8) ? 1 : 0;

  // read cycle, one cycle after the pins
  logic        model_load;
  logic        model_first_out;
  logic        model_last_out;
  logic        model_centre_out;
  logic        model_odd_out;
  logic        model_swap_out;
  logic        mask_load;
  logic        mask_first_out;
  logic        mask_last_out;
  logic        mask_centre_out;
  logic        mask_odd_out;
  logic        high_load;
  logic        high_bank_out;
  logic [1:0]  mask_load_word;
  logic [1:0]  coef_load;
  logic        host_read_out;
  logic        host_space_out;
  logic        host_space_gather;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      model_load <= 1'b0;
      mask_load <= 1'b0;
      high_load <= 1'b0;
      mask_load_word <= 2'd0;
      coef_load <= 2'd0;
      host_read_out <= 1'b0;
      model_valid_gather <= 1'b0;
      mask_valid_gather <= 1'b0;
      coef_rvalid <= 1'b0;
    end else begin
      model_load <= model_read_pin;
      mask_load <= mask_read_pin;
      high_load <= high_read_pin;
      mask_load_word <= mask_ren;
      coef_load <= coef_ren;
      host_read_out <= host_read_pin;
      model_valid_gather <= model_load;
      mask_valid_gather <= mask_load;
      coef_rvalid <= host_read_out;
    end
  end

  always_ff @(posedge clk) begin
    model_first_out <= model_first_pin;
    model_last_out <= model_last_pin;
    model_centre_out <= model_centre_pin;
    model_odd_out <= model_odd_pin;
    model_swap_out <= model_swap_pin;
    mask_first_out <= mask_first_pin;
    mask_last_out <= mask_last_pin;
    mask_centre_out <= mask_centre_pin;
    mask_odd_out <= mask_odd_pin;
    high_bank_out <= high_bank_pin;
    host_space_out <= host_space_pin;
    model_first_gather <= model_first_out;
    model_last_gather <= model_last_out;
    model_centre_gather <= model_centre_out;
    model_odd_gather <= model_odd_out;
    mask_first_gather <= mask_first_out;
    mask_last_gather <= mask_last_out;
    mask_centre_gather <= mask_centre_out;
    mask_odd_gather <= mask_odd_out;
    host_space_gather <= host_space_out;
  end

  // model taps
  logic first_clk;
  logic second_clk;

  chn_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (model_load),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  chn_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (model_load),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  for (genvar q = 0; q < LANES / 4; q++) begin : g_slot
    logic from_odd_bank;

    assign from_odd_bank = model_swap_out ^ q[0];

    always_ff @(posedge first_clk) begin
      first_sample[q] <= from_odd_bank ? bank_dout[1] : bank_dout[0];
    end

    always_ff @(posedge second_clk) begin
      second_sample[q] <= from_odd_bank ? bank_dout[3] : bank_dout[2];
    end
  end

  if (LANES == 4) begin : g_single
    assign first_sample[1] = '0;
    assign second_sample[1] = '0;
  end

  // centre tap, kept for yc and for its copy into the second half
  logic centre_clk;

  chn_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (model_valid_gather && model_centre_gather),
    .test_enable (scan_en),
    .gclk        (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_sample <= first_sample[CENTRE_SLOT];
  end

  // delayed input of the high band
  logic high_clk;

  chn_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_sample <= high_bank_out ? bank_dout[3] : bank_dout[2];
  end

  // masking lines
  logic mask_first_clk;
  logic mask_second_clk;

  chn_clock_gate u_mask_first_gate (
    .clk         (clk),
    .enable      (mask_load_word[0]),
    .test_enable (scan_en),
    .gclk        (mask_first_clk)
  );

  chn_clock_gate u_mask_second_gate (
    .clk         (clk),
    .enable      (mask_load_word[1]),
    .test_enable (scan_en),
    .gclk        (mask_second_clk)
  );

  always_ff @(posedge mask_first_clk) begin
    mask_first_word <= mask_dout[0];
  end

  always_ff @(posedge mask_second_clk) begin
    mask_second_word <= mask_dout[1];
  end

  // coefficient registers at the macro pins
  logic coef_model_clk;
  logic coef_mask_clk;

  chn_clock_gate u_coef_model_gate (
    .clk         (clk),
    .enable      (coef_load[0]),
    .test_enable (scan_en),
    .gclk        (coef_model_clk)
  );

  chn_clock_gate u_coef_mask_gate (
    .clk         (clk),
    .enable      (coef_load[1]),
    .test_enable (scan_en),
    .gclk        (coef_mask_clk)
  );

  always_ff @(posedge coef_model_clk) begin
    coef_model <= coef_dout[0];
  end

  always_ff @(posedge coef_mask_clk) begin
    coef_mask <= coef_dout[1];
  end

  assign coef_rdata = host_space_gather ? coef_mask : coef_model;

endmodule
