// Four-state reset check of the dirc_pid netlist

`timescale 1ns/1ps

module dirc_pid_xcheck_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic hit_valid = 1'b0;
  logic [47:0] hit_data = '0;
  logic trk_valid = 1'b0;
  logic [127:0] trk_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic pid_valid;
  logic [63:0] pid_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;
  int errors = 0;

  dirc_pid dut (.*);

  always #4.1665 core_clk = ~core_clk;
  always #16.6665 cfg_clk = ~cfg_clk;

  // Check the control outputs on every edge once reset has acted
  task automatic check_outputs(input string phase);
    if ($isunknown(pid_valid) || $isunknown(reg_ack) || $isunknown(pid_data) || $isunknown(reg_rdata)) begin
      errors++;
      if (errors <= 10) begin
        $display("xcheck: %s t=%0t pid_valid=%b reg_ack=%b pid_data=%h reg_rdata=%h", phase, $time, pid_valid, reg_ack, pid_data, reg_rdata);
      end
    end
  endtask

  initial begin
    $display("xcheck: resets low for 500 ns");
    #100;
    repeat (40) begin
      @(posedge core_clk);
      check_outputs("in reset");
    end
    #50;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released, 2000 cycles idle");
    repeat (2000) begin
      @(posedge core_clk);
      check_outputs("after reset");
    end
    if (errors == 0) begin
      $display("xcheck: PASS, no control output unknown after reset");
    end else begin
      $display("xcheck: FAIL, %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
