// Frame scheduler of the engine. It keeps the run state, decides when a frame
// starts and walks the job list of chn_job_pkg, announcing every job two cycles
// before its first address reaches the macro pins. Level k works on the frame
// that level one took k-1 frames earlier, so each level keeps the valid bit and
// plan of its own frame and runs no jobs without one.
module chn_frame_sched
  import chn_job_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       eng_start,
  input  logic       eng_stop,
  output logic       eng_running,
  output logic       eng_clearing,
  output logic       eng_draining,
  output logic       frame_start,
  input  logic [1:0] frame_plan,
  output logic [3:0] plan_busy,
  output logic       accept_en,
  output logic       flush,
  input  logic [3:0] in_count,
  input  logic       in_inflight,
  input  logic [5:0] out_free,
  input  logic       out_push,
  output logic       restart,
  output logic       clear_write,
  output logic [7:0] clear_addr,
  output logic       model_announce,
  output logic [2:0] model_splitter,
  output logic [1:0] model_plan,
  output logic       input_write,
  output logic       mask_announce,
  output logic [2:0] mask_splitter,
  output logic [1:0] mask_plan
);

  localparam int FRAME = (LANES == 8) ? FRAME_8 : FRAME_4;
  localparam int MODEL_START [MODEL_JOBS] = (LANES == 8) ? MODEL_START_8 : MODEL_START_4;
  localparam int MASK_START [MASK_JOBS] = (LANES == 8) ? MASK_START_8 : MASK_START_4;

  typedef enum logic [1:0] {
    STOPPED,
    CLEARING,
    RUNNING
  } state_t;

  function automatic int level_of(input int splitter);
    return (splitter == 0) ? 1 : (splitter < 3) ? 2 : 3;
  endfunction

  state_t      state;
  logic        stop_request;
  logic        slot_active;
  logic [7:0]  cycle;
  logic [3:0]  idle_cycles;
  logic [3:0]  tail_cycles;
  logic [4:0]  pending_pushes;
  logic [3:1]  level_valid;
  logic [1:0]  level_plan [1:3];
  logic        tail_valid;
  logic [1:0]  tail_plan;
  logic        slot_end;
  logic        may_start;
  logic        take_frame;
  logic        drain_frame;
  logic        room;
  logic        start_slot;
  logic        drained;

  // run state
  assign eng_running = state != STOPPED;
  assign eng_clearing = state == CLEARING;
  assign eng_draining = state == RUNNING && stop_request;
  assign accept_en = state == RUNNING && !stop_request;
  assign clear_write = state == CLEARING;

  // frame start
  assign slot_end = slot_active && cycle == 8'(FRAME - 1);
  assign may_start = state == RUNNING && (slot_end || (!slot_active && idle_cycles >= 4'(FRAME_GAP - 1)));
  assign take_frame = in_count >= 4'd4;
  assign drain_frame = stop_request && (level_valid[1] || level_valid[2]);
  assign room = !level_valid[2] || {1'b0, out_free} >= 7'(pending_pushes) + 7'd8;
  assign start_slot = may_start && (take_frame || drain_frame) && room;
  assign frame_start = start_slot && take_frame;
  // A sample in the pin register, or one that s_axis_tready still admits in
  // the cycle after the stop request, is not yet in in_count. The run must
  // not end while in_inflight is high, or a complete frame would be lost.
  assign drained = !slot_active && idle_cycles >= 4'(FRAME_GAP) && pending_pushes == 5'd0
                && !level_valid[1] && !level_valid[2] && !take_frame && !in_inflight;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= STOPPED;
      stop_request <= 1'b0;
      flush <= 1'b0;
      restart <= 1'b0;
      clear_addr <= 8'd0;
    end else begin
      flush <= 1'b0;
      restart <= 1'b0;

      case (state)
        STOPPED: begin
          stop_request <= 1'b0;
          if (eng_start) begin
            state <= CLEARING;
            flush <= 1'b1;
            restart <= 1'b1;
            clear_addr <= 8'd0;
          end
        end
        CLEARING: begin
          if (eng_stop)
            stop_request <= 1'b1;
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'hff)
            state <= RUNNING;
        end
        default: begin
          if (eng_stop)
            stop_request <= 1'b1;
          if (stop_request && drained)
            state <= STOPPED;
        end
      endcase
    end
  end

  // slot counter
  always_ff @(posedge clk) begin
    if (!rst_sync_n || restart) begin
      slot_active <= 1'b0;
      cycle <= 8'd0;
      idle_cycles <= 4'(FRAME_GAP);
    end else begin
      if (start_slot) begin
        slot_active <= 1'b1;
        cycle <= 8'd0;
      end else if (slot_end) begin
        slot_active <= 1'b0;
      end else if (slot_active) begin
        cycle <= cycle + 8'd1;
      end

      if (slot_active || start_slot)
        idle_cycles <= 4'd0;
      else if (idle_cycles != 4'(FRAME_GAP))
        idle_cycles <= idle_cycles + 4'd1;
    end
  end

  // frames held by the levels
  // Level three's frame is still read for a few cycles after its slot ends,
  // so its plan stays busy in tail_plan until the gap has passed.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || restart) begin
      level_valid <= 3'd0;
      tail_valid <= 1'b0;
      tail_cycles <= 4'd0;
      pending_pushes <= 5'd0;
    end else begin
      if (start_slot) begin
        level_valid[1] <= take_frame;
        level_valid[2] <= level_valid[1];
        level_valid[3] <= level_valid[2];
      end else if (slot_end) begin
        level_valid[3] <= 1'b0;
      end

      if (slot_end) begin
        tail_valid <= level_valid[3];
        tail_cycles <= 4'd0;
      end else if (tail_cycles == 4'(FRAME_GAP)) begin
        tail_valid <= 1'b0;
      end else begin
        tail_cycles <= tail_cycles + 4'd1;
      end

      if (start_slot && level_valid[2])
        pending_pushes <= pending_pushes + 5'd8 - 5'(out_push);
      else if (out_push)
        pending_pushes <= pending_pushes - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_slot) begin
      level_plan[1] <= frame_plan;
      level_plan[2] <= level_plan[1];
      level_plan[3] <= level_plan[2];
    end
    if (slot_end)
      tail_plan <= level_plan[3];
  end

  always_comb begin
    plan_busy = 4'd0;
    for (int level = 1; level <= 3; level++) begin
      if (level_valid[level])
        plan_busy[level_plan[level]] = 1'b1;
    end
    if (tail_valid)
      plan_busy[tail_plan] = 1'b1;
  end

  // job list
  always_comb begin
    model_announce = 1'b0;
    model_splitter = 3'd0;
    input_write = 1'b0;
    for (int job = 0; job < MODEL_JOBS; job++) begin
      if (slot_active && cycle == 8'(MODEL_START[job] - 2) && level_valid[level_of(MODEL_SPLITTER[job])]) begin
        model_announce = 1'b1;
        model_splitter = 3'(MODEL_SPLITTER[job]);
      end
      if (slot_active && cycle == 8'(MODEL_START[job] + INPUT_WRITE - 1) && MODEL_SPLITTER[job] == 0 && level_valid[1])
        input_write = 1'b1;
    end

    mask_announce = 1'b0;
    mask_splitter = 3'd0;
    for (int job = 0; job < MASK_JOBS; job++) begin
      if (slot_active && cycle == 8'(MASK_START[job] - 2) && level_valid[level_of(MASK_SPLITTER[job])]) begin
        mask_announce = 1'b1;
        mask_splitter = 3'(MASK_SPLITTER[job]);
      end
    end
  end

  assign model_plan = level_plan[level_of(int'(model_splitter))];
  assign mask_plan = level_plan[level_of(int'(mask_splitter))];

endmodule
