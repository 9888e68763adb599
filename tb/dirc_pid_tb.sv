// DIRC PID engine testbench

`timescale 1ns/1ps

module dirc_pid_tb;

  localparam int LATENCY = 44;
  localparam int PROG_SIZE = 4096;
  localparam int BUS_SIZE = 32768;
  localparam int TRACK_SIZE = 4096;
  localparam int PID_SIZE = 2048;
  localparam int SEGMENTS = 256;
  localparam int XFER_LIMIT = 400;
  localparam real CFG_PERIOD = 33.333;
  localparam real RESET_NS = 400.0;
  localparam real WATCHDOG_NS = 5.0e6;
  localparam int ACK_GRACE_EDGES = 3;

  localparam int OP_END = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_STREAM = 4;
  localparam int OP_STREAM_BG = 5;
  localparam int OP_STREAM_JOIN = 6;
  localparam int OP_WAIT_STREAM = 7;
  localparam int OP_CHECK_BEFORE = 8;
  localparam int OP_RESET = 9;
  localparam int OP_RESET_BG = 10;
  localparam int OP_XFER_RESET = 11;
  localparam int OP_READ_EITHER = 12;
  localparam int OP_READ_TABLE_EITHER = 13;
  localparam int OP_FIGURES = 14;
  localparam int OP_WAIT_NS = 15;
  localparam int OP_RANDOM_START = 16;
  localparam int OP_PRINT = 17;
  localparam int OP_WAIT_CYCLES = 18;
  localparam int OP_TEST_MODE = 19;

  localparam logic [15:0] ADDR_TABLE_READ = 16'h0021;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'hFFFF;

  // Clocks and ports
  real core_period;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic hit_valid = 1'b0;
  logic [47:0] hit_data = '0;
  logic trk_valid = 1'b0;
  logic [127:0] trk_data = '0;
  logic pid_valid;
  logic [63:0] pid_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dirc_pid dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .trk_valid  (trk_valid),
    .trk_data   (trk_data),
    .pid_valid  (pid_valid),
    .pid_data   (pid_data),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files
  string test;
  logic [223:0] prog [0:PROG_SIZE-1];
  logic [127:0] bus [0:BUS_SIZE-1];
  logic [127:0] tracks [0:TRACK_SIZE-1];
  logic [127:0] expect_mem [0:PID_SIZE-1];

  // Expected PID words: exact ones in order, forced ones at any time
  int exact_count = 0;
  int exact_next = 0;
  int exact_seg [0:PID_SIZE-1];
  int exact_close [0:PID_SIZE-1];
  logic [63:0] exact_word [0:PID_SIZE-1];
  int loose_count = 0;
  int loose_seg [0:PID_SIZE-1];
  logic [63:0] loose_word [0:PID_SIZE-1];
  bit loose_seen [0:PID_SIZE-1];

  // Stream state
  int core_cycle = 0;
  int stream_pos = 0;
  int record_pos = 0;
  int seg_stream [0:SEGMENTS-1];
  int seg_abs [0:SEGMENTS-1];
  bit seg_started [0:SEGMENTS-1];
  bit background_busy = 1'b0;
  realtime stream_end_time = -1.0;
  realtime xfer_end_time = -1.0;

  // Figures
  int window_hits = 0;
  int window_cycles = 0;
  bit in_window = 1'b0;
  realtime traffic_start_ns = 0.0;
  realtime traffic_end_ns = 0.0;
  longint pid_sum [0:3];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_words = 0;
  longint var_hit_refused = 0;
  longint var_dropped = 0;

  // Checker state
  bit verbose = 1'b0;
  int error_limit = 20;
  int errors = 0;
  bit core_checks = 1'b0;
  bit cfg_checks = 1'b0;
  int core_reset_falls = 0;
  int core_low_cfg_edges = 0;
  int core_low_core_edges = 0;
  bit xfer_write = 1'b0;
  bit xfer_reset_seen = 1'b0;
  bit xfer_completed = 1'b0;
  int ack_rise_reset_edges = 0;
  int grace_acks = 0;
  logic ack_q = 1'b0;
  logic [31:0] rdata_q = '0;
  bit pulse_done = 1'b1;

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      forever #1000.0;
    finished = 1'b1;
    if (exact_next < exact_count)
      error($sformatf("%0d expected PID words never arrived, first %016h", exact_count - exact_next,
                      exact_word[exact_next]));
    for (int i = 0; i < loose_count; i++)
      if (!loose_seen[i])
        error($sformatf("forced PID word %016h never arrived", loose_word[i]));
    if (latency_words > 0)
      $display("FIGURE pid_latency_cycles %0d", latency_max);
    if (grace_acks > 0)
      $display("%s: %0d acknowledges in the first cfg_clk edges of a core reset", test, grace_acks);
    $display("%s: %0d errors, %0d PID words checked at %0.1f ns", test, errors,
             latency_words, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever #1000.0;
  endtask

  task automatic error(input string text);
    if (finished)
      return;
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d, stream cycle %0d): %s", $realtime, core_cycle,
             stream_pos, text);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #5.0;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    error("watchdog expired");
    finish_run();
  end

  // Reset edges seen from both clock domains
  always @(posedge cfg_clk)
    core_low_cfg_edges <= core_rst_n ? 0 : core_low_cfg_edges + 1;

  always @(posedge core_clk)
    core_low_core_edges <= core_rst_n ? 0 : core_low_core_edges + 1;

  // PID port checks, sampled after each core_clk edge
  function automatic int abs_of(input int seg, input int cycle);
    return seg_abs[seg] + cycle - seg_stream[seg];
  endfunction

  always @(posedge core_clk) begin
    #0.5;
    if (core_checks) begin
      if (pid_valid !== 1'b1 && pid_valid !== 1'b0)
        error("pid_valid is unknown");
      if (pid_valid !== 1'b1 && pid_data !== '0)
        error($sformatf("pid_data %016h while pid_valid is low", pid_data));
      if (pid_valid === 1'b1 && !core_rst_n && core_low_core_edges >= 2)
        error("pid_valid high during core reset");
      overdue();
      if (pid_valid === 1'b1) begin
        if (verbose)
          $display("%0.1f ns: PID word %016h in cycle %0d", $realtime, pid_data, core_cycle);
        check_pid(pid_data);
      end
    end
  end

  task automatic check_pid(input logic [63:0] word);
    int due;
    int latency;
    bit matched;
    matched = 1'b0;
    if (exact_next < exact_count && seg_started[exact_seg[exact_next]]) begin
      due = abs_of(exact_seg[exact_next], exact_close[exact_next]) + LATENCY;
      if (due == core_cycle || word == exact_word[exact_next]) begin
        latency = core_cycle - abs_of(exact_seg[exact_next], exact_close[exact_next]);
        if (word !== exact_word[exact_next])
          error($sformatf("PID word %016h, expected %016h (slot %0d, close at stream cycle %0d)",
                          word, exact_word[exact_next], exact_word[exact_next][53:50],
                          exact_close[exact_next]));
        else if (latency != LATENCY)
          error($sformatf("PID word %016h of slot %0d after %0d cycles, expected %0d", word,
                          word[53:50], latency, LATENCY));
        if (word === exact_word[exact_next] && !word[54]) begin
          latency_words++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency_min != latency_max)
            error($sformatf("PID latency spread: %0d to %0d cycles", latency_min, latency_max));
          for (int h = 0; h < 4; h++)
            pid_sum[h] += longint'(word[12*h +: 12]);
        end
        exact_next++;
        matched = 1'b1;
      end
    end
    if (!matched && word[54]) begin
      for (int i = 0; i < loose_count && !matched; i++)
        if (!loose_seen[i] && seg_started[loose_seg[i]] && loose_word[i] == word) begin
          loose_seen[i] = 1'b1;
          matched = 1'b1;
        end
    end
    if (!matched) begin
      if (exact_next < exact_count)
        error($sformatf("unexpected PID word %016h, next expected %016h at cycle %0d", word,
                        exact_word[exact_next],
                        abs_of(exact_seg[exact_next], exact_close[exact_next]) + LATENCY));
      else
        error($sformatf("unexpected PID word %016h", word));
    end
  endtask

  task automatic overdue();
    int due;
    while (exact_next < exact_count && seg_started[exact_seg[exact_next]]
           && exact_close[exact_next] < stream_pos) begin
      due = abs_of(exact_seg[exact_next], exact_close[exact_next]) + LATENCY;
      if (core_cycle <= due)
        break;
      error($sformatf("PID word %016h of slot %0d missing at cycle %0d", exact_word[exact_next],
                      exact_word[exact_next][53:50], due));
      exact_next++;
    end
  endtask

  // Register port checks, sampled after each cfg_clk edge
  always @(posedge cfg_clk) begin
    #1.0;
    if (cfg_checks) begin
      if (reg_ack !== 1'b1 && reg_ack !== 1'b0)
        error("reg_ack is unknown");
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        error($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && !cfg_rst_n)
        error("reg_ack high during cfg reset");
      if (reg_ack === 1'b1 && !ack_q && core_low_cfg_edges > ACK_GRACE_EDGES)
        error($sformatf("reg_ack rose %0d cfg_clk edges into a core reset", core_low_cfg_edges));
      if (reg_ack === 1'b1 && !ack_q && !reg_req)
        error("reg_ack rose without a request");
      if (reg_ack === 1'b1 && ack_q && reg_rdata !== rdata_q)
        error($sformatf("reg_rdata moved from %08h to %08h while reg_ack high", rdata_q, reg_rdata));
      if (reg_ack === 1'b1 && xfer_write && reg_rdata !== '0)
        error($sformatf("reg_rdata %08h on a write", reg_rdata));
      if (reg_ack !== 1'b1 && ack_q && reg_req && !xfer_reset_seen)
        error("reg_ack fell while the request was high");
    end
    if (reg_ack === 1'b1 && !ack_q)
      ack_rise_reset_edges = core_low_cfg_edges;
    if (verbose && reg_ack !== ack_q)
      $display("%0.1f ns: reg_ack %b, reg_req %b, core_rst_n %b, cfg_rst_n %b", $realtime, reg_ack,
               reg_req, core_rst_n, cfg_rst_n);
    ack_q = reg_ack;
    rdata_q = reg_rdata;
  end

  // Resets
  task automatic assert_resets(input int kind);
    xfer_reset_seen = 1'b1;
    if (verbose)
      $display("%0.1f ns: reset %0d asserted", $realtime, kind);
    if ((kind & 1) != 0) begin
      drive_idle();
      core_rst_n = 1'b0;
      core_reset_falls++;
    end
    if ((kind & 2) != 0) begin
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      #0.5;
      if (cfg_checks && (reg_ack !== 1'b0 || reg_rdata !== '0))
        error("reg_ack or reg_rdata not low at once after cfg reset");
      cfg_checks = 1'b1;
    end
  endtask

  task automatic release_resets(input int kind);
    if ((kind & 1) != 0)
      core_rst_n = 1'b1;
    if ((kind & 2) != 0)
      cfg_rst_n = 1'b1;
  endtask

  task automatic do_reset(input int kind, input real hold_ns, input int align);
    // the first reset of a run acts before the first clock edge
    if ($realtime < 1.0) begin
      #0.1;
    end else if (align == 0) begin
      if ($realtime != stream_end_time)
        @(negedge core_clk);
    end else begin
      @(negedge cfg_clk);
    end
    assert_resets(kind);
    if (!core_checks && ((kind & 1) != 0))
      fork
        begin
          repeat (3) @(posedge core_clk);
          core_checks = 1'b1;
        end
      join_none
    #(hold_ns);
    if (align == 0)
      @(negedge core_clk);
    else
      @(negedge cfg_clk);
    release_resets(kind);
  endtask

  task automatic reset_pulse(input int kind, input real hold_ns);
    pulse_done = 1'b0;
    fork
      begin
        @(negedge core_clk);
        assert_resets(kind);
        #(hold_ns);
        release_resets(kind);
        pulse_done = 1'b1;
      end
    join_none
  endtask

  // Register transfers
  task automatic idle_pins();
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic xfer(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                      input bit aligned, output logic [31:0] rdata, output bit aborted);
    int n;
    int falls;

    // A request may rise on the edge that saw the last acknowledge fall
    if (!aligned && $realtime != xfer_end_time)
      @(negedge cfg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    xfer_write = we;
    xfer_reset_seen = 1'b0;
    falls = core_reset_falls;
    n = 0;
    do begin
      @(negedge cfg_clk);
      n++;
      if (n > XFER_LIMIT) begin
        error($sformatf("no reg_ack for the %s of %04h", we ? "write" : "read", addr));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    aborted = (core_reset_falls != falls);
    reg_req = 1'b0;
    idle_pins();
    n = 0;
    do begin
      @(negedge cfg_clk);
      n++;
      if (n > XFER_LIMIT) begin
        error($sformatf("reg_ack stays high after the %s of %04h", we ? "write" : "read", addr));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
    xfer_end_time = $realtime;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input bit aligned);
    logic [31:0] rdata;
    bit aborted;
    xfer(1'b1, addr, data, aligned, rdata, aborted);
    if (verbose)
      $display("%0.1f ns: write %04h = %08h", $realtime, addr, data);
    if (aborted)
      error($sformatf("write of %04h ended by a core reset", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, input bit aligned, output logic [31:0] rdata);
    bit aborted;
    xfer(1'b0, addr, 32'h0, aligned, rdata, aborted);
    if (aborted)
      error($sformatf("read of %04h ended by a core reset", addr));
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input int var_index, input bit aligned);
    logic [31:0] rdata;
    reg_read(addr, aligned, rdata);
    if (verbose)
      $display("%0.1f ns: read %04h = %08h", $realtime, addr, rdata);
    if ((rdata & mask) !== (expected & mask))
      error($sformatf("read %04h gave %08h, expected %08h (mask %08h)", addr, rdata, expected,
                      mask));
    if (var_index == 1)
      var_hit_refused = longint'(rdata);
    if (var_index == 2)
      var_dropped += longint'(rdata);
  endtask

  // A reset of the given kind in cfg_clk cycle k of a transfer
  task automatic xfer_reset(input int kind, input bit we, input int k, input logic [15:0] addr,
                            input logic [31:0] wdata, input logic [31:0] expected);
    int n;
    int settle;
    bit asserted;
    bit got_ack;
    bit ack_after;
    bit over;
    logic [31:0] rdata;
    logic [31:0] status;
    n = 0;
    settle = 0;
    asserted = 1'b0;
    got_ack = 1'b0;
    ack_after = 1'b0;
    over = 1'b0;
    rdata = '0;

    // raise the request on a cfg_clk falling edge
    @(negedge cfg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    xfer_write = we;
    xfer_reset_seen = 1'b0;
    forever begin
      if (n == k) begin
        asserted = 1'b1;
        pulse_done = 1'b0;
        assert_resets(kind);
        fork
          begin
            #(RESET_NS);
            release_resets(kind);
            pulse_done = 1'b1;
          end
        join_none
      end
      @(negedge cfg_clk);
      n++;
      if (reg_req && reg_ack === 1'b1) begin
        if (!cfg_rst_n)
          error($sformatf("reset %0d in cycle %0d: reg_ack given for %04h in cfg reset", kind, k,
                          addr));
        if (!core_rst_n && ack_rise_reset_edges > ACK_GRACE_EDGES)
          error($sformatf("reset %0d in cycle %0d: reg_ack given for %04h %0d edges into a core reset",
                          kind, k, addr, ack_rise_reset_edges));
        if (!core_rst_n)
          grace_acks++;
        got_ack = 1'b1;
        ack_after = asserted && core_rst_n;
        rdata = reg_rdata;
        reg_req = 1'b0;
      end
      if (!reg_req && reg_ack === 1'b0 && (got_ack || asserted))
        over = 1'b1;
      if (asserted && pulse_done && over)
        settle++;
      if (settle >= 8 && !(kind == 1 && !got_ack))
        break;
      if (n > XFER_LIMIT) begin
        error($sformatf("reset %0d in cycle %0d: transfer of %04h never ended", kind, k, addr));
        finish_run();
      end
    end

    // An acknowledge before the reset, or in the first cfg_clk edges of a core
    // reset, closes a transfer that took place, so a write must have landed.
    xfer_completed = got_ack && !ack_after;
    if (xfer_completed) begin
      if (we && rdata !== '0)
        error($sformatf("reset %0d in cycle %0d: write acknowledged with data %08h", kind, k, rdata));
      if (!we && rdata !== expected)
        error($sformatf("reset %0d in cycle %0d: read of %04h gave %08h, expected %08h", kind, k,
                        addr, rdata, expected));
    end
    if (got_ack && ack_after && kind != 1)
      error($sformatf("reset %0d in cycle %0d: acknowledge after the port was reset", kind, k));
    if (kind == 1 && !got_ack)
      error($sformatf("core reset in cycle %0d: request never acknowledged", k));

    // PORT_STATUS tells an aborted transfer, and reading it clears the flag
    reg_read(ADDR_PORT_STATUS, 1'b0, status);
    if (got_ack && ack_after) begin
      // A request the port had not yet taken is served after the reset instead
      if (status === 32'h1) begin
        if (rdata !== '0)
          error($sformatf("reset %0d in cycle %0d: aborted transfer returned %08h", kind, k, rdata));
      end else if (k >= 4) begin
        error($sformatf("reset %0d in cycle %0d: PORT_STATUS %08h after an aborted transfer", kind,
                        k, status));
      end else if (we && rdata !== '0) begin
        error($sformatf("reset %0d in cycle %0d: write acknowledged with data %08h", kind, k, rdata));
      end
    end else if (status !== 32'h0) begin
      error($sformatf("reset %0d in cycle %0d: PORT_STATUS %08h after a completed transfer", kind,
                      k, status));
    end

    // check that the read cleared the flag
    if (status !== 32'h0)
      check_read(ADDR_PORT_STATUS, 32'h0, 32'hFFFFFFFF, 0, 1'b0);
  endtask

  // Bus streams
  task automatic drive_idle();
    hit_valid = 1'b0;
    hit_data = '0;
    trk_valid = 1'b0;
    trk_data = '0;
  endtask

  task automatic stream(input int records, input int seg, input bit aligned);
    logic [127:0] rec;
    int count;
    seg_stream[seg] = stream_pos;
    if (!aligned)
      @(negedge core_clk);
    for (int r = 0; r < records; r++) begin
      rec = bus[record_pos];
      record_pos++;
      count = int'(rec[127:112]);
      for (int i = 0; i < count; i++) begin
        if (r > 0 || i > 0)
          @(negedge core_clk);
        if (!seg_started[seg]) begin
          seg_abs[seg] = core_cycle;
          seg_started[seg] = 1'b1;
        end
        hit_valid = rec[96];
        hit_data = rec[47:0];
        trk_valid = rec[97];
        trk_data = rec[97] ? tracks[rec[95:64]] : 128'h0;
        if (i == 0 && rec[98]) begin
          in_window = 1'b1;
          traffic_start_ns = $realtime;
        end
        if (i == 0 && rec[99]) begin
          in_window = 1'b0;
          traffic_end_ns = $realtime;
        end
        if (in_window) begin
          window_cycles++;
          if (rec[96])
            window_hits++;
        end
        stream_pos++;
      end
    end
    @(negedge core_clk);
    drive_idle();
    stream_end_time = $realtime;
  endtask

  task automatic segment_done(input int seg);
    while (exact_next < exact_count && exact_seg[exact_next] <= seg) begin
      error($sformatf("PID word %016h of segment %0d never arrived", exact_word[exact_next],
                      exact_seg[exact_next]));
      exact_next++;
    end
    for (int i = 0; i < loose_count; i++)
      if (!loose_seen[i] && loose_seg[i] <= seg) begin
        error($sformatf("forced PID word %016h never arrived", loose_word[i]));
        loose_seen[i] = 1'b1;
      end
  endtask

  // Junk on every input before the first reset
  task automatic random_start(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      hit_valid = 1'($urandom);
      hit_data = {16'($urandom), $urandom};
      trk_valid = 1'($urandom);
      trk_data = {$urandom, $urandom, $urandom, $urandom};
      reg_req = 1'($urandom);
      idle_pins();
    end
    drive_idle();
    reg_req = 1'b0;
  endtask

  task automatic figures(input int mode);
    real accepted;
    real increments;
    real lowest;
    if (mode == 0) begin
      accepted = real'(window_hits) - real'(var_hit_refused);
      $display("FIGURE hits_per_cycle %0.4f", accepted / real'(window_cycles));
      lowest = 1.0e9;
      for (int h = 0; h < 4; h++) begin
        increments = real'(pid_sum[h]) / accepted;
        $display("increments per hit of hypothesis %0d: %0.4f", h, increments);
        if (increments < lowest)
          lowest = increments;
      end
      $display("FIGURE increments_per_hypothesis %0.4f", lowest);
      $display("FIGURE dropped_increments %0d", var_dropped);
    end
    $display("FIGURE traffic_start_ns %0.3f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.3f", traffic_end_ns);
  endtask

  // Load the case and run its steps
  task automatic load_case();
    logic [127:0] entry;
    $readmemh($sformatf("tests/cases/%s/prog.hex", test), prog);
    $readmemh($sformatf("tests/cases/%s/bus.hex", test), bus);
    $readmemh($sformatf("tests/cases/%s/trk.hex", test), tracks);
    $readmemh($sformatf("tests/cases/%s/pid.hex", test), expect_mem);
    for (int i = 0; i < PID_SIZE; i++) begin
      entry = expect_mem[i];
      if (entry[127:120] == 8'd1) begin
        exact_seg[exact_count] = int'(entry[119:104]);
        exact_close[exact_count] = int'(entry[95:64]);
        exact_word[exact_count] = entry[63:0];
        exact_count++;
      end else if (entry[127:120] == 8'd2) begin
        loose_seg[loose_count] = int'(entry[119:104]);
        loose_word[loose_count] = entry[63:0];
        loose_seen[loose_count] = 1'b0;
        loose_count++;
      end else begin
        break;
      end
    end
    for (int s = 0; s < SEGMENTS; s++)
      seg_started[s] = 1'b0;
    for (int h = 0; h < 4; h++)
      pid_sum[h] = 0;
    $display("%s: %0d exact and %0d forced PID words expected", test, exact_count, loose_count);
  endtask

  initial begin
    logic [223:0] step;
    logic [31:0] op;
    logic [31:0] a [0:5];
    logic [31:0] rdata;
    logic [31:0] high;
    string text;
    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", error_limit));
    load_case();
    for (int pc = 0; pc < PROG_SIZE; pc++) begin
      step = prog[pc];
      op = step[223:192];
      for (int i = 0; i < 6; i++)
        a[i] = step[191 - 32*i -: 32];
      case (op)
        OP_END:
          finish_run();
        OP_WRITE:
          reg_write(a[0][15:0], a[1], a[2][0]);
        OP_READ:
          check_read(a[0][15:0], a[1], a[2], int'(a[3]), a[4][0]);
        OP_STREAM: begin
          stream(int'(a[0]), int'(a[1]), a[2][0]);
          segment_done(int'(a[1]));
        end
        OP_STREAM_BG: begin
          background_busy = 1'b1;
          fork
            begin
              stream(int'(a[0]), int'(a[1]), 1'b0);
              background_busy = 1'b0;
            end
          join_none
          #0;
        end
        OP_STREAM_JOIN: begin
          wait (!background_busy);
          segment_done(int'(a[0]));
        end
        OP_WAIT_STREAM:
          wait (stream_pos >= int'(a[0]));
        OP_CHECK_BEFORE:
          if (stream_pos > int'(a[0]))
            error($sformatf("register step ended at stream cycle %0d, after its deadline %0d",
                            stream_pos, a[0]));
        OP_RESET:
          do_reset(int'(a[0]), real'(a[1]) / 1000.0, int'(a[2]));
        OP_RESET_BG:
          reset_pulse(int'(a[0]), real'(a[1]) / 1000.0);
        OP_XFER_RESET:
          xfer_reset(int'(a[0]), a[1][0], int'(a[2]), a[3][15:0], a[4], a[5]);
        OP_READ_EITHER: begin
          reg_read(a[0][15:0], 1'b0, rdata);
          if (a[3][0] && xfer_completed && rdata !== a[2])
            error($sformatf("read %04h gave %08h after a completed write of %08h", a[0][15:0],
                            rdata, a[2]));
          else if (rdata !== a[1] && rdata !== a[2])
            error($sformatf("read %04h gave %08h, expected %08h or %08h", a[0][15:0], rdata,
                            a[1], a[2]));
        end
        OP_READ_TABLE_EITHER: begin
          reg_read(a[0][15:0], 1'b0, rdata);
          reg_read(ADDR_TABLE_READ, 1'b0, high);
          if (a[5][0] && xfer_completed && {high, rdata} !== {a[4], a[3]})
            error($sformatf("table word %04h is %08h_%08h after a completed write of %08h_%08h",
                            a[0][15:0], high, rdata, a[4], a[3]));
          else if ({high, rdata} !== {a[2], a[1]} && {high, rdata} !== {a[4], a[3]})
            error($sformatf("table word %04h is %08h_%08h, neither old %08h_%08h nor new %08h_%08h",
                            a[0][15:0], high, rdata, a[2], a[1], a[4], a[3]));
        end
        OP_FIGURES:
          figures(int'(a[0]));
        OP_WAIT_NS:
          #(real'(a[0]));
        OP_RANDOM_START:
          random_start(int'(a[0]));
        OP_PRINT: begin
          text = $sformatf("%s%s%s%s%s%s", a[0], a[1], a[2], a[3], a[4], a[5]);
          $display("%0.1f ns: %s", $realtime, text);
        end
        OP_WAIT_CYCLES:
          repeat (int'(a[0])) @(negedge core_clk);
        OP_TEST_MODE:
          test_mode = a[0][0];
        default: begin
          error($sformatf("bad step %0d: %08h", pc, op));
          finish_run();
        end
      endcase
    end
    error("program has no end");
    finish_run();
  end

endmodule
