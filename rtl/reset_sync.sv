module reset_sync #(
  parameter bit SYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic memory_enable
);

  logic first_stage;
  logic second_stage;

  if (SYNC_ASSERT) begin : g_sync_assert
    logic delayed_stage;

    // no asynchronous path, so the memory enable and the flop reset change only at clock edges
    always_ff @(posedge clk) begin
      first_stage <= rst_in_n;
      second_stage <= first_stage;
      delayed_stage <= second_stage;
    end

    assign memory_enable = second_stage & ~test_mode;
    assign rst_out_n = test_mode ? rst_in_n : delayed_stage;
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

    assign memory_enable = 1'b0;
    assign rst_out_n = test_mode ? rst_in_n : second_stage;
  end

endmodule
