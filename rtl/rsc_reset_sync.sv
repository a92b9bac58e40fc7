// Reset synchronizer

module rsc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : g_async
    // Assert asynchronously, release on the second edge
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    // Sample both edges, so that the reset reaches the logic only on clock edges
    always_ff @(posedge clk) begin
      stage1 <= async_rst_n;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

endmodule
