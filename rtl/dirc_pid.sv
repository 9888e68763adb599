// DIRC PID engine

module dirc_pid #(
  parameter int SLOTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hit_valid,
  input  logic [47:0]  hit_data,
  input  logic         trk_valid,
  input  logic [127:0] trk_data,
  output logic         pid_valid,
  output logic [63:0]  pid_data,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // core reset
  logic rst_n;
  logic edge_rst_n;
  logic sync_rst_n;

  dirc_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .edge_rst_n (edge_rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // register port and configuration
  logic        port_req;
  logic        port_we;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_cfg_rst_n;
  logic        core_done;
  logic [31:0] core_rdata;

  dirc_reg_port u_reg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_pin_n  (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_rst_n     (rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .port_req       (port_req),
    .port_we        (port_we),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .port_cfg_rst_n (port_cfg_rst_n),
    .core_done      (core_done),
    .core_rdata     (core_rdata)
  );

  logic                 idle;
  logic                 command_held;
  logic                 command_valid;
  logic [3:0]           command_slot;
  logic                 open_refused;
  logic                 hit_refused;
  logic                 close_refused;
  logic [3:0][2:0]      drop_count;
  logic [3:0][15:0]     time_lo;
  logic [3:0][15:0]     time_hi;
  logic [3:0][5:0]      bin_first;
  logic [3:0][5:0]      bin_last;
  logic [2:0]           bin_scale;
  logic                 table_valid;
  logic                 table_write;
  logic [1:0]           table_index;
  logic [8:0]           table_pixel;
  logic [63:0]          table_wdata;
  logic [3:0]           table_done;
  logic [3:0][63:0]     table_rdata;
  logic                 readback_valid;
  logic [1:0]           readback_bank;
  logic [3:0]           readback_slot;
  logic [4:0]           readback_word;
  logic [3:0]           readback_done;
  logic [3:0][31:0]     readback_data;

  dirc_config #(
    .SLOTS (SLOTS)
  ) u_config (
    .clk            (core_clk),
    .sync_rst_n     (sync_rst_n),
    .scan_en        (scan_en),
    .port_req       (port_req),
    .port_we        (port_we),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .port_cfg_rst_n (port_cfg_rst_n),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .idle           (idle),
    .command_held   (command_held),
    .command_valid  (command_valid),
    .command_slot   (command_slot),
    .open_refused   (open_refused),
    .hit_refused    (hit_refused),
    .close_refused  (close_refused),
    .drop_count     (drop_count),
    .time_lo        (time_lo),
    .time_hi        (time_hi),
    .bin_first      (bin_first),
    .bin_last       (bin_last),
    .bin_scale      (bin_scale),
    .table_valid    (table_valid),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_pixel    (table_pixel),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .readback_valid (readback_valid),
    .readback_bank  (readback_bank),
    .readback_slot  (readback_slot),
    .readback_word  (readback_word),
    .readback_done  (readback_done),
    .readback_data  (readback_data)
  );

  // input registers and slots
  logic                  hit_read;
  logic [8:0]            hit_pixel;
  logic                  lane_valid;
  logic [15:0]           lane_time;
  logic [2:0][11:0]      lane_direction;
  logic [15:0]           lane_t0;
  logic [11:0]           lane_length;
  logic [3:0][13:0]      lane_cos;
  logic [3:0]            router_slot;
  logic                  clear_valid;
  logic [3:0]            clear_slot;
  logic                  close_valid;
  logic [3:0]            close_slot;
  logic                  close_forced;
  logic                  free_valid;
  logic [3:0]            free_slot;
  logic [SLOTS-1:0][6:0] slot_hits;
  logic [SLOTS-1:0]      slot_reopen;

  dirc_input #(
    .SLOTS (SLOTS)
  ) u_input (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .edge_rst_n     (edge_rst_n),
    .scan_en        (scan_en),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data[28:0]),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data[124:0]),
    .command_valid  (command_valid),
    .command_slot   (command_slot),
    .command_held   (command_held),
    .idle           (idle),
    .open_refused   (open_refused),
    .hit_refused    (hit_refused),
    .close_refused  (close_refused),
    .table_read     (hit_read),
    .table_pixel    (hit_pixel),
    .lane_valid     (lane_valid),
    .lane_time      (lane_time),
    .lane_direction (lane_direction),
    .lane_t0        (lane_t0),
    .lane_length    (lane_length),
    .lane_cos       (lane_cos),
    .router_slot    (router_slot),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .close_valid    (close_valid),
    .close_slot     (close_slot),
    .close_forced   (close_forced),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .slot_hits      (slot_hits),
    .slot_reopen    (slot_reopen)
  );

  // ambiguity tables and lanes
  logic [3:0][3:0]      lane_increment_valid;
  logic [3:0][3:0][5:0] lane_increment_bin;

  dirc_table_ram u_table0 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .sync_rst_n   (sync_rst_n),
    .scan_en      (scan_en),
    .hit_read     (hit_read),
    .hit_pixel    (hit_pixel),
    .config_valid (table_valid && table_index == 2'd0),
    .config_write (table_write),
    .config_pixel (table_pixel),
    .config_wdata (table_wdata),
    .config_done  (table_done[0]),
    .read_data    (table_rdata[0])
  );

  dirc_table_ram u_table1 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .sync_rst_n   (sync_rst_n),
    .scan_en      (scan_en),
    .hit_read     (hit_read),
    .hit_pixel    (hit_pixel),
    .config_valid (table_valid && table_index == 2'd1),
    .config_write (table_write),
    .config_pixel (table_pixel),
    .config_wdata (table_wdata),
    .config_done  (table_done[1]),
    .read_data    (table_rdata[1])
  );

  dirc_table_ram u_table2 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .sync_rst_n   (sync_rst_n),
    .scan_en      (scan_en),
    .hit_read     (hit_read),
    .hit_pixel    (hit_pixel),
    .config_valid (table_valid && table_index == 2'd2),
    .config_write (table_write),
    .config_pixel (table_pixel),
    .config_wdata (table_wdata),
    .config_done  (table_done[2]),
    .read_data    (table_rdata[2])
  );

  dirc_table_ram u_table3 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .sync_rst_n   (sync_rst_n),
    .scan_en      (scan_en),
    .hit_read     (hit_read),
    .hit_pixel    (hit_pixel),
    .config_valid (table_valid && table_index == 2'd3),
    .config_write (table_write),
    .config_pixel (table_pixel),
    .config_wdata (table_wdata),
    .config_done  (table_done[3]),
    .read_data    (table_rdata[3])
  );

  dirc_lane u_lane0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hit_valid       (lane_valid),
    .table_word      (table_rdata[0][52:0]),
    .direction       (lane_direction),
    .t0              (lane_t0),
    .length          (lane_length),
    .hit_time        (lane_time),
    .expected_cos    (lane_cos),
    .time_lo         (time_lo),
    .time_hi         (time_hi),
    .bin_scale       (bin_scale),
    .increment_valid (lane_increment_valid[0]),
    .increment_bin   (lane_increment_bin[0])
  );

  dirc_lane u_lane1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hit_valid       (lane_valid),
    .table_word      (table_rdata[1][52:0]),
    .direction       (lane_direction),
    .t0              (lane_t0),
    .length          (lane_length),
    .hit_time        (lane_time),
    .expected_cos    (lane_cos),
    .time_lo         (time_lo),
    .time_hi         (time_hi),
    .bin_scale       (bin_scale),
    .increment_valid (lane_increment_valid[1]),
    .increment_bin   (lane_increment_bin[1])
  );

  dirc_lane u_lane2 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hit_valid       (lane_valid),
    .table_word      (table_rdata[2][52:0]),
    .direction       (lane_direction),
    .t0              (lane_t0),
    .length          (lane_length),
    .hit_time        (lane_time),
    .expected_cos    (lane_cos),
    .time_lo         (time_lo),
    .time_hi         (time_hi),
    .bin_scale       (bin_scale),
    .increment_valid (lane_increment_valid[2]),
    .increment_bin   (lane_increment_bin[2])
  );

  dirc_lane u_lane3 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hit_valid       (lane_valid),
    .table_word      (table_rdata[3][52:0]),
    .direction       (lane_direction),
    .t0              (lane_t0),
    .length          (lane_length),
    .hit_time        (lane_time),
    .expected_cos    (lane_cos),
    .time_lo         (time_lo),
    .time_hi         (time_hi),
    .bin_scale       (bin_scale),
    .increment_valid (lane_increment_valid[3]),
    .increment_bin   (lane_increment_bin[3])
  );

  // route increments to the banks
  logic [3:0][3:0]      inc_valid;
  logic [3:0][3:0][3:0] inc_slot;
  logic [3:0][3:0][5:0] inc_bin;

  dirc_router u_router (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_increment_valid),
    .lane_bin   (lane_increment_bin),
    .hit_slot   (router_slot),
    .inc_valid  (inc_valid),
    .inc_slot   (inc_slot),
    .inc_bin    (inc_bin)
  );

  // histogram banks
  logic [3:0]            count_slot;
  logic [3:0][11:0]      count_value;
  logic [3:0][SLOTS-1:0] drop_slots;

  dirc_bank #(
    .SLOTS (SLOTS)
  ) u_bank_e (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .sync_rst_n     (sync_rst_n),
    .scan_en        (scan_en),
    .inc_valid      (inc_valid[0]),
    .inc_slot       (inc_slot[0]),
    .inc_bin        (inc_bin[0]),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .window_first   (bin_first[0]),
    .window_last    (bin_last[0]),
    .count_slot     (count_slot),
    .count_value    (count_value[0]),
    .drop_count     (drop_count[0]),
    .drop_slots     (drop_slots[0]),
    .readback_valid (readback_valid && readback_bank == 2'd0),
    .readback_slot  (readback_slot),
    .readback_word  (readback_word),
    .readback_done  (readback_done[0]),
    .readback_data  (readback_data[0])
  );

  dirc_bank #(
    .SLOTS (SLOTS)
  ) u_bank_pi (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .sync_rst_n     (sync_rst_n),
    .scan_en        (scan_en),
    .inc_valid      (inc_valid[1]),
    .inc_slot       (inc_slot[1]),
    .inc_bin        (inc_bin[1]),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .window_first   (bin_first[1]),
    .window_last    (bin_last[1]),
    .count_slot     (count_slot),
    .count_value    (count_value[1]),
    .drop_count     (drop_count[1]),
    .drop_slots     (drop_slots[1]),
    .readback_valid (readback_valid && readback_bank == 2'd1),
    .readback_slot  (readback_slot),
    .readback_word  (readback_word),
    .readback_done  (readback_done[1]),
    .readback_data  (readback_data[1])
  );

  dirc_bank #(
    .SLOTS (SLOTS)
  ) u_bank_k (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .sync_rst_n     (sync_rst_n),
    .scan_en        (scan_en),
    .inc_valid      (inc_valid[2]),
    .inc_slot       (inc_slot[2]),
    .inc_bin        (inc_bin[2]),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .window_first   (bin_first[2]),
    .window_last    (bin_last[2]),
    .count_slot     (count_slot),
    .count_value    (count_value[2]),
    .drop_count     (drop_count[2]),
    .drop_slots     (drop_slots[2]),
    .readback_valid (readback_valid && readback_bank == 2'd2),
    .readback_slot  (readback_slot),
    .readback_word  (readback_word),
    .readback_done  (readback_done[2]),
    .readback_data  (readback_data[2])
  );

  dirc_bank #(
    .SLOTS (SLOTS)
  ) u_bank_p (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .sync_rst_n     (sync_rst_n),
    .scan_en        (scan_en),
    .inc_valid      (inc_valid[3]),
    .inc_slot       (inc_slot[3]),
    .inc_bin        (inc_bin[3]),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .window_first   (bin_first[3]),
    .window_last    (bin_last[3]),
    .count_slot     (count_slot),
    .count_value    (count_value[3]),
    .drop_count     (drop_count[3]),
    .drop_slots     (drop_slots[3]),
    .readback_valid (readback_valid && readback_bank == 2'd3),
    .readback_slot  (readback_slot),
    .readback_word  (readback_word),
    .readback_done  (readback_done[3]),
    .readback_data  (readback_data[3])
  );

  // delay line and PID word
  dirc_readout #(
    .SLOTS (SLOTS)
  ) u_readout (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .close_valid  (close_valid),
    .close_slot   (close_slot),
    .close_forced (close_forced),
    .count_slot   (count_slot),
    .count_value  (count_value),
    .slot_hits    (slot_hits),
    .slot_reopen  (slot_reopen),
    .drop_slots   (drop_slots),
    .clear_valid  (clear_valid),
    .clear_slot   (clear_slot),
    .pid_valid    (pid_valid),
    .pid_data     (pid_data),
    .free_valid   (free_valid),
    .free_slot    (free_slot)
  );

endmodule
