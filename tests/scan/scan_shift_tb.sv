// Scan shift bench for the gate-level netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int MAX_CYCLES = 16384;

  logic       clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [2:0]  m_axis_tdest;
  wire        m_axis_tvalid;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  logic [7:0] stimulus [MAX_CYCLES];
  int         cycles;
  int         response;
  string      stimulus_file;
  string      response_file;

  // Shift mode with both resets released, the other inputs at 0
  campbellite_chn dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // cfg_clk rises a quarter period after clk, so that a flop on the wrong
  // clock in a chain takes its neighbour's new value and shows.
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // shift
  // scan_in changes 20 ns after clk rises, and scan_out is sampled just
  // before that, after both clocks have risen.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: +cycles missing or above %0d", MAX_CYCLES);
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "scan_shift_tb: +stimulus missing");
    if (!$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_shift_tb: +response missing");

    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD_NS - 1.0);
      $fwrite(response, "%b\n", scan_out);
      #1.0;
    end

    $fclose(response);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
