// Reset synchronizer

module dirc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode so that scan controls the reset from the pin.
  assign rst_n = test_mode ? rst_pin_n : second_stage;

endmodule
