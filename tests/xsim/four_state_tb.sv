// Four-state bench from power-up to the first channel sample
`timescale 1ns/1ps

module four_state_tb;

  parameter int LANES = 8;

  localparam real CLK_PERIOD_NS = 7.518;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int ACK_TIMEOUT = 400;
  localparam int READY_TIMEOUT = 600;
  localparam int OUTPUT_TIMEOUT = 3000;
  localparam int TAIL_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_TREE = 16'h0003;
  localparam logic [31:0] ID_VALUE = 32'h4348_0100 | LANES;
  localparam logic [31:0] TREE_VALUE = 32'h0009_2493;
  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;

  // ports, every input defined from time zero
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire  [2:0]  m_axis_tdest;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  campbellite_chn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #3.0;
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // unknown-value checks
  string fault = "none";
  int    unknowns = 0;
  int    errors = 0;
  int    clk_checks = 0;
  int    cfg_checks = 0;
  int    clk_cycles = 0;
  int    outputs = 0;
  int    unknown_data = 0;
  bit    check_clk = 1'b0;
  bit    check_cfg = 1'b0;

  function automatic void report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("UNKNOWN at %0t: %s = %s", $realtime, name, value);
  endfunction

  function automatic void report_error(string text);
    errors++;
    $display("ERROR at %0t: %s", $realtime, text);
  endfunction

  always @(negedge clk) begin
    clk_cycles++;
    if (check_clk) begin
      clk_checks++;
      if ($isunknown(s_axis_tready))
        report_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        report_unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdest))
        report_unknown("m_axis_tdest", $sformatf("%b", m_axis_tdest));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        outputs++;
        if ($isunknown(m_axis_tdata))
          unknown_data++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (check_cfg) begin
      cfg_checks++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", $sformatf("%b", reg_ack));
    end
  end

  // register port
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;

    @(negedge cfg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1)
      report_error($sformatf("no reg_ack for address 0x%04h", address));
    read_data = reg_rdata;

    @(negedge cfg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0)
      report_error($sformatf("reg_ack stays high after address 0x%04h", address));
  endtask

  task automatic reg_read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;

    reg_access(1'b0, address, '0, value);
    if ($isunknown(value & mask) || (value & mask) !== (expected & mask))
      report_error($sformatf("address 0x%04h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // sequence
  initial begin
    logic [31:0] ignored;
    int waited;
    bit accepted;

    $timeformat(-9, 1, " ns", 1);
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none" && fault != "no_reset" && fault != "no_cfg_reset" && fault != "x_tready")
      $fatal(1, "four_state_tb: unknown fault %s", fault);

    // Both resets are asserted from power-up unless a fault leaves one out.
    if (fault == "no_reset")
      rst_n = 1'b1;
    if (fault == "no_cfg_reset")
      cfg_rst_n = 1'b1;

    // The specification's minimum reset is four cycles, so outputs are
    // checked from the fourth edge on.
    repeat (4) @(posedge clk);
    check_clk = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (4) @(posedge cfg_clk);
    check_cfg = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    if (fault == "x_tready")
      m_axis_tready = 1'bx;

    // register write and read back
    reg_read_expect(REG_ID, ID_VALUE, '1);
    reg_access(1'b1, REG_TREE, TREE_VALUE, ignored);
    reg_read_expect(REG_TREE, TREE_VALUE, 32'h001F_FFFF);

    // start, then samples in until the first channel sample leaves
    reg_access(1'b1, REG_CONTROL, CONTROL_START, ignored);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      report_error("s_axis_tready does not rise after START");

    // s_axis_tready is registered, so its value at the falling edge is the
    // one that the next rising edge sees.
    waited = 0;
    accepted = 1'b0;
    while (m_axis_tvalid === 1'b0 && waited < OUTPUT_TIMEOUT) begin
      @(negedge clk);
      if (accepted)
        s_axis_tdata = s_axis_tdata + 32'h0101_0101;
      s_axis_tvalid = 1'b1;
      accepted = (s_axis_tready === 1'b1);
      waited++;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    if (m_axis_tvalid === 1'b0)
      report_error($sformatf("no channel sample in %0d cycles after the input started", OUTPUT_TIMEOUT));

    repeat (TAIL_CYCLES) @(posedge clk);
    reg_read_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING);

    $display("four_state_tb: fault %s, %0d clk cycles, %0d clk and %0d cfg_clk checks, %0d channel samples (%0d with unknown data), %0d unknowns, %0d errors",
             fault, clk_cycles, clk_checks, cfg_checks, outputs, unknown_data, unknowns, errors);
    $finish;
  end

endmodule
