module scan_flush_tb;

`include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 128;             // shifted beyond the longest chain
  localparam int LEAD_CYCLES = 2;
  localparam real HALF_PERIOD = 5.0;           // 100 MHz scan clock
  localparam real BALANCE_LIMIT = 5.0;         // percent of the longest chain

  logic scan_clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // BLOCK IN SHIFT
  // Both clock ports carry the scan clock, and every other input is idle.
  fle_top dut (
    .clk           (scan_clock),
    .axi_clk       (scan_clock),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (1'b0),
    .req_key       (104'd0),
    .req_tag       (8'd0),
    .res_valid     (),
    .res_hit       (),
    .res_flow_id   (),
    .res_tag       (),
    .fid_valid     (1'b0),
    .fid_data      (32'd0),
    .fid_credit    (),
    .ntf_valid     (),
    .ntf_data      (),
    .ntf_credit    (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  task automatic clock_cycle;
    #(HALF_PERIOD / 2.0) scan_clock = 1'b1;
    #(HALF_PERIOD) scan_clock = 1'b0;
    #(HALF_PERIOD / 2.0);
  endtask

  logic [7:0] pattern [];
  int shift_cycles;
  int longest;
  int shortest;
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors;
  real balance;
  logic expected;

  initial begin
    longest = 0;
    shortest = CHAIN_FLOPS[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_FLOPS[chain] > longest ? CHAIN_FLOPS[chain] : longest;
      shortest = CHAIN_FLOPS[chain] < shortest ? CHAIN_FLOPS[chain] : shortest;
    end
    shift_cycles = longest + EXTRA_BITS;
    pattern = new[shift_cycles];
    foreach (pattern[cycle]) begin
      pattern[cycle] = 8'($urandom);
    end

    // The clock gates latch scan_en only while the clock is low, so the first edges may not reach gated
    // branches. The pattern starts after them.
    #(HALF_PERIOD / 2.0);
    repeat (LEAD_CYCLES) clock_cycle();

    // SHIFT
    // Bit n of a chain of L flops leaves scan_out at cycle n + L, inverted once for each inversion on the chain.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_FLOPS[chain]) begin
          expected = pattern[cycle - CHAIN_FLOPS[chain]][chain] ^ CHAIN_INVERSIONS[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      scan_in = pattern[cycle];
      clock_cycle();
    end

    // SUMMARY
    $display("chain  flops  latches  inversions  bits checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %7d  %10d  %12d  %6d", chain, CHAIN_FLOPS[chain], CHAIN_LATCHES[chain],
               CHAIN_INVERSIONS[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    balance = longest > 0 ? 100.0 * (longest - shortest) / longest : 100.0;
    $display("chains of %0d to %0d flops, spread %.2f%% (limit %.0f%%)", shortest, longest, balance, BALANCE_LIMIT);
    if (shortest == 0 || total_errors != 0 || balance > BALANCE_LIMIT) begin
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
