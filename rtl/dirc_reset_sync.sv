// Reset synchronizer

module dirc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic edge_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;
  logic [1:0] timed_stage;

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

  // Retime the assertion too. Registers that drive SRAM pins use this as a
  // synchronous reset, so an asynchronous reset edge never lands between the
  // clock edges of an SRAM write.
  always_ff @(posedge clk) begin
    timed_stage <= {timed_stage[0], second_stage};
  end

  // A copy that changes only at clock edges, for registers that reset
  // synchronously but must leave reset with rst_n. It asserts at the first
  // edge after rst_pin_n falls, since timed_stage[0] still holds the 1 of
  // second_stage until then, and it releases with second_stage.
  assign edge_rst_n = test_mode ? rst_pin_n : (second_stage || timed_stage[0]);

  // bypass in test mode
  assign rst_n = test_mode ? rst_pin_n : second_stage;
  assign sync_rst_n = test_mode ? rst_pin_n : timed_stage[1];

endmodule
