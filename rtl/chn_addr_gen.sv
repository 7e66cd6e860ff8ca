// Address generator and pin registers of all eight memories. Every splitter
// keeps ring positions (block mod 18 and phase) for its next model output, its
// next masking output and its next input sample, and each announced job walks
// its taps from them. Accesses at fixed offsets from a job (copies, write-backs,
// the high-band read) are timed by delay lines, and the job list guarantees
// that no two of them meet on one macro, so the pin multiplexers need no
// arbitration beyond the register port's free cycles on the coefficient macros.
module chn_addr_gen
  import chn_job_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic [20:0] tree_l,
  input  logic        restart,
  input  logic        clear_write,
  input  logic [7:0]  clear_addr,
  input  logic        model_announce,
  input  logic [2:0]  model_splitter,
  input  logic [1:0]  model_plan,
  input  logic        input_write,
  input  logic [31:0] in_data,
  input  logic        mask_announce,
  input  logic [2:0]  mask_splitter,
  input  logic [1:0]  mask_plan,
  input  logic        coef_req,
  input  logic        coef_space,
  input  logic [7:0]  coef_addr,
  input  logic        coef_we,
  input  logic        coef_write_ok,
  input  logic [31:0] coef_wdata,
  output logic        coef_grant,
  input  logic [31:0] centre_sample,
  input  logic [63:0] mask_copy,
  input  logic [63:0] line_word,
  input  logic [31:0] low_band,
  input  logic [31:0] high_band,
  // pin registers
  output logic [3:0]  bank_men,
  output logic [3:0]  bank_wen,
  output logic [3:0]  bank_ren,
  output logic [7:0]  bank_addr [4],
  output logic [31:0] bank_din [4],
  output logic [1:0]  mask_men,
  output logic [1:0]  mask_wen,
  output logic [1:0]  mask_ren,
  output logic [5:0]  mask_addr [2],
  output logic [63:0] mask_din [2],
  output logic [1:0]  coef_men,
  output logic [1:0]  coef_wen,
  output logic [1:0]  coef_ren,
  output logic [7:0]  coef_pin_addr [2],
  output logic [31:0] coef_din [2],
  // datapath control, aligned with the pin registers
  output logic        model_read_pin,
  output logic        model_first_pin,
  output logic        model_last_pin,
  output logic        model_centre_pin,
  output logic        model_odd_pin,
  output logic        model_swap_pin,
  output logic        mask_read_pin,
  output logic        mask_first_pin,
  output logic        mask_last_pin,
  output logic        mask_centre_pin,
  output logic        mask_odd_pin,
  output logic        high_read_pin,
  output logic        high_bank_pin,
  output logic        host_read_pin,
  output logic        host_space_pin,
  // band write-back strobes, in the cycle that loads the pins
  output logic        low_strobe,
  output logic        high_strobe,
  output logic [2:0]  band_splitter
);

  localparam int MODEL_READS = (LANES == 8) ? MODEL_READS_8 : MODEL_READS_4;
  localparam int MASK_READS = (LANES == 8) ? MASK_READS_8 : MASK_READS_4;
  localparam int COPY_WRITE = (LANES == 8) ? COPY_WRITE_8 : COPY_WRITE_4;
  localparam int YA_WRITE = (LANES == 8) ? YA_WRITE_8 : YA_WRITE_4;
  localparam int HIGH_READ = (LANES == 8) ? HIGH_READ_8 : HIGH_READ_4;
  localparam int LOW_WRITE = (LANES == 8) ? LOW_WRITE_8 : LOW_WRITE_4;
  localparam int HIGH_WRITE = (LANES == 8) ? HIGH_WRITE_8 : HIGH_WRITE_4;
  localparam int MODEL_DELAY = YA_WRITE + 1;
  localparam int MASK_DELAY = HIGH_WRITE + 1;

  // (block - tap) mod RING_BLOCKS, for a tap of 0 to 30
  function automatic logic [4:0] ring_back(input logic [4:0] block, input logic [4:0] tap);
    logic [6:0] value;
    value = 7'(block) + 7'(2 * RING_BLOCKS) - 7'(tap);
    if (value >= 7'(2 * RING_BLOCKS))
      value = value - 7'(2 * RING_BLOCKS);
    else if (value >= 7'(RING_BLOCKS))
      value = value - 7'(RING_BLOCKS);
    return value[4:0];
  endfunction

  function automatic logic [4:0] ring_next(input logic [4:0] block);
    return (block == 5'(RING_BLOCKS - 1)) ? 5'd0 : block + 5'd1;
  endfunction

  // Word of a sample: four words for each pair of blocks, phase in the low bits
  function automatic logic [7:0] ring_word(input logic [2:0] splitter, input logic [4:0] block, input logic [1:0] phase);
    logic [5:0] row;
    row = 6'(splitter * (RING_BLOCKS / 2)) + {2'b00, block[4:1]};
    return {row, phase};
  endfunction

  function automatic logic [2:0] interpolation(input logic [2:0] splitter);
    return tree_l[3*splitter+:3];
  endfunction

  // ring positions per splitter
  logic [4:0] model_block [SPLITTERS];
  logic [1:0] model_phase [SPLITTERS];
  logic [2:0] model_line [SPLITTERS];
  logic [4:0] mask_block [SPLITTERS];
  logic [1:0] mask_phase [SPLITTERS];
  logic [2:0] mask_line [SPLITTERS];
  logic [4:0] input_block [SPLITTERS];
  logic [1:0] input_phase [SPLITTERS];

  // model job
  logic        model_active;
  logic [3:0]  model_step;
  logic [2:0]  model_job_splitter;
  logic [1:0]  model_job_plan;
  logic [4:0]  model_job_block;
  logic [1:0]  model_job_phase;
  logic [2:0]  model_job_line;
  logic [2:0]  model_tail_splitter;
  logic [4:0]  model_tail_block;
  logic [1:0]  model_tail_phase;
  logic [2:0]  model_tail_line;
  logic [MODEL_DELAY:1] model_delay;

  // masking job
  logic        mask_active;
  logic [3:0]  mask_step;
  logic [2:0]  mask_job_splitter;
  logic [1:0]  mask_job_plan;
  logic [4:0]  mask_job_block;
  logic [1:0]  mask_job_phase;
  logic [2:0]  mask_job_line;
  logic [2:0]  mask_tail_splitter;
  logic [MASK_DELAY:1] mask_delay;

  // events of this cycle
  logic        copy_write;
  logic        copy_read;
  logic        line_copy;
  logic        line_write;
  logic        high_read;
  logic        band_write;
  logic [2:0]  child;

  assign copy_write = model_delay[COPY_WRITE + 1];
  assign copy_read = model_delay[MASK_COPY_READ + 1];
  assign line_copy = model_delay[MASK_COPY_WRITE + 1];
  assign line_write = model_delay[YA_WRITE + 1];
  assign high_read = mask_delay[HIGH_READ + 1];
  assign low_strobe = mask_delay[LOW_WRITE + 1];
  assign high_strobe = mask_delay[HIGH_WRITE + 1];
  assign band_splitter = mask_tail_splitter;
  assign band_write = (low_strobe || high_strobe) && mask_tail_splitter < 3'd3;
  assign child = {mask_tail_splitter[1:0], 1'b0} + (high_strobe ? 3'd2 : 3'd1);

  // Ring positions
  // Both children of a splitter take one sample per masking output of their
  // parent, so input positions move on the band strobes.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || restart) begin
      for (int s = 0; s < SPLITTERS; s++) begin
        model_block[s] <= 5'd0;
        model_phase[s] <= 2'd0;
        model_line[s] <= 3'd0;
        mask_block[s] <= 5'd0;
        mask_phase[s] <= 2'd0;
        mask_line[s] <= 3'd0;
        input_block[s] <= 5'd0;
        input_phase[s] <= 2'd0;
      end
    end else begin
      if (model_announce) begin
        model_line[model_splitter] <= model_line[model_splitter] + 3'd1;
        if (3'(model_phase[model_splitter]) + 3'd1 == interpolation(model_splitter)) begin
          model_phase[model_splitter] <= 2'd0;
          model_block[model_splitter] <= ring_next(model_block[model_splitter]);
        end else begin
          model_phase[model_splitter] <= model_phase[model_splitter] + 2'd1;
        end
      end

      // levels one and two step by two samples per masking output
      if (mask_announce) begin
        if (mask_splitter < 3'd3) begin
          mask_line[mask_splitter] <= mask_line[mask_splitter] + 3'd2;
          if (3'(mask_phase[mask_splitter]) + 3'd2 >= interpolation(mask_splitter)) begin
            mask_phase[mask_splitter] <= 2'(3'(mask_phase[mask_splitter]) + 3'd2 - interpolation(mask_splitter));
            mask_block[mask_splitter] <= ring_next(mask_block[mask_splitter]);
          end else begin
            mask_phase[mask_splitter] <= mask_phase[mask_splitter] + 2'd2;
          end
        end else begin
          mask_line[mask_splitter] <= mask_line[mask_splitter] + 3'd1;
          if (3'(mask_phase[mask_splitter]) + 3'd1 == interpolation(mask_splitter)) begin
            mask_phase[mask_splitter] <= 2'd0;
            mask_block[mask_splitter] <= ring_next(mask_block[mask_splitter]);
          end else begin
            mask_phase[mask_splitter] <= mask_phase[mask_splitter] + 2'd1;
          end
        end
      end

      if (band_write) begin
        if (3'(input_phase[child]) + 3'd1 == interpolation(child)) begin
          input_phase[child] <= 2'd0;
          input_block[child] <= ring_next(input_block[child]);
        end else begin
          input_phase[child] <= input_phase[child] + 2'd1;
        end
      end
    end
  end

  // Job registers
  // The tail registers take over when the reads end, because the next job of
  // the same group may be announced before the late accesses of this one.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || restart) begin
      model_active <= 1'b0;
      model_step <= 4'd0;
      model_delay <= '0;
      mask_active <= 1'b0;
      mask_step <= 4'd0;
      mask_delay <= '0;
    end else begin
      model_delay <= {model_delay[MODEL_DELAY-1:1], model_announce};
      mask_delay <= {mask_delay[MASK_DELAY-1:1], mask_announce};

      if (model_announce) begin
        model_active <= 1'b1;
        model_step <= 4'd0;
      end else if (model_active) begin
        model_step <= model_step + 4'd1;
        if (model_step == 4'(MODEL_READS - 1))
          model_active <= 1'b0;
      end

      if (mask_announce) begin
        mask_active <= 1'b1;
        mask_step <= 4'd0;
      end else if (mask_active) begin
        mask_step <= mask_step + 4'd1;
        if (mask_step == 4'(MASK_READS - 1))
          mask_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (model_announce) begin
      model_job_splitter <= model_splitter;
      model_job_plan <= model_plan;
      model_job_block <= model_block[model_splitter];
      model_job_phase <= model_phase[model_splitter];
      model_job_line <= model_line[model_splitter];
    end
    if (model_delay[MODEL_READS]) begin
      model_tail_splitter <= model_job_splitter;
      model_tail_block <= model_job_block;
      model_tail_phase <= model_job_phase;
      model_tail_line <= model_job_line;
    end
    if (mask_announce) begin
      mask_job_splitter <= mask_splitter;
      mask_job_plan <= mask_plan;
      mask_job_block <= mask_block[mask_splitter];
      mask_job_phase <= mask_phase[mask_splitter];
      mask_job_line <= mask_line[mask_splitter];
    end
    if (mask_delay[MASK_READS])
      mask_tail_splitter <= mask_job_splitter;
  end

  // Model taps of this cycle
  // Slot q reads first-half tap 2i+q and second-half tap 30-2i-q. The centre
  // pair comes first, where the odd slot holds tap 15 and has no mirror.
  logic [2:0] model_pair;
  logic       model_odd;
  logic [4:0] first_tap [2];
  logic [4:0] second_tap [2];
  logic [7:0] first_word [2];
  logic [7:0] second_word [2];
  logic       model_swap;
  logic       model_mirror;

  assign model_pair = (LANES == 8) ? model_step[2:0] : model_step[3:1];
  assign model_odd = (LANES == 8) ? 1'b0 : model_step[0];
  assign model_swap = model_job_block[0] ^ model_odd;
  assign model_mirror = !(model_pair == 3'd0 && (LANES == 8 || model_odd));

  for (genvar q = 0; q < 2; q++) begin : g_slot
    logic [4:0] offset;

    assign offset = 5'(q) | 5'(model_odd);
    assign first_tap[q] = ((model_pair == 3'd0) ? 5'd14 : {1'b0, model_pair - 3'd1, 1'b0}) + offset;
    assign second_tap[q] = ((model_pair == 3'd0) ? 5'd16 : 5'd0 - {1'b0, model_pair, 1'b0}) - offset;
    assign first_word[q] = ring_word(model_job_splitter, ring_back(model_job_block, first_tap[q]), model_job_phase);
    assign second_word[q] = ring_word(model_job_splitter, ring_back(model_job_block, second_tap[q]), model_job_phase);
  end

  // Masking taps of this cycle: tap 6 of u_mask1 first, then j = 5 down to 0
  logic [2:0] mask_pair;
  logic [2:0] mask_tap;

  assign mask_pair = (LANES == 8) ? mask_step[2:0] : mask_step[3:1];
  assign mask_tap = 3'd6 - mask_pair;

  // Other addresses
  logic [4:0] copy_block;
  logic [4:0] high_block;
  logic [1:0] high_phase;
  logic [2:0] high_offset;

  assign copy_block = ring_back(model_tail_block, 5'd15);

  // x[n-15L-6] lies 18, 17 or 16 blocks back, which is 0, 1 or 2 blocks on in the ring
  always_comb begin
    case (interpolation(mask_job_splitter))
      3'd2: begin
        high_offset = 3'd0;
        high_phase = mask_job_phase;
      end
      3'd3: begin
        high_offset = 3'd1;
        high_phase = mask_job_phase;
      end
      default: begin
        high_offset = mask_job_phase[1] ? 3'd2 : 3'd1;
        high_phase = {~mask_job_phase[1], mask_job_phase[0]};
      end
    endcase
  end

  assign high_block = (mask_job_block + 5'(high_offset) >= 5'(RING_BLOCKS)) ? mask_job_block + 5'(high_offset) - 5'(RING_BLOCKS)
                                                                         : mask_job_block + 5'(high_offset);

  // Pin registers of the model banks
  logic [3:0]  bank_men_next;
  logic [3:0]  bank_wen_next;
  logic [3:0]  bank_ren_next;
  logic [7:0]  bank_addr_next [4];
  logic [31:0] bank_din_next [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_men_next[b] = 1'b0;
      bank_wen_next[b] = 1'b0;
      bank_ren_next[b] = 1'b0;
      bank_addr_next[b] = clear_addr;
      bank_din_next[b] = '0;
    end

    // first half: model reads, input samples, write-backs
    for (int b = 0; b < 2; b++) begin
      if (clear_write) begin
        bank_men_next[b] = 1'b1;
        bank_wen_next[b] = 1'b1;
      end else if (model_active) begin
        if (LANES == 8) begin
          bank_men_next[b] = 1'b1;
          bank_ren_next[b] = 1'b1;
          bank_addr_next[b] = first_word[b ^ int'(model_swap)];
        end else if (model_swap == (b == 1)) begin
          bank_men_next[b] = 1'b1;
          bank_ren_next[b] = 1'b1;
          bank_addr_next[b] = first_word[0];
        end
      end else if (input_write && model_block[0][0] == (b == 1)) begin
        bank_men_next[b] = 1'b1;
        bank_wen_next[b] = 1'b1;
        bank_addr_next[b] = ring_word(3'd0, model_block[0], model_phase[0]);
        bank_din_next[b] = in_data;
      end else if (band_write && input_block[child][0] == (b == 1)) begin
        bank_men_next[b] = 1'b1;
        bank_wen_next[b] = 1'b1;
        bank_addr_next[b] = ring_word(child, input_block[child], input_phase[child]);
        bank_din_next[b] = high_strobe ? high_band : low_band;
      end
    end

    // second half: model reads, centre copies, high-band reads
    for (int b = 2; b < 4; b++) begin
      if (clear_write) begin
        bank_men_next[b] = 1'b1;
        bank_wen_next[b] = 1'b1;
      end else if (model_active) begin
        if (LANES == 8) begin
          if ((b == 2) == !model_swap) begin
            bank_men_next[b] = 1'b1;
            bank_ren_next[b] = 1'b1;
            bank_addr_next[b] = second_word[0];
          end else if (model_mirror) begin
            bank_men_next[b] = 1'b1;
            bank_ren_next[b] = 1'b1;
            bank_addr_next[b] = second_word[1];
          end
        end else if (model_swap == (b == 3) && model_mirror) begin
          bank_men_next[b] = 1'b1;
          bank_ren_next[b] = 1'b1;
          bank_addr_next[b] = second_word[0];
        end
      end else if (copy_write && copy_block[0] == (b == 3)) begin
        bank_men_next[b] = 1'b1;
        bank_wen_next[b] = 1'b1;
        bank_addr_next[b] = ring_word(model_tail_splitter, copy_block, model_tail_phase);
        bank_din_next[b] = centre_sample;
      end else if (high_read && high_block[0] == (b == 3)) begin
        bank_men_next[b] = 1'b1;
        bank_ren_next[b] = 1'b1;
        bank_addr_next[b] = ring_word(mask_job_splitter, high_block, high_phase);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_men <= 4'd0;
      bank_wen <= 4'd0;
      bank_ren <= 4'd0;
    end else begin
      bank_men <= bank_men_next;
      bank_wen <= bank_wen_next;
      bank_ren <= bank_ren_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= bank_addr_next;
    bank_din <= bank_din_next;
  end

  // Pin registers of the masking lines
  logic [1:0]  mask_men_next;
  logic [1:0]  mask_wen_next;
  logic [1:0]  mask_ren_next;
  logic [5:0]  mask_addr_next [2];
  logic [63:0] mask_din_next [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mask_men_next[m] = 1'b0;
      mask_wen_next[m] = 1'b0;
      mask_ren_next[m] = 1'b0;
      mask_addr_next[m] = clear_addr[5:0];
      mask_din_next[m] = '0;
    end

    // u_mask0: taps 0 to 5, the copy source and the new ya and yc
    if (clear_write) begin
      mask_men_next[0] = 1'b1;
      mask_wen_next[0] = 1'b1;
    end else if (mask_active && mask_pair != 3'd0) begin
      mask_men_next[0] = 1'b1;
      mask_ren_next[0] = 1'b1;
      mask_addr_next[0] = {mask_job_splitter, mask_job_line - mask_tap};
    end else if (copy_read) begin
      mask_men_next[0] = 1'b1;
      mask_ren_next[0] = 1'b1;
      mask_addr_next[0] = {model_job_splitter, model_job_line + 3'd2};
    end else if (line_write) begin
      mask_men_next[0] = 1'b1;
      mask_wen_next[0] = 1'b1;
      mask_addr_next[0] = {model_tail_splitter, model_tail_line};
      mask_din_next[0] = line_word;
    end

    // u_mask1: taps 6 to 12 and the copy destination
    if (clear_write) begin
      mask_men_next[1] = 1'b1;
      mask_wen_next[1] = 1'b1;
    end else if (mask_active) begin
      mask_men_next[1] = 1'b1;
      mask_ren_next[1] = 1'b1;
      mask_addr_next[1] = {mask_job_splitter, mask_job_line - (3'd6 + mask_pair)};
    end else if (line_copy) begin
      mask_men_next[1] = 1'b1;
      mask_wen_next[1] = 1'b1;
      mask_addr_next[1] = {model_job_splitter, model_job_line + 3'd2};
      mask_din_next[1] = mask_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mask_men <= 2'd0;
      mask_wen <= 2'd0;
      mask_ren <= 2'd0;
    end else begin
      mask_men <= mask_men_next;
      mask_wen <= mask_wen_next;
      mask_ren <= mask_ren_next;
    end
  end

  always_ff @(posedge clk) begin
    mask_addr <= mask_addr_next;
    mask_din <= mask_din_next;
  end

  // Pin registers of the coefficient memories
  // The register port takes any cycle in which the job list leaves the macro
  // free, and a refused write becomes no access at all.
  logic        host;
  logic [1:0]  coef_men_next;
  logic [1:0]  coef_wen_next;
  logic [1:0]  coef_ren_next;
  logic [7:0]  coef_addr_next [2];

  assign coef_grant = coef_req && !(coef_space ? mask_active : model_active);
  assign host = coef_grant;

  always_comb begin
    coef_men_next = 2'd0;
    coef_wen_next = 2'd0;
    coef_ren_next = 2'd0;
    coef_addr_next[0] = {model_job_plan, model_job_splitter, (model_pair == 3'd0) ? 3'd7 : model_pair - 3'd1};
    coef_addr_next[1] = {mask_job_plan, mask_job_splitter, mask_tap};

    if (model_active) begin
      coef_men_next[0] = 1'b1;
      coef_ren_next[0] = 1'b1;
    end
    if (mask_active) begin
      coef_men_next[1] = 1'b1;
      coef_ren_next[1] = 1'b1;
    end
    if (host) begin
      coef_men_next[coef_space] = !coef_we || coef_write_ok;
      coef_wen_next[coef_space] = coef_we && coef_write_ok;
      coef_ren_next[coef_space] = !coef_we;
      coef_addr_next[coef_space] = coef_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      coef_men <= 2'd0;
      coef_wen <= 2'd0;
      coef_ren <= 2'd0;
      host_read_pin <= 1'b0;
    end else begin
      coef_men <= coef_men_next;
      coef_wen <= coef_wen_next;
      coef_ren <= coef_ren_next;
      host_read_pin <= host && !coef_we;
    end
  end

  always_ff @(posedge clk) begin
    coef_pin_addr <= coef_addr_next;
    coef_din[0] <= coef_wdata;
    coef_din[1] <= coef_wdata;
    host_space_pin <= coef_space;
  end

  // Datapath control at the pins
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      model_read_pin <= 1'b0;
      mask_read_pin <= 1'b0;
      high_read_pin <= 1'b0;
    end else begin
      model_read_pin <= model_active;
      mask_read_pin <= mask_active;
      high_read_pin <= high_read;
    end
  end

  always_ff @(posedge clk) begin
    model_first_pin <= model_step == 4'd0;
    model_last_pin <= model_step == 4'(MODEL_READS - 1);
    model_centre_pin <= !model_mirror;
    model_odd_pin <= model_odd;
    model_swap_pin <= model_swap;
    mask_first_pin <= mask_step == 4'd0;
    mask_last_pin <= mask_step == 4'(MASK_READS - 1);
    mask_centre_pin <= mask_pair == 3'd0;
    mask_odd_pin <= (LANES == 8) ? 1'b0 : mask_step[0];
    high_bank_pin <= high_block[0];
  end

endmodule
