// Input stream FIFO, eight samples with the head word visible on in_data.
// A transfer is registered at the pin and written into the FIFO in the next
// cycle. s_axis_tready is a register, so it is set only when the FIFO can
// still take a word after the transfer that may be in flight. in_count holds
// the words in the FIFO; in_inflight is high while a word taken at the pin
// is not yet counted or while s_axis_tready still allows a transfer.
module chn_stream_in (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        accept_en,
  input  logic        flush,
  output logic [3:0]  in_count,
  output logic        in_inflight,
  output logic [31:0] in_data,
  input  logic        in_pop
);

  logic        transfer;
  logic        taken;
  logic [31:0] taken_data;
  logic        pop;
  logic [3:0]  count_next;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  wire  [31:0] words [0:7];

  assign transfer = s_axis_tvalid && s_axis_tready;
  assign pop = in_pop && in_count != 4'd0;
  assign in_inflight = taken || s_axis_tready;

  always_comb begin
    if (flush)
      count_next = 4'd0;
    else if (taken && !pop)
      count_next = in_count + 4'd1;
    else if (pop && !taken)
      count_next = in_count - 4'd1;
    else
      count_next = in_count;
  end

  // pin register
  always_ff @(posedge clk) begin
    taken_data <= s_axis_tdata;
  end

  // pointers and ready
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      taken <= 1'b0;
      s_axis_tready <= 1'b0;
      in_count <= 4'd0;
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
    end else begin
      taken <= transfer;
      s_axis_tready <= accept_en && (count_next < (transfer ? 4'd7 : 4'd8));
      in_count <= count_next;

      if (flush)
        write_ptr <= 3'd0;
      else if (taken)
        write_ptr <= write_ptr + 3'd1;

      if (flush)
        read_ptr <= 3'd0;
      else if (pop)
        read_ptr <= read_ptr + 3'd1;
    end
  end

  // storage, one clock gate per word
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    chn_clock_gate u_gate (
      .clk         (clk),
      .enable      (taken && write_ptr == 3'(i)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= taken_data;
    end

    assign words[i] = word;
  end

  assign in_data = words[read_ptr];

endmodule
