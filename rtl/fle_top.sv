// Flow learning engine: four-way cuckoo table with recirculating inserts.
module fle_top #(
  parameter int RECIRC_DEPTH = 14
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic         req_valid,
  input  logic [103:0] req_key,
  input  logic [7:0]   req_tag,
  output logic         res_valid,
  output logic         res_hit,
  output logic [19:0]  res_flow_id,
  output logic [7:0]   res_tag,
  input  logic         fid_valid,
  input  logic [31:0]  fid_data,
  output logic         fid_credit,
  output logic         ntf_valid,
  output logic [31:0]  ntf_data,
  input  logic         ntf_credit,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  localparam int SLOT_BITS = 4;

  // Scan insertion connects the chains.
  assign scan_out = 8'd0;

  // RESETS
  logic core_reset;
  logic axi_reset;

  fle_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  fle_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .reset_n   (axi_rst_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  // SLOTS AND SWEEP
  logic       maintenance_edge;
  logic       sweep_busy;
  logic [7:0] sweep_address;

  // PASS INTO THE HASH STAGE
  logic         pass_read;
  logic [103:0] pass_key;
  logic [1:0]   pass_victim;
  logic         pass_table_read;

  // WRITE SLOT
  logic [3:0]   write_enable;
  logic         write_both;
  logic [8:0]   write_index;
  logic [127:0] write_word;

  // TILE BUS
  logic [3:0]         bus_read;
  logic [3:0]         bus_write;
  logic               bus_both;
  logic [3:0][8:0]    bus_index;
  logic [127:0]       bus_word;
  logic [3:0]         bus_swept;
  logic [3:0]         bus_victim;
  logic               bus_pass;
  logic [3:0][8:0]    hash_index;

  // TILE RESULTS
  logic [3:0]         tile_hit;
  logic [3:0]         tile_valid;
  logic [3:0][19:0]   tile_flow_id;
  logic [3:0][127:0]  tile_victim_word;

  // STASH AND QUEUE PROBE
  logic [103:0] probe_key;
  logic         stash_probe_hit;
  logic [19:0]  stash_probe_flow_id;
  logic [2:0]   stash_probe_slot;
  logic         queue_probe_hit;
  logic [19:0]  queue_probe_flow_id;
  logic [SLOT_BITS-1:0] queue_probe_slot;

  // FILTER
  logic         miss_valid;
  logic [103:0] filter_key;
  logic         filter_id_available;
  logic         filter_pick_valid;
  logic [3:0]   filter_pick_index;
  logic [103:0] filter_pick_key;
  logic         filter_pick_software;
  logic         filter_start;
  logic         filter_step_valid;
  logic         filter_step_delete;
  logic         filter_step_match;
  logic         filter_step_started;
  logic         filter_step_full;
  logic [3:0]   filter_step_index;
  logic         filter_release;
  logic [3:0]   filter_release_index;
  logic [4:0]   filter_count;

  // QUEUE
  logic                 queue_long_move_ok;
  logic                 queue_pick_valid;
  logic [SLOT_BITS-1:0] queue_pick_slot;
  logic [127:0]         queue_pick_word;
  logic [3:0]           queue_pick_count;
  logic [1:0]           queue_pick_origin;
  logic                 queue_pick_tag;
  logic                 queue_start;
  logic [SLOT_BITS-1:0] queue_check_slot;
  logic                 queue_check_valid;
  logic                 queue_check_tag;
  logic                 queue_commit;
  logic                 queue_free;
  logic [SLOT_BITS-1:0] queue_free_slot;
  logic                 queue_alloc;
  logic [SLOT_BITS-1:0] queue_alloc_slot;
  logic [127:0]         queue_alloc_word;
  logic [3:0]           queue_alloc_count;
  logic [1:0]           queue_alloc_origin;
  logic [SLOT_BITS-1:0] queue_first_free;
  logic [4:0]           queue_count;

  // STASH
  logic         stash_pick_valid;
  logic [2:0]   stash_pick_slot;
  logic [127:0] stash_pick_word;
  logic         stash_pick_tag;
  logic         stash_start;
  logic [2:0]   stash_check_slot;
  logic         stash_check_valid;
  logic         stash_check_tag;
  logic         stash_commit;
  logic         stash_free;
  logic [2:0]   stash_free_slot;
  logic         stash_alloc;
  logic [2:0]   stash_alloc_slot;
  logic [127:0] stash_alloc_word;
  logic         stash_unstart;
  logic [2:0]   stash_unstart_slot;
  logic [2:0]   stash_first_free;
  logic [3:0]   stash_count;

  // LINKS
  // verilator lint_off UNUSEDSIGNAL
  logic         fid_head_valid;     // the reservation count already covers it
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0]  fid_head_id;
  logic         fid_pop;
  logic [3:0]   fid_count;
  logic         ntf_push;
  logic [31:0]  ntf_push_data;
  logic [3:0]   ntf_free_slots;

  // COMMAND PATH
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [103:0] cmd_key;
  logic [19:0]  cmd_flow_id;
  logic [1:0]   cmd_way;
  logic [8:0]   cmd_bucket;
  logic [2:0]   epoch;
  logic         cmd_busy;
  logic [2:0]   cmd_status;
  logic [127:0] cmd_word;
  logic [31:0]  status_word;

  // COUNTERS
  logic [9:0]   events;
  logic [319:0] counters;

  // LOOKUP PIPELINE
  fle_lookup u_lookup (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .maintenance_edge    (maintenance_edge),
    .sweep_busy          (sweep_busy),
    .sweep_address       (sweep_address),
    .req_valid           (req_valid),
    .req_key             (req_key),
    .req_tag             (req_tag),
    .res_valid           (res_valid),
    .res_hit             (res_hit),
    .res_flow_id         (res_flow_id),
    .res_tag             (res_tag),
    .pass_read           (pass_read),
    .pass_key            (pass_key),
    .cmd_key             (cmd_key),
    .pass_victim         (pass_victim),
    .pass_table_read     (pass_table_read),
    .table_bucket        (cmd_bucket),
    .write_enable        (write_enable),
    .write_both          (write_both),
    .write_index         (write_index),
    .write_word          (write_word),
    .bus_read            (bus_read),
    .bus_write           (bus_write),
    .bus_both            (bus_both),
    .bus_index           (bus_index),
    .bus_word            (bus_word),
    .bus_swept           (bus_swept),
    .bus_victim          (bus_victim),
    .bus_pass            (bus_pass),
    .hash_index          (hash_index),
    .tile_hit            (tile_hit),
    .tile_flow_id        (tile_flow_id),
    .probe_key           (probe_key),
    .stash_probe_hit     (stash_probe_hit),
    .stash_probe_flow_id (stash_probe_flow_id),
    .queue_probe_hit     (queue_probe_hit),
    .queue_probe_flow_id (queue_probe_flow_id),
    .miss_valid          (miss_valid),
    .filter_key          (filter_key),
    .event_lookup        (events[0]),
    .event_hit           (events[1]),
    .event_req_drop      (events[2])
  );

  // WAY TILES
  for (genvar way = 0; way < 4; way++) begin : g_tile
    fle_tile u_tile (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .bus_read    (bus_read[way]),
      .bus_write   (bus_write[way]),
      .bus_both    (bus_both),
      .bus_index   (bus_index[way]),
      .bus_word    (bus_word),
      .bus_swept   (bus_swept[way]),
      .bus_victim  (bus_victim[way]),
      .bus_pass    (bus_pass),
      .hit         (tile_hit[way]),
      .valid       (tile_valid[way]),
      .flow_id     (tile_flow_id[way]),
      .victim_word (tile_victim_word[way])
    );
  end

  // PENDING-KEY FILTER
  fle_filter u_filter (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .miss_valid        (miss_valid),
    .arrival_key       (filter_key),
    .event_miss_repeat (events[3]),
    .event_miss_full   (events[4]),
    .step_valid        (filter_step_valid),
    .step_delete       (filter_step_delete),
    .step_match        (filter_step_match),
    .step_started      (filter_step_started),
    .step_full         (filter_step_full),
    .step_index        (filter_step_index),
    .id_available      (filter_id_available),
    .pick_valid        (filter_pick_valid),
    .pick_index        (filter_pick_index),
    .pick_key          (filter_pick_key),
    .pick_software     (filter_pick_software),
    .start             (filter_start),
    .release_valid     (filter_release),
    .release_index     (filter_release_index),
    .count             (filter_count)
  );

  // RECIRCULATION QUEUE
  fle_queue #(
    .DEPTH     (RECIRC_DEPTH),
    .SLOT_BITS (SLOT_BITS)
  ) u_queue (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .probe_key     (probe_key),
    .probe_hit     (queue_probe_hit),
    .probe_flow_id (queue_probe_flow_id),
    .probe_slot    (queue_probe_slot),
    .long_move_ok  (queue_long_move_ok),
    .pick_valid    (queue_pick_valid),
    .pick_slot     (queue_pick_slot),
    .pick_word     (queue_pick_word),
    .pick_count    (queue_pick_count),
    .pick_origin   (queue_pick_origin),
    .pick_tag      (queue_pick_tag),
    .start         (queue_start),
    .check_slot    (queue_check_slot),
    .check_valid   (queue_check_valid),
    .check_tag     (queue_check_tag),
    .commit        (queue_commit),
    .free          (queue_free),
    .free_slot     (queue_free_slot),
    .alloc         (queue_alloc),
    .alloc_slot    (queue_alloc_slot),
    .alloc_word    (queue_alloc_word),
    .alloc_count   (queue_alloc_count),
    .alloc_origin  (queue_alloc_origin),
    .first_free    (queue_first_free),
    .count         (queue_count)
  );

  // STASH
  fle_stash u_stash (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .probe_key     (probe_key),
    .probe_hit     (stash_probe_hit),
    .probe_flow_id (stash_probe_flow_id),
    .probe_slot    (stash_probe_slot),
    .pick_valid    (stash_pick_valid),
    .pick_slot     (stash_pick_slot),
    .pick_word     (stash_pick_word),
    .pick_tag      (stash_pick_tag),
    .start         (stash_start),
    .check_slot    (stash_check_slot),
    .check_valid   (stash_check_valid),
    .check_tag     (stash_check_tag),
    .commit        (stash_commit),
    .free          (stash_free),
    .free_slot     (stash_free_slot),
    .alloc         (stash_alloc),
    .alloc_slot    (stash_alloc_slot),
    .alloc_word    (stash_alloc_word),
    .unstart       (stash_unstart),
    .unstart_slot  (stash_unstart_slot),
    .first_free    (stash_first_free),
    .count         (stash_count)
  );

  // INSERT ENGINE
  fle_engine #(
    .RECIRC_DEPTH (RECIRC_DEPTH),
    .SLOT_BITS    (SLOT_BITS)
  ) u_engine (
    .clk                  (clk),
    .reset                (core_reset),
    .maintenance_edge     (maintenance_edge),
    .sweep_busy           (sweep_busy),
    .sweep_address        (sweep_address),
    .pass_read            (pass_read),
    .pass_key             (pass_key),
    .pass_victim          (pass_victim),
    .pass_table_read      (pass_table_read),
    .write_enable         (write_enable),
    .write_both           (write_both),
    .write_index          (write_index),
    .write_word           (write_word),
    .hash_index           (hash_index),
    .tile_hit             (tile_hit),
    .tile_valid           (tile_valid),
    .tile_flow_id         (tile_flow_id),
    .tile_victim_word     (tile_victim_word),
    .stash_probe_hit      (stash_probe_hit),
    .stash_probe_flow_id  (stash_probe_flow_id),
    .stash_probe_slot     (stash_probe_slot),
    .queue_probe_hit      (queue_probe_hit),
    .queue_probe_flow_id  (queue_probe_flow_id),
    .queue_probe_slot     (queue_probe_slot),
    .filter_id_available  (filter_id_available),
    .filter_pick_valid    (filter_pick_valid),
    .filter_pick_index    (filter_pick_index),
    .filter_pick_key      (filter_pick_key),
    .filter_pick_software (filter_pick_software),
    .filter_start         (filter_start),
    .filter_step_valid    (filter_step_valid),
    .filter_step_delete   (filter_step_delete),
    .filter_step_match    (filter_step_match),
    .filter_step_started  (filter_step_started),
    .filter_step_full     (filter_step_full),
    .filter_step_index    (filter_step_index),
    .filter_release       (filter_release),
    .filter_release_index (filter_release_index),
    .filter_count         (filter_count),
    .queue_long_move_ok   (queue_long_move_ok),
    .queue_pick_valid     (queue_pick_valid),
    .queue_pick_slot      (queue_pick_slot),
    .queue_pick_word      (queue_pick_word),
    .queue_pick_count     (queue_pick_count),
    .queue_pick_origin    (queue_pick_origin),
    .queue_pick_tag       (queue_pick_tag),
    .queue_start          (queue_start),
    .queue_check_slot     (queue_check_slot),
    .queue_check_valid    (queue_check_valid),
    .queue_check_tag      (queue_check_tag),
    .queue_commit         (queue_commit),
    .queue_free           (queue_free),
    .queue_free_slot      (queue_free_slot),
    .queue_alloc          (queue_alloc),
    .queue_alloc_slot     (queue_alloc_slot),
    .queue_alloc_word     (queue_alloc_word),
    .queue_alloc_count    (queue_alloc_count),
    .queue_alloc_origin   (queue_alloc_origin),
    .queue_first_free     (queue_first_free),
    .queue_count          (queue_count),
    .stash_pick_valid     (stash_pick_valid),
    .stash_pick_slot      (stash_pick_slot),
    .stash_pick_word      (stash_pick_word),
    .stash_pick_tag       (stash_pick_tag),
    .stash_start          (stash_start),
    .stash_check_slot     (stash_check_slot),
    .stash_check_valid    (stash_check_valid),
    .stash_check_tag      (stash_check_tag),
    .stash_commit         (stash_commit),
    .stash_free           (stash_free),
    .stash_free_slot      (stash_free_slot),
    .stash_alloc          (stash_alloc),
    .stash_alloc_slot     (stash_alloc_slot),
    .stash_alloc_word     (stash_alloc_word),
    .stash_unstart        (stash_unstart),
    .stash_unstart_slot   (stash_unstart_slot),
    .stash_first_free     (stash_first_free),
    .stash_count          (stash_count),
    .fid_head_id          (fid_head_id),
    .fid_pop              (fid_pop),
    .fid_count            (fid_count),
    .ntf_push             (ntf_push),
    .ntf_push_data        (ntf_push_data),
    .ntf_free_slots       (ntf_free_slots),
    .cmd_valid            (cmd_valid),
    .cmd_op               (cmd_op),
    .cmd_key              (cmd_key),
    .cmd_flow_id          (cmd_flow_id),
    .cmd_way              (cmd_way),
    .epoch                (epoch),
    .cmd_busy             (cmd_busy),
    .cmd_status           (cmd_status),
    .cmd_word             (cmd_word),
    .status_word          (status_word),
    .event_learned        (events[5]),
    .event_move           (events[6]),
    .event_stash          (events[7]),
    .event_fail           (events[8]),
    .event_delete         (events[9])
  );

  // FREE-ID AND NOTIFY LINKS
  fle_fid_rx u_fid_rx (
    .clk        (clk),
    .reset      (core_reset),
    .fid_valid  (fid_valid),
    .fid_data   (fid_data),
    .fid_credit (fid_credit),
    .head_valid (fid_head_valid),
    .head_id    (fid_head_id),
    .pop        (fid_pop),
    .count      (fid_count)
  );

  fle_ntf_tx u_ntf_tx (
    .clk        (clk),
    .reset      (core_reset),
    .push       (ntf_push),
    .push_data  (ntf_push_data),
    .free_slots (ntf_free_slots),
    .ntf_valid  (ntf_valid),
    .ntf_data   (ntf_data),
    .ntf_credit (ntf_credit)
  );

  // COUNTERS
  fle_counters u_counters (
    .clk      (clk),
    .reset    (core_reset),
    .events   (events),
    .counters (counters)
  );

  // AXI4-LITE INTERFACE
  fle_axi_if u_axi_if (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .core_reset    (core_reset),
    .axi_reset     (axi_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_key       (cmd_key),
    .cmd_flow_id   (cmd_flow_id),
    .cmd_way       (cmd_way),
    .cmd_bucket    (cmd_bucket),
    .epoch         (epoch),
    .cmd_busy      (cmd_busy),
    .cmd_status    (cmd_status),
    .cmd_word      (cmd_word),
    .status_word   (status_word),
    .counters      (counters)
  );

endmodule
