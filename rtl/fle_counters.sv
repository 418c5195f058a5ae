// Statistics counters for the register map.
module fle_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic [9:0]   events,
  output logic [319:0] counters
);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if (reset) begin
        counters[32*i +: 32] <= '0;
      end else if (events[i]) begin
        counters[32*i +: 32] <= counters[32*i +: 32] + 32'd1;
      end
    end
  end

endmodule
