// Pending-key filter: keys waiting for their insert pass.
module fle_filter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         miss_valid,
  input  logic [103:0] arrival_key,      // miss key on lookup edges, command key otherwise
  output logic         event_miss_repeat,
  output logic         event_miss_full,
  input  logic         step_valid,
  input  logic         step_delete,
  output logic         step_match,
  output logic         step_started,
  output logic         step_full,
  output logic [3:0]   step_index,
  input  logic         id_available,
  output logic         pick_valid,
  output logic [3:0]   pick_index,
  output logic [103:0] pick_key,
  output logic         pick_software,
  input  logic         start,
  input  logic         release_valid,
  input  logic [3:0]   release_index,
  output logic [4:0]   count
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  started;
  logic [ENTRIES-1:0]  software;
  logic [ENTRIES-1:0]  recent;           // released by a commit at the last edge
  logic [103:0]        keys [ENTRIES];

  // COMPARE
  // Lookup misses arrive in one phase and command steps in the other.
  logic [103:0]       compare_key;
  logic [ENTRIES-1:0] match;
  logic               any_match;
  logic               match_started;
  logic [3:0]         match_index;

  assign compare_key = arrival_key;

  // A key released at the last edge still matches a lookup miss, because that
  // lookup read the table before the commit that placed the key.
  always_comb begin
    match_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = (valid[entry] | recent[entry]) & (keys[entry] == compare_key);
      if (match[entry]) begin
        match_index = 4'(entry);
      end
    end
  end

  assign any_match = |match;
  assign match_started = |(match & started);

  // FREE ENTRY
  // An entry released at the last edge keeps its key one more cycle for the
  // match above, so it becomes free one cycle later.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [3:0]         free_index;
  logic               full;

  assign free = ~(valid | recent);
  assign full = ~|free;

  always_comb begin
    first_free = '0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        first_free = '0;
        first_free[entry] = 1'b1;
        free_index = 4'(entry);
      end
    end
  end

  // CLAIM, TAKEOVER AND REMOVAL
  logic               miss_claim;
  logic               step_claim;
  logic               step_take;
  logic               step_remove;
  logic [ENTRIES-1:0] claim;

  assign miss_claim = miss_valid & ~any_match & ~full;
  assign step_claim = step_valid & ~step_delete & ~any_match & ~full;
  assign step_take = step_valid & ~step_delete & any_match & ~match_started;
  assign step_remove = step_valid & step_delete & any_match & ~match_started;
  assign claim = first_free & {ENTRIES{miss_claim | step_claim}};

  // PICK
  // The oldest entry that can start is registered one cycle ahead of the start slot.
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] pick;

  assign eligible = valid & ~started & (software | {ENTRIES{id_available}});

  fle_age_order #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk      (clk),
    .alloc    (claim),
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
    pick_key = '0;
    pick_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_key = pick_key | (keys[entry] & {104{pick[entry]}});
      if (pick[entry]) begin
        pick_index = 4'(entry);
      end
    end
  end

  assign pick_valid = |(pick & valid & ~started);
  assign pick_software = |(pick & software);

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      started <= '0;
      software <= '0;
      recent <= '0;
    end else begin
      recent <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (claim[entry]) begin
          valid[entry] <= 1'b1;
          started[entry] <= 1'b0;
          software[entry] <= step_claim;
        end
        if (step_take && match[entry]) begin
          software[entry] <= 1'b1;
        end
        if (step_remove && match[entry]) begin
          valid[entry] <= 1'b0;
        end
        if (start && pick[entry]) begin
          started[entry] <= 1'b1;
        end
        if (release_valid && release_index == 4'(entry)) begin
          valid[entry] <= 1'b0;
          recent[entry] <= 1'b1;
        end
      end
    end
  end

  // ENTRY KEYS
  // Every arrival writes its key into the first free entry, whether it claims
  // it or not. The claim needs the whole compare, which is too late for a
  // clock gate, whose clock pin runs ahead of its flops. An unclaimed write
  // lands in an empty entry and changes nothing.
  logic [ENTRIES-1:0] key_write;

  assign key_write = first_free & {ENTRIES{miss_valid | (step_valid & ~step_delete)}};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_key
    logic key_clk;

    fle_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    logic [103:0] stored_key;

    always_ff @(posedge key_clk) begin
      stored_key <= compare_key;
    end

    assign keys[entry] = stored_key;
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_miss_repeat <= 1'b0;
      event_miss_full <= 1'b0;
    end else begin
      event_miss_repeat <= miss_valid & any_match;
      event_miss_full <= miss_valid & ~any_match & full;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_match <= any_match;
      step_started <= match_started;
      step_full <= full;
      step_index <= any_match ? match_index : free_index;
    end
  end

  always_comb begin
    count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      count = count + 5'(valid[entry]);
    end
  end

endmodule
