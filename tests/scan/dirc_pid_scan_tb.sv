// Scan shift check of the dirc_pid netlist

`timescale 1ns/1ps

module dirc_pid_scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;
  localparam real PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic hit_valid = 1'b0;
  logic [47:0] hit_data = '0;
  logic trk_valid = 1'b0;
  logic [127:0] trk_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic pid_valid;
  logic [63:0] pid_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  int length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] sent;
  int given;
  int longest = 0;
  int shifts;
  int seed = 1;
  int failed = 0;

  dirc_pid dut (.*);

  initial begin
    // Read the chain lengths from the trace
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("scan: FAIL, no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      checked[chain] = 0;
    end
    shifts = longest + MARGIN;

    // Draw one pseudo-random bit per chain and shift
    $display("scan: shifting %0d cycles at 25 MHz, longest chain %0d flops, seed %0d", shifts, longest, seed);
    void'($urandom(seed));
    for (int cycle = 0; cycle < shifts; cycle++) begin
      pattern.push_back(CHAINS'($urandom()));
    end

    // Compare each output with the bit shifted in one chain length earlier
    for (int cycle = 0; cycle <= shifts; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          sent = pattern[cycle - length[chain]];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== sent[chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d cycle %0d got %b, expected %b", chain, cycle, scan_out[chain], sent[chain]);
            end
          end
        end
      end
      if (cycle == shifts) begin
        break;
      end
      scan_in = pattern[cycle];
      #(PERIOD / 4);
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      cfg_clk = 1'b0;
      if (cycle % 100 == 99) begin
        $display("scan: %0d of %0d shifts", cycle + 1, shifts);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && checked[chain] > 0) begin
        $display("scan: chain %2d length %4d pass, %0d bits checked", chain, length[chain], checked[chain]);
      end else begin
        $display("scan: chain %2d length %4d FAIL, %0d of %0d bits wrong, %0d unknown", chain, length[chain], mismatches[chain], checked[chain], unknowns[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan: PASS, every chain delivers the pattern after its length");
    end else begin
      $display("scan: FAIL, %0d chains wrong", failed);
    end
    $finish;
  end

endmodule
