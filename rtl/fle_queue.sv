// Recirculation queue: displaced entries waiting for their next move.
module fle_queue #(
  parameter int DEPTH = 12,
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [103:0]         probe_key,
  output logic                 probe_hit,
  output logic [19:0]          probe_flow_id,
  output logic [SLOT_BITS-1:0] probe_slot,
  input  logic                 long_move_ok,
  output logic                 pick_valid,
  output logic [SLOT_BITS-1:0] pick_slot,
  output logic [127:0]         pick_word,
  output logic [3:0]           pick_count,
  output logic [1:0]           pick_origin,
  output logic                 pick_tag,
  input  logic                 start,
  input  logic [SLOT_BITS-1:0] check_slot,
  output logic                 check_valid,
  output logic                 check_tag,
  input  logic                 commit,
  input  logic                 free,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic                 alloc,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic [127:0]         alloc_word,
  input  logic [3:0]           alloc_count,
  input  logic [1:0]           alloc_origin,
  output logic [SLOT_BITS-1:0] first_free,
  output logic [4:0]           count
);

  import fle_pkg::*;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] started;
  logic [DEPTH-1:0] tag;                 // toggles at every allocation of the slot
  logic [3:0]       moves [DEPTH];
  logic [1:0]       origin [DEPTH];
  logic [127:0]     words [DEPTH];

  // PROBE
  // The match is registered at the SRAM sampling edge and its flow ID read in the next cycle.
  logic [DEPTH-1:0] probe_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_match <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        probe_match[slot] <= valid[slot] & (words[slot][KEY_BITS-1:0] == probe_key);
      end
    end
  end

  always_comb begin
    probe_flow_id = '0;
    probe_slot = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      probe_flow_id = probe_flow_id | (words[slot][AGE_LSB-1:FLOW_ID_LSB] & {20{probe_match[slot]}});
      if (probe_match[slot]) begin
        probe_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign probe_hit = |probe_match;

  // PICK
  // An entry at the park count needs a stash entry or a notify slot to start.
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] allocation;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      eligible[slot] = valid[slot] & ~started[slot] & (moves[slot] != PARK_COUNT | long_move_ok);
      allocation[slot] = commit & alloc & (alloc_slot == SLOT_BITS'(slot));
    end
  end

  fle_age_order #(
    .ENTRIES (DEPTH)
  ) u_age (
    .clk      (clk),
    .alloc    (allocation),
    .eligible (eligible),
    .oldest   (oldest)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pick <= '0;
    end else begin
      pick <= oldest;
    end
  end

  always_comb begin
    pick_word = '0;
    pick_slot = '0;
    pick_count = '0;
    pick_origin = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      pick_word = pick_word | (words[slot] & {128{pick[slot]}});
      pick_count = pick_count | (moves[slot] & {4{pick[slot]}});
      pick_origin = pick_origin | (origin[slot] & {2{pick[slot]}});
      if (pick[slot]) begin
        pick_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign pick_valid = |(pick & valid & ~started);
  assign pick_tag = |(pick & tag);

  // ALLOCATION CHECK
  always_comb begin
    check_valid = 1'b0;
    check_tag = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (check_slot == SLOT_BITS'(slot)) begin
        check_valid = valid[slot];
        check_tag = tag[slot];
      end
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      started <= '0;
      tag <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (start && pick[slot]) begin
          started[slot] <= 1'b1;
        end
        if (commit && free && free_slot == SLOT_BITS'(slot)) begin
          valid[slot] <= 1'b0;
          started[slot] <= 1'b0;
        end
        if (allocation[slot]) begin
          valid[slot] <= 1'b1;
          started[slot] <= 1'b0;
          tag[slot] <= ~tag[slot];
        end
      end
    end
  end

  // SLOT CONTENTS
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;

    fle_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (allocation[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] stored_word;
    logic [3:0]   stored_moves;
    logic [1:0]   stored_origin;

    always_ff @(posedge slot_clk) begin
      stored_word <= alloc_word;
      stored_moves <= alloc_count;
      stored_origin <= alloc_origin;
    end

    assign words[slot] = stored_word;
    assign moves[slot] = stored_moves;
    assign origin[slot] = stored_origin;
  end

  // OCCUPANCY
  always_comb begin
    first_free = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        first_free = SLOT_BITS'(slot);
      end
    end
  end

  always_comb begin
    count = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      count = count + 5'(valid[slot]);
    end
  end

endmodule
