// Two-stage synchronizer

module dirc_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   SYNC_RESET  = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // SYNC_RESET takes a reset that changes only at clock edges and applies
  // it after the second stage, so that the output changes only at clock
  // edges too and no logic sits before or between the stages.
  if (SYNC_RESET) begin : g_sync_reset
    logic second_stage;

    always_ff @(posedge clk) begin
      first_stage <= async_in;
      second_stage <= first_stage;
    end

    assign sync_out = rst_n ? second_stage : RESET_VALUE;
  end else begin : g_async_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        sync_out <= RESET_VALUE;
      end else begin
        first_stage <= async_in;
        sync_out <= first_stage;
      end
    end
  end

endmodule
