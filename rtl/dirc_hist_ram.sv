// Histogram SRAM wrapper

module dirc_hist_ram #(
  parameter int SLOTS = 8,
  localparam int ADDRESS_BITS = (SLOTS > 8) ? 9 : 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sync_rst_n,
  input  logic                    scan_en,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,
  output logic [31:0]             read_data,
  output logic                    pending_valid,
  output logic [ADDRESS_BITS-1:0] pending_address,
  output logic [31:0]             pending_data
);

  logic                    read_pin;
  logic [ADDRESS_BITS-1:0] read_address_pin;
  logic                    write_pin;
  logic [ADDRESS_BITS-1:0] write_address_pin;
  logic [31:0]             write_data_pin;
  logic                    read_taken;
  logic [31:0]             dout;
  logic                    read_address_clk;
  logic                    write_data_clk;
  logic                    dout_clk;

  // The pin registers use the synchronous reset, so that an asynchronous reset never moves a macro pin between clock edges.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      read_pin <= 1'b0;
      write_pin <= 1'b0;
    end else begin
      read_pin <= read_enable;
      write_pin <= write_enable;
    end
  end

  // read address pin register
  dirc_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_enable | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    if (!sync_rst_n) begin
      read_address_pin <= '0;
    end else begin
      read_address_pin <= read_address;
    end
  end

  // write address and data pin registers
  dirc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_enable | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (!sync_rst_n) begin
      write_address_pin <= '0;
      write_data_pin <= '0;
    end else begin
      write_address_pin <= write_address;
      write_data_pin <= write_data;
    end
  end

  // write through port A, read through port B
  // verilator lint_off PINCONNECTEMPTY
  if (SLOTS <= 8) begin : g_sram256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (write_pin),
      .A_WEN       (write_pin),
      .A_REN       (1'b0),
      .A_ADDR      (write_address_pin),
      .A_DIN       (write_data_pin),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (read_pin),
      .B_WEN       (1'b0),
      .B_REN       (read_pin),
      .B_ADDR      (read_address_pin),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (dout),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end else begin : g_sram512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (write_pin),
      .A_WEN       (write_pin),
      .A_REN       (1'b0),
      .A_ADDR      (write_address_pin),
      .A_DIN       (write_data_pin),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (read_pin),
      .B_WEN       (1'b0),
      .B_REN       (read_pin),
      .B_ADDR      (read_address_pin),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (dout),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  // read data register at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_pin;
    end
  end

  dirc_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

  // write taken by the macro at the next edge
  assign pending_valid = write_pin;
  assign pending_address = write_address_pin;
  assign pending_data = write_data_pin;

endmodule
