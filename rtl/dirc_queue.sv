// Coalescing queue

module dirc_queue #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            arrival_valid,
  input  logic [3:0][3:0]       arrival_slot,
  input  logic [3:0][5:0]       arrival_bin,
  output logic                  retire_valid,
  output logic [3:0]            retire_slot,
  output logic [4:0]            retire_word,
  output logic [1:0][6:0]       retire_count,
  output logic [2:0]            drop_count,
  output logic [SLOTS-1:0]      drop_slots
);

  localparam int DEPTH = 26;
  localparam int LANES = 4;

  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][3:0]        entry_slot;
  logic [DEPTH-1:0][4:0]        entry_word;
  logic [DEPTH-1:0][1:0][6:0]   entry_count;
  logic [4:0]                   head;
  logic [4:0]                   tail;
  logic [4:0]                   fill;

  logic [DEPTH-1:0]             head_select;
  logic [DEPTH-1:0]             tail_select;
  logic [DEPTH-1:0]             live;
  logic                         leaving;
  logic [4:0]                   remaining;
  logic [LANES-1:0]             room;

  logic [LANES-1:0][4:0]        arrival_word;
  logic [LANES-1:0]             arrival_half;
  logic [LANES-1:0][DEPTH-1:0]  hit;
  logic [LANES-1:0]             found;
  logic [LANES-1:0][LANES-1:0]  same;
  logic [LANES-1:0]             first;
  logic [LANES-1:0][1:0]        rank;
  logic [LANES-1:0]             create;
  logic [LANES-1:0]             joined;
  logic [LANES-1:0]             dropped;
  logic [LANES-1:0][1:0][2:0]   group_count;
  logic [2:0]                   firsts;
  logic [2:0]                   creates;

  logic [LANES-1:0]             new_valid;
  logic [LANES-1:0][3:0]        new_slot;
  logic [LANES-1:0][4:0]        new_word;
  logic [LANES-1:0][1:0][2:0]   new_count;

  logic [DEPTH-1:0][LANES-1:0]  place_rank;
  logic [DEPTH-1:0]             placed;
  logic [DEPTH-1:0]             merged;
  logic [DEPTH-1:0][1:0][2:0]   merge_count;
  logic [DEPTH-1:0][1:0][2:0]   next_new_count;
  logic [DEPTH-1:0][3:0]        next_slot;
  logic [DEPTH-1:0][4:0]        next_word;
  logic [DEPTH-1:0][1:0][6:0]   next_count;

  logic [2:0]                   next_drop_count;
  logic [SLOTS-1:0]             next_drop_slots;
  logic                         drop_load;
  logic                         drop_clk;

  // decode pointers
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      head_select[e] = (head == 5'(e));
      tail_select[e] = (tail == 5'(e));
    end
  end

  // The head entry leaves in every cycle in which the queue holds one, so it takes no merge.
  assign leaving = (fill != 5'd0);
  assign live = entry_valid & ~head_select;
  assign remaining = fill - 5'(leaving);

  // check room for each new entry
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      room[k] = (remaining < 5'(DEPTH - k));
    end
  end

  // split bins into word and half
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      arrival_word[i] = arrival_bin[i][5:1];
      arrival_half[i] = arrival_bin[i][0];
    end
  end

  // match arrivals against the remaining entries
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int e = 0; e < DEPTH; e++) begin
        hit[i][e] = arrival_valid[i]
                  & live[e]
                  & (entry_slot[e] == arrival_slot[i])
                  & (entry_word[e] == arrival_word[i]);
      end
      found[i] = |hit[i];
    end
  end

  // match arrivals against earlier lanes
  always_comb begin
    same = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        same[i][j] = arrival_valid[i]
                   & arrival_valid[j]
                   & (arrival_slot[i] == arrival_slot[j])
                   & (arrival_word[i] == arrival_word[j]);
      end
    end
  end

  // rank the arrivals that need a new entry
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      first[i] = arrival_valid[i] & ~found[i] & ~(|same[i]);
    end
    for (int i = 0; i < LANES; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + 2'(first[j]);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      create[i] = first[i] & room[rank[i]];
    end
  end

  // classify the remaining arrivals
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      joined[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        joined[i] = joined[i] | (same[i][j] & create[j]);
      end
      dropped[i] = arrival_valid[i] & ~found[i] & ~create[i] & ~joined[i];
    end
  end

  // Count the increments per half of each lane's word. Every lane that hits an entry carries the
  // same counts, so an entry takes them from any of its lanes without adding lane by lane.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int h = 0; h < 2; h++) begin
        group_count[j][h] = 3'(arrival_half[j] == h[0]);
        for (int i = 0; i < LANES; i++) begin
          if (i > j) begin
            group_count[j][h] = group_count[j][h] + 3'(same[i][j] & (arrival_half[i] == h[0]));
          end else if (i < j) begin
            group_count[j][h] = group_count[j][h] + 3'(same[j][i] & (arrival_half[i] == h[0]));
          end
        end
      end
    end
  end

  // Gather the new entries in creation order. The k-th new entry exists when more than k lanes need
  // one and k + 1 entries are free, which keeps the lane ranks out of the path to the entry enables.
  always_comb begin
    firsts = 3'd0;
    creates = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      firsts = firsts + 3'(first[j]);
      creates = creates + 3'(create[j]);
    end
    new_slot = '0;
    new_word = '0;
    new_count = '0;
    for (int k = 0; k < LANES; k++) begin
      new_valid[k] = (firsts > 3'(k)) & room[k];
      for (int j = 0; j < LANES; j++) begin
        if (first[j] && rank[j] == 2'(k)) begin
          new_slot[k] = new_slot[k] | arrival_slot[j];
          new_word[k] = new_word[k] | arrival_word[j];
          new_count[k] = new_count[k] | group_count[j];
        end
      end
    end
  end

  // place new entries after the tail and add merges
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < LANES; k++) begin
        place_rank[e][k] = new_valid[k] & tail_select[(e + DEPTH - k) % DEPTH];
      end
      placed[e] = |place_rank[e];

      merged[e] = 1'b0;
      merge_count[e] = '0;
      for (int i = 0; i < LANES; i++) begin
        merged[e] = merged[e] | hit[i][e];
        merge_count[e] = merge_count[e] | (hit[i][e] ? group_count[i] : '0);
      end

      next_slot[e] = '0;
      next_word[e] = '0;
      next_new_count[e] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (place_rank[e][k]) begin
          next_slot[e] = next_slot[e] | new_slot[k];
          next_word[e] = next_word[e] | new_word[k];
          next_new_count[e] = next_new_count[e] | new_count[k];
        end
      end

      for (int h = 0; h < 2; h++) begin
        next_count[e][h] = placed[e] ? 7'(next_new_count[e][h]) : entry_count[e][h] + 7'(merge_count[e][h]);
      end
    end
  end

  // Gate the address of an entry apart from its counts, because only a new entry changes it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic            address_clk;
    logic            count_clk;
    logic [3:0]      slot;
    logic [4:0]      word;
    logic [1:0][6:0] count;

    dirc_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (placed[e]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        word <= '0;
      end else begin
        slot <= next_slot[e];
        word <= next_word[e];
      end
    end

    dirc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (placed[e] | merged[e]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= next_count[e];
      end
    end

    assign entry_slot[e] = slot;
    assign entry_word[e] = word;
    assign entry_count[e] = count;
  end

  // valid flags and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      entry_valid <= live | placed;
      if (leaving) begin
        head <= (head == 5'(DEPTH - 1)) ? 5'd0 : head + 5'd1;
      end
      tail <= (tail + 5'(creates) >= 5'(DEPTH)) ? tail + 5'(creates) - 5'(DEPTH) : tail + 5'(creates);
      fill <= remaining + 5'(creates);
    end
  end

  // read out the head entry
  always_comb begin
    retire_valid = leaving;
    retire_slot = '0;
    retire_word = '0;
    retire_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head_select[e]) begin
        retire_slot = retire_slot | entry_slot[e];
        retire_word = retire_word | entry_word[e];
        retire_count = retire_count | entry_count[e];
      end
    end
  end

  // count drops
  always_comb begin
    next_drop_count = 3'd0;
    next_drop_slots = '0;
    for (int i = 0; i < LANES; i++) begin
      next_drop_count = next_drop_count + 3'(dropped[i]);
      for (int s = 0; s < SLOTS; s++) begin
        next_drop_slots[s] = next_drop_slots[s] | (dropped[i] & (arrival_slot[i] == 4'(s)));
      end
    end
  end

  // Load the drop registers in the cycle after a drop as well, so that they return to zero.
  assign drop_load = (|dropped) | (drop_count != 3'd0);

  dirc_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_load),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_slots <= '0;
    end else begin
      drop_count <= next_drop_count;
      drop_slots <= next_drop_slots;
    end
  end

  // check the queue rule
  every_arrival_once: assert property (@(posedge clk) disable iff (!rst_n)
    (found & create) == '0 && (found & joined) == '0 && (create & joined) == '0);
  no_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    (placed & live) == '0);
  fill_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    fill <= 5'(DEPTH));

endmodule
