// clk side of the register port. A rising request is accepted by copying the
// hold registers, and the access is passed to the register file. When it is
// done we acknowledge only if the request has stayed high since it was
// accepted, and we drop the acknowledge once the request is seen low. A
// request found high after rst_sync_n before it has been seen low is a
// replay.
module chn_reg_port_core (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        req_level,
  input  logic        hold_we,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_level,
  output logic [31:0] core_rdata,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  output logic        acc_replay,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic req_sync;
  logic req_low_seen;
  logic accept;
  logic finish;

  chn_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  assign accept = rst_sync_n && req_sync && !acc_valid && !ack_level;
  assign finish = acc_valid && acc_done;

  // Cleared by reset, so a request found high after rst_sync_n before it has
  // been seen low is a replay of an access that was open at the reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      req_low_seen <= 1'b0;
    else if (!req_sync)
      req_low_seen <= 1'b1;
    else if (accept)
      req_low_seen <= 1'b0;
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acc_valid <= 1'b0;
      acc_replay <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (accept)
        acc_valid <= 1'b1;
      else if (finish)
        acc_valid <= 1'b0;

      if (accept)
        acc_replay <= !req_low_seen;

      if (finish && req_sync && !req_low_seen)
        ack_level <= 1'b1;
      else if (!req_sync)
        ack_level <= 1'b0;
    end
  end

  // access copies
  always_ff @(posedge clk) begin
    if (accept) begin
      acc_we <= hold_we;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // read data, held for the cfg side
  always_ff @(posedge clk) begin
    if (finish)
      core_rdata <= acc_rdata;
  end

endmodule
