// Increment router

module dirc_router (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0][3:0]      lane_valid,
  input  logic [3:0][3:0][5:0] lane_bin,
  input  logic [3:0]           hit_slot,

  output logic [3:0][3:0]      inc_valid,
  output logic [3:0][3:0][3:0] inc_slot,
  output logic [3:0][3:0][5:0] inc_bin
);

  // Index order is [lane][hypothesis] in and [hypothesis][lane] out, so each bank
  // receives the increments of its hypothesis in lane order.
  for (genvar h = 0; h < 4; h++) begin : g_bank
    logic [3:0]      bank_valid;
    logic [3:0][5:0] bank_bin;
    logic [3:0]      valid_q;
    logic [3:0]      slot_q;
    logic [3:0][5:0] bin_q;
    logic            bank_clk;

    for (genvar a = 0; a < 4; a++) begin : g_lane
      assign bank_valid[a] = lane_valid[a][h];
      assign bank_bin[a] = lane_bin[a][h];
      assign inc_slot[h][a] = slot_q;
      assign inc_bin[h][a] = bin_q[a];
    end

    dirc_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (|bank_valid),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= bank_valid;
      end
    end

    assign inc_valid[h] = valid_q;

    always_ff @(posedge bank_clk) begin
      slot_q <= hit_slot;
      bin_q <= bank_bin;
    end
  end

endmodule
