// Allocation order of a small entry pool, giving the oldest eligible entry.
module fle_age_order #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] alloc,
  input  logic [ENTRIES-1:0] eligible,
  output logic [ENTRIES-1:0] oldest
);

  // Only the upper triangle holds flops: earlier[i][j] for i < j is set when
  // entry i was allocated before entry j.
  // verilator lint_off UNDRIVEN
  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_on UNDRIVEN
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (alloc[i] | alloc[j]) begin
          earlier[i][j] <= alloc[j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = earlier[i][j];
        end else if (i > j) begin
          older[i][j] = ~earlier[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // OLDEST ELIGIBLE
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic blocked;
      blocked = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        blocked = blocked | (eligible[i] & older[i][j]);
      end
      oldest[j] = eligible[j] & ~blocked;
    end
  end

endmodule
