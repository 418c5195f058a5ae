// Insert engine: maintenance slots, clear sweep, passes, commits and software commands.
module fle_engine #(
  parameter int RECIRC_DEPTH = 12,
  parameter int SLOT_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  output logic                  maintenance_edge,
  output logic                  sweep_busy,
  output logic [7:0]            sweep_address,
  output logic                  pass_read,
  output logic [103:0]          pass_key,
  output logic [1:0]            pass_victim,
  output logic                  pass_table_read,
  output logic [3:0]            write_enable,
  output logic                  write_both,
  output logic [8:0]            write_index,
  output logic [127:0]          write_word,
  input  logic [3:0][8:0]       hash_index,
  input  logic [3:0]            tile_hit,
  input  logic [3:0]            tile_valid,
  input  logic [3:0][19:0]      tile_flow_id,
  input  logic [3:0][127:0]     tile_victim_word,
  input  logic                  stash_probe_hit,
  input  logic [19:0]           stash_probe_flow_id,
  input  logic [2:0]            stash_probe_slot,
  input  logic                  queue_probe_hit,
  input  logic [19:0]           queue_probe_flow_id,
  input  logic [SLOT_BITS-1:0]  queue_probe_slot,
  output logic                  filter_id_available,
  input  logic                  filter_pick_valid,
  input  logic [3:0]            filter_pick_index,
  input  logic [103:0]          filter_pick_key,
  input  logic                  filter_pick_software,
  output logic                  filter_start,
  output logic                  filter_step_valid,
  output logic                  filter_step_delete,
  input  logic                  filter_step_match,
  input  logic                  filter_step_started,
  input  logic                  filter_step_full,
  input  logic [3:0]            filter_step_index,
  output logic                  filter_release,
  output logic [3:0]            filter_release_index,
  input  logic [4:0]            filter_count,
  output logic                  queue_long_move_ok,
  input  logic                  queue_pick_valid,
  input  logic [SLOT_BITS-1:0]  queue_pick_slot,
  input  logic [127:0]          queue_pick_word,
  input  logic [3:0]            queue_pick_count,
  input  logic [1:0]            queue_pick_origin,
  input  logic                  queue_pick_tag,
  output logic                  queue_start,
  output logic [SLOT_BITS-1:0]  queue_check_slot,
  input  logic                  queue_check_valid,
  input  logic                  queue_check_tag,
  output logic                  queue_commit,
  output logic                  queue_free,
  output logic [SLOT_BITS-1:0]  queue_free_slot,
  output logic                  queue_alloc,
  output logic [SLOT_BITS-1:0]  queue_alloc_slot,
  output logic [127:0]          queue_alloc_word,
  output logic [3:0]            queue_alloc_count,
  output logic [1:0]            queue_alloc_origin,
  input  logic [SLOT_BITS-1:0]  queue_first_free,
  input  logic [4:0]            queue_count,
  input  logic                  stash_pick_valid,
  input  logic [2:0]            stash_pick_slot,
  input  logic [127:0]          stash_pick_word,
  input  logic                  stash_pick_tag,
  output logic                  stash_start,
  output logic [2:0]            stash_check_slot,
  input  logic                  stash_check_valid,
  input  logic                  stash_check_tag,
  output logic                  stash_commit,
  output logic                  stash_free,
  output logic [2:0]            stash_free_slot,
  output logic                  stash_alloc,
  output logic [2:0]            stash_alloc_slot,
  output logic [127:0]          stash_alloc_word,
  output logic                  stash_unstart,
  output logic [2:0]            stash_unstart_slot,
  input  logic [2:0]            stash_first_free,
  input  logic [3:0]            stash_count,
  input  logic [19:0]           fid_head_id,
  output logic                  fid_pop,
  input  logic [3:0]            fid_count,
  output logic                  ntf_push,
  output logic [31:0]           ntf_push_data,
  input  logic [3:0]            ntf_free_slots,
  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_op,
  input  logic [103:0]          cmd_key,
  input  logic [19:0]           cmd_flow_id,
  input  logic [1:0]            cmd_way,
  input  logic [2:0]            epoch,
  output logic                  cmd_busy,
  output logic [2:0]            cmd_status,
  output logic [127:0]          cmd_word,
  output logic [31:0]           status_word,
  output logic                  event_learned,
  output logic                  event_move,
  output logic                  event_stash,
  output logic                  event_fail,
  output logic                  event_delete
);

  import fle_pkg::*;

  // MAINTENANCE SLOTS
  // Counted from reset release: even edges sample lookups, edges 1 mod 4 are
  // maintenance reads and edges 3 mod 4 maintenance writes. A pass starts at
  // an edge 2 mod 4, reads 3 edges later, decides at 6 and commits at 9.
  logic [1:0] slot_count;
  logic slot_start;
  logic slot_hash;
  logic slot_decide;
  logic slot_step;
  logic slot_write;
  logic slot_commit;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  assign maintenance_edge = slot_count[0];
  assign slot_decide = slot_count == 2'd0;
  assign slot_step = slot_count == 2'd1;
  assign slot_start = slot_count == 2'd2 && !sweep_busy;
  assign slot_write = slot_count == 2'd2;
  assign slot_hash = slot_count == 2'd3;
  assign slot_commit = slot_count == 2'd3;

  // CLEAR SWEEP
  // The sweep takes every maintenance slot, writing one address in all eight SRAMs.
  logic [8:0] sweep_count;

  assign sweep_busy = ~sweep_count[8];
  assign sweep_address = sweep_count[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_count <= '0;
    end else if (sweep_busy && !slot_count[0]) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // COMMIT REGISTER
  logic                 commit_valid;
  logic                 commit_write;
  logic [1:0]           commit_way;
  logic [8:0]           commit_index;
  logic [127:0]         commit_word;
  logic [1:0]           commit_subject;
  logic                 commit_to_stash;
  logic                 commit_victim;
  logic [SLOT_BITS-1:0] commit_victim_slot;
  logic [127:0]         commit_victim_word;
  logic [3:0]           commit_victim_count;
  logic                 commit_queue_free;
  logic [SLOT_BITS-1:0] commit_queue_slot;
  logic                 commit_stash_alloc;
  logic [2:0]           commit_stash_alloc_slot;
  logic                 commit_stash_free;
  logic                 commit_stash_unstart;
  logic [2:0]           commit_stash_slot;
  logic                 commit_filter_release;
  logic [3:0]           commit_filter_index;
  logic                 commit_notify;
  logic [1:0]           commit_notify_event;
  logic [19:0]          commit_notify_flow_id;
  logic                 commit_pop;
  logic                 commit_release_id;
  logic                 commit_release_notify;
  logic                 commit_release_queue;
  logic                 commit_release_stash;
  logic                 commit_learned;
  logic                 commit_moved;
  logic                 commit_stashed;
  logic                 commit_failed;
  logic                 commit_deleted;
  logic                 commit_command;
  logic [2:0]           commit_status;
  logic                 commit_present;
  logic                 commit_check_absent;
  logic                 commit_effect;

  assign commit_effect = slot_commit & commit_valid;

  // WRITE SLOT
  always_comb begin
    write_enable = '0;
    write_both = 1'b0;
    write_index = commit_index;
    write_word = commit_word;
    if (sweep_busy) begin
      if (!slot_count[0]) begin
        write_enable = 4'hf;
        write_both = 1'b1;
        write_index = {1'b0, sweep_count[7:0]};
        write_word = '0;
      end
    end else if (slot_write && commit_valid && commit_write) begin
      write_enable[commit_way] = 1'b1;
    end
  end

  // RESERVATIONS
  // At most three passes are in flight, so two bits hold each count.
  logic [1:0] id_reserved;
  logic [1:0] notify_reserved;
  logic [1:0] queue_reserved;
  logic [1:0] stash_reserved;
  logic       id_available;
  logic       notify_available;
  logic       queue_available;
  logic       stash_available;
  logic [4:0] queue_room;
  logic [3:0] stash_room;

  assign queue_room = 5'(RECIRC_DEPTH) - queue_count;
  assign stash_room = 4'd8 - stash_count;
  assign id_available = fid_count > 4'(id_reserved);
  assign notify_available = ntf_free_slots > 4'(notify_reserved);
  assign queue_available = queue_room > 5'(queue_reserved);
  assign stash_available = stash_room > 4'(stash_reserved);
  assign filter_id_available = id_available;
  assign queue_long_move_ok = stash_available | notify_available;

  // COMMAND STATE
  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_DELETE_FILTER,
    COMMAND_DELETE_STEP,
    COMMAND_PASS,
    COMMAND_WAIT_COMMIT,
    COMMAND_WAIT_CHECK,
    COMMAND_INSERT_STEP,
    COMMAND_INSERT_WAIT
  } command_state_t;

  command_state_t command_state;
  logic [2:0]     command_kind;
  logic [3:0]     command_entry;
  logic           command_expect_software;
  logic           command_start;

  assign command_start = slot_start
                       && ((command_state == COMMAND_PASS)
                        || (command_state == COMMAND_DELETE_STEP && !filter_step_match
                            && notify_available));

  // PASS START
  // Priority after the sweep: command, moves while the queue is over half
  // full, new inserts, moves, stash retries.
  logic queue_urgent;
  logic new_ready;
  logic start_new;
  logic start_move;
  logic start_retry;
  logic start_any;

  assign queue_urgent = {queue_count, 1'b0} > 6'(RECIRC_DEPTH);
  assign new_ready = filter_pick_valid && notify_available && queue_available;

  always_comb begin
    start_new = 1'b0;
    start_move = 1'b0;
    start_retry = 1'b0;
    if (slot_start && !command_start) begin
      if (queue_urgent && queue_pick_valid) begin
        start_move = 1'b1;
      end else if (new_ready) begin
        start_new = 1'b1;
      end else if (queue_pick_valid) begin
        start_move = 1'b1;
      end else if (stash_pick_valid) begin
        start_retry = 1'b1;
      end
    end
  end

  assign start_any = command_start | start_new | start_move | start_retry;
  assign filter_start = start_new;
  assign queue_start = start_move;
  assign stash_start = start_retry;

  // Victim ways rotate. A move never picks the way that it was displaced from.
  logic [1:0] new_turn;
  logic [1:0] move_turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      new_turn <= '0;
      move_turn <= '0;
    end else if (start_any) begin
      new_turn <= new_turn + 2'd1;
      move_turn <= (move_turn == 2'd2) ? 2'd0 : move_turn + 2'd1;
    end
  end

  // PASS REGISTER
  logic                 pass_valid;
  logic [2:0]           pass_kind;
  logic [127:0]         pass_word;
  logic [3:0]           pass_source;
  logic                 pass_tag;
  logic [3:0]           pass_count;
  logic                 pass_software;
  logic                 pass_reserve_id;
  logic                 pass_reserve_notify;
  logic                 pass_reserve_queue;
  logic                 pass_reserve_stash;
  logic                 long_move;

  assign long_move = queue_pick_count == PARK_COUNT;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
    end else if (slot_count == 2'd2) begin
      pass_valid <= start_any;
    end
  end

  always_ff @(posedge clk) begin
    if (start_any) begin
      pass_reserve_id <= 1'b0;
      pass_reserve_notify <= 1'b0;
      pass_reserve_queue <= 1'b0;
      pass_reserve_stash <= 1'b0;
      pass_software <= 1'b0;
      pass_tag <= 1'b0;
      pass_count <= '0;
      pass_source <= '0;
      pass_victim <= '0;
      if (command_start) begin
        pass_kind <= command_kind;
        pass_word <= {24'd0, cmd_key};
        pass_victim <= cmd_way;
        pass_reserve_notify <= command_kind == PASS_DELETE;
      end else if (start_new) begin
        pass_kind <= PASS_NEW;
        pass_word <= {24'd0, filter_pick_key};
        pass_source <= filter_pick_index;
        pass_software <= filter_pick_software;
        pass_victim <= new_turn;
        pass_reserve_id <= !filter_pick_software;
        pass_reserve_notify <= 1'b1;
        pass_reserve_queue <= 1'b1;
      end else if (start_move) begin
        pass_kind <= PASS_MOVE;
        pass_word <= queue_pick_word;
        pass_source <= 4'(queue_pick_slot);
        pass_tag <= queue_pick_tag;
        pass_count <= queue_pick_count;
        pass_victim <= queue_pick_origin + 2'd1 + move_turn;
        pass_reserve_stash <= long_move && stash_available;
        pass_reserve_notify <= long_move && !stash_available;
      end else begin
        pass_kind <= PASS_RETRY;
        pass_word <= stash_pick_word;
        pass_source <= 4'(stash_pick_slot);
        pass_tag <= stash_pick_tag;
      end
    end
  end

  assign pass_read = slot_hash & pass_valid;
  assign pass_key = pass_word[KEY_BITS-1:0];
  assign pass_table_read = pass_kind == PASS_READ;

  always_ff @(posedge clk) begin
    if (reset) begin
      id_reserved <= '0;
      notify_reserved <= '0;
      queue_reserved <= '0;
      stash_reserved <= '0;
    end else if (start_any) begin
      id_reserved <= id_reserved + 2'(start_new && !filter_pick_software);
      notify_reserved <= notify_reserved
                       + 2'(start_new || (command_start && command_kind == PASS_DELETE)
                            || (start_move && long_move && !stash_available));
      queue_reserved <= queue_reserved + 2'(start_new);
      stash_reserved <= stash_reserved + 2'(start_move && long_move && stash_available);
    end else if (commit_effect) begin
      id_reserved <= id_reserved - 2'(commit_release_id);
      notify_reserved <= notify_reserved - 2'(commit_release_notify);
      queue_reserved <= queue_reserved - 2'(commit_release_queue);
      stash_reserved <= stash_reserved - 2'(commit_release_stash);
    end
  end

  // READ RESULTS
  // Indices, stash and queue matches and way results are caught on their way
  // past, each at the one edge where the pass owns the shared register.
  logic [3:0][8:0]      pass_index;
  logic                 side_stash_hit;
  logic [2:0]           side_stash_slot;
  logic                 side_queue_hit;
  logic [SLOT_BITS-1:0] side_queue_slot;
  logic [19:0]          side_flow_id;
  logic [3:0]           way_hit;
  logic [3:0]           way_valid;
  logic [19:0]          way_flow_id;

  always_ff @(posedge clk) begin
    if (slot_count == 2'd0) begin
      pass_index <= hash_index;
    end
    if (slot_count == 2'd2) begin
      side_stash_hit <= stash_probe_hit;
      side_stash_slot <= stash_probe_slot;
      side_queue_hit <= queue_probe_hit;
      side_queue_slot <= queue_probe_slot;
      side_flow_id <= stash_probe_flow_id | queue_probe_flow_id;
    end
    if (slot_count == 2'd3) begin
      way_hit <= tile_hit;
      way_valid <= tile_valid;
      way_flow_id <= tile_flow_id[0] | tile_flow_id[1] | tile_flow_id[2] | tile_flow_id[3];
    end
  end

  // DECISION STAGE
  logic                 decide_valid;
  logic [2:0]           decide_kind;
  logic [127:0]         decide_word;
  logic [3:0]           decide_source;
  logic                 decide_tag;
  logic [3:0]           decide_count;
  logic                 decide_software;
  logic [1:0]           decide_victim;
  logic                 decide_reserve_id;
  logic                 decide_reserve_notify;
  logic                 decide_reserve_queue;
  logic                 decide_reserve_stash;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else if (slot_count == 2'd2) begin
      decide_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_count == 2'd2 && pass_valid) begin
      decide_kind <= pass_kind;
      decide_word <= pass_word;
      decide_source <= pass_source;
      decide_tag <= pass_tag;
      decide_count <= pass_count;
      decide_software <= pass_software;
      decide_victim <= pass_victim;
      decide_reserve_id <= pass_reserve_id;
      decide_reserve_notify <= pass_reserve_notify;
      decide_reserve_queue <= pass_reserve_queue;
      decide_reserve_stash <= pass_reserve_stash;
    end
  end

  assign queue_check_slot = SLOT_BITS'(decide_source);
  assign stash_check_slot = decide_source[2:0];

  // FORWARDING
  // The last commit is the one write between this pass's read and its
  // decision. It stands in for the bucket that it wrote, and its own key is
  // judged from what it did to that key.
  logic [103:0] key;
  logic         subject_equal;
  logic [3:0]   forward_way;
  logic [3:0]   empty;
  logic         present;
  logic         victim_taken;
  logic         placeable;
  logic [1:0]   place_way;
  logic [1:0]   hit_way;
  logic [127:0] victim_word;
  logic         move_live;
  logic         retry_live;
  logic [19:0]  new_flow_id;
  logic [127:0] new_word;

  assign key = decide_word[KEY_BITS-1:0];
  assign subject_equal = commit_valid && commit_subject != SUBJECT_NONE
                      && commit_word[KEY_BITS-1:0] == key;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      forward_way[way] = commit_valid && commit_write && commit_way == 2'(way)
                      && commit_index == pass_index[way];
      empty[way] = forward_way[way] ? !commit_word[VALID_BIT] : !way_valid[way];
    end
  end

  assign present = subject_equal ? (commit_subject != SUBJECT_REMOVED)
                                 : (|way_hit || side_stash_hit || side_queue_hit);
  assign victim_taken = |(way_hit & forward_way) && !subject_equal;
  assign placeable = |empty;

  always_comb begin
    place_way = '0;
    hit_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (empty[way]) begin
        place_way = 2'(way);
      end
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  assign victim_word = forward_way[decide_victim]
                     ? commit_word
                     : (tile_victim_word[0] | tile_victim_word[1] | tile_victim_word[2] | tile_victim_word[3]);
  assign move_live = queue_check_valid && queue_check_tag == decide_tag;
  assign retry_live = stash_check_valid && stash_check_tag == decide_tag;
  assign new_flow_id = decide_software ? cmd_flow_id : fid_head_id;
  assign new_word = {1'b1, epoch, new_flow_id, key};

  // DECISION
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else if (slot_decide) begin
      commit_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_decide && decide_valid) begin
      commit_write <= 1'b0;
      commit_way <= place_way;
      commit_index <= pass_index[place_way];
      commit_word <= decide_word;
      commit_subject <= SUBJECT_NONE;
      commit_to_stash <= 1'b0;
      commit_victim <= 1'b0;
      commit_victim_slot <= queue_first_free;
      commit_victim_word <= victim_word;
      commit_victim_count <= decide_count + 4'd1;
      commit_queue_free <= 1'b0;
      commit_queue_slot <= SLOT_BITS'(decide_source);
      commit_stash_alloc <= 1'b0;
      commit_stash_alloc_slot <= stash_first_free;
      commit_stash_free <= 1'b0;
      commit_stash_unstart <= 1'b0;
      commit_stash_slot <= decide_source[2:0];
      commit_filter_release <= 1'b0;
      commit_filter_index <= decide_source;
      commit_notify <= 1'b0;
      commit_notify_event <= NOTIFY_LEARNED;
      commit_notify_flow_id <= new_flow_id;
      commit_pop <= 1'b0;
      commit_release_id <= decide_reserve_id;
      commit_release_notify <= decide_reserve_notify;
      commit_release_queue <= decide_reserve_queue;
      commit_release_stash <= decide_reserve_stash;
      commit_learned <= 1'b0;
      commit_moved <= 1'b0;
      commit_stashed <= 1'b0;
      commit_failed <= 1'b0;
      commit_deleted <= 1'b0;
      commit_command <= 1'b0;
      commit_status <= STATUS_DONE;
      commit_present <= present;
      commit_check_absent <= 1'b0;

      case (decide_kind)
        PASS_NEW: begin
          commit_filter_release <= 1'b1;
          if (!present) begin
            commit_write <= 1'b1;
            commit_word <= new_word;
            commit_subject <= SUBJECT_ADDED;
            commit_notify <= 1'b1;
            commit_pop <= !decide_software;
            commit_learned <= 1'b1;
            commit_victim_count <= 4'd1;
            if (!placeable) begin
              commit_way <= decide_victim;
              commit_index <= pass_index[decide_victim];
              commit_victim <= 1'b1;
              commit_moved <= 1'b1;
            end
          end
        end

        PASS_MOVE: begin
          if (move_live) begin
            commit_subject <= SUBJECT_MOVED;
            if (placeable) begin
              commit_write <= 1'b1;
              commit_queue_free <= 1'b1;
            end else if (decide_count != PARK_COUNT) begin
              // The victim takes the mover's own queue slot at the same edge.
              commit_write <= 1'b1;
              commit_way <= decide_victim;
              commit_index <= pass_index[decide_victim];
              commit_victim <= 1'b1;
              commit_victim_slot <= SLOT_BITS'(decide_source);
              commit_moved <= 1'b1;
            end else if (decide_reserve_stash) begin
              commit_to_stash <= 1'b1;
              commit_stash_alloc <= 1'b1;
              commit_queue_free <= 1'b1;
              commit_stashed <= 1'b1;
            end else begin
              commit_subject <= SUBJECT_REMOVED;
              commit_queue_free <= 1'b1;
              commit_notify <= 1'b1;
              commit_notify_event <= NOTIFY_DROPPED;
              commit_notify_flow_id <= decide_word[AGE_LSB-1:FLOW_ID_LSB];
              commit_failed <= 1'b1;
            end
          end
        end

        PASS_RETRY: begin
          if (retry_live) begin
            if (placeable) begin
              commit_write <= 1'b1;
              commit_subject <= SUBJECT_MOVED;
              commit_stash_free <= 1'b1;
            end else begin
              commit_stash_unstart <= 1'b1;
            end
          end
        end

        PASS_DELETE: begin
          commit_command <= 1'b1;
          commit_status <= present ? STATUS_DONE : STATUS_NOT_FOUND;
          if (present) begin
            commit_subject <= SUBJECT_REMOVED;
            commit_word <= {24'd0, key};
            commit_notify <= 1'b1;
            commit_notify_event <= NOTIFY_DELETED;
            commit_deleted <= 1'b1;
            commit_notify_flow_id <= way_flow_id;
            if (subject_equal) begin
              commit_notify_flow_id <= commit_word[AGE_LSB-1:FLOW_ID_LSB];
              if (commit_to_stash) begin
                commit_stash_free <= 1'b1;
                commit_stash_slot <= commit_stash_alloc_slot;
              end else begin
                commit_write <= 1'b1;
                commit_way <= commit_way;
                commit_index <= commit_index;
              end
            end else if (victim_taken) begin
              commit_queue_free <= 1'b1;
              commit_queue_slot <= commit_victim_slot;
            end else if (|way_hit) begin
              commit_write <= 1'b1;
              commit_way <= hit_way;
              commit_index <= pass_index[hit_way];
            end else if (side_stash_hit) begin
              commit_notify_flow_id <= side_flow_id;
              commit_stash_free <= 1'b1;
              commit_stash_slot <= side_stash_slot;
            end else begin
              commit_notify_flow_id <= side_flow_id;
              commit_queue_free <= 1'b1;
              commit_queue_slot <= side_queue_slot;
            end
          end
        end

        PASS_CHECK: begin
          commit_command <= 1'b1;
          commit_status <= STATUS_PRESENT;
          commit_check_absent <= !present;
        end

        default: begin
          commit_command <= 1'b1;
          commit_word <= victim_word;
        end
      endcase
    end
  end

  // COMMIT EFFECTS
  // Queue, stash and filter change at the edge where the SRAM samples the write.
  assign queue_commit = commit_effect;
  assign queue_free = commit_queue_free;
  assign queue_free_slot = commit_queue_slot;
  assign queue_alloc = commit_victim;
  assign queue_alloc_slot = commit_victim_slot;
  assign queue_alloc_word = commit_victim_word;
  assign queue_alloc_count = commit_victim_count;
  assign queue_alloc_origin = commit_way;

  assign stash_commit = commit_effect;
  assign stash_free = commit_stash_free;
  assign stash_free_slot = commit_stash_slot;
  assign stash_alloc = commit_stash_alloc;
  assign stash_alloc_slot = commit_stash_alloc_slot;
  assign stash_alloc_word = commit_word;
  assign stash_unstart = commit_stash_unstart;
  assign stash_unstart_slot = commit_stash_slot;

  assign filter_release = commit_effect & commit_filter_release;
  assign filter_release_index = commit_filter_index;

  assign fid_pop = commit_effect & commit_pop;
  assign ntf_push = commit_effect & commit_notify;
  assign ntf_push_data = {6'd0, commit_notify_event, 4'd0, commit_notify_flow_id};

  assign event_learned = commit_effect & commit_learned;
  assign event_move = commit_effect & commit_moved;
  assign event_stash = commit_effect & commit_stashed;
  assign event_fail = commit_effect & commit_failed;
  assign event_delete = commit_effect & commit_deleted;

  // SOFTWARE COMMANDS
  // A delete checks the filter one cycle before its pass would start, so no
  // pass for the same key can start in between. Its pass waits for a notify
  // slot at the start edge, ahead of new inserts and moves.
  assign filter_step_valid = slot_step && !sweep_busy
                          && ((command_state == COMMAND_DELETE_FILTER)
                           || (command_state == COMMAND_WAIT_CHECK && commit_valid
                               && commit_command && commit_check_absent));
  assign filter_step_delete = command_state == COMMAND_DELETE_FILTER;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_state <= COMMAND_IDLE;
      command_kind <= PASS_READ;
      command_entry <= '0;
      command_expect_software <= 1'b0;
      cmd_status <= '0;
      cmd_word <= '0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (cmd_valid) begin
            case (cmd_op)
              OP_INSERT: begin
                command_state <= COMMAND_PASS;
                command_kind <= PASS_CHECK;
              end
              OP_DELETE: begin
                command_state <= COMMAND_DELETE_FILTER;
                command_kind <= PASS_DELETE;
              end
              OP_READ: begin
                command_state <= COMMAND_PASS;
                command_kind <= PASS_READ;
              end
              default: begin
                command_state <= COMMAND_IDLE;
              end
            endcase
          end
        end

        COMMAND_DELETE_FILTER: begin
          if (filter_step_valid) begin
            command_state <= COMMAND_DELETE_STEP;
          end
        end

        COMMAND_DELETE_STEP: begin
          if (command_start) begin
            command_state <= COMMAND_WAIT_COMMIT;
          end else if (filter_step_match && !filter_step_started) begin
            cmd_status <= STATUS_DONE;
            command_state <= COMMAND_IDLE;
          end else begin
            command_state <= COMMAND_DELETE_FILTER;
          end
        end

        COMMAND_PASS: begin
          if (command_start) begin
            command_state <= (command_kind == PASS_CHECK) ? COMMAND_WAIT_CHECK : COMMAND_WAIT_COMMIT;
          end
        end

        COMMAND_WAIT_COMMIT: begin
          if (commit_effect && commit_command) begin
            cmd_status <= commit_status;
            if (command_kind == PASS_READ) begin
              cmd_word <= commit_word;
            end
            command_state <= COMMAND_IDLE;
          end
        end

        COMMAND_WAIT_CHECK: begin
          if (filter_step_valid) begin
            command_state <= COMMAND_INSERT_STEP;
          end else if (slot_step && commit_valid && commit_command) begin
            cmd_status <= STATUS_PRESENT;
            command_state <= COMMAND_IDLE;
          end
        end

        COMMAND_INSERT_STEP: begin
          command_entry <= filter_step_index;
          command_expect_software <= !filter_step_match || !filter_step_started;
          if (!filter_step_match && filter_step_full) begin
            cmd_status <= STATUS_RETRY;
            command_state <= COMMAND_IDLE;
          end else begin
            command_state <= COMMAND_INSERT_WAIT;
          end
        end

        default: begin
          if (filter_release && filter_release_index == command_entry) begin
            cmd_status <= (command_expect_software && !commit_present) ? STATUS_DONE : STATUS_PRESENT;
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  assign cmd_busy = command_state != COMMAND_IDLE;

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      status_word <= '0;
    end else begin
      status_word <= {4'd0, fid_count, 3'd0, queue_count, stash_count, 3'd0, filter_count, 3'd0, sweep_busy};
    end
  end

endmodule
