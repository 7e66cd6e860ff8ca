// cfg_clk side of the register port, which owns each host access. The access
// is captured into hold registers and req_level is raised towards the clk
// side. When the synchronised acknowledge arrives we drop req_level and raise
// reg_ack, and a new access is taken only once reg_req has been sampled low
// and the acknowledge is low again.
module chn_reg_port_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_async_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  logic released;
  logic req_pin;
  logic req_low_seen;
  logic ack_sync;
  logic ready;
  logic take;

  chn_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  assign ready = released && !req_level && !reg_ack && !ack_sync;
  assign take = ready && req_pin && req_low_seen;

  // reset release
  always_ff @(posedge cfg_clk or negedge cfg_rst_async_n) begin
    if (!cfg_rst_async_n)
      released <= 1'b0;
    else
      released <= 1'b1;
  end

  // reg_req pin register, no reset
  always_ff @(posedge cfg_clk) begin
    req_pin <= reg_req;
  end

  // A cfg reset counts as reg_req sampled low, so a request held high through
  // the reset is taken as a new access afterwards and the host never hangs.
  always_ff @(posedge cfg_clk or negedge cfg_rst_async_n) begin
    if (!cfg_rst_async_n)
      req_low_seen <= 1'b1;
    else if (!req_pin)
      req_low_seen <= 1'b1;
    else if (take)
      req_low_seen <= 1'b0;
  end

  // hold registers
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_async_n) begin
    if (!cfg_rst_async_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (take)
        req_level <= 1'b1;
      else if (ack_sync)
        req_level <= 1'b0;

      if (req_level && ack_sync)
        reg_ack <= 1'b1;
      else if (!req_pin)
        reg_ack <= 1'b0;

      if (req_level && ack_sync && !hold_we)
        reg_rdata <= core_rdata;
    end
  end

endmodule
