package fle_model_pkg;

  import fle_h3_pkg::*;

  // SIZES
  localparam int WAYS = 4;
  localparam int BUCKETS = 512;
  localparam int FILTER_DEPTH = 16;
  localparam int STASH_DEPTH = 8;
  localparam int FREE_ID_DEPTH = 8;
  localparam int NOTIFY_FIFO_DEPTH = 8;
  localparam int SWEEP_CYCLES = 512;

  // REGISTER MAP
  localparam logic [11:0] REG_VERSION = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_EPOCH = 12'h008;
  localparam logic [11:0] REG_KEY0 = 12'h010;
  localparam logic [11:0] REG_KEY1 = 12'h014;
  localparam logic [11:0] REG_KEY2 = 12'h018;
  localparam logic [11:0] REG_KEY3 = 12'h01C;
  localparam logic [11:0] REG_FLOW_ID = 12'h020;
  localparam logic [11:0] REG_LOCATION = 12'h024;
  localparam logic [11:0] REG_COMMAND = 12'h028;
  localparam logic [11:0] REG_RESULT = 12'h02C;
  localparam logic [11:0] REG_WORD0 = 12'h030;
  localparam logic [11:0] REG_LOOKUPS = 12'h040;
  localparam logic [11:0] REG_DELETED = 12'h064;

  localparam logic [31:0] VERSION_VALUE = 32'h464C4501;

  // counter index, map order
  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_REQ_DROPPED = 2;
  localparam int CNT_MISS_REPEAT = 3;
  localparam int CNT_MISS_FULL = 4;
  localparam int CNT_LEARNED = 5;
  localparam int CNT_MOVES = 6;
  localparam int CNT_STASHED = 7;
  localparam int CNT_FAILED = 8;
  localparam int CNT_DELETED = 9;
  localparam int COUNTERS = 10;

  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  localparam int STATUS_NONE = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_PRESENT = 2;
  localparam int STATUS_NOT_FOUND = 3;
  localparam int STATUS_RETRY = 4;
  localparam int STATUS_ABORTED = 5;

  localparam int EVENT_LEARNED = 1;
  localparam int EVENT_DROPPED = 2;
  localparam int EVENT_DELETED = 3;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // HASH
  function automatic logic [8:0] bucket_of(logic [103:0] key, int way);
    logic [8:0] index;
    for (int b = 0; b < 9; b++)
      index[b] = ^(key & H3_ROW[way][b]);
    return index;
  endfunction

  // Differences that leave all four indices unchanged: the null space of the 36 x 104 H3 system.
  function automatic void collision_basis(ref logic [103:0] basis[$]);
    logic [103:0] rows[36];
    int pivot[36];
    int rank;
    bit is_pivot[104];

    for (int w = 0; w < WAYS; w++)
      for (int b = 0; b < 9; b++)
        rows[9 * w + b] = H3_ROW[w][b];
    rank = 0;
    for (int col = 0; col < 104; col++) begin
      int found;
      logic [103:0] swap;
      found = -1;
      for (int r = rank; r < 36; r++)
        if (found < 0 && rows[r][col])
          found = r;
      if (found < 0)
        continue;
      swap = rows[found];
      rows[found] = rows[rank];
      rows[rank] = swap;
      for (int r = 0; r < 36; r++)
        if (r != rank && rows[r][col])
          rows[r] ^= rows[rank];
      pivot[rank] = col;
      is_pivot[col] = 1;
      rank++;
    end

    basis.delete();
    for (int col = 0; col < 104; col++) begin
      logic [103:0] vector;
      if (is_pivot[col])
        continue;
      vector = '0;
      vector[col] = 1'b1;
      for (int r = 0; r < rank; r++)
        if (rows[r][col])
          vector[pivot[r]] = 1'b1;
      basis.push_back(vector);
    end
  endfunction

  // REGISTER FIELDS
  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_EPOCH: return 32'h0000_0007;
      REG_KEY0, REG_KEY1, REG_KEY2: return 32'hFFFF_FFFF;
      REG_KEY3: return 32'h0000_00FF;
      REG_FLOW_ID: return 32'h000F_FFFF;
      REG_LOCATION: return 32'h0000_31FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    if (address == 12'h00C)
      return 0;
    return address <= REG_DELETED;
  endfunction

  function automatic bit is_read_write(logic [11:0] address);
    return register_mask(address) != 0;
  endfunction

  function automatic logic [31:0] apply_strobe(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        value[8 * i +: 8] = data[8 * i +: 8];
    return value;
  endfunction

  function automatic logic [31:0] notify_word(int event_code, logic [19:0] flow_id);
    logic [31:0] word;
    word = '0;
    word[19:0] = flow_id;
    word[25:24] = event_code[1:0];
    return word;
  endfunction

  function automatic string event_name(int event_code);
    case (event_code)
      EVENT_LEARNED: return "LEARNED";
      EVENT_DROPPED: return "DROPPED";
      EVENT_DELETED: return "DELETED";
      default: return "unknown";
    endcase
  endfunction

  // KEY AND FLOW ID STATE
  typedef enum int {
    KEY_MISSED,        // missed, waits for learning
    KEY_LIVE,          // hits with flow_id
    KEY_SUSPECT,       // was live and missed, needs a DROPPED notify of flow_id
    KEY_LOST,          // its entry was dropped with the stash full
    KEY_INSERTING,     // software insert in progress
    KEY_DELETING,      // software delete in progress
    KEY_DELETED        // delete completed at change_cycle
  } key_state_t;

  class key_record;
    key_state_t state;
    logic [19:0] flow_id;
    logic [19:0] software_id;
    key_state_t state_before;
    longint miss_cycle;
    longint deadline;            // 0 when no bound applies
    longint change_cycle;
    int epoch_first;
    int epoch_last;
    bit software;
  endclass

  class id_record;
    bit from_link;
    bit from_software;
    bit learned;
    bit retired;
    longint retire_cycle;
    bit bound;
    logic [103:0] key;
  endclass

  class fle_model;
    key_record keys[logic [103:0]];
    id_record ids[logic [19:0]];
    int unexplained_drops;       // DROPPED flow IDs that no hit ever tied to a key

    // filter prediction while no pass can start
    bit filter_frozen;
    logic [103:0] filter[$];

    int epoch;
    longint sweep_end;
    longint count_from;
    int notify_bound;

    int results;
    int hits;
    int misses;
    int expected_repeat;
    int expected_full;
    int notify_count[4];
    int software_done;
    int deletes_done;
    int learned_from_link;

    function new();
      notify_bound = 400;
      core_reset(0);
    endfunction

    // Every flow ID and counter is forgotten at a core reset.
    function void core_reset(longint now);
      keys.delete();
      ids.delete();
      filter.delete();
      unexplained_drops = 0;
      sweep_end = now + SWEEP_CYCLES + 40;
      count_from = now + 4;
      results = 0;
      hits = 0;
      misses = 0;
      expected_repeat = 0;
      expected_full = 0;
      software_done = 0;
      deletes_done = 0;
      learned_from_link = 0;
      for (int i = 0; i < 4; i++)
        notify_count[i] = 0;
    endfunction

    function void axi_reset();
      epoch = 0;
    endfunction

    function key_record record_of(logic [103:0] key);
      if (!keys.exists(key)) begin
        key_record record;
        record = new;
        record.state = KEY_DELETED;
        record.change_cycle = 0;
        keys[key] = record;
      end
      return keys[key];
    endfunction

    function id_record id_of(logic [19:0] flow_id);
      if (!ids.exists(flow_id)) begin
        id_record record;
        record = new;
        ids[flow_id] = record;
      end
      return ids[flow_id];
    endfunction

    function bit known(logic [103:0] key);
      return keys.exists(key);
    endfunction

    function bit is_live(logic [103:0] key);
      return keys.exists(key) && keys[key].state == KEY_LIVE;
    endfunction

    function bit is_lost(logic [103:0] key);
      return keys.exists(key) && keys[key].state == KEY_LOST;
    endfunction

    function bit was_learned(logic [19:0] flow_id);
      return ids.exists(flow_id) && ids[flow_id].learned;
    endfunction

    function bit is_bound(logic [19:0] flow_id);
      return ids.exists(flow_id) && ids[flow_id].bound;
    endfunction

    function logic [19:0] live_id(logic [103:0] key);
      return keys[key].flow_id;
    endfunction

    // SUPPLY
    function void supplied(logic [19:0] flow_id);
      id_record record;
      record = id_of(flow_id);
      record.from_link = 1;
    endfunction

    // A miss starts the learning clock unless the miss may have been dropped with the filter full.
    function void start_learning(key_record record, longint now, int bound);
      longint start;
      record.state = KEY_MISSED;
      record.miss_cycle = now;
      record.epoch_first = epoch;
      start = now > sweep_end ? now : sweep_end;
      record.deadline = bound > 0 ? start + bound : 0;
    endfunction

    // Binding a flow ID to a key on its first hit.
    function string bind_id(logic [103:0] key, logic [19:0] flow_id, longint now);
      id_record idr;
      if (!ids.exists(flow_id))
        return $sformatf("key %h hits with flow ID %h that was never supplied", key, flow_id);
      idr = ids[flow_id];
      if (idr.retired)
        return $sformatf("key %h hits with flow ID %h after its entry was dropped or deleted", key, flow_id);
      if (idr.bound && idr.key != key)
        return $sformatf("keys %h and %h share flow ID %h", idr.key, key, flow_id);
      idr.bound = 1;
      idr.key = key;
      return "";
    endfunction

    // LOOKUP RESULTS
    function string result(logic [103:0] key, bit hit, logic [19:0] flow_id, longint issue, longint now, int bound);
      key_record record;
      string error;
      bit counted;

      counted = issue >= count_from;
      if (counted) begin
        results++;
        if (hit)
          hits++;
        else
          misses++;
      end
      if (!hit && flow_id != 0)
        return $sformatf("miss of key %h shows flow ID %h, not 0", key, flow_id);
      if (!hit && filter_frozen && predict_filter(key) && bound > 0)
        bound = 0;

      if (!keys.exists(key)) begin
        if (hit)
          return $sformatf("key %h was never learned but hits with flow ID %h", key, flow_id);
        record = record_of(key);
        start_learning(record, now, bound);
        return "";
      end
      record = keys[key];

      case (record.state)
        KEY_MISSED, KEY_LOST: begin
          if (hit) begin
            error = bind_id(key, flow_id, now);
            if (error != "")
              return error;
            if (!ids[flow_id].from_link && !(record.software && flow_id == record.software_id))
              return $sformatf("key %h learned flow ID %h, which the free-ID link never supplied", key, flow_id);
            record.state = KEY_LIVE;
            record.flow_id = flow_id;
            record.epoch_last = epoch;
          end else if (record.state == KEY_LOST) begin
            start_learning(record, now, bound);
          end else if (record.deadline != 0 && now > record.deadline) begin
            if (unexplained_drops > 0) begin
              unexplained_drops--;
              start_learning(record, now, bound);
            end else begin
              return $sformatf("key %h missed at cycle %0d is still not learned at cycle %0d", key, record.miss_cycle, now);
            end
          end else if (record.deadline == 0 && bound > 0) begin
            start_learning(record, now, bound);
          end
        end

        KEY_LIVE: begin
          if (hit && flow_id != record.flow_id) begin
            if (ids.exists(record.flow_id) && ids[record.flow_id].retired) begin
              error = bind_id(key, flow_id, now);
              if (error != "")
                return error;
              record.flow_id = flow_id;
              record.epoch_first = epoch;
              record.epoch_last = epoch;
              return "";
            end
            return $sformatf("key %h hit with flow ID %h, now hits with %h", key, record.flow_id, flow_id);
          end
          if (!hit) begin
            if (ids.exists(record.flow_id) && ids[record.flow_id].retired) begin
              start_learning(record, now, bound);
            end else begin
              record.state = KEY_SUSPECT;
              record.change_cycle = now;
            end
          end
        end

        KEY_SUSPECT: begin
          if (hit && flow_id == record.flow_id)
            return $sformatf("key %h hit with flow ID %h again after it missed", key, flow_id);
          if (hit) begin
            error = bind_id(key, flow_id, now);
            if (error != "")
              return error;
          end
        end

        KEY_INSERTING: begin
          if (hit) begin
            if (flow_id != record.software_id || ids[flow_id].bound) begin
              error = bind_id(key, flow_id, now);
              if (error != "")
                return error;
            end
            if (record.state_before == KEY_LIVE && flow_id != record.flow_id)
              return $sformatf("key %h changed flow ID from %h to %h during a software insert", key, record.flow_id, flow_id);
            record.flow_id = flow_id;
          end
        end

        KEY_DELETING: begin
          if (hit && !(record.state_before == KEY_LIVE && flow_id == record.flow_id)) begin
            error = bind_id(key, flow_id, now);
            if (error != "")
              return error;
          end
        end

        KEY_DELETED: begin
          if (hit && issue >= record.change_cycle)
            return $sformatf("key %h hits with flow ID %h after its delete completed at cycle %0d", key, flow_id, record.change_cycle);
          if (!hit && issue >= record.change_cycle)
            start_learning(record, now, bound);
        end
      endcase
      return "";
    endfunction

    // FILTER PREDICTION
    // Returns 1 when the miss is dropped with the filter full.
    function bit predict_filter(logic [103:0] key);
      foreach (filter[i])
        if (filter[i] == key) begin
          expected_repeat++;
          return 0;
        end
      if (filter.size() >= FILTER_DEPTH) begin
        expected_full++;
        return 1;
      end
      filter.push_back(key);
      return 0;
    endfunction

    function void filter_remove(logic [103:0] key);
      foreach (filter[i])
        if (filter[i] == key) begin
          filter.delete(i);
          return;
        end
    endfunction

    function bit filter_holds(logic [103:0] key);
      foreach (filter[i])
        if (filter[i] == key)
          return 1;
      return 0;
    endfunction

    // NOTIFIES
    function string notify(logic [31:0] word, longint now);
      int code;
      logic [19:0] flow_id;
      id_record idr;

      code = word[25:24];
      flow_id = word[19:0];
      if (word[31:26] != 0 || word[23:20] != 0)
        return $sformatf("notify word %h has reserved bits set", word);
      if (code == 0)
        return $sformatf("notify word %h has no event", word);
      notify_count[code]++;
      if (!ids.exists(flow_id))
        return $sformatf("notify %s of flow ID %h, which was never supplied", event_name(code), flow_id);
      idr = ids[flow_id];

      case (code)
        EVENT_LEARNED: begin
          if (idr.learned)
            return $sformatf("second LEARNED of flow ID %h", flow_id);
          idr.learned = 1;
          if (idr.from_link)
            learned_from_link++;
        end
        EVENT_DROPPED, EVENT_DELETED: begin
          if (!idr.learned)
            return $sformatf("%s of flow ID %h before its LEARNED", event_name(code), flow_id);
          if (idr.retired)
            return $sformatf("%s of flow ID %h, already dropped or deleted", event_name(code), flow_id);
          idr.retired = 1;
          idr.retire_cycle = now;
          if (code == EVENT_DELETED) begin
            if (idr.bound && keys.exists(idr.key) && keys[idr.key].state != KEY_DELETING
                && keys[idr.key].state != KEY_DELETED)
              return $sformatf("DELETED of flow ID %h, whose key %h was never deleted", flow_id, idr.key);
          end else if (idr.bound && keys.exists(idr.key)) begin
            key_record record;
            record = keys[idr.key];
            if (record.flow_id == flow_id) begin
              if (record.state == KEY_LIVE) begin
                record.state = KEY_LOST;
                record.deadline = 0;
              end else if (record.state == KEY_SUSPECT) begin
                start_learning(record, now, notify_bound);
              end else if ((record.state == KEY_DELETING || record.state == KEY_INSERTING)
                           && record.state_before == KEY_LIVE) begin
                // A command whose pass decides after the drop no longer finds the key.
                record.state_before = KEY_LOST;
              end
            end
          end else begin
            unexplained_drops++;
          end
        end
        default: ;
      endcase
      return "";
    endfunction

    // A live key that missed must be explained by a DROPPED notify in time.
    function string overdue(longint now);
      foreach (keys[k])
        if (keys[k].state == KEY_SUSPECT && now > keys[k].change_cycle + notify_bound)
          return $sformatf("key %h with flow ID %h missed at cycle %0d and no DROPPED notify followed", k, keys[k].flow_id, keys[k].change_cycle);
      return "";
    endfunction

    // SOFTWARE COMMANDS
    function void insert_start(logic [103:0] key, logic [19:0] flow_id);
      key_record record;
      id_record idr;
      record = record_of(key);
      idr = id_of(flow_id);
      idr.from_software = 1;
      record.state_before = record.state;
      record.state = KEY_INSERTING;
      record.software = 1;
      record.software_id = flow_id;
      record.epoch_first = epoch;
    endfunction

    function string insert_done(logic [103:0] key, int status, longint now);
      key_record record;
      record = keys[key];
      record.epoch_last = epoch;
      record.change_cycle = now;
      case (status)
        STATUS_DONE: begin
          if (record.state_before == KEY_LIVE)
            return $sformatf("software insert of live key %h completed DONE, not PRESENT", key);
          record.state = KEY_LIVE;
          record.flow_id = record.software_id;
          software_done++;
          if (filter_frozen)
            filter_remove(key);
          return bind_id(key, record.software_id, now);
        end
        STATUS_PRESENT: begin
          if (record.state_before == KEY_LIVE) begin
            record.state = KEY_LIVE;
            return "";
          end
          // The miss won the race, so the key keeps a flow ID from the link.
          record.state = KEY_MISSED;
          record.deadline = now + notify_bound;
          record.software = 0;
          return "";
        end
        STATUS_RETRY: begin
          if (filter_frozen && filter.size() < FILTER_DEPTH)
            return $sformatf("software insert of key %h got RETRY with %0d filter entries", key, filter.size());
          record.state = record.state_before;
          record.software = 0;
          return "";
        end
        default:
          return $sformatf("software insert of key %h ended with status %0d", key, status);
      endcase
    endfunction

    function void delete_start(logic [103:0] key);
      key_record record;
      record = record_of(key);
      record.state_before = record.state;
      record.state = KEY_DELETING;
    endfunction

    function string delete_done(logic [103:0] key, int status, longint now);
      key_record record;
      record = keys[key];
      if (status == STATUS_DONE) begin
        deletes_done++;
        if (filter_frozen)
          filter_remove(key);
      end else if (status == STATUS_NOT_FOUND) begin
        if (record.state_before == KEY_LIVE)
          return $sformatf("delete of live key %h answered NOT_FOUND", key);
      end else begin
        return $sformatf("delete of key %h ended with status %0d", key, status);
      end
      record.state = KEY_DELETED;
      record.change_cycle = now;
      record.deadline = 0;
      return "";
    endfunction

    // TABLE WORDS
    function string table_word(int way, logic [8:0] bucket, logic [127:0] word);
      logic [103:0] key;
      logic [19:0] flow_id;
      int age;
      key_record record;

      if (!word[127])
        return "";
      key = word[103:0];
      flow_id = word[123:104];
      age = word[126:124];
      if (bucket_of(key, way) != bucket)
        return $sformatf("way %0d bucket %0d holds key %h, which hashes to bucket %0d", way, bucket, key, bucket_of(key, way));
      if (!keys.exists(key))
        return $sformatf("way %0d bucket %0d holds key %h, which never missed or was inserted", way, bucket, key);
      record = keys[key];
      if (record.state == KEY_DELETED)
        return $sformatf("way %0d bucket %0d holds deleted key %h", way, bucket, key);
      if (record.state == KEY_LIVE) begin
        if (flow_id != record.flow_id)
          return $sformatf("way %0d bucket %0d holds key %h with flow ID %h, lookups give %h", way, bucket, key, flow_id, record.flow_id);
        if (age != record.epoch_first && age != record.epoch_last)
          return $sformatf("way %0d bucket %0d holds key %h with age %0d, epoch was %0d..%0d", way, bucket, key, age, record.epoch_first, record.epoch_last);
      end
      return "";
    endfunction

    // Before a final sweep every waiting key must be learned by now.
    function void expire(longint now);
      foreach (keys[k])
        if (keys[k].state == KEY_MISSED && keys[k].deadline != 0)
          keys[k].deadline = now;
    endfunction

    // LEARNED flow IDs that no lookup has tied to a key and that were never dropped or deleted.
    function int untied_ids();
      int count;
      count = 0;
      foreach (ids[f])
        if (ids[f].learned && !ids[f].bound && !ids[f].retired)
          count++;
      return count;
    endfunction

    // Keys that may hold a filter entry.
    function int pending_count();
      int count;
      count = 0;
      foreach (keys[k])
        if (keys[k].state == KEY_MISSED || keys[k].state == KEY_SUSPECT)
          count++;
      return count;
    endfunction

    function int live_count();
      int count;
      count = 0;
      foreach (keys[k])
        if (keys[k].state == KEY_LIVE)
          count++;
      return count;
    endfunction

  endclass

endpackage
