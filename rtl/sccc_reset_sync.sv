// Reset synchronizer with a scan bypass; asynchronous or clocked assertion by parameter

module sccc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_pending_n,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  generate
    if (ASYNC_ASSERT) begin : g_async_assert
      // asserted at once, released after two edges
      always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= 1'b1;
          stage2 <= stage1;
        end
      end
    end else begin : g_clocked_assert
      // Asserted and released by a flop, so the assertion is timed through the clear of every
      // register behind this reset into the registers that it leaves alone. A raw asynchronous
      // assertion would clear those registers at untimed instants, and logic decoded from them
      // could capture a false value. The clock must run during reset.
      always_ff @(posedge clk) begin
        stage1 <= reset_in_n;
        stage2 <= stage1;
      end
    end
  endgenerate

  // scan bypass
  assign reset_pending_n = test_mode ? reset_in_n : stage1;
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
