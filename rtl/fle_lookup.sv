// Lookup pipeline from the request port to the result port, with the shared hash stage and tile bus.
module fle_lookup (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              maintenance_edge,
  input  logic              sweep_busy,
  input  logic [7:0]        sweep_address,
  input  logic              req_valid,
  input  logic [103:0]      req_key,
  input  logic [7:0]        req_tag,
  output logic              res_valid,
  output logic              res_hit,
  output logic [19:0]       res_flow_id,
  output logic [7:0]        res_tag,
  input  logic              pass_read,
  input  logic [103:0]      pass_key,
  input  logic [103:0]      cmd_key,
  input  logic [1:0]        pass_victim,
  input  logic              pass_table_read,
  input  logic [8:0]        table_bucket,
  input  logic [3:0]        write_enable,
  input  logic              write_both,
  input  logic [8:0]        write_index,
  input  logic [127:0]      write_word,
  output logic [3:0]        bus_read,
  output logic [3:0]        bus_write,
  output logic              bus_both,
  output logic [3:0][8:0]   bus_index,
  output logic [127:0]      bus_word,
  output logic [3:0]        bus_swept,
  output logic [3:0]        bus_victim,
  output logic              bus_pass,
  output logic [3:0][8:0]   hash_index,
  input  logic [3:0]        tile_hit,
  input  logic [3:0][19:0]  tile_flow_id,
  output logic [103:0]      probe_key,
  input  logic              stash_probe_hit,
  input  logic [19:0]       stash_probe_flow_id,
  input  logic              queue_probe_hit,
  input  logic [19:0]       queue_probe_flow_id,
  output logic              miss_valid,
  output logic [103:0]      filter_key,
  output logic              event_lookup,
  output logic              event_hit,
  output logic              event_req_drop
);

  // REQUEST REGISTER
  // An off-phase request stays here one more cycle so that its SRAM read
  // falls on a lookup slot.
  logic         accepted_last;
  logic         request_waiting;
  logic [103:0] request_key;
  logic [7:0]   request_tag;
  logic         accept;
  logic         hash_take;

  assign accept = req_valid & ~accepted_last;
  assign hash_take = request_waiting & ~maintenance_edge;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_last <= 1'b0;
      request_waiting <= 1'b0;
      event_lookup <= 1'b0;
      event_req_drop <= 1'b0;
    end else begin
      accepted_last <= accept;
      request_waiting <= accept | (request_waiting & ~hash_take);
      event_lookup <= accept;
      event_req_drop <= req_valid & accepted_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_key <= req_key;
      request_tag <= req_tag;
    end
  end

  // HASH STAGE
  // Lookups load it at even edges and maintenance passes at odd ones.
  logic [103:0]    hash_input;
  logic [3:0][8:0] hash_result;
  logic            hash_lookup;
  logic            hash_pass;
  logic [1:0]      hash_victim;
  logic [7:0]      hash_tag;
  logic [103:0]    hash_key;
  logic            hash_clk;

  assign hash_input = maintenance_edge ? pass_key : request_key;

  fle_hash u_hash (
    .key   (hash_input),
    .index (hash_result)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_lookup <= 1'b0;
      hash_pass <= 1'b0;
    end else begin
      hash_lookup <= hash_take;
      hash_pass <= pass_read;
    end
  end

  always_ff @(posedge clk) begin
    hash_victim <= pass_victim;
    if (hash_take) begin
      hash_tag <= request_tag;
    end
  end

  fle_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (hash_take | pass_read),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  // A table read addresses its bucket directly instead of hashing. The pass kind stays set across the
  // lookup edges between, so the bucket is taken only on the pass's own edge.
  always_ff @(posedge hash_clk) begin
    hash_key <= hash_input;
    hash_index <= (pass_read & pass_table_read) ? {4{table_bucket}} : hash_result;
  end

  // TILE BUS
  logic writing;

  assign writing = |write_enable;
  assign bus_read = {4{hash_lookup | hash_pass}};
  assign bus_write = write_enable;
  assign bus_both = write_both;
  assign bus_word = writing ? write_word : {24'd0, hash_key};
  assign bus_pass = hash_pass;

  // Buckets that the clear sweep has not yet written read as empty.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      bus_index[way] = writing ? write_index : hash_index[way];
      bus_swept[way] = ~sweep_busy | (hash_index[way][7:0] < sweep_address);
      bus_victim[way] = hash_pass & (hash_victim == 2'(way));
    end
  end

  // CENTER KEY
  logic       probe_clk;
  logic       probe_lookup;
  logic [7:0] probe_tag;

  fle_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (hash_lookup | hash_pass),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_key <= hash_key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_lookup <= 1'b0;
    end else begin
      probe_lookup <= hash_lookup;
    end
  end

  always_ff @(posedge clk) begin
    probe_tag <= hash_tag;
  end

  // SRAM READ CYCLE
  logic         sample_lookup;
  logic [7:0]   sample_tag;
  logic [103:0] sample_key;
  logic         sample_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_lookup <= 1'b0;
    end else begin
      sample_lookup <= probe_lookup;
    end
  end

  always_ff @(posedge clk) begin
    sample_tag <= probe_tag;
  end

  fle_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (probe_lookup),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_key <= probe_key;
  end

  // STASH AND QUEUE FLOW ID
  logic        match_lookup;
  logic [7:0]  match_tag;
  logic        match_side_hit;
  logic [19:0] match_side_flow_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_lookup <= 1'b0;
      match_side_hit <= 1'b0;
    end else begin
      match_lookup <= sample_lookup;
      match_side_hit <= sample_lookup & (stash_probe_hit | queue_probe_hit);
    end
  end

  always_ff @(posedge clk) begin
    match_tag <= sample_tag;
    match_side_flow_id <= stash_probe_flow_id | queue_probe_flow_id;
  end

  // The filter compares lookup misses and command steps in opposite phases. Its
  // key is chosen here, a cycle ahead, so the select's fanout stays off the
  // compare. A command key is loaded whenever no lookup is in this stage.
  always_ff @(posedge clk) begin
    filter_key <= sample_lookup ? sample_key : cmd_key;
  end

  // HIT SELECT
  // Each way returns a flow ID of zero unless it hit, and a key is in at most one place.
  logic        any_hit;
  logic [19:0] any_flow_id;
  logic        select_valid;
  logic        select_hit;
  logic [19:0] select_flow_id;
  logic [7:0]  select_tag;

  assign any_hit = (|tile_hit) | match_side_hit;
  assign any_flow_id = tile_flow_id[0] | tile_flow_id[1] | tile_flow_id[2] | tile_flow_id[3] | match_side_flow_id;
  assign miss_valid = match_lookup & ~any_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= match_lookup;
    end
  end

  always_ff @(posedge clk) begin
    select_hit <= any_hit;
    select_flow_id <= any_hit ? any_flow_id : 20'd0;
    select_tag <= match_tag;
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_flow_id <= '0;
      res_tag <= '0;
      event_hit <= 1'b0;
    end else begin
      res_valid <= select_valid;
      res_hit <= select_valid & select_hit;
      res_flow_id <= select_valid ? select_flow_id : 20'd0;
      res_tag <= select_tag;
      event_hit <= select_valid & select_hit;
    end
  end

endmodule
