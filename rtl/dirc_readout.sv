// Close delay line and PID word

module dirc_readout #(
  parameter int SLOTS = 8,
  parameter int MARKER_STAGES = 38
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   close_valid,
  input  logic [3:0]             close_slot,
  input  logic                   close_forced,

  output logic [3:0]             count_slot,
  input  logic [3:0][11:0]       count_value,

  input  logic [SLOTS-1:0][6:0]  slot_hits,
  input  logic [SLOTS-1:0]       slot_reopen,
  input  logic [3:0][SLOTS-1:0]  drop_slots,
  input  logic                   clear_valid,
  input  logic [3:0]             clear_slot,

  output logic                   pid_valid,
  output logic [63:0]            pid_data,
  output logic                   free_valid,
  output logic [3:0]             free_slot
);

  localparam int POINTER_WIDTH = $clog2(SLOTS);

  // With 38 stages a close sampled at edge k selects its window counts in cycle k + 40.
  // The last hit of the track reaches the banks in cycle k + 9 and is counted by cycle
  // k + 40, and the PID word is registered at edge k + 43.

  // Keep only a valid bit per stage. A slot has at most one close in flight, so at most
  // SLOTS markers are in the line and their slot and flag wait in a small queue.
  logic [MARKER_STAGES-1:0] marker;
  logic                     marker_out;

  assign marker_out = marker[MARKER_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= '0;
    end else begin
      marker <= {marker[MARKER_STAGES-2:0], close_valid};
    end
  end

  logic [SLOTS-1:0][4:0]    queue_entry;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (close_valid) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : write_pointer + 1'b1;
      end
      if (marker_out) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    logic       entry_clk;
    logic [4:0] entry;

    dirc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (close_valid && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {close_forced, close_slot};
    end

    assign queue_entry[e] = entry;
  end

  logic [4:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (read_pointer == POINTER_WIDTH'(e)) begin
        queue_head = queue_entry[e];
      end
    end
  end

  // dropped flag per slot
  logic [SLOTS-1:0] dropped_flag;
  logic [SLOTS-1:0] drop_any;

  always_comb begin
    drop_any = '0;
    for (int h = 0; h < 4; h++) begin
      drop_any = drop_any | drop_slots[h];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_flag <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (clear_valid && clear_slot == 4'(s)) begin
          dropped_flag[s] <= 1'b0;
        end else if (drop_any[s]) begin
          dropped_flag[s] <= 1'b1;
        end
      end
    end
  end

  // stage valids
  logic select_valid;
  logic count_valid;
  logic best_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      count_valid <= 1'b0;
      best_valid <= 1'b0;
      pid_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      select_valid <= marker_out;
      count_valid <= select_valid;
      best_valid <= count_valid;
      pid_valid <= best_valid;
      free_valid <= pid_valid;
    end
  end

  logic select_clk;
  logic count_clk;
  logic best_clk;
  logic pid_clk;

  dirc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (marker_out),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  dirc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  dirc_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // open for the word and for the cycle after it, which returns the port to zero
  dirc_clock_gate u_pid_gate (
    .clk         (clk),
    .enable      (best_valid || pid_valid),
    .test_enable (scan_en),
    .gated_clk   (pid_clk)
  );

  // select the slot for the window counts
  logic select_forced;

  always_ff @(posedge select_clk) begin
    count_slot <= queue_head[3:0];
    select_forced <= queue_head[4];
  end

  // read the window counts and flags
  logic [6:0] flag_hits;
  logic       flag_reopen;
  logic       flag_dropped;

  always_comb begin
    flag_hits = '0;
    flag_reopen = 1'b0;
    flag_dropped = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (count_slot == 4'(s)) begin
        flag_hits = slot_hits[s];
        flag_reopen = slot_reopen[s];
        flag_dropped = dropped_flag[s];
      end
    end
  end

  logic [3:0][11:0] counts;
  logic [13:0]      count_flags;

  always_ff @(posedge count_clk) begin
    counts <= count_value;
    count_flags <= {flag_hits, flag_dropped, flag_reopen, select_forced, count_slot};
  end

  // pick the best hypothesis, lower index on a tie
  logic [1:0]  best_low;
  logic [1:0]  best_high;
  logic [11:0] count_low;
  logic [11:0] count_high;
  logic [1:0]  best_index;
  logic [49:0] best_word;
  logic [13:0] best_flags;

  assign best_low = counts[1] > counts[0] ? 2'd1 : 2'd0;
  assign count_low = counts[1] > counts[0] ? counts[1] : counts[0];
  assign best_high = counts[3] > counts[2] ? 2'd3 : 2'd2;
  assign count_high = counts[3] > counts[2] ? counts[3] : counts[2];
  assign best_index = count_high > count_low ? best_high : best_low;

  always_ff @(posedge best_clk) begin
    best_word <= {best_index, counts[3], counts[2], counts[1], counts[0]};
    best_flags <= count_flags;
  end

  // register the PID word, zero between words
  always_ff @(posedge pid_clk or negedge rst_n) begin
    if (!rst_n) begin
      pid_data <= '0;
    end else if (best_valid) begin
      pid_data <= {best_flags, best_word};
    end else begin
      pid_data <= '0;
    end
  end

  // free the slot in the cycle after its word
  always_ff @(posedge clk) begin
    free_slot <= pid_data[53:50];
  end

endmodule
