// Ambiguity table SRAM wrapper

module dirc_table_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,

  input  logic        hit_read,
  input  logic [8:0]  hit_pixel,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [8:0]  config_pixel,
  input  logic [63:0] config_wdata,
  output logic        config_done,

  output logic [63:0] read_data
);

  // pin registers
  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [8:0]  pin_addr;
  logic [63:0] pin_din;
  logic        pin_config_read;
  logic        access;
  logic        config_store;
  logic        addr_clk;
  logic        din_clk;

  assign access = config_valid || hit_read;
  assign config_store = config_valid && config_write;

  // Every pin register resets synchronously, so a reset can never let the macro see a
  // half-changed address or data word while its write enable is still high.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      pin_config_read <= 1'b0;
    end else begin
      pin_men <= access;
      pin_wen <= config_store;
      pin_ren <= config_valid ? !config_write : hit_read;
      pin_config_read <= config_valid && !config_write;
    end
  end

  // open the address and data gates for the reset as well
  dirc_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (access || !sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  dirc_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (config_store || !sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (!sync_rst_n) begin
      pin_addr <= '0;
    end else if (config_valid) begin
      pin_addr <= config_pixel;
    end else begin
      pin_addr <= hit_pixel;
    end
  end

  always_ff @(posedge din_clk) begin
    if (!sync_rst_n) begin
      pin_din <= '0;
    end else begin
      pin_din <= config_wdata;
    end
  end

  // macro
  logic [63:0] sram_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (pin_men),
    .A_WEN       (pin_wen),
    .A_REN       (pin_ren),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // track reads through the macro
  logic read_issued;
  logic config_issued;
  logic dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      config_issued <= 1'b0;
      config_done <= 1'b0;
    end else begin
      read_issued <= pin_men && pin_ren;
      config_issued <= pin_men && pin_config_read;
      config_done <= config_issued;
    end
  end

  // Register DOUT with no logic in front, because clock to DOUT takes 6.5 ns at the slow corner.
  dirc_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    read_data <= sram_dout;
  end

endmodule
