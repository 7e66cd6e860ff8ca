// Plan sequencer. It counts the frames that level one takes and switches
// PLAN_ACTIVE at a frame boundary. A write to PLAN_NEXT arms a switch for the
// frame F then held in SWITCH_FRAME, and the switch lands on the first frame f
// with (f - F) mod 2^32 < 2^31. We register that comparison, so frame_plan
// comes straight from flops.
module chn_plan_seq (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        start,
  input  logic        active_write,
  input  logic        next_write,
  input  logic        switch_frame_write,
  input  logic [31:0] wdata,
  output logic [1:0]  frame_plan,
  output logic [1:0]  plan_active,
  output logic [1:0]  plan_next,
  output logic        pending,
  output logic [31:0] switch_frame,
  output logic [31:0] frame,
  output logic [31:0] switched_at
);

  logic [31:0] armed_frame;
  logic [31:0] distance;
  logic        due;
  logic        switch_now;
  logic        switch_frame_clk;
  logic        arm_clk;
  logic        frame_clk;
  logic        switched_clk;

  assign distance = frame - armed_frame;
  assign frame_plan = (pending && due) ? plan_next : plan_active;
  assign switch_now = frame_start && pending && due;

  // SWITCH_FRAME
  chn_clock_gate u_switch_frame_gate (
    .clk         (clk),
    .enable      (switch_frame_write || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (switch_frame_clk)
  );

  always_ff @(posedge switch_frame_clk) begin
    if (!rst_sync_n)
      switch_frame <= '0;
    else
      switch_frame <= wdata;
  end

  // armed switch
  chn_clock_gate u_arm_gate (
    .clk         (clk),
    .enable      (next_write || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (arm_clk)
  );

  always_ff @(posedge arm_clk) begin
    if (!rst_sync_n)
      plan_next <= '0;
    else
      plan_next <= wdata[1:0];
  end

  always_ff @(posedge arm_clk) begin
    armed_frame <= switch_frame;
  end

  // frame counter
  chn_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start || start || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_sync_n || start)
      frame <= '0;
    else
      frame <= frame + 32'd1;
  end

  // SWITCHED_AT
  chn_clock_gate u_switched_gate (
    .clk         (clk),
    .enable      (switch_now || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (switched_clk)
  );

  always_ff @(posedge switched_clk) begin
    if (!rst_sync_n)
      switched_at <= '0;
    else
      switched_at <= frame;
  end

  // active plan and pending switch
  // due is forced low for the cycle after an arm, because it still comes
  // from the previous armed frame then.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      plan_active <= '0;
      pending <= 1'b0;
      due <= 1'b0;
    end else begin
      if (active_write)
        plan_active <= wdata[1:0];
      else if (switch_now)
        plan_active <= plan_next;

      if (next_write)
        pending <= 1'b1;
      else if (switch_now)
        pending <= 1'b0;

      due <= !next_write && !distance[31];
    end
  end

endmodule
