// Output stream FIFO of 32 channel samples with their TDEST, in front of a
// registered AXI4-Stream output. The output register loads the head word
// whenever it is empty or being accepted, so tvalid never falls before a
// transfer and tdata stays put until it is taken.
module chn_stream_out (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        scan_en,
  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tdest,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        out_push,
  input  logic [31:0] out_data,
  input  logic [2:0]  out_dest,
  output logic [5:0]  out_free
);

  logic        load;
  logic        stored;
  logic        pop;
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  wire  [34:0] words [0:31];
  logic [34:0] head;

  // out_free reaches 32 only when the store is empty
  assign stored = !out_free[5];
  assign load = !m_axis_tvalid || m_axis_tready;
  assign pop = load && stored;
  assign head = words[read_ptr];

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tdest <= '0;
      out_free <= 6'd32;
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
    end else begin
      if (load)
        m_axis_tvalid <= stored;

      if (pop) begin
        m_axis_tdest <= head[34:32];
        m_axis_tdata <= head[31:0];
      end

      if (out_push && !pop)
        out_free <= out_free - 6'd1;
      else if (pop && !out_push)
        out_free <= out_free + 6'd1;

      if (out_push)
        write_ptr <= write_ptr + 5'd1;

      if (pop)
        read_ptr <= read_ptr + 5'd1;
    end
  end

  // storage, one clock gate per word
  for (genvar i = 0; i < 32; i++) begin : g_word
    logic        word_clk;
    logic [34:0] word;

    chn_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_push && write_ptr == 5'(i)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {out_dest, out_data};
    end

    assign words[i] = word;
  end

endmodule
