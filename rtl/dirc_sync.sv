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

  // SYNC_RESET takes a reset that changes only at clock edges, so that the
  // output does too. The first stage then takes no reset: it samples the
  // crossing alone, and the reset's logic sits after it.
  if (SYNC_RESET) begin : g_sync_reset
    always_ff @(posedge clk) begin
      first_stage <= async_in;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sync_out <= RESET_VALUE;
      end else begin
        sync_out <= first_stage;
      end
    end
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
