// Register port

module dirc_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_pin_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        port_req,
  output logic        port_we,
  output logic [15:0] port_addr,
  output logic [31:0] port_wdata,
  output logic        port_cfg_rst_n,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  localparam logic [15:0] PORT_STATUS_ADDRESS = 16'hFFFF;

  logic        cfg_rst_n;
  logic        edge_rst_n;
  logic        core_ready;
  logic        done_sync;
  logic        request_pin;
  logic        taken;
  logic        ack_held;
  logic        done_seen;
  logic        aborting;
  logic        aborted;
  logic        port_idle;
  logic        take;
  logic        local_access;
  logic        local_done;
  logic        abort_start;
  logic        abort_done;
  logic        confirm;
  logic        ack_rise;
  logic        ack_fall;
  logic        core_read;
  logic        status_read;
  logic [31:0] rdata_next;
  logic        hold_clk;
  logic        rdata_clk;

  // synchronize own reset
  dirc_reset_sync u_reset_sync (
    .clk        (cfg_clk),
    .rst_pin_n  (cfg_rst_pin_n),
    .test_mode  (test_mode),
    .rst_n      (cfg_rst_n),
    .edge_rst_n (edge_rst_n),
    .sync_rst_n ()
  );

  assign port_cfg_rst_n = cfg_rst_n;

  // The core reset and core_done synchronizers are not reset by cfg_rst_n, so
  // they already show the core state at the first edge after a cfg reset.
  dirc_sync u_core_reset_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  dirc_sync u_done_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .async_in (core_done),
    .sync_out (done_sync)
  );

  // sample request pin
  always_ff @(posedge cfg_clk) begin
    request_pin <= reg_req;
  end

  // Take a request. The holding registers' gate opens only on take, so take
  // must not change between clock edges, and must stay low while the port
  // is in reset. Its state terms therefore come from registers that reset
  // synchronously, and cfg_rst_n itself holds it low from the moment the
  // reset falls: that is the only term that the reset changes at once, and
  // it can only close the gate.
  assign port_idle = !taken && !port_req && !aborting && !ack_held;
  assign take = port_idle && request_pin && core_ready && !done_sync && cfg_rst_n;

  // load holding registers from the pins
  dirc_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    port_we <= reg_we;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // decide the end of a transfer
  assign local_access = port_addr == PORT_STATUS_ADDRESS;
  assign local_done = taken && core_ready && local_access;
  assign abort_start = (taken || port_req) && !core_ready;
  assign abort_done = aborting && core_ready && !done_sync;

  // A core reset sets core_done while it clears core_rst_n, and the two
  // synchronizers can resolve one edge apart. Accept core_done only when it
  // is seen on two edges in a row with the core out of reset.
  assign confirm = port_req && done_seen && done_sync && core_ready;

  assign ack_rise = confirm || local_done || abort_done;
  assign ack_fall = reg_ack && !request_pin && (!done_sync || !core_ready);

  // Step the transfer. The registers that decide take reset synchronously
  // from edge_rst_n, at the first edge after cfg_rst_n falls, and leave
  // reset with cfg_rst_n. ack_held follows reg_ack, which must fall at once.
  always_ff @(posedge cfg_clk) begin
    if (!edge_rst_n) begin
      taken <= 1'b0;
      port_req <= 1'b0;
      aborting <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      taken <= take;
      port_req <= core_ready && ((taken && !local_access) || (port_req && !confirm));
      aborting <= abort_start || (aborting && !abort_done);
      ack_held <= ack_rise || (reg_ack && !ack_fall);
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      done_seen <= 1'b0;
      reg_ack <= 1'b0;
      aborted <= 1'b0;
    end else begin
      done_seen <= port_req && core_ready && done_sync;
      reg_ack <= ack_rise || (reg_ack && !ack_fall);
      aborted <= abort_done || (aborted && !status_read);
    end
  end

  // select read data
  assign core_read = confirm && !port_we;
  assign status_read = local_done && !port_we;
  assign rdata_next = core_read ? core_rdata : {31'b0, status_read && aborted};

  // load read data on each acknowledge edge
  dirc_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (ack_rise || ack_fall),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

endmodule
