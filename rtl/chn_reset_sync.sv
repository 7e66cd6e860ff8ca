// Reset synchroniser, asynchronous assert (ASYNC = 1) or fully clocked (ASYNC = 0)
module chn_reset_sync #(
  parameter bit ASYNC = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  if (ASYNC) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        meta <= 1'b0;
        sync <= 1'b0;
      end else begin
        meta <= 1'b1;
        sync <= meta;
      end
    end
  end else begin : g_clocked
    // Both edges of this reset land on clk, so registers that use it as a
    // synchronous reset never move between edges.
    always_ff @(posedge clk) begin
      meta <= rst_in_n;
      sync <= meta;
    end
  end

  // test bypass
  assign rst_out_n = scan_mode ? rst_in_n : sync;

endmodule
