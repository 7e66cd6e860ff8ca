// Self-checking top-level testbench of campbellite_chn
`timescale 1ns/1ps

module campbellite_chn_tb;

  localparam int MAX_INPUTS = 2048;
  localparam int MAX_OUTPUTS = 4096;
  localparam int ACK_TIMEOUT = 400;
  localparam real CFG_PERIOD_NS = 20.0;

  // STOP sweeps, in clk cycles after reg_req rises for STOP or for START
  localparam int SAMPLE_OFFSETS = 12;
  localparam int CLEAR_OFFSET_FIRST = 252;
  localparam int CLEAR_OFFSET_LAST = 265;

  // A stalled output must stop the input within two frames plus both FIFOs (8 + 8 + 16 samples).
  localparam int STALL_INPUT_LIMIT = 32;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_TREE = 16'h0003;
  localparam logic [15:0] REG_PLAN_ACTIVE = 16'h0004;
  localparam logic [15:0] REG_PLAN_NEXT = 16'h0005;
  localparam logic [15:0] REG_SWITCH_FRAME = 16'h0006;
  localparam logic [15:0] REG_FRAME = 16'h0007;
  localparam logic [15:0] REG_SWITCHED_AT = 16'h0008;
  localparam logic [15:0] COEF_MODEL = 16'h1000;
  localparam logic [15:0] COEF_MASK = 16'h2000;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_STOP = 32'h2;
  localparam logic [31:0] STATUS_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_CLEARING = 32'h02;
  localparam logic [31:0] STATUS_ERROR = 32'h04;
  localparam logic [31:0] STATUS_PENDING = 32'h08;
  localparam logic [31:0] STATUS_DRAINING = 32'h10;
  localparam logic [31:0] TREE_RESET = 32'h0009_2492;
  localparam logic [31:0] ID_UPPER = 32'h0043_4801;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire  [2:0]  m_axis_tdest;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  campbellite_chn dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run state
  string  test_name = "";
  real    clk_period_ns = 7.518;
  int     fail_count = 0;
  longint clk_cycle = 0;
  longint watchdog_cycles = 20000;
  int     lanes = 8;
  int     frame_cycles = 512;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.518;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk has an odd phase so that its edges walk across clk
  initial begin
    #3.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // cycle count and watchdog
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (clk_cycle == watchdog_cycles) begin
      $display("CHECK FAIL watchdog: test %s still running after %0d clk cycles", test_name, clk_cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic check_fail(input string message);
    fail_count++;
    if (fail_count <= 60)
      $display("CHECK FAIL %0.1f ns, clk cycle %0d: %s", $realtime, clk_cycle, message);
  endtask

  always @(fail_count) begin
    if (fail_count == 60)
      $display("further check failures are counted, not printed");
    if (fail_count >= 1000) begin
      $display("BENCH FAIL (%0d checks failed, run cut short)", fail_count);
      $finish;
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cfg(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // At least 1 ps, so that nothing lands on the edge where the monitors sample.
  task automatic wait_random_ns(input real limit_ns);
    #(real'($urandom_range(1, int'(limit_ns * 1000.0))) / 1000.0);
  endtask

  // case files

  logic [31:0] params [32];
  logic [31:0] coef_model [256];
  logic [31:0] coef_mask [256];
  logic [31:0] input_samples [MAX_INPUTS];
  logic [34:0] expect_samples [MAX_OUTPUTS];

  // The top bit marks a word that the file did not fill, so a missing, short or long file fails.
  logic [32:0] raw_words [MAX_INPUTS + 1];
  logic [36:0] raw_expect [MAX_OUTPUTS + 1];

  int input_count = 0;
  int output_count = 0;
  int case_tree = 0;
  int case_plan = 0;
  int switch_count = 0;
  int switch_frame [8];
  int switch_plan [8];
  int pause_frame = 0;
  int pause_arm_frame = 0;

  task automatic read_words(input string file, input int count);
    foreach (raw_words[i])
      raw_words[i] = {1'b1, 32'h0};
    $readmemh(file, raw_words);
    for (int i = 0; i < count; i++) begin
      if (raw_words[i][32]) begin
        check_fail($sformatf("%s is missing or holds %0d words, %0d expected", file, i, count));
        return;
      end
    end
    if (!raw_words[count][32])
      check_fail($sformatf("%s holds more than %0d words", file, count));
  endtask

  task automatic load_case(input string name);
    string directory;
    bit usable;
    directory = {"tests/cases/", name, "/"};

    read_words({directory, "params.hex"}, 32);
    foreach (params[i])
      params[i] = raw_words[i][31:0];
    case_tree = params[0];
    case_plan = params[1];
    input_count = params[2];
    output_count = params[3];
    switch_count = params[4];
    for (int i = 0; i < 8; i++) begin
      switch_frame[i] = params[5 + 2 * i];
      switch_plan[i] = params[6 + 2 * i];
    end
    pause_frame = params[21];
    pause_arm_frame = params[22];
    usable = input_count > 0 && input_count % 4 == 0 && input_count <= MAX_INPUTS
             && output_count == 2 * input_count && switch_count >= 0 && switch_count <= 8
             && case_plan >= 0 && case_plan <= 3;
    for (int i = 0; i < switch_count && usable; i++)
      usable = switch_plan[i] >= 0 && switch_plan[i] <= 3;
    if (!usable) begin
      check_fail($sformatf("case %s has unusable parameters N=%0d M=%0d S=%0d", name,
                           input_count, output_count, switch_count));
      input_count = 0;
      output_count = 0;
      switch_count = 0;
    end

    read_words({directory, "coef_model.hex"}, 256);
    foreach (coef_model[i])
      coef_model[i] = raw_words[i][31:0];
    read_words({directory, "coef_mask.hex"}, 256);
    foreach (coef_mask[i])
      coef_mask[i] = raw_words[i][31:0];
    read_words({directory, "input.hex"}, input_count);
    for (int i = 0; i < input_count; i++)
      input_samples[i] = raw_words[i][31:0];

    foreach (raw_expect[i])
      raw_expect[i] = {1'b1, 36'h0};
    $readmemh({directory, "expect.hex"}, raw_expect);
    for (int i = 0; i < output_count; i++) begin
      if (raw_expect[i][36] || raw_expect[i][35]) begin
        check_fail($sformatf("expect.hex of %s is missing, or word %0d is missing or malformed", name, i));
        return;
      end
      expect_samples[i] = raw_expect[i][34:0];
    end
    if (!raw_expect[output_count][36])
      check_fail($sformatf("expect.hex of %s holds more than %0d words", name, output_count));
    $display("case %s: %0d input samples, %0d channel samples, %0d switches, TREE %08x, plan %0d",
             name, input_count, output_count, switch_count, case_tree, case_plan);
  endtask

  // register port host and handshake monitor

  bit          cfg_checks_on = 1'b0;
  bit          host_open = 1'b0;
  bit          host_read = 1'b0;
  bit          host_dropped = 1'b0;
  bit          short_ack = 1'b0;
  bit          req_sampled = 1'b0;
  bit          ack_previous = 1'b0;
  int          req_low_edges = 0;
  logic [31:0] ack_rdata = '0;

  always @(posedge cfg_clk)
    req_sampled <= reg_req;

  // Outputs are sampled at the falling edge, where they are stable.
  always @(negedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_checks_on && reg_ack)
        check_fail("reg_ack high during cfg_rst_n");
      ack_previous = 1'b0;
      req_low_edges = 0;
    end else if (cfg_checks_on) begin
      if (ack_previous && !req_sampled)
        req_low_edges++;
      if (short_ack) begin
        if (reg_ack)
          check_fail("reg_ack high for more than one cycle after reg_req fell early");
        short_ack = 1'b0;
      end else if (!ack_previous && reg_ack) begin
        if (!req_sampled && !host_dropped)
          check_fail("reg_ack rose while reg_req was low");
        short_ack = !req_sampled && host_dropped;
        host_dropped = 1'b0;
        if (!host_open)
          check_fail("reg_ack rose with no access open");
        host_open = 1'b0;
        req_low_edges = 0;
        ack_rdata = reg_rdata;
      end else if (ack_previous && reg_ack) begin
        if (req_low_edges >= 2)
          check_fail("reg_ack still high in the second cycle after reg_req fell");
        if (host_read && reg_rdata !== ack_rdata)
          check_fail("reg_rdata changed while reg_ack was high");
      end else if (ack_previous && !reg_ack) begin
        if (req_low_edges == 0)
          check_fail("reg_ack fell while reg_req was high");
        else if (req_low_edges == 1)
          check_fail("reg_ack fell in the cycle that reg_req was first sampled low");
      end
      ack_previous = reg_ack;
    end
  end

  // The host drives at the falling edge of cfg_clk.
  task automatic host_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    @(negedge cfg_clk);
    while (reg_ack === 1'b1) begin
      waited++;
      if (waited > ACK_TIMEOUT) begin
        check_fail("reg_ack stuck high before a new access");
        break;
      end
      @(negedge cfg_clk);
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
    host_read = !write;
    host_open = 1'b1;
  endtask

  task automatic host_wait_ack(output bit acked, output logic [31:0] data, input int limit);
    int waited;
    waited = 0;
    acked = 1'b0;
    data = '0;
    while (waited < limit) begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_rst_n && reg_ack === 1'b1) begin
        acked = 1'b1;
        data = reg_rdata;
        break;
      end
    end
  endtask

  // Address and data change once reg_req is low, so a late capture shows up.
  task automatic host_lower();
    reg_req = 1'b0;
    reg_we = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  // Register accesses all run in this one process. Verilator inlines every task
  // call, and a handshake copied into each caller makes the build very slow.
  bit          access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;
  int          access_posted = 0;
  int          access_done = 0;

  initial forever begin
    bit acked;
    logic [31:0] data;
    wait (access_posted != access_done);
    host_raise(access_write, access_address, access_data);
    host_wait_ack(acked, data, ACK_TIMEOUT);
    if (!acked)
      check_fail($sformatf("no reg_ack for %s of 0x%04x", access_write ? "write" : "read", access_address));
    host_lower();
    access_result = data;
    access_done = access_posted;
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    access_write = write;
    access_address = address;
    access_data = data;
    access_posted++;
    wait (access_done == access_posted);
    read_data = access_result;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want)
      check_fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, value, want));
  endtask

  task automatic expect_status(input logic [31:0] want, input string where);
    expect_reg(REG_STATUS, want, {"STATUS ", where});
  endtask

  task automatic clear_error();
    reg_write(REG_STATUS, STATUS_ERROR);
  endtask

  // streams

  bit     stream_checks_on = 1'b0;
  bit     engine_stopped = 1'b1;
  longint clear_guard_cycle = 0;

  bit     in_enable = 1'b0;
  bit     in_flush = 1'b0;
  bit     in_pending = 1'b0;
  int     in_index = 0;
  int     in_limit = 0;
  int     in_gap_percent = 0;
  longint in_cycle [MAX_INPUTS];

  bit     out_pending = 1'b0;
  bit     out_hold_low = 1'b0;
  int     out_stall_percent = 0;
  int     out_index = 0;
  int     out_limit = 0;
  int     extra_count = 0;
  int     carry_index = 0;
  int     carry_count = 0;
  logic [34:0] out_held = '0;
  longint out_cycle [MAX_OUTPUTS];

  // Input driver. A transfer happens at the next rising edge when the valid
  // driven now meets the ready that the block holds now.
  always @(negedge clk) begin
    bit offer;
    if (stream_checks_on && s_axis_tready) begin
      if (!rst_n)
        check_fail("s_axis_tready high during rst_n");
      else if (engine_stopped)
        check_fail("s_axis_tready high while the engine is stopped");
      else if (clk_cycle < clear_guard_cycle)
        check_fail("s_axis_tready high before the clear after START has finished");
    end

    if (!rst_n || in_flush) begin
      in_pending = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = $urandom;
    end else if (!in_pending) begin
      offer = in_enable && in_index < in_limit && $urandom_range(0, 99) >= in_gap_percent;
      s_axis_tvalid = offer;
      s_axis_tdata = offer ? input_samples[in_index] : $urandom;
    end

    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      in_cycle[in_index] = clk_cycle;
      in_index++;
      in_pending = 1'b0;
    end else begin
      in_pending = rst_n && s_axis_tvalid;
    end
  end

  task automatic take_sample();
    logic [34:0] got;
    logic [34:0] want;
    got = {m_axis_tdest, m_axis_tdata};
    if (carry_count > 0) begin
      want = expect_samples[carry_index];
      if (got !== want)
        check_fail($sformatf("channel sample %0d kept across START: got %09x, expected %09x", carry_index, got, want));
      carry_index++;
      carry_count--;
      return;
    end
    if (out_index >= out_limit) begin
      extra_count++;
      return;
    end
    want = expect_samples[out_index];
    if (got !== want)
      check_fail($sformatf("channel sample %0d (frame %0d, channel %0d): got tdest %0d I %04x Q %04x, expected tdest %0d I %04x Q %04x",
                           out_index, out_index / 8, out_index % 8, got[34:32], got[15:0], got[31:16],
                           want[34:32], want[15:0], want[31:16]));
    out_cycle[out_index] = clk_cycle;
    out_index++;
  endtask

  // Output sink and monitor
  always @(negedge clk) begin
    bit ready;
    if (!rst_n) begin
      if (stream_checks_on && m_axis_tvalid)
        check_fail("m_axis_tvalid high during rst_n");
      out_pending = 1'b0;
    end else if (stream_checks_on) begin
      if (out_pending) begin
        if (!m_axis_tvalid)
          check_fail("m_axis_tvalid withdrawn before its transfer");
        else if ({m_axis_tdest, m_axis_tdata} !== out_held)
          check_fail("m_axis_tdata or m_axis_tdest changed before the transfer");
      end else if (m_axis_tvalid && carry_count == 0 && out_index >= out_limit) begin
        check_fail($sformatf("extra channel sample (tdest %0d, data %08x) after %0d expected",
                             m_axis_tdest, m_axis_tdata, out_limit));
      end
    end

    ready = !out_hold_low && $urandom_range(0, 99) >= out_stall_percent;
    m_axis_tready = ready;

    if (rst_n && m_axis_tvalid) begin
      if (ready) begin
        if (stream_checks_on)
          take_sample();
        out_pending = 1'b0;
      end else begin
        out_pending = 1'b1;
        out_held = {m_axis_tdest, m_axis_tdata};
      end
    end else begin
      out_pending = 1'b0;
    end
  end

  // Stream settings change just after a falling edge, away from the monitors.
  task automatic stream_quiet();
    @(negedge clk);
    #0.5;
  endtask

  // Samples of the previous run that are still due are matched first.
  task automatic restart_stream(input int inputs, input int outputs);
    stream_quiet();
    in_enable = 1'b0;
    in_flush = 1'b1;
    wait_clk(2);
    #0.5;
    carry_index = out_index;
    carry_count = out_limit - out_index;
    in_index = 0;
    in_limit = inputs;
    out_index = 0;
    out_limit = outputs;
    extra_count = 0;
    in_flush = 1'b0;
  endtask

  task automatic set_input_limit(input int inputs);
    stream_quiet();
    in_limit = inputs;
    in_enable = 1'b1;
  endtask

  task automatic wait_inputs(input int count);
    longint deadline;
    deadline = clk_cycle + longint'(count - in_index + 8) * frame_cycles + 20000;
    while (in_index < count && clk_cycle < deadline)
      @(negedge clk);
    if (in_index < count)
      check_fail($sformatf("only %0d of %0d input samples accepted", in_index, count));
  endtask

  task automatic wait_outputs(input int count);
    longint deadline;
    deadline = clk_cycle + longint'((count - out_index) / 8 + 8) * frame_cycles * 2 + 20000;
    while (out_index < count && clk_cycle < deadline)
      @(negedge clk);
    if (out_index < count)
      check_fail($sformatf("only %0d of %0d channel samples arrived", out_index, count));
  endtask

  // engine control

  task automatic load_plan(input int plan, input int source);
    int word;
    for (int splitter = 0; splitter < 7; splitter++) begin
      for (int i = 0; i < 8; i++) begin
        word = 64 * source + 8 * splitter + i;
        reg_write(COEF_MODEL + 16'(64 * plan + 8 * splitter + i), coef_model[word]);
      end
      for (int j = 0; j < 7; j++) begin
        word = 64 * source + 8 * splitter + j;
        reg_write(COEF_MASK + 16'(64 * plan + 8 * splitter + j), coef_mask[word]);
      end
    end
  endtask

  task automatic configure(input int tree, input int plan);
    reg_write(REG_TREE, tree);
    reg_write(REG_PLAN_ACTIVE, plan);
    expect_reg(REG_TREE, tree, "TREE");
    expect_reg(REG_PLAN_ACTIVE, plan, "PLAN_ACTIVE");
  endtask

  // START while stopped: tready stays low through the 256-cycle clear and rises after it.
  task automatic start_engine(input logic [31:0] other_status);
    bit acked;
    logic [31:0] ignored;
    longint deadline;
    host_raise(1'b1, REG_CONTROL, CONTROL_START);
    clear_guard_cycle = clk_cycle + 256;
    engine_stopped = 1'b0;
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail("no reg_ack for START");

    // a request held after reg_ack must not start a second access
    wait_cfg($urandom_range(0, 12));
    host_lower();
    deadline = clk_cycle + 256 + 64;
    expect_status(STATUS_RUNNING | STATUS_CLEARING | other_status, "during the clear after START");
    expect_reg(REG_FRAME, 0, "FRAME after START");
    while (!s_axis_tready && clk_cycle < deadline)
      @(negedge clk);
    if (!s_axis_tready)
      check_fail("s_axis_tready did not rise after the clear");
  endtask

  task automatic stop_engine();
    bit acked;
    logic [31:0] ignored;
    host_raise(1'b1, REG_CONTROL, CONTROL_STOP);
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail("no reg_ack for STOP");
    engine_stopped = 1'b1;
    host_lower();
  endtask

  // Poll STATUS until RUNNING falls.
  task automatic wait_stopped(output bit saw_running, output bit saw_draining);
    logic [31:0] status;
    longint deadline;
    deadline = clk_cycle + 12 * frame_cycles + 4000;
    saw_running = 1'b0;
    saw_draining = 1'b0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status & STATUS_DRAINING) begin
        saw_draining = 1'b1;
        if (!(status & STATUS_RUNNING))
          check_fail($sformatf("STATUS 0x%02x shows DRAINING without RUNNING", status));
      end
      if (!(status & STATUS_RUNNING))
        break;
      saw_running = 1'b1;
      if (clk_cycle > deadline) begin
        check_fail("RUNNING did not fall after STOP");
        break;
      end
    end
  endtask

  task automatic poll_frame(input int frame);
    logic [31:0] value;
    longint deadline;
    deadline = clk_cycle + longint'(frame + 8) * frame_cycles * 4 + 20000;
    forever begin
      reg_read(REG_FRAME, value);
      if (int'(value) == frame)
        break;
      if (int'(value - frame) > 0) begin
        check_fail($sformatf("FRAME reads %0d while the input allows %0d frames", value, frame));
        break;
      end
      if (clk_cycle > deadline) begin
        check_fail($sformatf("FRAME stuck at %0d, waiting for %0d", value, frame));
        break;
      end
      wait_clk(frame_cycles / 4);
    end
  endtask

  // Let the input run to a frame boundary, then wait until level one has
  // finished that frame. Frame f leaves only while frame f+2 is processed.
  task automatic pause_at_frame(input int frame);
    set_input_limit(4 * frame);
    wait_inputs(4 * frame);
    poll_frame(frame);
    wait_clk(2 * frame_cycles);
    if (out_index != 8 * (frame - 2))
      check_fail($sformatf("%0d channel samples out while paused after frame %0d, expected %0d",
                           out_index, frame - 1, 8 * (frame - 2)));
  endtask

  task automatic arm_switch(input int frame, input int plan);
    reg_write(REG_SWITCH_FRAME, frame);
    reg_write(REG_PLAN_NEXT, plan);
  endtask

  task automatic wait_switch(input int frame, input int plan);
    logic [31:0] status;
    longint deadline;
    deadline = clk_cycle + longint'(frame + 4) * frame_cycles * 4 + 20000;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & ~STATUS_PENDING) !== STATUS_RUNNING)
        check_fail($sformatf("STATUS 0x%02x while waiting for the switch at frame %0d", status, frame));
      if (!(status & STATUS_PENDING))
        break;
      if (clk_cycle > deadline) begin
        check_fail($sformatf("switch for frame %0d still pending", frame));
        break;
      end
      wait_clk(frame_cycles / 2);
    end
    expect_reg(REG_SWITCHED_AT, frame, "SWITCHED_AT");
    expect_reg(REG_PLAN_ACTIVE, plan, "PLAN_ACTIVE after the switch");
  endtask

  // The last two frames leave only in the drain after STOP.
  task automatic finish_stream(input logic [31:0] final_status);
    bit saw_running;
    bit saw_draining;
    wait_inputs(in_limit);
    wait_outputs(out_limit - 16);
    wait_clk(2 * frame_cycles);
    if (out_index != out_limit - 16)
      check_fail($sformatf("%0d channel samples out before the drain, expected %0d", out_index, out_limit - 16));
    stop_engine();
    wait_stopped(saw_running, saw_draining);
    wait_outputs(out_limit);
    wait_clk(2 * frame_cycles);
    if (out_index != out_limit || extra_count != 0 || carry_count != 0)
      check_fail($sformatf("%0d channel samples and %0d extra, expected %0d", out_index, extra_count, out_limit));
    expect_status(final_status, "after the drain");
  endtask

  // resets

  task automatic assert_rst_n();
    rst_n = 1'b0;
    engine_stopped = 1'b1;
    in_enable = 1'b0;
    out_limit = out_index;
    carry_count = 0;
  endtask

  // low for at least low_cycles full cycles
  task automatic pulse_rst_n(input int low_cycles);
    assert_rst_n();
    wait_clk(low_cycles + 1);
    wait_random_ns(clk_period_ns);
    rst_n = 1'b1;
  endtask

  // An access open at cfg_rst_n is never acknowledged.
  task automatic assert_cfg_rst_n();
    cfg_rst_n = 1'b0;
    host_open = 1'b0;
  endtask

  // The host either drops reg_req in the first cycle of the reset or keeps it
  // high to the end, and a request still high then is a new access.
  task automatic release_cfg_rst_n(input int low_cycles, input bit keep);
    wait_cfg(1);
    if (reg_req && !keep)
      host_lower();
    wait_cfg(low_cycles);
    wait_random_ns(CFG_PERIOD_NS / 2.0 - 0.5);
    cfg_rst_n = 1'b1;
    host_open = reg_req;
  endtask

  task automatic check_reset_values(input string where);
    expect_reg(REG_CONTROL, 0, {"CONTROL ", where});
    expect_reg(REG_STATUS, 0, {"STATUS ", where});
    expect_reg(REG_TREE, TREE_RESET, {"TREE ", where});
    expect_reg(REG_PLAN_ACTIVE, 0, {"PLAN_ACTIVE ", where});
    expect_reg(REG_PLAN_NEXT, 0, {"PLAN_NEXT ", where});
    expect_reg(REG_SWITCH_FRAME, 0, {"SWITCH_FRAME ", where});
    expect_reg(REG_FRAME, 0, {"FRAME ", where});
    expect_reg(REG_SWITCHED_AT, 0, {"SWITCHED_AT ", where});
  endtask

  // Both resets start high so that their assertion is an edge, even from a random start.
  task automatic power_on();
    logic [31:0] id;
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_clk(6);
    stream_checks_on = 1'b1;
    cfg_checks_on = 1'b1;
    wait_cfg(3);
    #7.1;
    cfg_rst_n = 1'b1;
    wait_clk(3);
    #2.9;
    rst_n = 1'b1;

    reg_read(REG_ID, id);
    if (id[31:8] !== ID_UPPER[23:0])
      check_fail($sformatf("ID reads 0x%08x", id));
    lanes = id[7:0];
    if (lanes < 1 || lanes > 8 || 256 % lanes != 0) begin
      check_fail($sformatf("ID gives LANES = %0d", lanes));
      lanes = 8;
    end
    frame_cycles = 1024 / lanes;
    check_reset_values("after reset");
  endtask

  // A plan load takes about 3000 clk cycles whatever LANES is.
  task automatic set_watchdog(input int frames, input int plans);
    watchdog_cycles = clk_cycle + 10000 + 8000 * plans + longint'(frames) * frame_cycles * 3;
  endtask

  // tests

  // A full case with its plan switches armed ahead of their frames.
  task automatic run_case(input string name, input bit figures);
    bit loaded [4];
    logic [31:0] frame;
    int first;
    int last;
    real per_input;
    real per_output;

    load_case(name);
    set_watchdog(input_count / 4 + 10 * switch_count, switch_count + 1);
    loaded = '{default: 1'b0};
    load_plan(case_plan, case_plan);
    loaded[case_plan] = 1'b1;
    if (switch_count > 0 && !loaded[switch_plan[0]]) begin
      load_plan(switch_plan[0], switch_plan[0]);
      loaded[switch_plan[0]] = 1'b1;
    end
    configure(case_tree, case_plan);
    restart_stream(input_count, output_count);
    start_engine(0);
    if (switch_count > 0) begin
      arm_switch(switch_frame[0], switch_plan[0]);
      expect_status(STATUS_RUNNING | STATUS_PENDING, "after arming");
    end
    set_input_limit(input_count);

    for (int i = 0; i < switch_count; i++) begin
      wait_switch(switch_frame[i], switch_plan[i]);
      if (i + 1 < switch_count) begin
        // the previous plan may still be in flight for two frames
        if (!loaded[switch_plan[i + 1]]) begin
          poll_frame_at_least(switch_frame[i] + 3);
          load_plan(switch_plan[i + 1], switch_plan[i + 1]);
          loaded[switch_plan[i + 1]] = 1'b1;
        end
        arm_switch(switch_frame[i + 1], switch_plan[i + 1]);
        reg_read(REG_FRAME, frame);
        if (int'(frame) > switch_frame[i + 1])
          check_fail($sformatf("switch for frame %0d armed late, FRAME reads %0d", switch_frame[i + 1], frame));
      end
    end
    finish_stream(0);

    if (figures) begin
      first = (input_count / 16) * 4;
      last = (3 * input_count / 16) * 4;
      per_input = real'(in_cycle[last] - in_cycle[first]) / real'(last - first);
      first = (output_count / 32) * 8;
      last = (3 * output_count / 32) * 8;
      per_output = real'(out_cycle[last] - out_cycle[first]) / real'(last - first);
      $display("FIGURE lanes %0d", lanes);
      print_figure("cycles_per_input", per_input);
      print_figure("cycles_per_output", per_output);
      if (per_input > 1.01 * (256.0 / lanes) || per_input < 0.99 * (256.0 / lanes))
        check_fail($sformatf("%0.2f cycles per input sample, expected %0d", per_input, 256 / lanes));
      if (per_output > 1.01 * (128.0 / lanes) || per_output < 0.99 * (128.0 / lanes))
        check_fail($sformatf("%0.2f cycles per channel sample, expected %0d", per_output, 128 / lanes));
    end
  endtask

  task automatic print_figure(input string name, input real value);
    if (value == real'(longint'(value)))
      $display("FIGURE %s %0d", name, longint'(value));
    else
      $display("FIGURE %s %0.2f", name, value);
  endtask

  task automatic poll_frame_at_least(input int frame);
    logic [31:0] value;
    longint deadline;
    deadline = clk_cycle + longint'(frame + 8) * frame_cycles * 4 + 20000;
    forever begin
      reg_read(REG_FRAME, value);
      if (int'(value - frame) >= 0)
        break;
      if (clk_cycle > deadline) begin
        check_fail($sformatf("FRAME stuck at %0d, waiting for %0d", value, frame));
        break;
      end
      wait_clk(frame_cycles / 2);
    end
  endtask

  // Long stalls fill the output FIFO and must stop the input.
  task automatic stall_output(input int cycles);
    int start;
    stream_quiet();
    out_hold_low = 1'b1;
    start = in_index;
    wait_clk(cycles);
    if (in_index - start > STALL_INPUT_LIMIT)
      check_fail($sformatf("%0d input samples accepted during an output stall, at most %0d expected",
                           in_index - start, STALL_INPUT_LIMIT));
    if (s_axis_tready)
      check_fail("s_axis_tready still high at the end of a long output stall");
    $display("output stall of %0d cycles: %0d input samples accepted", cycles, in_index - start);
    stream_quiet();
    out_hold_low = 1'b0;
  endtask

  task automatic test_backpressure();
    load_case("smoke");
    set_watchdog(120, 1);
    load_plan(case_plan, case_plan);
    configure(case_tree, case_plan);
    restart_stream(input_count, output_count);
    in_gap_percent = 30;
    out_stall_percent = 30;
    start_engine(0);
    set_input_limit(input_count);
    fork
      finish_stream(0);
      begin
        wait_outputs(24);
        stall_output(48 * 256 / lanes + 200);
        wait_outputs(72);
        stall_output(48 * 256 / lanes + 200);
        repeat (6) begin
          wait_clk($urandom_range(50, 400));
          stream_quiet();
          out_hold_low = 1'b1;
          wait_clk($urandom_range(20, 300));
          stream_quiet();
          out_hold_low = 1'b0;
        end
      end
    join
  endtask

  // Coefficient words written while rst_n pulses must land, and other plans must stay.
  function automatic logic [31:0] pattern_word(input int address);
    return 32'(address) * 32'h9E37_79B9 ^ 32'h5A3C_0F96;
  endfunction

  // The reset falls 1.5 or 8.5 ns after the given falling edge of cfg_clk, with
  // reg_req held high until reg_ack. It lasts over 20 clk cycles, longer than
  // the acknowledge takes to cross, so a reg_ack seen before rst_n ends belongs
  // to the access performed before the reset and one seen after it to a
  // replay. Reached means reg_ack was still low when rst_n fell.
  task automatic reset_during_access(input logic [15:0] address, input logic [31:0] data,
                                     input int delay, input int late,
                                     output bit reached, output bit acked_in_reset);
    bit acked;
    logic [31:0] ignored;
    host_raise(1'b1, address, data);
    wait_cfg(delay);
    reached = !reg_ack;
    #(late ? 8.5 : 1.5);
    assert_rst_n();
    wait_clk(20);
    wait_cfg(1);
    acked_in_reset = reached && reg_ack;
    wait_random_ns(clk_period_ns);
    rst_n = 1'b1;
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail($sformatf("no reg_ack for an access open during rst_n (%0d.%0d cycles)", delay, late));
    host_lower();
  endtask

  // replayed, acknowledged during the reset, acknowledged before it
  int outcome_count [3];

  // Up to 1.5 cfg_clk cycles after reg_req, rst_n reaches the clk side before
  // it can have acknowledged the access, so the access must be replayed.
  task automatic classify_reset(input bit reached, input bit acked_in_reset, input int delay,
                                input string where, output int outcome);
    outcome = !reached ? 2 : acked_in_reset ? 1 : 0;
    if (outcome != 0 && delay < 2)
      check_fail({"access acknowledged without a replay, ", where});
    outcome_count[outcome]++;
  endtask

  task automatic report_outcomes(input string access);
    $display("rst_n during %s: %0d replayed, %0d acknowledged during the reset, %0d before it",
             access, outcome_count[0], outcome_count[1], outcome_count[2]);
    if (outcome_count[0] == 0 || outcome_count[1] == 0 || outcome_count[2] == 0)
      check_fail({"the resets during ", access, " missed a phase of the handshake"});
    outcome_count = '{default: 0};
  endtask

  // A request raised in the last cycles of rst_n reaches the clk side after
  // its reset and is a new access, so we raise it eight cfg_clk cycles early.
  task automatic access_in_reset(input logic [15:0] address, input logic [31:0] data);
    bit acked;
    logic [31:0] ignored;
    assert_rst_n();
    wait_clk(4);
    host_raise(1'b1, address, data);
    wait_cfg(8);
    wait_random_ns(CFG_PERIOD_NS);
    rst_n = 1'b1;
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail($sformatf("no reg_ack for an access to 0x%04x raised during rst_n", address));
    host_lower();
  endtask

  task automatic test_reset_clk();
    int plan;
    int other;
    int word;
    int outcome;
    logic [31:0] value;
    logic [31:0] ignored;
    bit acked;
    bit reached;
    bit acked_in_reset;
    bit saw_running;
    bit saw_draining;
    string where;

    load_case("smoke");
    set_watchdog(80, 4);
    plan = case_plan;
    other = (plan + 1) % 4;
    load_plan(plan, plan);

    // Each pulse lands at a random phase in mid-traffic, while the host writes
    // another plan. In odd rounds the output is held first, so that a channel
    // sample is waiting on m_axis_tvalid when rst_n falls.
    for (int round = 0; round < 4; round++) begin
      configure(case_tree, plan);
      restart_stream(input_count, output_count);
      start_engine(0);
      set_input_limit(input_count);
      wait_outputs(8 + 8 * round);
      fork
        for (int splitter = 0; splitter < 7; splitter++)
          for (int i = 0; i < 6; i++) begin
            word = 64 * other + 8 * splitter + i;
            if ((7 * i + splitter) % 4 == round) begin
              reg_write(COEF_MODEL + 16'(word), pattern_word(word));
              reg_write(COEF_MASK + 16'(word), ~pattern_word(word));
            end
          end
        begin
          wait_random_ns(3000.0);
          if (round % 2) begin
            stream_quiet();
            out_hold_low = 1'b1;
            wait_clk(2 * frame_cycles);
            if (!m_axis_tvalid)
              check_fail("no channel sample waiting before rst_n");
            wait_random_ns(clk_period_ns / 2.0 - 0.1);
          end
          pulse_rst_n($urandom_range(4, 30));
          stream_quiet();
          out_hold_low = 1'b0;
        end
      join
    end

    check_reset_values("after rst_n pulses");
    for (int splitter = 0; splitter < 7; splitter++) begin
      for (int i = 0; i < 8; i++) begin
        word = 64 * plan + 8 * splitter + i;
        expect_reg(COEF_MODEL + 16'(word), coef_model[word], $sformatf("model word %0d of the smoke plan", word));
        word = 64 * other + 8 * splitter + i;
        if (i < 6) begin
          expect_reg(COEF_MODEL + 16'(word), pattern_word(word), $sformatf("model word %0d written across rst_n", word));
          expect_reg(COEF_MASK + 16'(word), ~pattern_word(word), $sformatf("mask word %0d written across rst_n", word));
        end
      end
      for (int j = 0; j < 7; j++) begin
        word = 64 * plan + 8 * splitter + j;
        expect_reg(COEF_MASK + 16'(word), coef_mask[word], $sformatf("mask word %0d of the smoke plan", word));
      end
    end

    // rst_n at every cycle of the wait for reg_ack and for two cycles after it,
    // with reg_req still high
    outcome_count = '{default: 0};
    for (int delay = 0, after = 0; delay < 24 && after < 2; delay++) begin
      for (int late = 0; late < 2; late++) begin
        value = {16'h0b00, 8'(delay), 8'(late)};
        reset_during_access(REG_SWITCH_FRAME, value, delay, late, reached, acked_in_reset);
        where = $sformatf("rst_n %0d.%0d cycles after reg_req", delay, late);
        classify_reset(reached, acked_in_reset, delay, where, outcome);
        expect_reg(REG_SWITCH_FRAME, outcome == 0 ? value : 0, {"SWITCH_FRAME written with ", where});
      end
      after += !reached;
    end
    report_outcomes("SWITCH_FRAME writes");

    // A replayed START is refused and flagged, one acknowledged before the reset
    // is undone by it.
    for (int delay = 0, after = 0; delay < 24 && after < 2; delay++) begin
      for (int late = 0; late < 2; late++) begin
        reset_during_access(REG_CONTROL, CONTROL_START, delay, late, reached, acked_in_reset);
        where = $sformatf("rst_n %0d.%0d cycles after reg_req", delay, late);
        classify_reset(reached, acked_in_reset, delay, where, outcome);
        expect_status(outcome == 0 ? STATUS_ERROR : 0, {"after a START with ", where});
        if (outcome == 0)
          clear_error();
      end
      after += !reached;
    end
    report_outcomes("START");
    wait_clk(600);
    expect_status(0, "600 cycles after the STARTs cut by rst_n");
    expect_reg(REG_FRAME, 0, "FRAME after the STARTs cut by rst_n");

    // requests raised while rst_n is low count as replays too
    access_in_reset(REG_CONTROL, CONTROL_START);
    expect_status(STATUS_ERROR, "after a START raised during rst_n");
    clear_error();
    access_in_reset(REG_SWITCH_FRAME, 32'h0000_0c0c);
    expect_reg(REG_SWITCH_FRAME, 32'h0000_0c0c, "SWITCH_FRAME written by a request raised during rst_n");

    // acknowledged with reg_req still high: reg_ack holds through the reset
    word = 64 * other + 8 * 7;
    host_raise(1'b1, COEF_MODEL + 16'(word), 32'h1357_9bdf);
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail("no reg_ack before the reset");
    wait_cfg(1);
    #3;
    assert_rst_n();
    wait_clk(20);
    wait_random_ns(clk_period_ns);
    rst_n = 1'b1;
    wait_cfg(3);
    host_lower();
    expect_reg(COEF_MODEL + 16'(word), 32'h1357_9bdf, "coefficient acknowledged before rst_n");

    // reg_req low, reg_ack not yet low; then an access in the first cycle after the reset
    word = 64 * other + 8 * 7 + 1;
    host_raise(1'b1, COEF_MODEL + 16'(word), 32'h2468_ace0);
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail("no reg_ack before the reset");
    host_lower();
    #15;
    assert_rst_n();
    wait_clk(20);
    wait_random_ns(clk_period_ns);
    rst_n = 1'b1;
    expect_reg(REG_TREE, TREE_RESET, "TREE read in the first cycle after rst_n");
    expect_reg(COEF_MODEL + 16'(word), 32'h2468_ace0, "coefficient completed before rst_n");

    // no access open; a write in the first cycle after the reset
    pulse_rst_n(10);
    reg_write(REG_SWITCH_FRAME, 32'h0000_0e0e);
    expect_reg(REG_SWITCH_FRAME, 32'h0000_0e0e, "SWITCH_FRAME written in the first cycle after rst_n");
    check_reset_values_but_switch_frame();

    // a START in the first cycle after the shortest reset is no replay
    pulse_rst_n(4);
    start_engine(0);
    stop_engine();
    wait_stopped(saw_running, saw_draining);
    expect_reg(REG_FRAME, 0, "FRAME after a START and STOP with no input");

    // the engine stays stopped until it is configured and started again
    pulse_rst_n(4);
    configure(case_tree, plan);
    wait_clk(300);
    expect_status(0, "300 cycles after configuring");
    restart_stream(input_count, output_count);
    start_engine(0);
    set_input_limit(input_count);
    finish_stream(0);
  endtask

  task automatic check_reset_values_but_switch_frame();
    expect_reg(REG_STATUS, 0, "STATUS after rst_n");
    expect_reg(REG_TREE, TREE_RESET, "TREE after rst_n");
    expect_reg(REG_PLAN_ACTIVE, 0, "PLAN_ACTIVE after rst_n");
    expect_reg(REG_FRAME, 0, "FRAME after rst_n");
  endtask

  // cfg_rst_n alone: the stream runs on bit-exact throughout.
  task automatic test_reset_cfg();
    int plan;
    int other;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] ignored;
    logic [31:0] last_value;
    bit acked;

    load_case("smoke");
    set_watchdog(80, 1);
    plan = case_plan;
    other = (plan + 1) % 4;
    load_plan(plan, plan);
    address = COEF_MODEL + 16'(64 * other + 8 * 2 + 3);
    reg_write(address, 32'h0bad_cafe);
    configure(case_tree, plan);
    restart_stream(input_count, output_count);
    start_engine(0);
    set_input_limit(input_count);
    wait_outputs(16);

    // coefficient write to an idle plan, cut while it waits for the memory
    host_raise(1'b1, address, 32'h600d_f00d);
    wait_cfg($urandom_range(1, 2));
    wait_random_ns(CFG_PERIOD_NS / 2.0 - 0.5);
    if (!reg_ack) begin
      assert_cfg_rst_n();
      release_cfg_rst_n($urandom_range(4, 6), 1'b0);
      reg_read(address, value);
      if (value !== 32'h0bad_cafe && value !== 32'h600d_f00d)
        check_fail($sformatf("coefficient cut by cfg_rst_n reads 0x%08x", value));
    end else begin
      check_fail("coefficient write acknowledged before cfg_rst_n could cut it");
      host_lower();
    end

    // the same write held through the reset is taken again and acknowledged
    host_raise(1'b1, address, 32'h0123_4567);
    wait_cfg($urandom_range(1, 6));
    wait_random_ns(CFG_PERIOD_NS / 2.0 - 0.5);
    assert_cfg_rst_n();
    release_cfg_rst_n($urandom_range(4, 6), 1'b1);
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail("no reg_ack for a coefficient write held through cfg_rst_n");
    host_lower();
    expect_reg(address, 32'h0123_4567, "coefficient written by a request held through cfg_rst_n");
    expect_reg(COEF_MODEL + 16'(64 * plan), coef_model[64 * plan], "word 0 of the running plan");

    // A reset at each step of the handshake (request not yet sampled, waiting for
    // the acknowledge, acknowledged, request dropped). Either the host drops
    // reg_req in the reset and reads in the first cycle after it, or reg_req is
    // high at its end, held from before or raised during it.
    last_value = 0;
    for (int step = 0; step < 4; step++) begin
      for (int keep = 0; keep < 2; keep++) begin
        value = 32'h0000_1000 + 32'(16 * keep + step);
        host_raise(1'b1, REG_SWITCH_FRAME, value);
        case (step)
          0: #2;
          1: begin
            wait_cfg(2);
            if (reg_ack)
              check_fail("reg_ack came within two cycles, the reset misses the wait");
            wait_random_ns(CFG_PERIOD_NS / 2.0 - 0.5);
          end
          2: begin
            host_wait_ack(acked, ignored, ACK_TIMEOUT);
            if (!acked)
              check_fail("no reg_ack before the reset");
            wait_cfg(1);
            #3;
          end
          default: begin
            host_wait_ack(acked, ignored, ACK_TIMEOUT);
            if (!acked)
              check_fail("no reg_ack before the reset");
            host_lower();
            #15;
          end
        endcase
        assert_cfg_rst_n();
        if (keep && step == 3) begin
          value = value + 32'h100;
          host_raise(1'b1, REG_SWITCH_FRAME, value);
        end
        release_cfg_rst_n($urandom_range(4, 6), keep);
        if (keep) begin
          host_wait_ack(acked, ignored, ACK_TIMEOUT);
          if (!acked)
            check_fail($sformatf("no reg_ack for a request high at the end of cfg_rst_n (step %0d)", step));
          host_lower();
        end
        reg_read(REG_SWITCH_FRAME, ignored);
        if ((keep || step >= 2) && ignored !== value)
          check_fail($sformatf("SWITCH_FRAME reads 0x%08x after an acknowledged write of 0x%08x (step %0d)",
                               ignored, value, step));
        if (!keep && step < 2 && ignored !== value && ignored !== last_value)
          check_fail($sformatf("SWITCH_FRAME reads 0x%08x after a write cut by cfg_rst_n, expected 0x%08x or 0x%08x (step %0d)",
                               ignored, last_value, value, step));
        last_value = ignored;
      end
    end

    expect_status(STATUS_RUNNING, "after the cfg_rst_n pulses");
    finish_stream(0);

    // A START held through cfg_rst_n is taken again after the reset and
    // refused, so the case runs once from the first START.
    restart_stream(input_count, output_count);
    host_raise(1'b1, REG_CONTROL, CONTROL_START);
    clear_guard_cycle = clk_cycle + 256;
    engine_stopped = 1'b0;
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail("no reg_ack for START");
    wait_cfg($urandom_range(0, 3));
    #3;
    assert_cfg_rst_n();
    release_cfg_rst_n($urandom_range(4, 6), 1'b1);
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail("no reg_ack for a START held through cfg_rst_n");
    host_lower();
    reg_read(REG_STATUS, value);
    if ((value & ~STATUS_CLEARING) !== (STATUS_RUNNING | STATUS_ERROR))
      check_fail($sformatf("STATUS reads 0x%02x after a START held through cfg_rst_n", value));
    clear_error();
    set_input_limit(input_count);
    finish_stream(0);
  endtask

  // L of 5 at splitter 3, 1 at splitter 0, 0 at splitter 6
  logic [31:0] bad_tree_values [3] = '{32'h0009_2a92, 32'h0009_2491, 32'h0001_2492};

  // The old plan is busy while its frames drain through levels two and three,
  // and takes writes again once level three is done with it. Every plan holds a
  // copy of the case's plan, and the word is restored to keep the stream exact.
  task automatic switch_and_drain(input int frame, input int old_plan, input int new_plan);
    logic [15:0] address;
    logic [31:0] original;
    address = COEF_MODEL + 16'(64 * old_plan + 8 * 5 + 6);
    original = coef_model[64 * case_plan + 8 * 5 + 6];
    set_input_limit(4 * (frame + 1));
    wait_cfg(1);
    reg_write(address, ~original);
    poll_frame(frame + 1);
    wait_clk(2 * frame_cycles);
    expect_status(STATUS_RUNNING | STATUS_ERROR, $sformatf("after a write to plan %0d at level two", old_plan));
    clear_error();
    expect_reg(REG_SWITCHED_AT, frame, "SWITCHED_AT");
    expect_reg(REG_PLAN_ACTIVE, new_plan, "PLAN_ACTIVE after the switch");
    reg_write(address, ~original);
    expect_status(STATUS_RUNNING | STATUS_ERROR, $sformatf("after a write to plan %0d waiting for level three", old_plan));
    clear_error();
    reg_write(COEF_MODEL + 16'(64 * new_plan), ~coef_model[64 * case_plan]);
    expect_status(STATUS_RUNNING | STATUS_ERROR, $sformatf("after a write to the new active plan %0d", new_plan));
    clear_error();

    // the write lands while level three runs the last old frame alone
    set_input_limit(4 * (frame + 2));
    wait_cfg(1);
    reg_write(address, ~original);
    expect_status(STATUS_RUNNING | STATUS_ERROR, $sformatf("after a write to plan %0d at level three", old_plan));
    expect_reg(address, original, $sformatf("word of draining plan %0d after refused writes", old_plan));
    clear_error();

    pause_at_frame(frame + 2);
    reg_write(address, ~original);
    expect_status(STATUS_RUNNING, $sformatf("after a write to drained plan %0d", old_plan));
    expect_reg(address, ~original, $sformatf("word of drained plan %0d", old_plan));
    reg_write(address, original);
    expect_reg(address, original, $sformatf("word of drained plan %0d restored", old_plan));
  endtask

  task automatic test_collisions();
    int plan;
    int pending;
    int idle;
    int frame;
    int word;
    logic [15:0] address;
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] bad_tree;

    load_case("smoke");
    set_watchdog(60, 5);
    plan = case_plan;
    pending = (plan + 1) % 4;
    idle = (plan + 2) % 4;
    load_plan(plan, plan);
    load_plan(pending, plan);

    // unlisted addresses, aliases and spare words, while stopped
    reg_write(16'h0009, 32'hffff_ffff);
    expect_reg(16'h0009, 0, "unlisted register 0x0009");
    word = 64 * pending;
    reg_write(COEF_MODEL + 16'h0100 + 16'(word), ~coef_model[64 * plan]);
    expect_reg(COEF_MODEL + 16'h0100 + 16'(word), 0, "unlisted address 0x1100");
    expect_reg(COEF_MODEL + 16'(word), coef_model[64 * plan], "model word under the unlisted alias");
    reg_write(COEF_MASK + 16'h0100 + 16'(word), ~coef_mask[64 * plan]);
    expect_reg(COEF_MASK + 16'(word), coef_mask[64 * plan], "mask word under the unlisted alias");
    reg_write(COEF_MODEL + 16'(64 * idle + 56), 32'h7777_0007);
    reg_write(COEF_MASK + 16'(64 * idle + 7), 32'h8888_0008);
    expect_reg(COEF_MODEL + 16'(64 * idle + 56), 32'h7777_0007, "model word of splitter 7");
    expect_reg(COEF_MASK + 16'(64 * idle + 7), 32'h8888_0008, "mask word 7");
    expect_status(0, "after writes to unlisted addresses");

    // TREE takes only its own writes, even of data that would be a legal TREE
    reg_write(REG_SWITCH_FRAME, 32'h0012_4924);
    reg_write(COEF_MODEL + 16'(64 * idle + 57), 32'h0009_b6db);
    expect_reg(REG_TREE, TREE_RESET, "TREE after writes of legal TREE values elsewhere");

    // a host that drops reg_req early still gets its access, and a one-cycle reg_ack
    host_raise(1'b1, REG_SWITCH_FRAME, 32'h0000_0d0d);
    wait_cfg(2);
    if (reg_ack)
      check_fail("reg_ack came within two cycles, early drop not tested");
    host_dropped = 1'b1;
    host_lower();
    wait_cfg(ACK_TIMEOUT / 4);
    if (host_open)
      check_fail("no reg_ack after reg_req fell early");
    host_open = 1'b0;
    host_dropped = 1'b0;
    expect_reg(REG_SWITCH_FRAME, 32'h0000_0d0d, "SWITCH_FRAME written by an access dropped early");

    // TREE values with an L outside 2 to 4
    foreach (bad_tree_values[i]) begin
      bad_tree = bad_tree_values[i];
      reg_write(REG_TREE, bad_tree);
      expect_status(STATUS_ERROR, $sformatf("after TREE 0x%08x", bad_tree));
      expect_reg(REG_TREE, TREE_RESET, "TREE after a refused write");
      reg_write(REG_STATUS, 0);
      expect_status(STATUS_ERROR, "after writing 0 to STATUS");
      clear_error();
      expect_status(0, "after clearing ERROR");
    end

    configure(case_tree, plan);
    restart_stream(input_count, output_count);
    start_engine(0);
    frame = 6;
    pause_at_frame(frame);

    // refused while running
    address = COEF_MODEL + 16'(64 * plan + 8 * 3 + 2);
    original = coef_model[64 * plan + 8 * 3 + 2];
    reg_write(address, ~original);
    expect_status(STATUS_RUNNING | STATUS_ERROR, "after a write to the active plan");
    expect_reg(address, original, "active plan word after a refused write");
    clear_error();
    expect_status(STATUS_RUNNING, "after clearing ERROR");

    reg_write(REG_TREE, 32'h0012_4924);
    expect_status(STATUS_RUNNING | STATUS_ERROR, "after TREE written while running");
    expect_reg(REG_TREE, case_tree, "TREE after a refused write");
    clear_error();
    reg_write(REG_PLAN_ACTIVE, idle);
    expect_status(STATUS_RUNNING | STATUS_ERROR, "after PLAN_ACTIVE written while running");
    expect_reg(REG_PLAN_ACTIVE, plan, "PLAN_ACTIVE after a refused write");
    clear_error();
    reg_write(REG_CONTROL, CONTROL_START);
    expect_status(STATUS_RUNNING | STATUS_ERROR, "after START while running");
    expect_reg(REG_FRAME, frame, "FRAME after a refused START");
    clear_error();

    // an idle plan takes writes
    reg_write(COEF_MODEL + 16'(64 * idle + 5), 32'h1234_5678);
    expect_reg(COEF_MODEL + 16'(64 * idle + 5), 32'h1234_5678, "idle plan word");
    expect_status(STATUS_RUNNING, "after a write to an idle plan");

    // A switch armed half the frame space ahead never lands, and the frame is
    // taken at the PLAN_NEXT write.
    arm_switch(frame + 32'h8000_0000, idle);
    expect_status(STATUS_RUNNING | STATUS_PENDING, "after arming a far switch");
    expect_reg(REG_SWITCH_FRAME, frame + 32'h8000_0000, "SWITCH_FRAME of the far switch");
    reg_write(REG_SWITCH_FRAME, frame);
    pause_at_frame(frame + 1);
    expect_status(STATUS_RUNNING | STATUS_PENDING, "one frame after arming a far switch");
    expect_reg(REG_PLAN_ACTIVE, plan, "PLAN_ACTIVE with a far switch pending");
    frame++;

    // the newer switch replaces it; its plan is pending and takes writes
    arm_switch(frame, pending);
    expect_reg(REG_PLAN_NEXT, pending, "PLAN_NEXT after the second write");
    expect_reg(REG_SWITCH_FRAME, frame, "SWITCH_FRAME");
    address = COEF_MASK + 16'(64 * pending + 8 * 4 + 1);
    original = coef_mask[64 * plan + 8 * 4 + 1];
    reg_write(address, ~original);
    expect_reg(address, ~original, "pending plan word");
    reg_write(address, original);
    expect_reg(address, original, "pending plan word restored");
    expect_status(STATUS_RUNNING | STATUS_PENDING, "after writes to the pending plan");

    switch_and_drain(frame, plan, pending);

    // every other plan number drains the same way
    load_plan(idle, plan);
    load_plan((plan + 3) % 4, plan);
    for (int i = 1; i < 4; i++) begin
      frame += 2;
      arm_switch(frame, (plan + i + 1) % 4);
      switch_and_drain(frame, (plan + i) % 4, (plan + i + 1) % 4);
    end

    // A switch at every frame, so that a plan run for one frame is busy at
    // level two while level three runs the plan before it.
    frame += 2;
    original = coef_model[64 * plan + 8 * 5 + 6];
    for (int i = 1; i < 6; i++) begin
      arm_switch(frame, (plan + i) % 4);
      address = COEF_MODEL + 16'(64 * ((plan + i - 1) % 4) + 8 * 5 + 6);
      set_input_limit(4 * (frame + 1));
      wait_cfg(1);
      reg_write(address, ~original);
      expect_status(STATUS_RUNNING | STATUS_ERROR, $sformatf("after a write to plan %0d at level two", (plan + i - 1) % 4));
      expect_reg(address, original, $sformatf("word of plan %0d after a refused write", (plan + i - 1) % 4));
      clear_error();
      frame++;
      pause_at_frame(frame);
      expect_reg(REG_SWITCHED_AT, frame - 1, "SWITCHED_AT");
    end

    set_input_limit(input_count);
    finish_stream(0);
  endtask

  task automatic test_stop_start();
    bit saw_running;
    bit saw_draining;
    int frames;
    int copy;

    load_case("smoke");
    set_watchdog(120, 2);
    copy = (case_plan + 1) % 4;
    load_plan(case_plan, case_plan);
    load_plan(copy, case_plan);
    configure(case_tree, case_plan);

    // Nine frames and three samples of the tenth. The output stalls once
    // frame four has left, so frames five and six wait in the output FIFO.
    frames = 9;
    restart_stream(4 * frames + 3, 8 * frames);
    start_engine(0);
    pause_at_frame(frames - 2);
    stream_quiet();
    out_hold_low = 1'b1;
    set_input_limit(4 * frames + 3);
    wait_inputs(4 * frames + 3);
    poll_frame(frames);
    wait_clk(2 * frame_cycles);
    if (out_index != 8 * (frames - 4))
      check_fail($sformatf("%0d channel samples out before STOP, expected %0d", out_index, 8 * (frames - 4)));

    // The drain adds frames seven and eight, so the engine stops with the
    // output FIFO full, and all 32 samples must leave after the next START.
    stop_engine();
    wait_stopped(saw_running, saw_draining);
    if (!saw_running || !saw_draining)
      check_fail("DRAINING with RUNNING not seen after STOP");
    expect_status(0, "after the drain");
    expect_reg(REG_FRAME, frames, "FRAME after the drain");
    reg_write(REG_CONTROL, CONTROL_STOP);
    expect_status(0, "after STOP while stopped");
    expect_reg(REG_FRAME, frames, "FRAME after STOP while stopped");
    if (out_index != 8 * (frames - 4) || !m_axis_tvalid)
      check_fail("drained samples not held in the output FIFO during the stall");

    // START drops the partial frame and runs the case from sample 0. A switch
    // armed while stopped stays armed; its plan is a copy of the running one.
    arm_switch(5, copy);
    restart_stream(input_count, output_count);
    if (carry_count != 32)
      check_fail($sformatf("%0d drained samples due, expected 32", carry_count));
    start_engine(STATUS_PENDING);

    // With the output FIFO still full, frames 0 and 1 start because they emit
    // nothing, and frame 2 waits for room. The input FIFO then fills behind them.
    set_input_limit(input_count);
    poll_frame(2);
    wait_clk(8 * frame_cycles);
    expect_reg(REG_FRAME, 2, "FRAME with the output FIFO full after START");
    if (in_index != 16)
      check_fail($sformatf("%0d input samples accepted with the output FIFO full, expected 16", in_index));
    if (carry_count != 32 || out_index != 0)
      check_fail("channel samples left while m_axis_tready was low");
    stream_quiet();
    out_hold_low = 1'b0;
    wait_switch(5, copy);
    finish_stream(0);

    // STOP into a live stream: exactly the complete frames come out
    restart_stream(input_count, output_count);
    start_engine(0);
    set_input_limit(input_count);
    wait_clk($urandom_range(8 * frame_cycles, 14 * frame_cycles));
    stop_engine();
    stream_quiet();
    out_limit = 8 * (in_index / 4);
    $display("STOP after %0d input samples", in_index);
    wait_stopped(saw_running, saw_draining);
    wait_outputs(out_limit);
    wait_clk(2 * frame_cycles);
    if (out_index != out_limit || extra_count != 0)
      check_fail($sformatf("%0d channel samples and %0d extra after STOP into the stream, expected %0d",
                           out_index, extra_count, out_limit));
    expect_reg(REG_FRAME, in_index / 4, "FRAME after STOP into the stream");

    // STOP during the clear: no frame runs, and the input stays closed
    restart_stream(input_count, 0);
    set_input_limit(input_count);
    start_engine_no_wait();
    stop_engine();
    wait_stopped(saw_running, saw_draining);
    wait_clk(600);
    expect_status(0, "after STOP during the clear");
    expect_reg(REG_FRAME, 0, "FRAME after STOP during the clear");
    if (in_index != 0)
      check_fail($sformatf("%0d input samples accepted after STOP during the clear", in_index));

    // past_switch is taken because its first frames are not all zero.
    load_case("past_switch");
    load_plan(case_plan, case_plan);
    configure(case_tree, case_plan);
    sweep_stop_against_sample();
    sweep_stop_after_clear();
  endtask

  task automatic start_engine_no_wait();
    bit acked;
    logic [31:0] ignored;
    host_raise(1'b1, REG_CONTROL, CONTROL_START);
    clear_guard_cycle = clk_cycle + 256;
    engine_stopped = 1'b0;
    host_wait_ack(acked, ignored, ACK_TIMEOUT);
    if (!acked)
      check_fail("no reg_ack for START");
    host_lower();
  endtask

  // STOP against the last samples of a frame

  longint ready_high_cycle = 0;

  always @(negedge clk)
    if (s_axis_tready)
      ready_high_cycle = clk_cycle;

  function automatic string cycles_text(input int count);
    return count == 1 ? "1 cycle" : $sformatf("%0d cycles", count);
  endfunction

  // Every frame complete at STOP must leave whole while the engine drains, and
  // nothing more. The engine is stopped here, so its last samples are at most
  // the output FIFO's depth away.
  task automatic check_stop_outcome(input bit saw_running, input bit saw_draining, input string where);
    int frames;
    frames = in_index / 4;
    wait_clk(frame_cycles);
    if (out_index < out_limit)
      check_fail($sformatf("frame %0d lost %s: %0d of %0d channel samples left", out_index / 8, where,
                           out_index, out_limit));
    if (extra_count != 0)
      check_fail($sformatf("%0d extra channel samples %s", extra_count, where));
    if (frames > 0 && !(saw_running && saw_draining))
      check_fail($sformatf("DRAINING with RUNNING not seen %s", where));
    expect_reg(REG_FRAME, frames, {"FRAME ", where});
    expect_status(0, where);

    // a lost frame is reported here and not carried into the next START
    out_limit = out_index;
  endtask

  // Three samples of frame 0 wait in the input FIFO, and the fourth is offered
  // a swept number of cycles after reg_req rises for STOP. STOP performed in
  // cycle c holds s_axis_tready high through c+1, so a sample taken one or two
  // cycles before the fall met the STOP, and one offered later is refused.
  task automatic sweep_stop_against_sample();
    bit saw_running;
    bit saw_draining;
    longint raise_cycle;
    int offset;
    int lead;
    int outcomes [4];
    string where;

    // Two passes, because the port's latency can move by a cycle with the
    // phase of cfg_clk, and one pass may then skip cycle c or c+1.
    set_watchdog(6 * SAMPLE_OFFSETS, 0);
    outcomes = '{default: 0};
    for (int trial = 0; trial < 2 * SAMPLE_OFFSETS; trial++) begin
      offset = trial % SAMPLE_OFFSETS;
      restart_stream(4, 8);
      set_input_limit(3);
      start_engine(0);
      wait_inputs(3);
      wait_clk(8);

      fork
        stop_engine();
        begin
          @(posedge reg_req);
          raise_cycle = clk_cycle;
          while (clk_cycle < raise_cycle + offset)
            @(negedge clk);
          set_input_limit(4);
        end
      join
      out_limit = 8 * (in_index / 4);

      if (in_index == 4) begin
        lead = int'(ready_high_cycle - in_cycle[3]) + 1;
        outcomes[lead > 2 ? 0 : 3 - lead]++;
        where = {"with the fourth sample taken ", cycles_text(lead), " before s_axis_tready fell"};
      end else begin
        outcomes[3]++;
        where = "with the fourth sample refused";
      end
      $display("STOP %s, offered %0d cycles after reg_req rose", where, offset);
      wait_stopped(saw_running, saw_draining);
      check_stop_outcome(saw_running, saw_draining, {"after STOP ", where});
    end

    $display("fourth sample against STOP: %0d taken three or more cycles before s_axis_tready fell, %0d two cycles before, %0d one cycle before, %0d refused",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    foreach (outcomes[i])
      if (outcomes[i] == 0)
        check_fail("the STOPs against the fourth sample missed a case");
  endtask

  // The input is offered every cycle from the end of the clear, and STOP is
  // raised so that it is performed a few cycles after s_axis_tready rises.
  task automatic sweep_stop_after_clear();
    bit saw_running;
    bit saw_draining;
    longint start_cycle;
    int lead;
    int met;
    string where;

    set_watchdog(3 * (CLEAR_OFFSET_LAST - CLEAR_OFFSET_FIRST + 1), 0);
    met = 0;
    for (int offset = CLEAR_OFFSET_FIRST; offset <= CLEAR_OFFSET_LAST; offset++) begin
      restart_stream(input_count, output_count);
      set_input_limit(input_count);
      fork
        start_engine_no_wait();
        begin
          @(posedge reg_req);
          start_cycle = clk_cycle;
        end
      join
      while (clk_cycle < start_cycle + offset)
        @(negedge clk);
      stop_engine();
      out_limit = 8 * (in_index / 4);

      where = $sformatf("%0d cycles after START with %0d input samples taken", offset, in_index);
      if (in_index >= 4) begin
        lead = int'(ready_high_cycle - in_cycle[4 * (in_index / 4) - 1]) + 1;
        met += lead <= 2;
        where = $sformatf("%s, frame %0d complete %s before s_axis_tready fell", where, in_index / 4 - 1,
                          cycles_text(lead));
      end
      $display("STOP %s", where);
      wait_stopped(saw_running, saw_draining);
      check_stop_outcome(saw_running, saw_draining, {"after STOP ", where});
    end

    if (met == 0)
      check_fail("no STOP after the clear met the last sample of a frame");
  endtask

  task automatic test_past_switch();
    load_case("past_switch");
    set_watchdog(40, 2);
    if (pause_frame < 3 || switch_count != 1 || switch_frame[0] != pause_frame) begin
      check_fail("case past_switch has no usable pause");
      return;
    end
    load_plan(case_plan, case_plan);
    if (switch_plan[0] != case_plan)
      load_plan(switch_plan[0], switch_plan[0]);
    configure(case_tree, case_plan);
    restart_stream(input_count, output_count);
    start_engine(0);
    pause_at_frame(pause_frame);

    arm_switch(pause_arm_frame, switch_plan[0]);
    expect_status(STATUS_RUNNING | STATUS_PENDING, "after arming a passed frame");
    expect_reg(REG_SWITCHED_AT, 0, "SWITCHED_AT before the switch");
    expect_reg(REG_PLAN_ACTIVE, case_plan, "PLAN_ACTIVE before the switch");
    set_input_limit(input_count);
    wait_switch(pause_frame, switch_plan[0]);
    finish_stream(0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    power_on();
    $display("LANES %0d, %0d clk cycles per frame", lanes, frame_cycles);

    case (test_name)
      "workload": run_case("workload", 1'b1);
      "lmix_a": run_case("lmix_a", 1'b0);
      "lmix_b": run_case("lmix_b", 1'b0);
      "lmix_c": run_case("lmix_c", 1'b0);
      "saturate": begin
        run_case("saturate", 1'b0);
        run_case("roundup", 1'b0);
      end
      "impulse": run_case("impulse", 1'b0);
      "backpressure": test_backpressure();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "collisions": test_collisions();
      "stop_start": test_stop_start();
      "past_switch": test_past_switch();
      default: check_fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", clk_cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d checks failed)", fail_count);
    $finish;
  end

endmodule
