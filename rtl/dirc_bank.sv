// Histogram bank

// An increment presented in cycle n is in count_value from cycle n + 31 at the latest.
module dirc_bank #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            inc_valid,
  input  logic [3:0][3:0]       inc_slot,
  input  logic [3:0][5:0]       inc_bin,
  input  logic                  clear_valid,
  input  logic [3:0]            clear_slot,
  input  logic [5:0]            window_first,
  input  logic [5:0]            window_last,
  input  logic [3:0]            count_slot,
  output logic [11:0]           count_value,
  output logic [2:0]            drop_count,
  output logic [SLOTS-1:0]      drop_slots,
  input  logic                  readback_valid,
  input  logic [3:0]            readback_slot,
  input  logic [4:0]            readback_word,
  output logic                  readback_done,
  output logic [31:0]           readback_data
);

  localparam int ADDRESS_BITS = (SLOTS > 8) ? 9 : 8;

  logic [3:0]              arrival_valid;
  logic [3:0][3:0]         arrival_slot;
  logic [3:0][5:0]         arrival_bin;
  logic                    readback_request;
  logic [3:0]              request_slot;
  logic [4:0]              request_word;
  logic                    request_clk;

  logic                    retire_valid;
  logic [3:0]              retire_slot;
  logic [4:0]              retire_word;
  logic [1:0][6:0]         retire_count;

  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [31:0]             write_data;
  logic [31:0]             read_data;
  logic                    pending_valid;
  logic [ADDRESS_BITS-1:0] pending_address;
  logic [31:0]             pending_data;

  // transport registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      readback_request <= 1'b0;
    end else begin
      arrival_valid <= inc_valid;
      readback_request <= readback_valid;
    end
  end

  // Load each lane's operands only with a valid increment, so that the queue compares stay quiet.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic       lane_clk;
    logic [3:0] slot;
    logic [5:0] bin;

    dirc_clock_gate u_gate (
      .clk         (clk),
      .enable      (inc_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        bin <= '0;
      end else begin
        slot <= inc_slot[i];
        bin <= inc_bin[i];
      end
    end

    assign arrival_slot[i] = slot;
    assign arrival_bin[i] = bin;
  end

  dirc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (readback_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_slot <= '0;
      request_word <= '0;
    end else begin
      request_slot <= readback_slot;
      request_word <= readback_word;
    end
  end

  // coalescing queue
  dirc_queue #(
    .SLOTS (SLOTS)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .arrival_valid (arrival_valid),
    .arrival_slot  (arrival_slot),
    .arrival_bin   (arrival_bin),
    .retire_valid  (retire_valid),
    .retire_slot   (retire_slot),
    .retire_word   (retire_word),
    .retire_count  (retire_count),
    .drop_count    (drop_count),
    .drop_slots    (drop_slots)
  );

  // read-modify-write, written bits and window counts
  dirc_bank_update #(
    .SLOTS (SLOTS)
  ) u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .retire_valid     (retire_valid),
    .retire_slot      (retire_slot),
    .retire_word      (retire_word),
    .retire_count     (retire_count),
    .readback_request (readback_request),
    .readback_slot    (request_slot),
    .readback_word    (request_word),
    .clear_valid      (clear_valid),
    .clear_slot       (clear_slot),
    .window_first     (window_first),
    .window_last      (window_last),
    .count_slot       (count_slot),
    .count_value      (count_value),
    .readback_done    (readback_done),
    .readback_data    (readback_data),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_data        (read_data),
    .pending_valid    (pending_valid),
    .pending_address  (pending_address),
    .pending_data     (pending_data)
  );

  // histogram macro
  dirc_hist_ram #(
    .SLOTS (SLOTS)
  ) u_ram (
    .clk             (clk),
    .rst_n           (rst_n),
    .sync_rst_n      (sync_rst_n),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_data       (read_data),
    .pending_valid   (pending_valid),
    .pending_address (pending_address),
    .pending_data    (pending_data)
  );

endmodule
