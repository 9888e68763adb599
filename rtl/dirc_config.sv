// Configuration registers

module dirc_config #(
  parameter int SLOTS = 8
) (
  input  logic              clk,
  input  logic              sync_rst_n,
  input  logic              scan_en,
  input  logic              port_req,
  input  logic              port_we,
  input  logic [15:0]       port_addr,
  input  logic [31:0]       port_wdata,
  input  logic              port_cfg_rst_n,
  output logic              core_done,
  output logic [31:0]       core_rdata,
  input  logic              idle,
  input  logic              command_held,
  output logic              command_valid,
  output logic [3:0]        command_slot,
  input  logic              open_refused,
  input  logic              hit_refused,
  input  logic              close_refused,
  input  logic [3:0][2:0]   drop_count,
  output logic [3:0][15:0]  time_lo,
  output logic [3:0][15:0]  time_hi,
  output logic [3:0][5:0]   bin_first,
  output logic [3:0][5:0]   bin_last,
  output logic [2:0]        bin_scale,
  output logic              table_valid,
  output logic              table_write,
  output logic [1:0]        table_index,
  output logic [8:0]        table_pixel,
  output logic [63:0]       table_wdata,
  input  logic [3:0]        table_done,
  input  logic [3:0][63:0]  table_rdata,
  output logic              readback_valid,
  output logic [1:0]        readback_bank,
  output logic [3:0]        readback_slot,
  output logic [4:0]        readback_word,
  input  logic [3:0]        readback_done,
  input  logic [3:0][31:0]  readback_data
);

  localparam int COUNTERS = 7;

  logic                        request;
  logic                        cfg_ready;
  logic                        request_last;
  logic                        start;
  logic                        execute;
  logic                        waiting;
  logic                        fetch;
  logic                        arrived;
  logic                        complete;
  logic                        access_we;
  logic [15:0]                 access_address;
  logic [31:0]                 access_data;
  logic                        access_clk;
  logic                        low_page;
  logic                        table_page;
  logic                        hist_page;
  logic                        slot_in_range;
  logic [3:0]                  group;
  logic [1:0]                  member;
  logic                        status_select;
  logic                        command_select;
  logic                        stage_select;
  logic [3:0]                  time_select;
  logic [3:0]                  bin_select;
  logic                        scale_select;
  logic [COUNTERS-1:0]         counter_select;
  logic                        idle_write;
  logic                        idle_read;
  logic                        refuse;
  logic                        write;
  logic                        refused;
  logic [31:0]                 read_value;
  logic [63:0]                 table_word;
  logic [31:0]                 fetched_value;
  logic                        rdata_load;
  logic                        rdata_clk;
  logic [31:0]                 table_stage;
  logic                        stage_clk;
  logic [31:0]                 table_high;
  logic                        table_high_load;
  logic                        table_high_clk;
  logic                        scale_clk;
  logic [COUNTERS-1:0][15:0]   count;
  logic [COUNTERS-1:0][2:0]    increment;
  logic [15:0]                 written;

  // synchronize request and cfg reset

  // Both read high during a core reset. A request that is still high when
  // the reset ends is then not taken until it has been seen low, and
  // core_done stays high until then, so the port cannot start a new one early.
  // Both take the retimed reset, as the edge detector does, so that start
  // changes only at clock edges: an asynchronous reset edge in the setup
  // window of the edge that starts a table write cannot disturb that start.
  dirc_sync #(
    .RESET_VALUE (1'b1),
    .SYNC_RESET  (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (sync_rst_n),
    .async_in (port_req),
    .sync_out (request)
  );

  dirc_sync #(
    .RESET_VALUE (1'b1),
    .SYNC_RESET  (1'b1)
  ) u_cfg_reset_sync (
    .clk      (clk),
    .rst_n    (sync_rst_n),
    .async_in (port_cfg_rst_n),
    .sync_out (cfg_ready)
  );

  // detect a new request
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request;
    end
  end

  assign start = request && !request_last && cfg_ready;

  // capture the holding registers
  dirc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start || !sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!sync_rst_n) begin
      access_we <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_we <= port_we;
      access_address <= port_addr;
      access_data <= port_wdata;
    end
  end

  // decode the address
  assign low_page = access_address[15:6] == '0;
  assign table_page = access_address[15:11] == 5'b00010;
  assign hist_page = access_address[15:11] == 5'b01000;
  assign slot_in_range = 32'(access_address[8:5]) < SLOTS;
  assign group = access_address[5:2];
  assign member = access_address[1:0];

  assign status_select = low_page && group == 4'h0 && member == 2'd0;
  assign command_select = low_page && group == 4'h0 && member == 2'd1;
  assign scale_select = low_page && group == 4'h6 && member == 2'd0;
  assign stage_select = low_page && group == 4'h8 && member == 2'd0;

  for (genvar h = 0; h < 4; h++) begin : g_select
    assign time_select[h] = low_page && group == 4'h4 && member == 2'(h);
    assign bin_select[h] = low_page && group == 4'h5 && member == 2'(h);
    assign counter_select[3 + h] = low_page && group == 4'h2 && member == 2'(h);
  end

  for (genvar c = 0; c < 3; c++) begin : g_event_select
    assign counter_select[c] = low_page && group == 4'h1 && member == 2'(c);
  end

  // judge the access
  assign idle_write = access_we && (|time_select || |bin_select || scale_select || table_page);
  assign idle_read = !access_we && (table_page || (hist_page && slot_in_range));
  assign refuse = execute && ((!idle && (idle_write || idle_read)) || (access_we && command_select && command_held));
  assign write = execute && access_we;
  assign fetch = execute && idle && !access_we && (table_page || (hist_page && slot_in_range));

  // drive table, readback and command requests
  assign table_valid = execute && idle && table_page;
  assign table_write = access_we;
  assign table_index = access_address[10:9];
  assign table_pixel = access_address[8:0];
  assign table_wdata = {access_data, table_stage};

  assign readback_valid = fetch && hist_page;
  assign readback_bank = access_address[10:9];
  assign readback_slot = access_address[8:5];
  assign readback_word = access_address[4:0];

  assign command_valid = write && command_select && !command_held;
  assign command_slot = access_data[3:0];

  // wait for table or histogram data
  assign arrived = waiting && (table_page ? table_done[table_index] : readback_done[readback_bank]);
  assign complete = (execute && !fetch) || arrived;

  // step the access
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      execute <= 1'b0;
      waiting <= 1'b0;
      core_done <= 1'b1;
      refused <= 1'b0;
    end else begin
      execute <= start;
      waiting <= fetch || (waiting && !arrived);
      core_done <= request && cfg_ready && (core_done || complete);
      refused <= refuse || (refused && !(write && status_select && access_data[1]));
    end
  end

  // select read data
  always_comb begin
    read_value = '0;
    if (low_page) begin
      case (access_address[5:0])
        6'h00: read_value = {29'b0, command_held, refused, idle};
        6'h04, 6'h05, 6'h06: read_value = {16'b0, count[{1'b0, member}]};
        6'h08, 6'h09, 6'h0A, 6'h0B: read_value = {16'b0, count[3'd3 + {1'b0, member}]};
        6'h10, 6'h11, 6'h12, 6'h13: read_value = {time_hi[member], time_lo[member]};
        6'h14, 6'h15, 6'h16, 6'h17: read_value = {18'b0, bin_last[member], 2'b0, bin_first[member]};
        6'h18: read_value = {29'b0, bin_scale};
        6'h20: read_value = table_stage;
        6'h21: read_value = table_high;
        default: read_value = '0;
      endcase
    end
  end

  assign table_word = table_rdata[table_index];
  assign fetched_value = table_page ? table_word[31:0] : readback_data[readback_bank];

  // hold read data for the port

  // core_rdata has no reset. The port may still be sampling it when a core
  // reset starts, and it must not change under that sample.
  assign rdata_load = (execute && !access_we && !fetch) || arrived;

  dirc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= arrived ? fetched_value : read_value;
  end

  // copy the high half of a table read
  assign table_high_load = arrived && table_page;

  dirc_clock_gate u_table_high_gate (
    .clk         (clk),
    .enable      (table_high_load || !sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_high_clk)
  );

  always_ff @(posedge table_high_clk) begin
    if (!sync_rst_n) begin
      table_high <= '0;
    end else begin
      table_high <= table_word[63:32];
    end
  end

  // write the table stage
  dirc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((write && stage_select) || !sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!sync_rst_n) begin
      table_stage <= '0;
    end else begin
      table_stage <= access_data;
    end
  end

  // write the windows of each hypothesis
  for (genvar h = 0; h < 4; h++) begin : g_window
    logic        time_clk;
    logic        bin_clk;
    logic [15:0] lo;
    logic [15:0] hi;
    logic [5:0]  first;
    logic [5:0]  last;

    assign time_lo[h] = lo;
    assign time_hi[h] = hi;
    assign bin_first[h] = first;
    assign bin_last[h] = last;

    dirc_clock_gate u_time_gate (
      .clk         (clk),
      .enable      ((write && idle && time_select[h]) || !sync_rst_n),
      .test_enable (scan_en),
      .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk) begin
      if (!sync_rst_n) begin
        lo <= 16'h8000;
        hi <= 16'h7FFF;
      end else begin
        lo <= access_data[15:0];
        hi <= access_data[31:16];
      end
    end

    dirc_clock_gate u_bin_gate (
      .clk         (clk),
      .enable      ((write && idle && bin_select[h]) || !sync_rst_n),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      if (!sync_rst_n) begin
        first <= 6'd0;
        last <= 6'd63;
      end else begin
        first <= access_data[5:0];
        last <= access_data[13:8];
      end
    end
  end

  // write the bin scale
  dirc_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      ((write && idle && scale_select) || !sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!sync_rst_n) begin
      bin_scale <= '0;
    end else begin
      bin_scale <= access_data[2:0];
    end
  end

  // count refused events and drops
  assign increment[0] = {2'b0, open_refused};
  assign increment[1] = {2'b0, hit_refused};
  assign increment[2] = {2'b0, close_refused};
  assign increment[6:3] = drop_count;

  // A write subtracts its value [15:0] from the counter, floored at zero, and
  // the events of the same cycle still count:
  // max(value - written, 0) + events is the events alone when the value is
  // below the written one, and value + events - written otherwise.
  assign written = access_data[15:0];

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic        clear;
    logic [16:0] sum;
    logic [17:0] addend;
    logic [17:0] events;
    logic [17:0] negated;
    logic [17:0] partial;
    logic [17:0] carries;
    logic [17:0] difference;
    logic [16:0] remainder;
    logic        below;
    logic [15:0] value;

    assign count[c] = value;

    assign clear = write && counter_select[c];

    // count the events of a cycle without a write
    dirc_fast_add #(
      .WIDTH (17)
    ) u_sum (
      .a        ({1'b0, value}),
      .b        ({14'b0, increment[c]}),
      .carry_in (1'b0),
      .sum      (sum)
    );

    // The written value comes late, from registers at the far edge of the
    // core. The count, the events and the negated written value therefore
    // meet in one carry-save stage ahead of a single prefix adder, which
    // gives value + events - written.
    assign addend = {2'b0, value};
    assign events = {15'b0, increment[c]};
    assign negated = {2'b11, ~written};
    assign partial = addend ^ events ^ negated;
    assign carries = {(addend[16:0] & events[16:0]) | (addend[16:0] & negated[16:0]) | (events[16:0] & negated[16:0]), 1'b0};

    dirc_fast_add #(
      .WIDTH (18)
    ) u_difference (
      .a        (partial),
      .b        (carries),
      .carry_in (1'b1),
      .sum      (difference)
    );

    // compare the value with the written one
    dirc_fast_add #(
      .WIDTH (17)
    ) u_compare (
      .a        ({1'b0, value}),
      .b        ({1'b1, ~written}),
      .carry_in (1'b1),
      .sum      (remainder)
    );
    assign below = remainder[16];

    dirc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (|increment[c] || clear || !sync_rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!sync_rst_n) begin
        value <= '0;
      end else if (clear && below) begin
        value <= {13'b0, increment[c]};
      end else if (clear) begin
        value <= difference[16] ? 16'hFFFF : difference[15:0];
      end else begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

endmodule
