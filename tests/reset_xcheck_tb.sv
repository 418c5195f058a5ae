`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD = 0.8333;
  localparam int RESET_CYCLES = 16;           // rst_n and axi_rst_n both at their minimum length
  localparam int CHECK_CYCLES = 640;          // beyond the 512-cycle clear sweep
  localparam int CONTROLS = 16;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [7:0] scan_out;
  logic res_valid;
  logic fid_credit;
  logic ntf_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;

  // BLOCK WITH IDLE INPUTS
  fle_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .req_valid     (1'b0),
    .req_key       (104'd0),
    .req_tag       (8'd0),
    .res_valid     (res_valid),
    .res_hit       (),
    .res_flow_id   (),
    .res_tag       (),
    .fid_valid     (1'b0),
    .fid_data      (32'd0),
    .fid_credit    (fid_credit),
    .ntf_valid     (ntf_valid),
    .ntf_data      (),
    .ntf_credit    (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // CLOCKS
  // One process drives both, so every axi_clk rising edge falls on a clk rising edge with no delta between them.
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // SAMPLING
  // Outputs are read at every clk rising edge, ahead of the updates that the edge causes.
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];
  int edge_count;
  int last_unknown [CONTROLS];
  int unknown_after [CONTROLS];
  logic released;

  assign controls = {scan_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                     ntf_valid, fid_credit, res_valid};

  initial begin
    names = '{"res_valid", "fid_credit", "ntf_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
              "s_axi_arready", "s_axi_rvalid", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
              "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
    released = 1'b0;
    edge_count = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      last_unknown[index] = 0;
      unknown_after[index] = 0;
    end
  end

  always @(posedge clk) begin
    edge_count++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        last_unknown[index] = edge_count;
        if (released) begin
          if (unknown_after[index] == 0) begin
            $display("%s is %b at clk edge %0d, %0d edges after the reset ends", names[index], controls[index],
                     edge_count, edge_count - RESET_CYCLES);
          end
          unknown_after[index]++;
        end
      end
    end
  end

  // RESET AND CHECK
  int total_unknown;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    #(PERIOD / 4.0);

    $display("output          known from edge  unknown edges after reset");
    total_unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (last_unknown[index] == edge_count) begin
        $display("%-15s %15s  %25d", names[index], "never", unknown_after[index]);
      end else begin
        $display("%-15s %15d  %25d", names[index], last_unknown[index] + 1, unknown_after[index]);
      end
      total_unknown += unknown_after[index];
    end
    $display("resets released after clk edge %0d, outputs sampled to edge %0d", RESET_CYCLES, edge_count);
    if (total_unknown == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
