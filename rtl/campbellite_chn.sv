// Campbellite-CHN channelizer, one complex beam in and eight channels out
module campbellite_chn #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tdest,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        rst_async_n;
  logic        rst_sync_n;
  logic        cfg_rst_async_n;

  // register port
  logic        req_level;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] core_rdata;
  logic        acc_valid;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_replay;
  logic        acc_done;
  logic [31:0] acc_rdata;

  // register file to engine
  logic        eng_start;
  logic        eng_stop;
  logic [20:0] tree_l;
  logic        eng_running;
  logic        eng_clearing;
  logic        eng_draining;
  logic        frame_start;
  logic [1:0]  frame_plan;
  logic [3:0]  plan_busy;
  logic        coef_req;
  logic        coef_space;
  logic [7:0]  coef_addr;
  logic        coef_we;
  logic [31:0] coef_wdata;
  logic        coef_write_ok;
  logic        coef_grant;
  logic        coef_rvalid;
  logic [31:0] coef_rdata;

  // streams
  logic        accept_en;
  logic        flush;
  logic [3:0]  in_count;
  logic        in_inflight;
  logic [31:0] in_data;
  logic        in_pop;
  logic        out_push;
  logic [31:0] out_data;
  logic [2:0]  out_dest;
  logic [5:0]  out_free;

  // Scan chains are stitched in the flow.
  assign scan_out = 8'd0;

  // Resets
  chn_reset_sync #(
    .ASYNC(1'b1)
  ) u_rst_async (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_async_n)
  );

  chn_reset_sync #(
    .ASYNC(1'b0)
  ) u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  chn_reset_sync #(
    .ASYNC(1'b1)
  ) u_cfg_rst (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_async_n)
  );

  // Register port
  chn_reg_port_cfg u_reg_port_cfg (
    .cfg_clk         (cfg_clk),
    .cfg_rst_async_n (cfg_rst_async_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .req_level       (req_level),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .ack_level       (ack_level),
    .core_rdata      (core_rdata)
  );

  chn_reg_port_core u_reg_port_core (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .req_level  (req_level),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .core_rdata (core_rdata),
    .acc_valid  (acc_valid),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_replay (acc_replay),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  chn_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_replay    (acc_replay),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .eng_start     (eng_start),
    .eng_stop      (eng_stop),
    .tree_l        (tree_l),
    .eng_running   (eng_running),
    .eng_clearing  (eng_clearing),
    .eng_draining  (eng_draining),
    .frame_start   (frame_start),
    .frame_plan    (frame_plan),
    .plan_busy     (plan_busy),
    .coef_req      (coef_req),
    .coef_space    (coef_space),
    .coef_addr     (coef_addr),
    .coef_we       (coef_we),
    .coef_wdata    (coef_wdata),
    .coef_write_ok (coef_write_ok),
    .coef_grant    (coef_grant),
    .coef_rvalid   (coef_rvalid),
    .coef_rdata    (coef_rdata)
  );

  // Streams
  chn_stream_in u_stream_in (
    .clk           (clk),
    .rst_async_n   (rst_async_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accept_en     (accept_en),
    .flush         (flush),
    .in_count      (in_count),
    .in_inflight   (in_inflight),
    .in_data       (in_data),
    .in_pop        (in_pop)
  );

  chn_stream_out u_stream_out (
    .clk           (clk),
    .rst_async_n   (rst_async_n),
    .scan_en       (scan_en),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .out_push      (out_push),
    .out_data      (out_data),
    .out_dest      (out_dest),
    .out_free      (out_free)
  );

  // Engine
  chn_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .eng_start     (eng_start),
    .eng_stop      (eng_stop),
    .tree_l        (tree_l),
    .eng_running   (eng_running),
    .eng_clearing  (eng_clearing),
    .eng_draining  (eng_draining),
    .frame_start   (frame_start),
    .frame_plan    (frame_plan),
    .plan_busy     (plan_busy),
    .coef_req      (coef_req),
    .coef_space    (coef_space),
    .coef_addr     (coef_addr),
    .coef_we       (coef_we),
    .coef_write_ok (coef_write_ok),
    .coef_wdata    (coef_wdata),
    .coef_grant    (coef_grant),
    .coef_rvalid   (coef_rvalid),
    .coef_rdata    (coef_rdata),
    .accept_en     (accept_en),
    .flush         (flush),
    .in_count      (in_count),
    .in_inflight   (in_inflight),
    .in_data       (in_data),
    .in_pop        (in_pop),
    .out_push      (out_push),
    .out_data      (out_data),
    .out_dest      (out_dest),
    .out_free      (out_free)
  );

endmodule
