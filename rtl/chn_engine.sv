// Time-shared engine of the seven splitters. The frame scheduler announces the
// jobs of the job list, the address generator drives the eight memories from
// registers at their pins, and the datapath runs gather, pre-add, multiply,
// accumulate and rounding one cycle each before the write-back registers feed
// the children's banks, the masking lines and the output FIFO.
module chn_engine #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        eng_start,
  input  logic        eng_stop,
  input  logic [20:0] tree_l,
  output logic        eng_running,
  output logic        eng_clearing,
  output logic        eng_draining,
  output logic        frame_start,
  input  logic [1:0]  frame_plan,
  output logic [3:0]  plan_busy,
  input  logic        coef_req,
  input  logic        coef_space,
  input  logic [7:0]  coef_addr,
  input  logic        coef_we,
  input  logic        coef_write_ok,
  input  logic [31:0] coef_wdata,
  output logic        coef_grant,
  output logic        coef_rvalid,
  output logic [31:0] coef_rdata,
  output logic        accept_en,
  output logic        flush,
  input  logic [3:0]  in_count,
  input  logic        in_inflight,
  input  logic [31:0] in_data,
  output logic        in_pop,
  output logic        out_push,
  output logic [31:0] out_data,
  output logic [2:0]  out_dest,
  input  logic [5:0]  out_free
);

  // scheduler to address generator
  logic        restart;
  logic        clear_write;
  logic [7:0]  clear_addr;
  logic        model_announce;
  logic [2:0]  model_splitter;
  logic [1:0]  model_plan;
  logic        mask_announce;
  logic [2:0]  mask_splitter;
  logic [1:0]  mask_plan;

  // memory pins
  logic [3:0]  bank_men;
  logic [3:0]  bank_wen;
  logic [3:0]  bank_ren;
  logic [7:0]  bank_addr [4];
  logic [31:0] bank_din [4];
  logic [31:0] bank_dout [4];
  logic [1:0]  mask_men;
  logic [1:0]  mask_wen;
  logic [1:0]  mask_ren;
  logic [5:0]  mask_addr [2];
  logic [63:0] mask_din [2];
  logic [63:0] mask_dout [2];
  logic [1:0]  coef_men;
  logic [1:0]  coef_wen;
  logic [1:0]  coef_ren;
  logic [7:0]  coef_pin_addr [2];
  logic [31:0] coef_din [2];
  logic [31:0] coef_dout [2];

  // control at the pins
  logic        model_read_pin;
  logic        model_first_pin;
  logic        model_last_pin;
  logic        model_centre_pin;
  logic        model_odd_pin;
  logic        model_swap_pin;
  logic        mask_read_pin;
  logic        mask_first_pin;
  logic        mask_last_pin;
  logic        mask_centre_pin;
  logic        mask_odd_pin;
  logic        high_read_pin;
  logic        high_bank_pin;
  logic        host_read_pin;
  logic        host_space_pin;
  logic        low_strobe;
  logic        high_strobe;
  logic [2:0]  band_splitter;

  // gather stage
  logic [31:0] first_sample [2];
  logic [31:0] second_sample [2];
  logic [63:0] mask_first_word;
  logic [63:0] mask_second_word;
  logic [31:0] high_sample;
  logic [31:0] centre_sample;
  logic [31:0] coef_model;
  logic [31:0] coef_mask;
  logic        model_valid_gather;
  logic        model_first_gather;
  logic        model_last_gather;
  logic        model_centre_gather;
  logic        model_odd_gather;
  logic        mask_valid_gather;
  logic        mask_first_gather;
  logic        mask_last_gather;
  logic        mask_centre_gather;
  logic        mask_odd_gather;

  // pre-add stage
  logic [16:0] model_operand [LANES/2];
  logic [15:0] model_coef [LANES/2];
  logic [16:0] mask_operand [LANES/2];
  logic [15:0] mask_coef [LANES/2];
  logic        model_valid_preadd;
  logic        model_first_preadd;
  logic        model_last_preadd;
  logic        mask_valid_preadd;
  logic        mask_first_preadd;
  logic        mask_last_preadd;

  // accumulators and write-back
  logic [39:0] model_acc [2];
  logic [39:0] mask_acc [2];
  logic        model_closing;
  logic        model_round;
  logic        mask_round;
  logic [63:0] line_word;
  logic [31:0] low_band;
  logic [31:0] high_band;
  logic        input_write;

  assign in_pop = input_write;

  chn_frame_sched #(
    .LANES(LANES)
  ) u_frame_sched (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .eng_start      (eng_start),
    .eng_stop       (eng_stop),
    .eng_running    (eng_running),
    .eng_clearing   (eng_clearing),
    .eng_draining   (eng_draining),
    .frame_start    (frame_start),
    .frame_plan     (frame_plan),
    .plan_busy      (plan_busy),
    .accept_en      (accept_en),
    .flush          (flush),
    .in_count       (in_count),
    .in_inflight    (in_inflight),
    .out_free       (out_free),
    .out_push       (out_push),
    .restart        (restart),
    .clear_write    (clear_write),
    .clear_addr     (clear_addr),
    .model_announce (model_announce),
    .model_splitter (model_splitter),
    .model_plan     (model_plan),
    .input_write    (input_write),
    .mask_announce  (mask_announce),
    .mask_splitter  (mask_splitter),
    .mask_plan      (mask_plan)
  );

  chn_addr_gen #(
    .LANES(LANES)
  ) u_addr_gen (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .tree_l         (tree_l),
    .restart        (restart),
    .clear_write    (clear_write),
    .clear_addr     (clear_addr),
    .model_announce (model_announce),
    .model_splitter (model_splitter),
    .model_plan     (model_plan),
    .input_write    (input_write),
    .in_data        (in_data),
    .mask_announce  (mask_announce),
    .mask_splitter  (mask_splitter),
    .mask_plan      (mask_plan),
    .coef_req       (coef_req),
    .coef_space     (coef_space),
    .coef_addr      (coef_addr),
    .coef_we        (coef_we),
    .coef_write_ok  (coef_write_ok),
    .coef_wdata     (coef_wdata),
    .coef_grant     (coef_grant),
    .centre_sample  (centre_sample),
    .mask_copy      (mask_first_word),
    .line_word      (line_word),
    .low_band       (low_band),
    .high_band      (high_band),
    .bank_men       (bank_men),
    .bank_wen       (bank_wen),
    .bank_ren       (bank_ren),
    .bank_addr      (bank_addr),
    .bank_din       (bank_din),
    .mask_men       (mask_men),
    .mask_wen       (mask_wen),
    .mask_ren       (mask_ren),
    .mask_addr      (mask_addr),
    .mask_din       (mask_din),
    .coef_men       (coef_men),
    .coef_wen       (coef_wen),
    .coef_ren       (coef_ren),
    .coef_pin_addr  (coef_pin_addr),
    .coef_din       (coef_din),
    .model_read_pin   (model_read_pin),
    .model_first_pin  (model_first_pin),
    .model_last_pin   (model_last_pin),
    .model_centre_pin (model_centre_pin),
    .model_odd_pin    (model_odd_pin),
    .model_swap_pin   (model_swap_pin),
    .mask_read_pin    (mask_read_pin),
    .mask_first_pin   (mask_first_pin),
    .mask_last_pin    (mask_last_pin),
    .mask_centre_pin  (mask_centre_pin),
    .mask_odd_pin     (mask_odd_pin),
    .high_read_pin    (high_read_pin),
    .high_bank_pin    (high_bank_pin),
    .host_read_pin    (host_read_pin),
    .host_space_pin   (host_space_pin),
    .low_strobe     (low_strobe),
    .high_strobe    (high_strobe),
    .band_splitter  (band_splitter)
  );

  // Memories
  chn_sram_256x32 u_bank0 (
    .clk  (clk),
    .men  (bank_men[0]),
    .wen  (bank_wen[0]),
    .ren  (bank_ren[0]),
    .addr (bank_addr[0]),
    .din  (bank_din[0]),
    .dout (bank_dout[0])
  );

  chn_sram_256x32 u_bank1 (
    .clk  (clk),
    .men  (bank_men[1]),
    .wen  (bank_wen[1]),
    .ren  (bank_ren[1]),
    .addr (bank_addr[1]),
    .din  (bank_din[1]),
    .dout (bank_dout[1])
  );

  chn_sram_256x32 u_bank2 (
    .clk  (clk),
    .men  (bank_men[2]),
    .wen  (bank_wen[2]),
    .ren  (bank_ren[2]),
    .addr (bank_addr[2]),
    .din  (bank_din[2]),
    .dout (bank_dout[2])
  );

  chn_sram_256x32 u_bank3 (
    .clk  (clk),
    .men  (bank_men[3]),
    .wen  (bank_wen[3]),
    .ren  (bank_ren[3]),
    .addr (bank_addr[3]),
    .din  (bank_din[3]),
    .dout (bank_dout[3])
  );

  chn_sram_64x64 u_mask0 (
    .clk  (clk),
    .men  (mask_men[0]),
    .wen  (mask_wen[0]),
    .ren  (mask_ren[0]),
    .addr (mask_addr[0]),
    .din  (mask_din[0]),
    .dout (mask_dout[0])
  );

  chn_sram_64x64 u_mask1 (
    .clk  (clk),
    .men  (mask_men[1]),
    .wen  (mask_wen[1]),
    .ren  (mask_ren[1]),
    .addr (mask_addr[1]),
    .din  (mask_din[1]),
    .dout (mask_dout[1])
  );

  chn_sram_256x32 u_coef0 (
    .clk  (clk),
    .men  (coef_men[0]),
    .wen  (coef_wen[0]),
    .ren  (coef_ren[0]),
    .addr (coef_pin_addr[0]),
    .din  (coef_din[0]),
    .dout (coef_dout[0])
  );

  chn_sram_256x32 u_coef1 (
    .clk  (clk),
    .men  (coef_men[1]),
    .wen  (coef_wen[1]),
    .ren  (coef_ren[1]),
    .addr (coef_pin_addr[1]),
    .din  (coef_din[1]),
    .dout (coef_dout[1])
  );

  // Datapath
  chn_gather #(
    .LANES(LANES)
  ) u_gather (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .bank_dout        (bank_dout),
    .mask_dout        (mask_dout),
    .coef_dout        (coef_dout),
    .mask_ren         (mask_ren),
    .coef_ren         (coef_ren),
    .model_read_pin     (model_read_pin),
    .model_first_pin    (model_first_pin),
    .model_last_pin     (model_last_pin),
    .model_centre_pin   (model_centre_pin),
    .model_odd_pin      (model_odd_pin),
    .model_swap_pin     (model_swap_pin),
    .mask_read_pin      (mask_read_pin),
    .mask_first_pin     (mask_first_pin),
    .mask_last_pin      (mask_last_pin),
    .mask_centre_pin    (mask_centre_pin),
    .mask_odd_pin       (mask_odd_pin),
    .high_read_pin      (high_read_pin),
    .high_bank_pin      (high_bank_pin),
    .host_read_pin      (host_read_pin),
    .host_space_pin     (host_space_pin),
    .first_sample     (first_sample),
    .second_sample    (second_sample),
    .mask_first_word  (mask_first_word),
    .mask_second_word (mask_second_word),
    .high_sample      (high_sample),
    .centre_sample    (centre_sample),
    .coef_model       (coef_model),
    .coef_mask        (coef_mask),
    .model_valid_gather    (model_valid_gather),
    .model_first_gather    (model_first_gather),
    .model_last_gather     (model_last_gather),
    .model_centre_gather   (model_centre_gather),
    .model_odd_gather      (model_odd_gather),
    .mask_valid_gather     (mask_valid_gather),
    .mask_first_gather     (mask_first_gather),
    .mask_last_gather      (mask_last_gather),
    .mask_centre_gather    (mask_centre_gather),
    .mask_odd_gather       (mask_odd_gather),
    .coef_rvalid      (coef_rvalid),
    .coef_rdata       (coef_rdata)
  );

  chn_preadd #(
    .LANES(LANES)
  ) u_preadd (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .first_sample     (first_sample),
    .second_sample    (second_sample),
    .mask_first_word  (mask_first_word),
    .mask_second_word (mask_second_word),
    .coef_model       (coef_model),
    .coef_mask        (coef_mask),
    .model_valid_gather    (model_valid_gather),
    .model_first_gather    (model_first_gather),
    .model_last_gather     (model_last_gather),
    .model_centre_gather   (model_centre_gather),
    .model_odd_gather      (model_odd_gather),
    .mask_valid_gather     (mask_valid_gather),
    .mask_first_gather     (mask_first_gather),
    .mask_last_gather      (mask_last_gather),
    .mask_centre_gather    (mask_centre_gather),
    .mask_odd_gather       (mask_odd_gather),
    .model_operand    (model_operand),
    .model_coef       (model_coef),
    .mask_operand     (mask_operand),
    .mask_coef        (mask_coef),
    .model_valid_preadd    (model_valid_preadd),
    .model_first_preadd    (model_first_preadd),
    .model_last_preadd     (model_last_preadd),
    .mask_valid_preadd     (mask_valid_preadd),
    .mask_first_preadd     (mask_first_preadd),
    .mask_last_preadd      (mask_last_preadd)
  );

  chn_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .model_operand (model_operand),
    .model_coef    (model_coef),
    .mask_operand  (mask_operand),
    .mask_coef     (mask_coef),
    .model_valid_preadd (model_valid_preadd),
    .model_first_preadd (model_first_preadd),
    .model_last_preadd  (model_last_preadd),
    .mask_valid_preadd  (mask_valid_preadd),
    .mask_first_preadd  (mask_first_preadd),
    .mask_last_preadd   (mask_last_preadd),
    .model_acc     (model_acc),
    .mask_acc      (mask_acc),
    .model_closing (model_closing),
    .model_round   (model_round),
    .mask_round    (mask_round)
  );

  chn_writeback u_writeback (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .model_acc     (model_acc),
    .mask_acc      (mask_acc),
    .model_closing (model_closing),
    .model_round   (model_round),
    .mask_round    (mask_round),
    .centre_sample (centre_sample),
    .high_sample   (high_sample),
    .low_strobe    (low_strobe),
    .high_strobe   (high_strobe),
    .band_splitter (band_splitter),
    .line_word     (line_word),
    .low_band      (low_band),
    .high_band     (high_band),
    .out_push      (out_push),
    .out_data      (out_data),
    .out_dest      (out_dest)
  );

endmodule
