// Input registers and slot state

module dirc_input #(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   edge_rst_n,
  input  logic                   scan_en,

  input  logic                   hit_valid,
  input  logic [28:0]            hit_data,
  input  logic                   trk_valid,
  input  logic [124:0]           trk_data,

  input  logic                   command_valid,
  input  logic [3:0]             command_slot,
  output logic                   command_held,
  output logic                   idle,
  output logic                   open_refused,
  output logic                   hit_refused,
  output logic                   close_refused,

  output logic                   table_read,
  output logic [8:0]             table_pixel,

  output logic                   lane_valid,
  output logic [15:0]            lane_time,
  output logic [2:0][11:0]       lane_direction,
  output logic [15:0]            lane_t0,
  output logic [11:0]            lane_length,
  output logic [3:0][13:0]       lane_cos,
  output logic [3:0]             router_slot,

  output logic                   clear_valid,
  output logic [3:0]             clear_slot,
  output logic                   close_valid,
  output logic [3:0]             close_slot,
  output logic                   close_forced,
  input  logic                   free_valid,
  input  logic [3:0]             free_slot,

  output logic [SLOTS-1:0][6:0]  slot_hits,
  output logic [SLOTS-1:0]       slot_reopen
);

  localparam int TRACK_WIDTH = 120;

  // input registers
  logic         hit_valid_q;
  logic [28:0]  hit_q;
  logic         trk_valid_q;
  logic [124:0] trk_q;
  logic         hit_input_clk;
  logic         trk_input_clk;

  dirc_clock_gate u_hit_input_gate (
    .clk         (clk),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (hit_input_clk)
  );

  dirc_clock_gate u_trk_input_gate (
    .clk         (clk),
    .enable      (trk_valid),
    .test_enable (scan_en),
    .gated_clk   (trk_input_clk)
  );

  // The valid bits, the slot states and the held command feed the table
  // reads and the idle level that decides a table write. They reset
  // synchronously from edge_rst_n, so that a reset changes them only at
  // clock edges, and they leave reset with the rest of this module.
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      hit_valid_q <= 1'b0;
      trk_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= hit_valid;
      trk_valid_q <= trk_valid;
    end
  end

  always_ff @(posedge hit_input_clk) begin
    hit_q <= hit_data;
  end

  always_ff @(posedge trk_input_clk) begin
    trk_q <= trk_data;
  end

  // hit and track fields
  logic [15:0] hit_time;
  logic [8:0]  hit_pixel;
  logic [3:0]  hit_slot;
  logic [3:0]  trk_slot;
  logic        trk_close;

  assign hit_time = hit_q[15:0];
  assign hit_pixel = hit_q[24:16];
  assign hit_slot = hit_q[28:25];
  assign trk_slot = trk_q[3:0];
  assign trk_close = trk_q[4];

  // slot state at the start of the cycle
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_closing;
  logic             held_valid;
  logic [3:0]       held_slot;

  // judge the events of the cycle
  logic [SLOTS-1:0] hit_select;
  logic [SLOTS-1:0] trk_select;
  logic [SLOTS-1:0] close_select;
  logic [SLOTS-1:0] free_select;
  logic             open_request;
  logic             close_request;
  logic             track_close;
  logic             command_fire;
  logic [3:0]       close_target;
  logic             open_accept;
  logic             close_accept;
  logic             hit_accept;
  logic             trk_slot_free;
  logic             close_slot_open;
  logic             hit_slot_open;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hit_select[s] = hit_slot == 4'(s);
      trk_select[s] = trk_slot == 4'(s);
      close_select[s] = close_target == 4'(s);
      free_select[s] = free_valid && free_slot == 4'(s);
    end
  end

  assign track_close = trk_valid_q && trk_close;
  assign open_request = trk_valid_q && !trk_close;
  assign command_fire = held_valid && !track_close;
  assign close_request = track_close || command_fire;
  assign close_target = track_close ? trk_slot : held_slot;

  // Slot numbers of SLOTS or more select no slot, so they count as neither free nor open.
  assign trk_slot_free = |(trk_select & ~slot_open & ~slot_closing);
  assign close_slot_open = |(close_select & slot_open);
  assign hit_slot_open = |(hit_select & slot_open);

  assign open_accept = open_request && trk_slot_free;
  assign close_accept = close_request && close_slot_open;
  assign hit_accept = hit_valid_q && hit_slot_open;

  // update slot states
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      slot_open <= '0;
      slot_closing <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (open_accept && trk_select[s]) begin
          slot_open[s] <= 1'b1;
        end else if (close_accept && close_select[s]) begin
          slot_open[s] <= 1'b0;
          slot_closing[s] <= 1'b1;
        end else if (free_select[s]) begin
          slot_closing[s] <= 1'b0;
        end
      end
    end
  end

  // hold the close-slot command
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      held_valid <= 1'b0;
      held_slot <= '0;
    end else if (command_fire) begin
      held_valid <= 1'b0;
    end else if (command_valid && !held_valid) begin
      held_valid <= 1'b1;
      held_slot <= command_slot;
    end
  end

  assign command_held = held_valid;
  assign idle = !(|slot_open) && !(|slot_closing) && !held_valid;

  // register refusal events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_refused <= 1'b0;
      hit_refused <= 1'b0;
      close_refused <= 1'b0;
    end else begin
      open_refused <= open_request && !trk_slot_free;
      hit_refused <= hit_valid_q && !hit_slot_open;
      close_refused <= close_request && !close_slot_open;
    end
  end

  // register bank clear and close marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_slot <= '0;
      close_valid <= 1'b0;
      close_slot <= '0;
      close_forced <= 1'b0;
    end else begin
      clear_valid <= open_accept;
      clear_slot <= trk_slot;
      close_valid <= close_accept;
      close_slot <= close_target;
      close_forced <= !track_close;
    end
  end

  // per-slot context, hit count and reopen flag
  logic [SLOTS-1:0][35:0] direction_store;
  logic [SLOTS-1:0][55:0] cos_store;
  logic [SLOTS-1:0][27:0] timing_store;
  logic [SLOTS-1:0]       reopen_flag;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                   context_clk;
    logic                   count_clk;
    logic                   slot_opened;
    logic                   slot_hit;
    logic [TRACK_WIDTH-1:0] track_context;
    logic [6:0]             hit_count;

    assign slot_opened = open_accept && trk_select[s];
    assign slot_hit = hit_accept && hit_select[s];

    dirc_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (slot_opened),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    dirc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (slot_opened || slot_hit),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge context_clk) begin
      track_context <= trk_q[124:5];
    end

    // clear at open, saturate at 127
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_count <= '0;
      end else if (slot_opened) begin
        hit_count <= '0;
      end else if (hit_count != 7'h7f) begin
        hit_count <= hit_count + 7'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reopen_flag[s] <= 1'b0;
      end else if (slot_opened) begin
        reopen_flag[s] <= 1'b0;
      end else if (open_request && trk_select[s] && slot_open[s]) begin
        reopen_flag[s] <= 1'b1;
      end
    end

    assign direction_store[s] = track_context[35:0];
    assign cos_store[s] = track_context[91:36];
    assign timing_store[s] = track_context[119:92];
    assign slot_hits[s] = hit_count;
  end

  assign slot_reopen = reopen_flag;

  // address the tables
  assign table_read = hit_accept;
  assign table_pixel = hit_pixel;

  // carry accepted hits past the table read
  logic       h1_valid;
  logic       h2_valid;
  logic       h3_valid;
  logic       h4_valid;
  logic       h5_valid;
  logic       h6_valid;
  logic       h7_valid;
  logic [3:0] h1_slot;
  logic [3:0] h2_slot;
  logic [3:0] h3_slot;
  logic [3:0] h4_slot;
  logic [3:0] h5_slot;
  logic [3:0] h6_slot;
  logic [3:0] h7_slot;
  logic [3:0] h8_slot;
  logic [15:0] h1_time;
  logic [15:0] h2_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
      h4_valid <= 1'b0;
      h5_valid <= 1'b0;
      h6_valid <= 1'b0;
      h7_valid <= 1'b0;
    end else begin
      h1_valid <= hit_accept;
      h2_valid <= h1_valid;
      h3_valid <= h2_valid;
      h4_valid <= h3_valid;
      h5_valid <= h4_valid;
      h6_valid <= h5_valid;
      h7_valid <= h6_valid;
    end
  end

  logic h1_clk;
  logic h2_clk;
  logic h3_clk;
  logic h4_clk;
  logic h5_clk;
  logic h6_clk;
  logic h7_clk;
  logic h8_clk;

  dirc_clock_gate u_h1_gate (
    .clk         (clk),
    .enable      (hit_accept),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  dirc_clock_gate u_h2_gate (
    .clk         (clk),
    .enable      (h1_valid),
    .test_enable (scan_en),
    .gated_clk   (h2_clk)
  );

  dirc_clock_gate u_h3_gate (
    .clk         (clk),
    .enable      (h2_valid),
    .test_enable (scan_en),
    .gated_clk   (h3_clk)
  );

  dirc_clock_gate u_h4_gate (
    .clk         (clk),
    .enable      (h3_valid),
    .test_enable (scan_en),
    .gated_clk   (h4_clk)
  );

  dirc_clock_gate u_h5_gate (
    .clk         (clk),
    .enable      (h4_valid),
    .test_enable (scan_en),
    .gated_clk   (h5_clk)
  );

  dirc_clock_gate u_h6_gate (
    .clk         (clk),
    .enable      (h5_valid),
    .test_enable (scan_en),
    .gated_clk   (h6_clk)
  );

  dirc_clock_gate u_h7_gate (
    .clk         (clk),
    .enable      (h6_valid),
    .test_enable (scan_en),
    .gated_clk   (h7_clk)
  );

  dirc_clock_gate u_h8_gate (
    .clk         (clk),
    .enable      (h7_valid),
    .test_enable (scan_en),
    .gated_clk   (h8_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_slot <= hit_slot;
    h1_time <= hit_time;
  end

  always_ff @(posedge h2_clk) begin
    h2_slot <= h1_slot;
    h2_time <= h1_time;
  end

  // Read the context store after the table access. A slot in use by a hit in flight
  // cannot be freed and reopened before that hit leaves the lanes, so the store is stable.
  logic [35:0] h2_direction;
  logic [27:0] h2_timing;
  logic [55:0] h6_cos;

  always_comb begin
    h2_direction = '0;
    h2_timing = '0;
    h6_cos = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (h2_slot == 4'(s)) begin
        h2_direction = direction_store[s];
        h2_timing = timing_store[s];
      end
      if (h6_slot == 4'(s)) begin
        h6_cos = cos_store[s];
      end
    end
  end

  // load lane operands
  always_ff @(posedge h3_clk) begin
    h3_slot <= h2_slot;
    lane_time <= h2_time;
    lane_direction <= h2_direction;
    lane_t0 <= h2_timing[15:0];
    lane_length <= h2_timing[27:16];
  end

  assign lane_valid = h3_valid;

  always_ff @(posedge h4_clk) begin
    h4_slot <= h3_slot;
  end

  always_ff @(posedge h5_clk) begin
    h5_slot <= h4_slot;
  end

  always_ff @(posedge h6_clk) begin
    h6_slot <= h5_slot;
  end

  // load expected angles for the bin stage
  always_ff @(posedge h7_clk) begin
    h7_slot <= h6_slot;
    lane_cos <= h6_cos;
  end

  always_ff @(posedge h8_clk) begin
    h8_slot <= h7_slot;
  end

  assign router_slot = h8_slot;

endmodule
