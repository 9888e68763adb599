// Histogram read-modify-write

module dirc_bank_update #(
  parameter int SLOTS = 8,
  localparam int ADDRESS_BITS = (SLOTS > 8) ? 9 : 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    retire_valid,
  input  logic [3:0]              retire_slot,
  input  logic [4:0]              retire_word,
  input  logic [1:0][6:0]         retire_count,
  input  logic                    readback_request,
  input  logic [3:0]              readback_slot,
  input  logic [4:0]              readback_word,
  input  logic                    clear_valid,
  input  logic [3:0]              clear_slot,
  input  logic [5:0]              window_first,
  input  logic [5:0]              window_last,
  input  logic [3:0]              count_slot,
  output logic [11:0]             count_value,
  output logic                    readback_done,
  output logic [31:0]             readback_data,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [31:0]             write_data,
  input  logic [31:0]             read_data,
  input  logic                    pending_valid,
  input  logic [ADDRESS_BITS-1:0] pending_address,
  input  logic [31:0]             pending_data
);

  localparam int SLOT_BITS = ADDRESS_BITS - 5;

  logic                    operation_valid;
  logic                    operation_in_range;
  logic [3:0]              operation_slot;
  logic [4:0]              operation_word;

  logic                    first_valid;
  logic                    first_readback;
  logic                    first_in_range;
  logic [ADDRESS_BITS-1:0] first_address;
  logic [1:0][6:0]         first_count;
  logic                    first_clk;

  logic                    second_valid;
  logic                    second_readback;
  logic                    second_in_range;
  logic [ADDRESS_BITS-1:0] second_address;
  logic [1:0][6:0]         second_count;
  logic                    second_clk;
  logic                    second_written;
  logic                    second_near;
  logic                    second_middle;
  logic                    second_far;
  logic [1:0]              second_inside;

  logic                    third_valid;
  logic                    third_readback;
  logic [ADDRESS_BITS-1:0] third_address;
  logic [1:0][6:0]         third_count;
  logic                    third_near;
  logic                    third_older;
  logic                    third_written;
  logic [1:0]              third_inside;
  logic [31:0]             third_older_data;
  logic                    third_clk;
  logic                    older_clk;

  logic                    history_valid;
  logic [ADDRESS_BITS-1:0] history_address;
  logic [31:0]             history_data;
  logic                    history_clk;

  logic [31:0]             base;
  logic [1:0][16:0]        sum;
  logic [SLOT_BITS-1:0]    third_slot;
  logic [4:0]              third_word;
  logic [7:0]              raise;
  logic [11:0]             slot_count;
  logic [12:0]             total;
  logic [11:0]             next_count;

  logic [SLOTS-1:0][31:0]  written;
  logic [SLOTS-1:0][11:0]  window_count;
  logic                    readback_clk;

  // choose the leaving entry or a readback
  assign operation_valid = retire_valid | readback_request;
  assign operation_slot = retire_valid ? retire_slot : readback_slot;
  assign operation_word = retire_valid ? retire_word : readback_word;
  assign operation_in_range = (operation_slot < 4'(SLOTS));

  assign read_enable = operation_valid & operation_in_range;
  assign read_address = {operation_slot[SLOT_BITS-1:0], operation_word};

  // stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      history_valid <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      first_valid <= operation_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
      history_valid <= pending_valid;
      readback_done <= third_valid & third_readback;
    end
  end

  // macro access
  dirc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (operation_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_readback <= 1'b0;
      first_in_range <= 1'b0;
      first_address <= '0;
      first_count <= '0;
    end else begin
      first_readback <= ~retire_valid;
      first_in_range <= operation_in_range;
      first_address <= read_address;
      first_count <= retire_count;
    end
  end

  // read data on its way
  dirc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_readback <= 1'b0;
      second_in_range <= 1'b0;
      second_address <= '0;
      second_count <= '0;
    end else begin
      second_readback <= first_readback;
      second_in_range <= first_in_range;
      second_address <= first_address;
      second_count <= first_count;
    end
  end

  // look up the written bit
  always_comb begin
    second_written = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (second_address[ADDRESS_BITS-1:5] == SLOT_BITS'(s)) begin
        second_written = written[s][second_address[4:0]];
      end
    end
    second_written = second_written & second_in_range;
  end

  // Compare against the three writes that the read can miss: the one computed now, the one at the
  // macro pins, and the one that the macro took on the same edge as the read (no collision handling).
  assign second_near = second_in_range & third_valid & ~third_readback & (third_address == second_address);
  assign second_middle = second_in_range & pending_valid & (pending_address == second_address);
  assign second_far = second_in_range & history_valid & (history_address == second_address);

  // check both bins against the window
  assign second_inside[0] = (window_first <= {second_address[4:0], 1'b0}) & ({second_address[4:0], 1'b0} <= window_last);
  assign second_inside[1] = (window_first <= {second_address[4:0], 1'b1}) & ({second_address[4:0], 1'b1} <= window_last);

  // forwarding selects and update operands
  dirc_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk or negedge rst_n) begin
    if (!rst_n) begin
      third_readback <= 1'b0;
      third_address <= '0;
      third_count <= '0;
      third_near <= 1'b0;
      third_older <= 1'b0;
      third_written <= 1'b0;
      third_inside <= '0;
    end else begin
      third_readback <= second_readback;
      third_address <= second_address;
      third_count <= second_count;
      third_near <= second_near;
      third_older <= ~second_near & (second_middle | second_far);
      third_written <= ~second_near & ~second_middle & ~second_far & second_written;
      third_inside <= second_inside;
    end
  end

  // take the older pending word one cycle early
  dirc_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (second_valid & ~second_near & (second_middle | second_far)),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk or negedge rst_n) begin
    if (!rst_n) begin
      third_older_data <= '0;
    end else begin
      third_older_data <= second_middle ? pending_data : history_data;
    end
  end

  // last write taken by the macro
  dirc_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (pending_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_address <= '0;
      history_data <= '0;
    end else begin
      history_address <= pending_address;
      history_data <= pending_data;
    end
  end

  // select the current word, unwritten words read as zero
  assign base = ({32{third_near}} & pending_data)
              | ({32{third_older}} & third_older_data)
              | ({32{third_written}} & read_data);

  // add both counts with saturation
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sum[h] = {1'b0, base[16*h +: 16]} + 17'(third_count[h]);
      write_data[16*h +: 16] = sum[h][16] ? 16'hFFFF : sum[h][15:0];
    end
  end

  assign write_enable = third_valid & ~third_readback;
  assign write_address = third_address;
  assign third_slot = third_address[ADDRESS_BITS-1:5];
  assign third_word = third_address[4:0];

  // A bin saturates only above 4095, when its window count is already saturated, so the raw
  // counts give the same window count as the true rise of the bins.
  assign raise = (third_inside[0] ? 8'(third_count[0]) : 8'd0) + (third_inside[1] ? 8'(third_count[1]) : 8'd0);

  always_comb begin
    slot_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (third_slot == SLOT_BITS'(s)) begin
        slot_count = window_count[s];
      end
    end
  end

  assign total = {1'b0, slot_count} + 13'(raise);
  assign next_count = total[12] ? 12'hFFF : total[11:0];

  // written bits and window count of each slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        clear;
    logic        update;
    logic        written_clk;
    logic        count_clk;
    logic [31:0] words;
    logic [11:0] slot_total;

    assign clear = clear_valid & (clear_slot == 4'(s));
    assign update = write_enable & (third_slot == SLOT_BITS'(s));

    dirc_clock_gate u_written_gate (
      .clk         (clk),
      .enable      (clear | update),
      .test_enable (scan_en),
      .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk or negedge rst_n) begin
      if (!rst_n) begin
        words <= '0;
      end else if (clear) begin
        words <= '0;
      end else begin
        words[third_word] <= 1'b1;
      end
    end

    assign written[s] = words;

    dirc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (clear | (update & (|third_inside))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_total <= '0;
      end else if (clear) begin
        slot_total <= '0;
      end else begin
        slot_total <= next_count;
      end
    end

    assign window_count[s] = slot_total;
  end

  // window count read by the readout
  always_comb begin
    count_value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (count_slot == 4'(s)) begin
        count_value = window_count[s];
      end
    end
  end

  // readback result
  dirc_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (third_valid & third_readback),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_data <= '0;
    end else begin
      readback_data <= base;
    end
  end

  // check that a word with a write in flight is never taken from the macro
  forward_complete: assert property (@(posedge clk) disable iff (!rst_n)
    !(third_valid && !third_readback && !third_near && !third_older
      && ((pending_valid && pending_address == third_address) || (history_valid && history_address == third_address))));

endmodule
