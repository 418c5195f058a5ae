// Stash: entries that reached the park count, retried into empty buckets.
module fle_stash (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [103:0] probe_key,
  output logic         probe_hit,
  output logic [19:0]  probe_flow_id,
  output logic [2:0]   probe_slot,
  output logic         pick_valid,
  output logic [2:0]   pick_slot,
  output logic [127:0] pick_word,
  output logic         pick_tag,
  input  logic         start,
  input  logic [2:0]   check_slot,
  output logic         check_valid,
  output logic         check_tag,
  input  logic         commit,
  input  logic         free,
  input  logic [2:0]   free_slot,
  input  logic         alloc,
  input  logic [2:0]   alloc_slot,
  input  logic [127:0] alloc_word,
  input  logic         unstart,
  input  logic [2:0]   unstart_slot,
  output logic [2:0]   first_free,
  output logic [3:0]   count
);

  import fle_pkg::*;

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] started;
  logic [ENTRIES-1:0] tag;
  logic [127:0]       words [ENTRIES];

  // PROBE
  logic [ENTRIES-1:0] probe_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_match <= '0;
    end else begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        probe_match[slot] <= valid[slot] & (words[slot][KEY_BITS-1:0] == probe_key);
      end
    end
  end

  always_comb begin
    probe_flow_id = '0;
    probe_slot = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      probe_flow_id = probe_flow_id | (words[slot][AGE_LSB-1:FLOW_ID_LSB] & {20{probe_match[slot]}});
      if (probe_match[slot]) begin
        probe_slot = 3'(slot);
      end
    end
  end

  assign probe_hit = |probe_match;

  // PICK
  // Retries go round the slots so that one entry with no empty bucket does not block the rest.
  logic [2:0]         retry_next;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] rotated;
  logic [ENTRIES-1:0] pick;

  assign eligible = valid & ~started;

  always_comb begin
    rotated = '0;
    for (int offset = ENTRIES - 1; offset >= 0; offset--) begin
      if (eligible[3'(retry_next + 3'(offset))]) begin
        rotated = '0;
        rotated[3'(retry_next + 3'(offset))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick <= '0;
      retry_next <= '0;
    end else begin
      pick <= rotated;
      if (start) begin
        retry_next <= pick_slot + 3'd1;
      end
    end
  end

  always_comb begin
    pick_word = '0;
    pick_slot = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      pick_word = pick_word | (words[slot] & {128{pick[slot]}});
      if (pick[slot]) begin
        pick_slot = 3'(slot);
      end
    end
  end

  assign pick_valid = |(pick & valid & ~started);
  assign pick_tag = |(pick & tag);

  // ALLOCATION CHECK
  assign check_valid = valid[check_slot];
  assign check_tag = tag[check_slot];

  // SLOT STATE
  logic [ENTRIES-1:0] allocation;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      allocation[slot] = commit & alloc & (alloc_slot == 3'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      started <= '0;
      tag <= '0;
    end else begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (start && pick[slot]) begin
          started[slot] <= 1'b1;
        end
        if (commit && unstart && unstart_slot == 3'(slot)) begin
          started[slot] <= 1'b0;
        end
        if (commit && free && free_slot == 3'(slot)) begin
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
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
    logic slot_clk;

    fle_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (allocation[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] stored_word;

    always_ff @(posedge slot_clk) begin
      stored_word <= alloc_word;
    end

    assign words[slot] = stored_word;
  end

  // OCCUPANCY
  always_comb begin
    first_free = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        first_free = 3'(slot);
      end
    end
  end

  always_comb begin
    count = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      count = count + 4'(valid[slot]);
    end
  end

endmodule
