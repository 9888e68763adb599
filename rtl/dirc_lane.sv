// Ambiguity lane

module dirc_lane (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 hit_valid,
  input  logic [52:0]          table_word,
  input  logic [2:0][11:0]     direction,
  input  logic [15:0]          t0,
  input  logic [11:0]          length,
  input  logic [15:0]          hit_time,

  input  logic [3:0][13:0]     expected_cos,
  input  logic [3:0][15:0]     time_lo,
  input  logic [3:0][15:0]     time_hi,
  input  logic [2:0]           bin_scale,

  output logic [3:0]           increment_valid,
  output logic [3:0][5:0]      increment_bin
);

  // stage valids
  logic a_valid;
  logic b_valid;
  logic c_valid;
  logic t_valid;
  logic a_load;

  assign a_load = hit_valid && table_word[52];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      t_valid <= 1'b0;
    end else begin
      a_valid <= a_load;
      b_valid <= a_valid;
      c_valid <= b_valid;
      t_valid <= c_valid;
    end
  end

  logic a_clk;
  logic b_clk;
  logic c_clk;
  logic t_clk;
  logic cut_clk;

  dirc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  dirc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  dirc_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  dirc_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  dirc_clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (t_valid),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  // stage A: split each product into three nibbles of the track operand
  logic signed [16:0] a_dot_low [3];
  logic signed [16:0] a_dot_mid [3];
  logic signed [15:0] a_dot_high [3];
  logic [2:0][19:0]   a_time_part;
  logic [15:0]        a_t0;
  logic [15:0]        a_time;
  logic [15:0]        tprop;
  logic [2:0][11:0]   photon;
  logic [2:0][4:0]    direction_low;
  logic [2:0][4:0]    direction_mid;
  logic [2:0][3:0]    direction_high;
  logic [2:0][3:0]    length_part;

  assign tprop = table_word[51:36];
  assign photon = table_word[35:0];
  assign length_part = length;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    assign direction_low[i] = {1'b0, direction[i][3:0]};
    assign direction_mid[i] = {1'b0, direction[i][7:4]};
    assign direction_high[i] = direction[i][11:8];
  end

  always_ff @(posedge a_clk) begin
    for (int i = 0; i < 3; i++) begin
      a_dot_low[i] <= $signed(photon[i]) * $signed(direction_low[i]);
      a_dot_mid[i] <= $signed(photon[i]) * $signed(direction_mid[i]);
      a_dot_high[i] <= $signed(photon[i]) * $signed(direction_high[i]);
      a_time_part[i] <= tprop * length_part[i];
    end
    a_t0 <= t0;
    a_time <= hit_time;
  end

  // stage B: one exact product per axis and the expected arrival time
  logic signed [23:0] b_product [3];
  logic [15:0]        expected_time;
  logic [15:0]        b_expected;
  logic [15:0]        b_time;

  // Add t0 above the eight dropped bits, which equals adding it after the shift.
  assign expected_time = 16'(((24'(a_time_part[2]) << 8) + (24'(a_time_part[1]) << 4) + 24'(a_time_part[0]) + {a_t0, 8'd0}) >> 8);

  always_ff @(posedge b_clk) begin
    for (int i = 0; i < 3; i++) begin
      b_product[i] <= (24'(a_dot_high[i]) <<< 8) + (24'(a_dot_mid[i]) <<< 4) + 24'(a_dot_low[i]);
    end
    b_expected <= expected_time;
    b_time <= a_time;
  end

  // stage C: sum, shift to Q1.13 and saturate, time difference
  logic signed [25:0] dot_sum;
  logic [16:0]        dot_shifted;
  logic               dot_fits;
  logic [13:0]        cos_value;
  logic [13:0]        c_cos;
  logic [15:0]        c_delta;

  assign dot_sum = 26'(b_product[0]) + 26'(b_product[1]) + 26'(b_product[2]);
  assign dot_shifted = 17'(dot_sum >>> 9);
  assign dot_fits = dot_shifted[16:13] == {4{dot_shifted[13]}};

  always_comb begin
    if (dot_fits) begin
      cos_value = dot_shifted[13:0];
    end else if (dot_shifted[16]) begin
      cos_value = 14'h2000;
    end else begin
      cos_value = 14'h1fff;
    end
  end

  always_ff @(posedge c_clk) begin
    c_cos <= cos_value;
    c_delta <= b_time - b_expected;
  end

  // transport to the central column
  logic [13:0] t_cos;
  logic [15:0] t_delta;

  always_ff @(posedge t_clk) begin
    t_cos <= c_cos;
    t_delta <= c_delta;
  end

  // time cut and bin index per hypothesis
  logic [3:0]      hit_pass;
  logic [3:0][5:0] bin_value;

  for (genvar h = 0; h < 4; h++) begin : g_hypothesis
    logic [13:0]        cos_expected;
    logic signed [14:0] offset;
    logic signed [14:0] scaled;
    logic               in_time;
    logic               in_range;

    assign cos_expected = expected_cos[h];
    assign in_time = $signed(t_delta) >= $signed(time_lo[h]) && $signed(t_delta) <= $signed(time_hi[h]);
    assign offset = $signed({t_cos[13], t_cos}) - $signed({cos_expected[13], cos_expected});
    assign scaled = offset >>> bin_scale;
    assign in_range = scaled[14:5] == {10{scaled[5]}};
    assign hit_pass[h] = in_time && in_range;
    assign bin_value[h] = {!scaled[5], scaled[4:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_valid <= '0;
    end else begin
      increment_valid <= t_valid ? hit_pass : 4'd0;
    end
  end

  always_ff @(posedge cut_clk) begin
    increment_bin <= bin_value;
  end

endmodule
