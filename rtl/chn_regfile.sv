// Register file of the clk domain. An access from the register port is done
// in one cycle for the control registers, while a coefficient access asks the
// engine for a cycle of its memory with coef_req and completes after
// coef_grant. Refused requests are acknowledged like any other and set the
// sticky ERROR bit.
module chn_regfile #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  input  logic        acc_replay,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        eng_start,
  output logic        eng_stop,
  output logic [20:0] tree_l,
  input  logic        eng_running,
  input  logic        eng_clearing,
  input  logic        eng_draining,
  input  logic        frame_start,
  output logic [1:0]  frame_plan,
  input  logic [3:0]  plan_busy,
  output logic        coef_req,
  output logic        coef_space,
  output logic [7:0]  coef_addr,
  output logic        coef_we,
  output logic [31:0] coef_wdata,
  output logic        coef_write_ok,
  input  logic        coef_grant,
  input  logic        coef_rvalid,
  input  logic [31:0] coef_rdata
);

  localparam logic [31:0] ID = {24'h4348_01, 8'(LANES)};
  localparam logic [20:0] TREE_RESET = 21'h09_2492;

  logic        select_coef;
  logic        select_control;
  logic        select_status;
  logic        select_tree;
  logic        select_plan_active;
  logic        select_plan_next;
  logic        select_switch_frame;
  logic        register_write;
  logic        stopped;
  logic        tree_legal;
  logic        start_request;
  logic        start_ok;
  logic        tree_write;
  logic        active_write;
  logic        coef_refused;
  logic        refused;
  logic        error;
  logic        coef_granted;
  logic [1:0]  coef_plan;
  logic        plan_in_use;
  logic        tree_clk;
  logic [1:0]  plan_active;
  logic [1:0]  plan_next;
  logic        pending;
  logic [31:0] switch_frame;
  logic [31:0] frame;
  logic [31:0] switched_at;
  logic [31:0] register_rdata;

  // decode
  assign select_coef = (acc_addr[15:8] == 8'h10) || (acc_addr[15:8] == 8'h20);
  assign select_control = acc_addr == 16'h0001;
  assign select_status = acc_addr == 16'h0002;
  assign select_tree = acc_addr == 16'h0003;
  assign select_plan_active = acc_addr == 16'h0004;
  assign select_plan_next = acc_addr == 16'h0005;
  assign select_switch_frame = acc_addr == 16'h0006;

  assign register_write = acc_valid && acc_we;
  assign stopped = !eng_running;

  // every L from 2 to 4
  always_comb begin
    tree_legal = 1'b1;
    for (int s = 0; s < 7; s++) begin
      if (acc_wdata[3*s +: 3] < 3'd2 || acc_wdata[3*s +: 3] > 3'd4)
        tree_legal = 1'b0;
    end
  end

  // A replayed START may already have been performed before rst_n, so it is
  // refused and the host has to set the tree up again.
  assign start_request = register_write && select_control && acc_wdata[0];
  assign start_ok = start_request && stopped && !acc_replay;
  assign eng_start = start_ok;
  assign eng_stop = register_write && select_control && acc_wdata[1] && eng_running;
  assign tree_write = register_write && select_tree && stopped && tree_legal;
  assign active_write = register_write && select_plan_active && stopped;

  // coefficient access
  assign coef_space = acc_addr[13];
  assign coef_addr = acc_addr[7:0];
  assign coef_we = acc_we;
  assign coef_wdata = acc_wdata;
  assign coef_req = acc_valid && select_coef && !coef_granted;

  assign coef_plan = acc_addr[7:6];
  assign plan_in_use = (eng_running && coef_plan == plan_active)
                    || plan_busy[coef_plan]
                    || (frame_start && coef_plan == frame_plan);
  assign coef_write_ok = !plan_in_use;
  assign coef_refused = coef_req && coef_grant && coef_we && plan_in_use;

  assign refused = (start_request && !start_ok)
                || (register_write && select_tree && !(stopped && tree_legal))
                || (register_write && select_plan_active && !stopped)
                || coef_refused;

  assign acc_done = acc_valid && (!select_coef || (coef_granted && (acc_we || coef_rvalid)));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      coef_granted <= 1'b0;
      error <= 1'b0;
    end else begin
      if (coef_req && coef_grant)
        coef_granted <= 1'b1;
      else if (acc_done)
        coef_granted <= 1'b0;

      if (refused)
        error <= 1'b1;
      else if (register_write && select_status && acc_wdata[2])
        error <= 1'b0;
    end
  end

  // TREE
  chn_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_write || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    if (!rst_sync_n)
      tree_l <= TREE_RESET;
    else
      tree_l <= acc_wdata[20:0];
  end

  // plans and frames
  chn_plan_seq u_plan_seq (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .start              (start_ok),
    .active_write       (active_write),
    .next_write         (register_write && select_plan_next),
    .switch_frame_write (register_write && select_switch_frame),
    .wdata              (acc_wdata),
    .frame_plan         (frame_plan),
    .plan_active        (plan_active),
    .plan_next          (plan_next),
    .pending            (pending),
    .switch_frame       (switch_frame),
    .frame              (frame),
    .switched_at        (switched_at)
  );

  // read data
  always_comb begin
    case (acc_addr)
      16'h0000: register_rdata = ID;
      16'h0002: register_rdata = {27'd0, eng_draining, pending, error, eng_clearing, eng_running};
      16'h0003: register_rdata = {11'd0, tree_l};
      16'h0004: register_rdata = {30'd0, plan_active};
      16'h0005: register_rdata = {30'd0, plan_next};
      16'h0006: register_rdata = switch_frame;
      16'h0007: register_rdata = frame;
      16'h0008: register_rdata = switched_at;
      default: register_rdata = '0;
    endcase
  end

  assign acc_rdata = select_coef ? coef_rdata : register_rdata;

endmodule
