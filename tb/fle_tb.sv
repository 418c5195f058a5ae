`timescale 1ns/1ps

module fle_tb;

  import fle_model_pkg::*;

  localparam int RECIRC_DEPTH = 14;         // the design's default depth, which no port shows
  localparam int AXI_TIMEOUT = 3000;        // axi_clk cycles for one handshake
  localparam int TARGET_FLOWS = 1741;       // 85% of 2048 buckets

  localparam int PHASE_UP = 0;
  localparam int PHASE_DOWN = 1;
  localparam int PHASE_UNSURE = 2;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint cycle = 0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    high_ns = period_ns / 2.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN PORTS
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [103:0] req_key = '0;
  logic [7:0] req_tag = '0;
  logic res_valid;
  logic res_hit;
  logic [19:0] res_flow_id;
  logic [7:0] res_tag;
  logic fid_valid;
  logic [31:0] fid_data;
  logic fid_credit;
  logic ntf_valid;
  logic [31:0] ntf_data;
  logic ntf_credit;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;

  fle_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_key(req_key),
    .req_tag(req_tag),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_flow_id(res_flow_id),
    .res_tag(res_tag),
    .fid_valid(fid_valid),
    .fid_data(fid_data),
    .fid_credit(fid_credit),
    .ntf_valid(ntf_valid),
    .ntf_data(ntf_data),
    .ntf_credit(ntf_credit),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // COUNTER BLOCK
  logic cb_reset = 1'b1;
  logic [19:0] id_base = 20'h10000;
  int id_interval = 1;
  logic id_hold = 1'b0;
  int notify_depth = 8;
  int notify_drain = 3;
  logic notify_hold = 1'b0;
  logic cb_fid_valid;
  logic [31:0] cb_fid_data;
  logic stray_fid_valid = 1'b0;            // driven only while the core is in reset
  logic [31:0] stray_fid_data = '0;
  int id_credits;
  int ids_sent;
  int notify_held;
  int notify_owed;
  int notify_received;

  assign fid_valid = cb_fid_valid | stray_fid_valid;
  assign fid_data = stray_fid_valid ? stray_fid_data : cb_fid_data;

  fle_counter_block counter_block (
    .clk(clk),
    .reset(cb_reset),
    .id_base(id_base),
    .id_interval(id_interval),
    .id_hold(id_hold),
    .notify_depth(notify_depth),
    .notify_drain(notify_drain),
    .notify_hold(notify_hold),
    .fid_valid(cb_fid_valid),
    .fid_data(cb_fid_data),
    .fid_credit(fid_credit),
    .ntf_valid(ntf_valid),
    .ntf_data(ntf_data),
    .ntf_credit(ntf_credit),
    .id_credits(id_credits),
    .ids_sent(ids_sent),
    .notify_held(notify_held),
    .notify_owed(notify_owed),
    .notify_received(notify_received)
  );

  // FAILURE
  fle_model model = new;
  string test_name;
  longint watchdog_limit = 200000;

  bit failed = 0;

  // The caller runs on until its next wait, so the final lines check failed.
  task automatic fail(input string reason);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, reason);
    failed = 1;
    $finish;
  endtask

  bit verbose = 0;

  task automatic section(input string name);
    $display("%s cycle %0d: %s", test_name, cycle, name);
  endtask

  task automatic check(input string reason);
    if (reason != "")
      fail(reason);
  endtask

  always @(posedge clk)
    if (cycle > watchdog_limit)
      fail("watchdog expired");

  // RESET STATE
  longint core_fall = 0;
  longint core_rise = 20;                  // planned while rst_n is low
  longint axi_fall = 0;
  longint axi_rise = 20;
  int cb_offset = 0;                        // counter block release after the engine, -4 to 4

  function automatic int core_phase(longint at);
    if (at >= core_fall && at < core_fall + 5)
      return PHASE_UNSURE;
    if (at >= core_fall + 5 && at < core_rise - 1)
      return PHASE_DOWN;
    if (at >= core_rise - 1 && at < core_rise + 5)
      return PHASE_UNSURE;
    return PHASE_UP;
  endfunction

  function automatic bit axi_down(longint at);
    return at >= axi_fall + 8 && at < axi_rise;
  endfunction

  // The counter block's link ends reset with rst_n and release within four cycles of the engine. The
  // power-on reset (core_fall 0) holds them from the start, since a design that starts from any state may
  // send a notify before its own reset takes hold.
  always @(negedge clk)
    cb_reset <= (cycle >= core_fall + 2 || core_fall == 0) && cycle < core_rise + 2 + cb_offset;

  // LOOKUP DRIVER
  typedef struct {
    logic [103:0] key;
    longint serial;
  } send_t;

  typedef struct {
    logic [103:0] key;
    logic [7:0] tag;
    longint issue;
    longint serial;
    bit maybe;                              // near a reset edge, accepted or not
    bit modeled;                            // issued after the reset, so the model sees it
  } request_t;

  typedef struct {
    bit accepted;
    bit hit;
    logic [19:0] flow_id;
    longint cycle;
  } outcome_t;

  send_t send_queue[$];
  request_t expected[$];
  outcome_t outcomes[longint];
  longint send_count = 0;
  logic [7:0] next_tag = 8'h00;
  int previous_accept = 0;                  // 0 none, 1 accepted, 2 maybe
  int req_dropped = 0;
  int learn_bound = 400;

  function automatic longint send(logic [103:0] key);
    send_t item;
    item.key = key;
    item.serial = send_count;
    send_queue.push_back(item);
    send_count++;
    return item.serial;
  endfunction

  function automatic void refuse(longint serial);
    outcome_t outcome;
    outcome.accepted = 0;
    outcome.hit = 0;
    outcome.flow_id = '0;
    outcome.cycle = cycle;
    outcomes[serial] = outcome;
  endfunction

  // Requests change 10 ps after the falling edge so that every process of that edge sees the old ones.
  always begin
    @(negedge clk);
    #0.01;
    if (send_queue.size() > 0) begin
      send_t item;
      request_t request;
      int phase;
      item = send_queue.pop_front();
      request.key = item.key;
      request.serial = item.serial;
      request.tag = next_tag;
      request.issue = cycle;
      next_tag++;
      req_valid = 1'b1;
      req_key = item.key;
      req_tag = request.tag;
      phase = core_phase(cycle);
      if (phase == PHASE_DOWN) begin
        refuse(item.serial);
        previous_accept = 0;
      end else if (phase == PHASE_UNSURE || previous_accept == 2) begin
        request.maybe = 1;
        request.modeled = cycle >= core_rise - 1;
        expected.push_back(request);
        previous_accept = 2;
      end else if (previous_accept == 1) begin
        if (cycle >= model.count_from)
          req_dropped++;
        refuse(item.serial);
        previous_accept = 0;
      end else begin
        request.maybe = 0;
        request.modeled = 1;
        expected.push_back(request);
        previous_accept = 1;
      end
    end else begin
      req_valid = 1'b0;
      req_key = {$urandom, $urandom, $urandom, 8'($urandom)};
      req_tag = 8'($urandom);
      previous_accept = 0;
    end
  end

  // RESULT MONITOR
  int result_parity = -1;
  int worst_latency = 0;

  always @(negedge clk) begin
    // Idle result ports read 0 in every cycle once the power-on reset has acted (cycle 5), reset cycles included.
    if (cycle >= 5 && !res_valid && (res_hit || res_flow_id != 0))
      fail($sformatf("res_hit %b res_flow_id %h while res_valid is low", res_hit, res_flow_id));

    while (expected.size() > 0 && cycle > expected[0].issue + 8) begin
      if (!expected[0].maybe)
        fail($sformatf("no result for tag %h of the request at cycle %0d", expected[0].tag, expected[0].issue));
      refuse(expected[0].serial);
      void'(expected.pop_front());
    end

    // Outputs are not judged until a reset has acted on them.
    if (res_valid && !(cycle >= core_fall && cycle < core_fall + 5)) begin
      request_t request;
      int latency;
      outcome_t outcome;
      while (expected.size() > 0 && expected[0].maybe && expected[0].tag != res_tag) begin
        refuse(expected[0].serial);
        void'(expected.pop_front());
      end
      if (expected.size() == 0)
        fail($sformatf("result with tag %h and no request outstanding", res_tag));
      request = expected.pop_front();
      if (request.tag != res_tag)
        fail($sformatf("result with tag %h, expected tag %h of the request at cycle %0d", res_tag, request.tag, request.issue));
      latency = int'(cycle - request.issue);
      if (latency < 7 || latency > 8)
        fail($sformatf("lookup latency %0d cycles for tag %h", latency, res_tag));
      if (request.modeled) begin
        if (result_parity < 0)
          result_parity = int'(cycle % 2);
        else if (int'(cycle % 2) != result_parity)
          fail($sformatf("latency %0d for the request at cycle %0d puts results in both phases", latency, request.issue));
        if (latency > worst_latency)
          worst_latency = latency;
        if (verbose)
          $display("cycle %0d: key %h tag %h %s %h", cycle, request.key, res_tag, res_hit ? "hit" : "miss", res_flow_id);
        check(model.result(request.key, res_hit, res_flow_id, request.issue, cycle, learn_bound));
      end
      outcome.accepted = 1;
      outcome.hit = res_hit;
      outcome.flow_id = res_flow_id;
      outcome.cycle = cycle;
      outcomes[request.serial] = outcome;
    end
  end

  // LINK MONITORS
  int notifies_seen = 0;
  logic [31:0] notify_words[$];             // every word judged, in order
  longint notify_cycle = 0;
  int credit_phases[4];                     // notify credits by core cycle modulo 4
  int reset_credits = 0;
  longint previous_credit = 0;
  logic [31:0] last_notify = '0;

  always @(negedge clk) begin
    // ntf_data holds the last word sent while ntf_valid is low, and reads 0 once the core reset has acted.
    if (cycle >= 5) begin
      if (core_phase(cycle) == PHASE_UNSURE || ntf_valid)
        last_notify = ntf_data;
      else if (ntf_data != last_notify)
        fail($sformatf("ntf_data changed from %h to %h while ntf_valid was low", last_notify, ntf_data));
      if (core_phase(cycle) == PHASE_DOWN && ntf_data != 0)
        fail($sformatf("ntf_data %h while the core is in reset", ntf_data));
    end

    // A notify can leave in the cycles before the reset takes hold, after the model forgot its flow ID.
    if (ntf_valid && !(cycle >= core_fall && cycle < core_fall + 5)) begin
      if (verbose)
        $display("cycle %0d: notify %s %h", cycle, event_name(ntf_data[25:24]), ntf_data[19:0]);
      check(model.notify(ntf_data, cycle));
      notify_words.push_back(ntf_data);
      notifies_seen++;
      notify_cycle = cycle;
    end

    if (cb_fid_valid)
      model.supplied(cb_fid_data[19:0]);

    // Eight credits, one a cycle, starting 8 cycles after the engine's release.
    if (fid_credit && core_phase(cycle) != PHASE_UNSURE && cycle > core_rise) begin
      reset_credits++;
      if (reset_credits == 1 && (cycle < core_rise + 8 || cycle > core_rise + 13))
        fail($sformatf("first free-ID credit %0d cycles after rst_n rose", cycle - core_rise));
      if (reset_credits > 1 && reset_credits <= FREE_ID_DEPTH && cycle != previous_credit + 1)
        fail($sformatf("free-ID credit %0d after reset came %0d cycles after the previous one", reset_credits, cycle - previous_credit));
      previous_credit = cycle;
    end

    if (fid_credit && cb_reset && core_phase(cycle) == PHASE_UP)
      fail("free-ID credit granted to a counter block still in reset");
    if (core_phase(cycle) == PHASE_DOWN) begin
      if (res_valid || ntf_valid || fid_credit)
        fail("result, notify or credit while the core is in reset");
      if (s_axi_awready || s_axi_arready)
        fail("AXI address channel ready while the core is in reset");
    end
    if (axi_down(cycle))
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI handshake signal high while the AXI interface is in reset");

    // A credit seen here was driven a cycle ago and sampled at this cycle's rising edge.
    if (ntf_credit && core_phase(cycle) == PHASE_UP)
      credit_phases[(cycle - core_rise - 3) % 4]++;

    if (cycle % 64 == 0)
      check(model.overdue(cycle));
  end

  // STEPS
  task automatic step(input int count = 1);
    repeat (count)
      @(negedge clk);
  endtask

  // AXI MASTER
  logic [31:0] shadow[logic [11:0]];
  bit axi_backpressure = 0;
  event write_accepted;
  event read_accepted;

  task automatic axi_tick();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  function automatic void clear_shadow();
    shadow.delete();
    shadow[REG_EPOCH] = 0;
    shadow[REG_KEY0] = 0;
    shadow[REG_KEY1] = 0;
    shadow[REG_KEY2] = 0;
    shadow[REG_KEY3] = 0;
    shadow[REG_FLOW_ID] = 0;
    shadow[REG_LOCATION] = 0;
  endfunction

  // A transfer takes place at the next axi_clk edge when valid and ready are both high here.
  task automatic perform_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int order, output logic [1:0] response, output bit completed);
    bit aw_done;
    bit w_done;
    int waited;
    completed = 0;
    response = 2'bxx;
    axi_tick();
    if (!axi_rst_n)
      return;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != ORDER_W_FIRST;
    s_axi_wvalid = order != ORDER_AW_FIRST;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      bit aw_fire;
      bit w_fire;
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      if (aw_fire && (w_fire || w_done) || w_fire && aw_done) begin
        ->write_accepted;
      end
      axi_tick();
      if (!axi_rst_n)
        return;
      if (aw_fire) begin
        s_axi_awvalid = 0;
        aw_done = 1;
      end
      if (w_fire) begin
        s_axi_wvalid = 0;
        w_done = 1;
      end
      if (aw_done && !w_done)
        s_axi_wvalid = 1;
      if (w_done && !aw_done)
        s_axi_awvalid = 1;
      s_axi_awaddr = s_axi_awvalid ? address : 12'($urandom);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("write of %h never accepted", address));
    end
    waited = 0;
    forever begin
      s_axi_bready = axi_backpressure ? ($urandom_range(3, 0) != 0) : 1'b1;
      if (s_axi_bvalid && s_axi_bready)
        break;
      axi_tick();
      if (!axi_rst_n)
        return;
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("no write response for %h", address));
    end
    response = s_axi_bresp;
    completed = 1;
  endtask

  task automatic perform_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit completed);
    int waited;
    completed = 0;
    response = 2'bxx;
    data = 'x;
    axi_tick();
    if (!axi_rst_n)
      return;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    forever begin
      bit fire;
      fire = s_axi_arready;
      if (fire)
        ->read_accepted;
      axi_tick();
      if (!axi_rst_n)
        return;
      if (fire)
        break;
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("read of %h never accepted", address));
    end
    s_axi_arvalid = 0;
    s_axi_araddr = 12'($urandom);
    waited = 0;
    forever begin
      s_axi_rready = axi_backpressure ? ($urandom_range(3, 0) != 0) : 1'b1;
      if (s_axi_rvalid && s_axi_rready)
        break;
      axi_tick();
      if (!axi_rst_n)
        return;
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("no read data for %h", address));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    completed = 1;
  endtask

  // Each channel has one server process, so the handshake code is elaborated once.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
  } axi_job_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
  } axi_reply_t;

  axi_job_t write_jobs[$];
  axi_job_t read_jobs[$];
  axi_reply_t write_replies[longint];
  axi_reply_t read_replies[longint];
  longint writes_asked = 0;
  longint writes_done = 0;
  longint reads_asked = 0;
  longint reads_done = 0;

  always begin
    @(negedge clk);
    while (write_jobs.size() > 0) begin
      axi_job_t job;
      axi_reply_t reply;
      job = write_jobs.pop_front();
      perform_write(job.address, job.data, job.strobe, job.order, reply.response, reply.completed);
      if (verbose)
        $display("cycle %0d: write %h data %h response %b%s", cycle, job.address, job.data, reply.response,
                 reply.completed ? "" : " cut by reset");
      reply.data = job.data;
      write_replies[writes_done] = reply;
      writes_done++;
    end
  end

  always begin
    @(negedge clk);
    while (read_jobs.size() > 0) begin
      axi_job_t job;
      axi_reply_t reply;
      job = read_jobs.pop_front();
      perform_read(job.address, reply.data, reply.response, reply.completed);
      if (verbose)
        $display("cycle %0d: read %h data %h response %b%s", cycle, job.address, reply.data, reply.response,
                 reply.completed ? "" : " cut by reset");
      read_replies[reads_done] = reply;
      reads_done++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response, output bit completed);
    axi_job_t job;
    longint ticket;
    job.address = address;
    job.data = data;
    job.strobe = strobe;
    job.order = order;
    ticket = writes_asked;
    writes_asked++;
    write_jobs.push_back(job);
    wait (writes_done > ticket);
    response = write_replies[ticket].response;
    completed = write_replies[ticket].completed;
    write_replies.delete(ticket);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    axi_job_t job;
    longint ticket;
    job.address = address;
    job.data = '0;
    job.strobe = '0;
    job.order = 0;
    ticket = reads_asked;
    reads_asked++;
    read_jobs.push_back(job);
    wait (reads_done > ticket);
    data = read_replies[ticket].data;
    response = read_replies[ticket].response;
    completed = read_replies[ticket].completed;
    read_replies.delete(ticket);
  endtask

  // A master drops its valids while its reset is low.
  task automatic idle_master();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
  endtask

  // STATUS
  typedef struct {
    bit sweep_busy;
    bit command_busy;
    int filter_count;
    int stash_count;
    int queue_count;
    int fifo_count;
  } status_t;

  int counters[COUNTERS];
  bit plain_misses;                         // no software insert or delete since the core reset

  // KEYS
  logic [103:0] null_basis[$];

  logic [103:0] anchors[$];                 // random keys keep out of these keys' buckets

  function automatic bit crowds_anchor(logic [103:0] key);
    foreach (anchors[i])
      for (int way = 0; way < WAYS; way++)
        if (bucket_of(key, way) == bucket_of(anchors[i], way))
          return 1;
    return 0;
  endfunction

  function automatic logic [103:0] random_key();
    logic [103:0] key;
    do
      key = {$urandom, $urandom, $urandom, 8'($urandom)};
    while (model.known(key) || crowds_anchor(key));
    return key;
  endfunction

  // RESPONSE MONITOR
  bit write_owed = 0;
  bit read_owed = 0;
  logic [19:0] dropped_ids[$];
  longint last_drop = 0;

  always @(write_accepted)
    write_owed = 1;

  always @(read_accepted)
    read_owed = 1;

  // Runs after the master has driven its ready signals for this edge, to avoid a race.
  always begin
    @(negedge clk);
    #0.02;
    if (axi_clk === 1'b0) begin
      // Responses may still leave in the cycles before the AXI reset takes hold.
      if (!(cycle >= axi_fall && cycle < axi_fall + 8)) begin
        if (s_axi_bvalid && !write_owed)
          fail("write response with no write outstanding");
        if (s_axi_rvalid && !read_owed)
          fail("read data with no read outstanding");
      end
      if (s_axi_bvalid && s_axi_bready)
        write_owed = 0;
      if (s_axi_rvalid && s_axi_rready)
        read_owed = 0;
      if (axi_down(cycle)) begin
        write_owed = 0;
        read_owed = 0;
      end
    end
    // Like the notify check, skip the cycles before a core reset takes hold, when a power-on word can leave.
    if (ntf_valid && ntf_data[25:24] == 2'(EVENT_DROPPED) && !(cycle >= core_fall && cycle < core_fall + 5)) begin
      dropped_ids.push_back(ntf_data[19:0]);
      last_drop = cycle;
    end
  end

  // BACKGROUND TRAFFIC
  bit traffic_on = 0;
  int traffic_spacing = 2;
  logic [103:0] traffic_keys[$];

  always begin
    step();
    if (traffic_on && send_queue.size() == 0) begin
      logic [103:0] key;
      if (traffic_keys.size() < 8 || $urandom_range(7, 0) == 0) begin
        key = random_key();
        traffic_keys.push_back(key);
      end else begin
        key = traffic_keys[$urandom_range(traffic_keys.size() - 1, 0)];
      end
      void'(send(key));
      step(traffic_spacing - 1);
    end
  end

  // COMMAND TRAFFIC
  bit commands_on = 0;

  // NEW-KEY STREAM
  // One lookup every two cycles, each of a key never seen before, except that the next stream_repeats lookups are
  // of stream_key.
  bit stream_on = 0;
  logic [103:0] stream_key = '0;
  int stream_repeats = 0;

  always begin
    step();
    if (stream_on && send_queue.size() == 0) begin
      if (stream_repeats > 0) begin
        void'(send(stream_key));
        stream_repeats--;
      end else begin
        void'(send(random_key()));
      end
      step();
    end
  end

  // PACED NOTIFY CREDITS
  // With credit_phase at 0 to 3 the counter block grants notify credits only in core cycles 4k+credit_phase. The
  // hold is set 10 ps after the falling edge, before the counter block samples it at the next one.
  localparam int CREDITS_HELD = -2;
  localparam int CREDITS_FREE = -1;

  int credit_phase = -1;

  always begin
    @(negedge clk);
    #0.01;
    if (credit_phase >= 0)
      notify_hold = (cycle - core_rise - 1) % 4 != credit_phase;
  end

  // A delete is rule 2 and takes the first notify slot freed. The command's B (16 cycles), the slot (8), the pass (9)
  // and two RESULT reads (40) come to about 75 cycles, so 200 leaves margin, and a delete that loses slots waits on.
  localparam int DELETE_BOUND = 200;

  // TESTS
  class sequencer;

    task automatic wait_outcome(input longint serial, output outcome_t outcome);
      int waited;
      waited = 0;
      while (!outcomes.exists(serial)) begin
        step();
        waited++;
        if (waited > 200)
          fail($sformatf("request %0d never issued or answered", serial));
      end
      outcome = outcomes[serial];
    endtask

    task automatic lookup(input logic [103:0] key, output bit hit, output logic [19:0] flow_id);
      outcome_t outcome;
      longint serial;
      serial = send(key);
      wait_outcome(serial, outcome);
      hit = outcome.hit;
      flow_id = outcome.flow_id;
      if (!outcome.accepted)
        fail($sformatf("lookup of key %h was not accepted", key));
    endtask

    task automatic drain_lookups();
      int waited;
      waited = 0;
      while (send_queue.size() > 0 || expected.size() > 0) begin
        step();
        waited++;
        if (waited > 2000)
          fail("lookups never drained");
      end
    endtask

    // Lookups until every key is live or dropped
    task automatic learn_keys(ref logic [103:0] keys[$], input int patience);
      longint start;
      bit waiting;
      start = cycle;
      foreach (keys[i]) begin
        void'(send(keys[i]));
        step(2);
      end
      do begin
        drain_lookups();
        step(60);
        waiting = 0;
        foreach (keys[i])
          if (!model.is_live(keys[i]) && !model.is_lost(keys[i])) begin
            waiting = 1;
            void'(send(keys[i]));
            step(2);
          end
        if (cycle > start + patience)
          fail($sformatf("keys not learned %0d cycles after their first lookup", patience));
      end while (waiting);
      drain_lookups();
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit completed;
      axi_write(address, data, strobe, $urandom_range(2, 0), response, completed);
      if (!completed)
        fail($sformatf("write of %h lost", address));
      if (!is_mapped(address)) begin
        if (response != RESP_SLVERR)
          fail($sformatf("write of unmapped address %h answered %b", address, response));
        return;
      end
      if (response != RESP_OKAY)
        fail($sformatf("write of %h answered %b", address, response));
      if (is_read_write(address))
        shadow[address] = apply_strobe(shadow[address], data, strobe) & register_mask(address);
      if (address == REG_EPOCH)
        model.epoch = shadow[REG_EPOCH];
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit completed;
      axi_read(address, data, response, completed);
      if (!completed)
        fail($sformatf("read of %h lost", address));
      if (!is_mapped(address)) begin
        if (response != RESP_SLVERR)
          fail($sformatf("read of unmapped address %h answered %b", address, response));
        return;
      end
      if (response != RESP_OKAY)
        fail($sformatf("read of %h answered %b", address, response));
      if (shadow.exists(address) && data !== shadow[address])
        fail($sformatf("register %h reads %h, written %h", address, data, shadow[address]));
    endtask

    task automatic read_status(output status_t status);
      logic [31:0] word;
      read_register(REG_STATUS, word);
      if ((word & ~32'h0F1F_F1F3) != 0)
        fail($sformatf("STATUS %h has reserved bits set", word));
      status.sweep_busy = word[0];
      status.command_busy = word[1];
      status.filter_count = word[8:4];
      status.stash_count = word[15:12];
      status.queue_count = word[20:16];
      status.fifo_count = word[27:24];
      if (status.filter_count > FILTER_DEPTH || status.stash_count > STASH_DEPTH
          || status.queue_count > RECIRC_DEPTH || status.fifo_count > FREE_ID_DEPTH)
        fail($sformatf("STATUS %h shows a count over its depth", word));
    endtask

    // Idle engine, drained notify link
    task automatic settle(input int filter_left = 0);
      status_t status;
      int polls;
      drain_lookups();
      polls = 0;
      forever begin
        read_status(status);
        if (!status.sweep_busy && !status.command_busy && status.queue_count == 0
            && status.filter_count == filter_left)
          break;
        polls++;
        if (polls > 2000)
          fail($sformatf("engine never idle: filter %0d queue %0d busy %0d", status.filter_count, status.queue_count,
                         status.command_busy));
        step(8);
      end
      step(150);
      if (!notify_hold && notify_held != 0)
        step(notify_drain + 20);
    endtask

    // The free-ID FIFO holds every ID sent and not yet learned, and its credits account for the rest.
    task automatic check_credits();
      status_t status;
      int expected_fifo;
      read_status(status);
      expected_fifo = ids_sent - model.learned_from_link;
      if (status.fifo_count != expected_fifo)
        fail($sformatf("free-ID FIFO holds %0d, the link sent %0d and %0d were learned", status.fifo_count, ids_sent,
                       model.learned_from_link));
      if (!id_hold && id_interval <= 4 && status.fifo_count + id_credits != FREE_ID_DEPTH)
        fail($sformatf("free-ID credits do not balance: FIFO %0d, credits held %0d", status.fifo_count, id_credits));
      if (!notify_hold && (notify_held != 0 || notify_owed != 0))
        fail($sformatf("notify link not drained: %0d held, %0d owed", notify_held, notify_owed));
    endtask

    task automatic read_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        logic [31:0] value;
        read_register(REG_LOOKUPS + 12'(4 * i), value);
        counters[i] = value;
      end
    endtask

    task automatic check_counters();
      read_counters();
      if (counters[CNT_LOOKUPS] != model.results)
        fail($sformatf("LOOKUPS %0d, %0d results seen", counters[CNT_LOOKUPS], model.results));
      if (counters[CNT_HITS] != model.hits)
        fail($sformatf("HITS %0d, %0d hits seen", counters[CNT_HITS], model.hits));
      if (counters[CNT_REQ_DROPPED] != req_dropped)
        fail($sformatf("REQ_DROPPED %0d, %0d requests sent one cycle after another", counters[CNT_REQ_DROPPED], req_dropped));
      if (counters[CNT_LEARNED] != model.notify_count[EVENT_LEARNED])
        fail($sformatf("LEARNED %0d, %0d LEARNED notifies", counters[CNT_LEARNED], model.notify_count[EVENT_LEARNED]));
      if (counters[CNT_FAILED] != model.notify_count[EVENT_DROPPED])
        fail($sformatf("FAILED %0d, %0d DROPPED notifies", counters[CNT_FAILED], model.notify_count[EVENT_DROPPED]));
      if (counters[CNT_DELETED] != model.notify_count[EVENT_DELETED])
        fail($sformatf("DELETED %0d, %0d DELETED notifies", counters[CNT_DELETED], model.notify_count[EVENT_DELETED]));
      if (model.filter_frozen) begin
        if (counters[CNT_MISS_REPEAT] != model.expected_repeat || counters[CNT_MISS_FULL] != model.expected_full)
          fail($sformatf("MISS_REPEAT %0d MISS_FULL %0d, expected %0d and %0d", counters[CNT_MISS_REPEAT],
                         counters[CNT_MISS_FULL], model.expected_repeat, model.expected_full));
      end else if (plain_misses) begin
        if (counters[CNT_MISS_REPEAT] + counters[CNT_MISS_FULL] + model.learned_from_link != model.misses)
          fail($sformatf("MISS_REPEAT %0d and MISS_FULL %0d with %0d flows learned do not add up to %0d misses",
                         counters[CNT_MISS_REPEAT], counters[CNT_MISS_FULL], model.learned_from_link, model.misses));
      end
      if (counters[CNT_STASHED] < counters[CNT_FAILED] && counters[CNT_FAILED] > 0 && counters[CNT_STASHED] < STASH_DEPTH)
        fail($sformatf("FAILED %0d with only %0d entries ever stashed", counters[CNT_FAILED], counters[CNT_STASHED]));
    endtask

    // SOFTWARE COMMANDS
    task automatic write_key(input logic [103:0] key);
      write_register(REG_KEY0, key[31:0]);
      write_register(REG_KEY1, key[63:32]);
      write_register(REG_KEY2, key[95:64]);
      write_register(REG_KEY3, {24'h0, key[103:96]});
    endtask

    task automatic wait_result(output int status);
      logic [31:0] word;
      int polls;
      polls = 0;
      forever begin
        read_register(REG_RESULT, word);
        if ((word & ~32'h0000_0071) != 0)
          fail($sformatf("RESULT %h has reserved bits set", word));
        if (!word[0])
          break;
        polls++;
        if (polls > 3000)
          fail("command never completed");
      end
      status = word[6:4];
    endtask

    task automatic issue_command(input logic [1:0] op);
      logic [1:0] response;
      bit completed;
      axi_write(REG_COMMAND, {30'h0, op}, 4'hF, $urandom_range(2, 0), response, completed);
      if (!completed)
        fail("command write lost");
      if (response != RESP_OKAY)
        fail($sformatf("command %0d answered %b", op, response));
    endtask

    task automatic software_insert(input logic [103:0] key, input logic [19:0] flow_id, output int status);
      write_key(key);
      write_register(REG_FLOW_ID, {12'h0, flow_id});
      model.insert_start(key, flow_id);
      plain_misses = 0;
      issue_command(OP_INSERT);
      wait_result(status);
      check(model.insert_done(key, status, cycle));
    endtask

    task automatic software_delete(input logic [103:0] key, output int status);
      write_key(key);
      model.delete_start(key);
      plain_misses = 0;
      issue_command(OP_DELETE);
      wait_result(status);
      check(model.delete_done(key, status, cycle));
    endtask

    task automatic table_read(input int way, input logic [8:0] bucket, output logic [127:0] word);
      int status;
      write_register(REG_LOCATION, {18'h0, 2'(way), 3'h0, bucket});
      issue_command(OP_READ);
      wait_result(status);
      if (status != STATUS_DONE)
        fail($sformatf("table read of way %0d bucket %0d ended with status %0d", way, bucket, status));
      for (int i = 0; i < 4; i++) begin
        logic [31:0] value;
        read_register(REG_WORD0 + 12'(4 * i), value);
        word[32 * i +: 32] = value;
      end
      check(model.table_word(way, bucket, word));
    endtask

    // Places of a key among its four buckets
    task automatic locate(input logic [103:0] key, output int places);
      places = 0;
      for (int way = 0; way < WAYS; way++) begin
        logic [127:0] word;
        table_read(way, bucket_of(key, way), word);
        if (word[127] && word[103:0] == key)
          places++;
      end
    endtask

    task automatic set_epoch(input int epoch);
      write_register(REG_EPOCH, epoch);
    endtask

    // RESETS
    task automatic core_reset(input int low_cycles = 16, input int offset = 0);
      step();
      cb_offset = offset;
      core_fall = cycle;
      core_rise = cycle + low_cycles;
      rst_n = 1'b0;
      foreach (expected[i]) begin
        expected[i].maybe = 1;
        expected[i].modeled = 0;
      end
      model.core_reset(cycle);
      model.count_from = core_rise - 1;
      req_dropped = 0;
      result_parity = -1;
      reset_credits = 0;
      plain_misses = 1;
      step(low_cycles);
      id_base = id_base + 20'h10000;
      rst_n = 1'b1;
    endtask

    task automatic axi_reset(input int low_axi_cycles = 8);
      axi_tick();
      idle_master();
      axi_rst_n = 1'b0;
      axi_fall = cycle;
      axi_rise = cycle + 2 * low_axi_cycles;
      repeat (low_axi_cycles)
        axi_tick();
      axi_rst_n = 1'b1;
      clear_shadow();
      model.axi_reset();
    endtask

    task automatic both_resets();
      fork
        core_reset(16, $urandom_range(8, 0) - 4);
        axi_reset(8);
      join
    endtask

    task automatic power_on();
      idle_master();
      clear_shadow();
      core_fall = 0;
      core_rise = 20;
      axi_fall = 0;
      axi_rise = 20;
      model.core_reset(0);
      model.count_from = 19;
      plain_misses = 1;
      step(20);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      step(4);
    endtask

    task automatic wait_sweep();
      status_t status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > 400)
          fail("clear sweep never ended");
      end while (status.sweep_busy);
    endtask

    // Keys sharing all four buckets
    function automatic void colliding_keys(input int count, ref logic [103:0] keys[$]);
      logic [103:0] base;
      if (null_basis.size() == 0)
        collision_basis(null_basis);
      base = random_key();
      anchors.push_back(base);
      keys.delete();
      while (keys.size() < count) begin
        logic [103:0] key;
        bit fresh;
        key = base;
        foreach (null_basis[i])
          if ($urandom_range(1, 0) == 1)
            key ^= null_basis[i];
        fresh = !model.known(key);
        foreach (keys[i])
          if (keys[i] == key)
            fresh = 0;
        if (!fresh)
          continue;
        for (int way = 0; way < WAYS; way++)
          if (bucket_of(key, way) != bucket_of(base, way))
            $fatal(1, "H3 null space vector changes way %0d", way);
        keys.push_back(key);
      end
    endfunction

    // Keys sharing one bucket of one way
    function automatic void bucket_keys(input int way, input logic [8:0] bucket, input int count, ref logic [103:0] keys[$]);
      keys.delete();
      while (keys.size() < count) begin
        logic [103:0] key;
        key = random_key();
        if (bucket_of(key, way) == bucket)
          keys.push_back(key);
      end
    endfunction

    // Requests near the release must be refused up to some cycle and accepted from then on.
    task automatic check_release(input longint first_serial, input longint last_serial);
      bit accepted_once;
      accepted_once = 0;
      for (longint serial = first_serial; serial < last_serial; serial++) begin
        if (!outcomes.exists(serial))
          continue;
        if (outcomes[serial].accepted)
          accepted_once = 1;
        else if (accepted_once)
          fail($sformatf("request %0d refused after an earlier one was accepted at the reset release", serial));
      end
    endtask

    task automatic lookup_all(ref logic [103:0] keys[$]);
      foreach (keys[i]) begin
        void'(send(keys[i]));
        step(2);
      end
      drain_lookups();
    endtask

    // WORKLOAD
    task automatic test_workload();
      logic [103:0] live[$];
      logic [103:0] waiting[$];
      longint waiting_since[$];
      longint fill_start;
      longint fill_end;
      longint first_serial;
      longint last_serial;
      outcome_t first_outcome;
      outcome_t last_outcome;
      int requests;
      int steady_requests;
      real learn_interval;
      real lookup_interval;
      status_t status;

      watchdog_limit = 100000;
      notify_depth = 12;
      notify_drain = 4;
      power_on();
      wait_sweep();
      set_epoch(3);

      // FILL TO 85 PERCENT
      section("fill to 85 percent");
      fill_start = cycle;
      requests = 0;
      while (model.learned_from_link < TARGET_FLOWS) begin
        logic [103:0] key;
        bit chosen;
        for (int i = waiting.size() - 1; i >= 0; i--)
          if (model.is_live(waiting[i]) || model.is_lost(waiting[i])) begin
            if (model.is_live(waiting[i]))
              live.push_back(waiting[i]);
            waiting.delete(i);
            waiting_since.delete(i);
          end
        chosen = 0;
        if (waiting.size() > 0 && cycle - waiting_since[0] >= 48) begin
          key = waiting.pop_front();
          void'(waiting_since.pop_front());
          waiting.push_back(key);
          waiting_since.push_back(cycle);
          chosen = 1;
        end else if (waiting.size() < 14 && model.pending_count() < 14
                     && model.learned_from_link + waiting.size() < TARGET_FLOWS + 4) begin
          key = random_key();
          waiting.push_back(key);
          waiting_since.push_back(cycle);
          chosen = 1;
        end else if (live.size() > 0) begin
          key = live[$urandom_range(live.size() - 1, 0)];
          chosen = model.is_live(key);
        end
        if (chosen) begin
          void'(send(key));
          requests++;
          if (requests % 499 == 0)
            void'(send(key));
        end
        step(requests % 301 == 0 ? 3 : 2);
        if (cycle > fill_start + 60000)
          fail($sformatf("only %0d flows learned in %0d cycles", model.learned_from_link, cycle - fill_start));
      end
      fill_end = cycle;
      learn_interval = real'(fill_end - fill_start) / real'(TARGET_FLOWS);

      // STEADY LOOKUPS
      section("steady lookups");
      drain_lookups();
      foreach (waiting[i])
        live.push_back(waiting[i]);
      waiting.delete();
      steady_requests = 2000;
      for (int i = 0; i < steady_requests; i++) begin
        logic [103:0] key;
        longint serial;
        key = live[$urandom_range(live.size() - 1, 0)];
        if ($urandom_range(49, 0) == 0 && model.pending_count() < 12) begin
          key = random_key();
          live.push_back(key);
        end
        serial = send(key);
        if (i == 0)
          first_serial = serial;
        last_serial = serial;
        step(2);
      end
      drain_lookups();
      first_outcome = outcomes[first_serial];
      last_outcome = outcomes[last_serial];
      lookup_interval = real'(last_outcome.cycle - first_outcome.cycle) / real'(steady_requests - 1);

      // FINAL SWEEP
      section("final sweep");
      settle();
      check_counters();
      check_credits();
      model.expire(cycle);
      foreach (live[i])
        if (!model.is_lost(live[i])) begin
          void'(send(live[i]));
          step(2);
        end
      settle();
      check_counters();
      check_credits();
      if (counters[CNT_MISS_FULL] != 0)
        fail($sformatf("MISS_FULL %0d although the bench never had 16 keys pending", counters[CNT_MISS_FULL]));
      if (model.untied_ids() != 0)
        fail($sformatf("%0d LEARNED flow IDs belong to no key that was looked up", model.untied_ids()));

      // TABLE CONTENTS
      section("table contents");
      read_status(status);
      for (int i = 0; i < 12; i++) begin
        logic [103:0] key;
        int places;
        key = live[$urandom_range(live.size() - 1, 0)];
        if (!model.is_live(key))
          continue;
        locate(key, places);
        if (places > 1 || places == 0 && status.stash_count == 0)
          fail($sformatf("key %h stands in %0d of its buckets, stash %0d", key, places, status.stash_count));
      end

      $display("occupancy %0d flows, moves %0d, stashed %0d, failed %0d, repeats %0d, stash %0d", model.live_count(),
               counters[CNT_MOVES], counters[CNT_STASHED], counters[CNT_FAILED], counters[CNT_MISS_REPEAT],
               status.stash_count);
      $display("FIGURE lookup_latency %0d", worst_latency);
      $display("FIGURE lookup_interval %.3f", lookup_interval);
      $display("FIGURE learn_interval %.2f", learn_interval);
      $display("FIGURE recirc_depth %0d", RECIRC_DEPTH);
    endtask

    // COLLISIONS
    // Insert into a full collision set, reporting a drop of the new key itself
    task automatic insert_colliding(input logic [103:0] key, output bit dropped);
      bit hit;
      logic [19:0] flow_id;
      int drops;
      drops = dropped_ids.size();
      void'(send(key));
      settle();
      dropped = 0;
      for (int i = drops; i < dropped_ids.size(); i++)
        if (!model.is_bound(dropped_ids[i]))
          dropped = 1;
      if (!dropped) begin
        lookup(key, hit, flow_id);
        if (!hit)
          fail($sformatf("colliding key %h not learned", key));
      end
    endtask

    task automatic check_stash(input int expected_count);
      status_t status;
      read_status(status);
      if (status.stash_count != expected_count)
        fail($sformatf("stash holds %0d entries, expected %0d", status.stash_count, expected_count));
    endtask

    // Live keys of a full collision set must fill the four buckets and the stash with the rest.
    task automatic check_collision_set(ref logic [103:0] keys[$]);
      status_t status;
      int live;
      logic [103:0] present[$];
      foreach (keys[i])
        if (model.is_live(keys[i]))
          present.push_back(keys[i]);
      lookup_all(present);
      live = 0;
      foreach (keys[i])
        if (model.is_live(keys[i]))
          live++;
      for (int way = 0; way < WAYS; way++) begin
        logic [127:0] word;
        table_read(way, bucket_of(keys[0], way), word);
        if (live >= WAYS && !word[127])
          fail($sformatf("way %0d bucket of a full collision set is empty", way));
      end
      read_status(status);
      if (live > WAYS && status.stash_count != live - WAYS)
        fail($sformatf("%0d colliding keys live with %0d stash entries", live, status.stash_count));
    endtask

    task automatic test_collisions();
      logic [103:0] keys[$];
      logic [103:0] one_way[$];
      logic [103:0] single;
      bit hit;
      bit dropped;
      logic [19:0] flow_id;
      int status;
      int places;

      watchdog_limit = 80000;
      power_on();
      wait_sweep();
      set_epoch(1);
      colliding_keys(18, keys);

      // ONE KEY
      section("one key");
      single = random_key();
      for (int i = 0; i < 8; i++) begin
        void'(send(single));
        step(2);
      end
      drain_lookups();
      step(60);
      lookup(single, hit, flow_id);
      if (!hit)
        fail("repeated key not learned");

      // ONE BUCKET OF ONE WAY
      section("one bucket of one way");
      bucket_keys(2, bucket_of(keys[0], 2) + 9'd1, 6, one_way);
      learn_keys(one_way, 2000);
      settle();
      check_stash(0);
      foreach (one_way[i]) begin
        locate(one_way[i], places);
        if (places != 1)
          fail($sformatf("key %h sharing one bucket stands in %0d places", one_way[i], places));
      end
      check_counters();

      // FOUR WAYS, FILLING THE STASH
      section("four ways, filling the stash");
      for (int i = 0; i < WAYS + STASH_DEPTH; i++) begin
        insert_colliding(keys[i], dropped);
        if (dropped)
          fail($sformatf("colliding key %0d dropped with the stash not full", i));
        check_stash(i + 1 > WAYS ? i + 1 - WAYS : 0);
      end
      read_counters();
      if (counters[CNT_STASHED] != STASH_DEPTH || counters[CNT_FAILED] != 0)
        fail($sformatf("STASHED %0d FAILED %0d after filling the stash", counters[CNT_STASHED], counters[CNT_FAILED]));
      check_collision_set(keys);

      // STASH FULL
      section("stash full");
      insert_colliding(keys[12], dropped);
      check_stash(STASH_DEPTH);
      read_counters();
      if (counters[CNT_FAILED] != 1 || dropped_ids.size() != 1)
        fail($sformatf("FAILED %0d with %0d DROPPED notifies after overfilling the stash", counters[CNT_FAILED],
                       dropped_ids.size()));
      check_collision_set(keys);

      // BUCKET FREED, STASH RETRY
      section("bucket freed, stash retry");
      begin
        logic [127:0] word;
        table_read(1, bucket_of(keys[0], 1), word);
        software_delete(word[103:0], status);
        if (status != STATUS_DONE)
          fail("delete of a bucket holder did not complete");
        settle();
        check_stash(STASH_DEPTH - 1);
        table_read(1, bucket_of(keys[0], 1), word);
        if (!word[127])
          fail("stash retry left the freed bucket empty");
      end

      // STASH ENTRY DELETED
      section("stash entry deleted");
      foreach (keys[i])
        if (model.is_live(keys[i])) begin
          locate(keys[i], places);
          if (places == 0) begin
            software_delete(keys[i], status);
            if (status != STATUS_DONE)
              fail("delete of a stash entry did not complete");
            break;
          end
        end
      settle();
      check_stash(STASH_DEPTH - 2);
      check_collision_set(keys);

      // STASH REFILLED
      section("stash refilled");
      for (int i = 13; i < 16; i++)
        insert_colliding(keys[i], dropped);
      check_collision_set(keys);
      check_counters();
      check_credits();
      read_counters();
      $display("collisions: moves %0d, stashed %0d, failed %0d", counters[CNT_MOVES], counters[CNT_STASHED],
               counters[CNT_FAILED]);
    endtask

    // SOFTWARE
    task automatic check_read_only(input logic [11:0] address, input logic [31:0] expected);
      logic [31:0] value;
      write_register(address, 32'hFFFF_FFFF);
      read_register(address, value);
      if (value !== expected)
        fail($sformatf("read-only register %h reads %h, expected %h", address, value, expected));
    endtask

    task automatic test_software();
      logic [103:0] key;
      logic [103:0] pending[$];
      logic [103:0] extra;
      logic [31:0] value;
      logic [127:0] word;
      logic [1:0] response;
      bit completed;
      bit hit;
      logic [19:0] flow_id;
      int status;
      int places;
      status_t engine;

      watchdog_limit = 80000;
      power_on();
      wait_sweep();

      // REGISTER MAP
      section("register map");
      check_read_only(REG_VERSION, VERSION_VALUE);
      check_read_only(REG_LOOKUPS, 0);
      check_read_only(REG_DELETED, 0);
      check_read_only(REG_WORD0 + 12'h4, 0);
      check_read_only(REG_RESULT, 0);
      read_register(REG_COMMAND, value);
      if (value != 0)
        fail($sformatf("COMMAND reads %h", value));
      foreach (shadow[address])
        for (int i = 0; i < 3; i++) begin
          write_register(address, $urandom, 4'($urandom));
          read_register(address, value);
        end
      for (int order = 0; order < 3; order++) begin
        axi_write(REG_KEY1, 32'hA5A5_0000 + order, 4'hF, order, response, completed);
        if (response != RESP_OKAY)
          fail($sformatf("write in order %0d answered %b", order, response));
        shadow[REG_KEY1] = 32'hA5A5_0000 + order;
        read_register(REG_KEY1, value);
      end
      begin
        logic [11:0] unmapped[5] = '{12'h00C, 12'h068, 12'h080, 12'h3FC, 12'hFFC};
        foreach (unmapped[i]) begin
          write_register(unmapped[i], $urandom);
          read_register(unmapped[i], value);
        end
      end
      axi_backpressure = 1;
      fork
        read_register(REG_VERSION, value);
        write_register(REG_KEY2, 32'h1234_5678);
      join
      read_register(REG_KEY2, value);
      axi_backpressure = 0;

      // INSERT, READ, DELETE
      section("insert, read, delete");
      set_epoch(5);
      key = random_key();
      software_insert(key, 20'hF0001, status);
      if (status != STATUS_DONE)
        fail($sformatf("software insert ended with status %0d", status));
      lookup(key, hit, flow_id);
      settle();
      if (model.notify_count[EVENT_LEARNED] != 1)
        fail("software insert sent no LEARNED notify");
      locate(key, places);
      if (places != 1)
        fail($sformatf("inserted key stands in %0d buckets", places));
      software_insert(key, 20'hF0002, status);
      if (status != STATUS_PRESENT)
        fail($sformatf("second insert of a key ended with status %0d", status));
      software_delete(key, status);
      if (status != STATUS_DONE)
        fail($sformatf("delete ended with status %0d", status));
      locate(key, places);
      if (places != 0)
        fail("deleted key still in the table");
      software_delete(random_key(), status);
      if (status != STATUS_NOT_FOUND)
        fail($sformatf("delete of an unknown key ended with status %0d", status));
      table_read($urandom_range(3, 0), 9'($urandom), word);

      // TABLE READS UNDER LOOKUPS
      section("table reads under lookups");
      pending.delete();
      for (int i = 0; i < 8; i++)
        pending.push_back(random_key());
      learn_keys(pending, 2000);
      traffic_keys = pending;
      traffic_on = 1;
      foreach (pending[i])
        for (int way = 0; way < WAYS; way++) begin
          table_read(way, bucket_of(pending[i], way), word);
          table_read(way, bucket_of(pending[i], way) ^ 9'h100, word);
        end
      traffic_on = 0;
      drain_lookups();

      // LEARNED FLOW UNDER SOFTWARE
      section("learned flow under software");
      set_epoch(6);
      pending.delete();
      pending.push_back(random_key());
      learn_keys(pending, 1000);
      locate(pending[0], places);
      if (places != 1)
        fail("learned key not found by a table read");
      software_insert(pending[0], 20'hF0003, status);
      if (status != STATUS_PRESENT)
        fail($sformatf("insert of a learned key ended with status %0d", status));
      software_delete(pending[0], status);
      if (status != STATUS_DONE)
        fail($sformatf("delete of a learned key ended with status %0d", status));
      lookup(pending[0], hit, flow_id);
      if (hit)
        fail("deleted key hits");

      // BACK TO BACK REQUESTS
      section("back to back requests");
      key = random_key();
      void'(send(key));
      void'(send(key));
      step(4);
      void'(send(key));
      void'(send(key));
      void'(send(key));
      settle();
      check_counters();
      check_credits();

      // COMMAND DURING THE SWEEP
      section("command during the sweep");
      id_hold = 1;
      learn_bound = 0;
      core_reset(16, 0);
      key = random_key();
      write_key(key);
      write_register(REG_FLOW_ID, 20'hF0010);
      model.insert_start(key, 20'hF0010);
      issue_command(OP_INSERT);
      read_register(REG_RESULT, value);
      if (!value[0])
        fail("command taken during the clear sweep does not show busy");
      axi_write(REG_COMMAND, 32'h2, 4'hF, ORDER_TOGETHER, response, completed);
      if (response != RESP_SLVERR)
        fail($sformatf("command written while busy answered %b", response));
      wait_result(status);
      check(model.insert_done(key, status, cycle));
      if (status != STATUS_DONE)
        fail($sformatf("insert during the sweep ended with status %0d", status));
      lookup(key, hit, flow_id);

      // TAKE-OVER AND PENDING DELETE WITHOUT FREE IDS
      // Three older misses put the taken-over key in filter entry 3.
      section("take-over and pending delete without free ids");
      model.filter_frozen = 1;
      pending.delete();
      for (int i = 0; i < 3; i++)
        pending.push_back(random_key());
      lookup_all(pending);
      key = random_key();
      void'(send(key));
      step(2);
      void'(send(key));
      settle(4);
      software_insert(key, 20'hF0011, status);
      if (status != STATUS_DONE)
        fail($sformatf("take-over of a pending key ended with status %0d", status));
      lookup(key, hit, flow_id);
      key = random_key();
      void'(send(key));
      settle(4);
      software_delete(key, status);
      if (status != STATUS_DONE)
        fail($sformatf("delete of a pending key ended with status %0d", status));
      foreach (pending[i]) begin
        software_delete(pending[i], status);
        if (status != STATUS_DONE)
          fail($sformatf("delete of pending key %0d ended with status %0d", i, status));
      end
      settle(0);

      // FULL FILTER AND RETRY
      section("full filter and retry");
      pending.delete();
      for (int i = 0; i < FILTER_DEPTH + 2; i++)
        pending.push_back(random_key());
      foreach (pending[i]) begin
        void'(send(pending[i]));
        step(2);
      end
      void'(send(pending[3]));
      step(2);
      settle(FILTER_DEPTH);
      extra = random_key();
      software_insert(extra, 20'hF0012, status);
      if (status != STATUS_RETRY)
        fail($sformatf("insert with the filter full ended with status %0d", status));
      software_delete(pending[5], status);
      if (status != STATUS_DONE)
        fail($sformatf("delete of a pending key with the filter full ended with status %0d", status));
      settle(FILTER_DEPTH - 1);
      software_insert(extra, 20'hF0012, status);
      if (status != STATUS_DONE)
        fail($sformatf("insert after a pending delete ended with status %0d", status));
      settle(FILTER_DEPTH - 1);
      check_counters();

      // IDS RETURN
      section("ids return");
      model.filter_frozen = 0;
      id_hold = 0;
      learn_bound = 1500;
      pending.delete(5);
      learn_keys(pending, 3000);
      settle();
      check_counters();
      check_credits();
    endtask

    // CREDITS
    task automatic test_credits();
      logic [103:0] burst[$];
      logic [103:0] set[$];
      logic [127:0] word;
      int learned;
      status_t status;

      watchdog_limit = 60000;
      notify_depth = 4;
      notify_hold = 1;
      power_on();
      wait_sweep();

      // NOTIFY FIFO FILLED EXACTLY
      // A table read between the seventh and eighth commit must not hold back the eighth.
      section("notify fifo filled exactly");
      learn_bound = 0;
      model.notify_bound = 1000000;
      for (int i = 0; i < NOTIFY_FIFO_DEPTH - 1; i++)
        set.push_back(random_key());
      learn_keys(set, 2000);
      table_read(0, bucket_of(set[0], 0), word);
      set.delete();
      set.push_back(random_key());
      learn_keys(set, 2000);
      set.delete();
      set.push_back(random_key());
      lookup_all(set);
      step(200);
      read_counters();
      read_status(status);
      if (counters[CNT_LEARNED] != NOTIFY_FIFO_DEPTH || status.filter_count != 1)
        fail($sformatf("LEARNED %0d with %0d keys pending and no notify credit, expected %0d and 1",
                       counters[CNT_LEARNED], status.filter_count, NOTIFY_FIFO_DEPTH));

      // NOTIFY CREDITS WITHHELD
      section("notify credits withheld");
      for (int group = 0; group < 3; group++) begin
        colliding_keys(6, set);
        foreach (set[i])
          burst.push_back(set[i]);
      end
      for (int i = 0; i < 20; i++)
        burst.push_back(random_key());
      burst.shuffle();
      lookup_all(burst);
      step(1500);
      if (notifies_seen != 0)
        fail("notify sent with no credit");
      lookup_all(burst);
      step(200);
      read_counters();
      if (counters[CNT_LEARNED] + counters[CNT_FAILED] != NOTIFY_FIFO_DEPTH)
        fail($sformatf("%0d entries that notify committed with no notify credit, the FIFO holds %0d",
                       counters[CNT_LEARNED] + counters[CNT_FAILED], NOTIFY_FIFO_DEPTH));
      notify_hold = 0;
      learn_bound = 1500;
      model.notify_bound = 400;
      learn_keys(burst, 8000);
      settle();
      read_status(status);
      if (status.stash_count != 6)
        fail($sformatf("three sets of six colliding keys leave %0d stash entries", status.stash_count));
      check_counters();
      check_credits();

      // SLOW FREE-ID SUPPLY
      section("slow free-id supply");
      id_interval = 25;
      core_reset(16, 2);
      wait_sweep();
      learn_bound = 0;
      burst.delete();
      for (int i = 0; i < 30; i++)
        burst.push_back(random_key());
      lookup_all(burst);
      learn_bound = 30 * 25 + 800;
      learn_keys(burst, 30 * 25 * 3 + 2000);
      settle();
      if (model.learned_from_link != 30)
        fail($sformatf("%0d flows learned from the link, 30 expected", model.learned_from_link));
      if (model.untied_ids() != 0)
        fail($sformatf("%0d LEARNED flow IDs belong to no key that was looked up", model.untied_ids()));
      check_counters();
      check_credits();
    endtask

    // QUEUE HALF FULL
    // The queue's pick is registered, so a notify slot that frees at a read slot edge (its word on ntf_valid in
    // core cycle 4k+2) reaches a waiting new insert one slot before the move at count 8.
    function automatic bit insert_first(int queue, int pending, longint word_cycle);
      if (pending == 0 || queue >= RECIRC_DEPTH)
        return 0;
      if (2 * queue <= RECIRC_DEPTH)
        return 1;
      return word_cycle % 4 == 2;
    endfunction

    // One notify credit into a full notify FIFO, with every unstarted queue entry a move at count 8 and the stash
    // full. Phase is the core cycle, modulo 8, in which the freed word is aimed to leave.
    task automatic single_credit(input int phase, ref int queue, ref int pending, ref logic [103:0] keys[$],
                                 ref int next_key, ref int phases_over_half[4]);
      status_t status;
      int learned;
      int failed;
      int seen;
      int waited;
      longint word_cycle;
      bit expected;
      bit inserted;
      string outcome;

      read_status(status);
      if (status.queue_count != queue || status.filter_count != pending || status.stash_count != STASH_DEPTH)
        fail($sformatf("before the credit: queue %0d filter %0d stash %0d, expected %0d, %0d and %0d",
                       status.queue_count, status.filter_count, status.stash_count, queue, pending, STASH_DEPTH));
      read_counters();
      learned = counters[CNT_LEARNED];
      failed = counters[CNT_FAILED];

      // The counter block grants at the next negedge, and the word leaves three cycles after the port samples it.
      while ((cycle + 2 - core_rise) % 8 != phase)
        step();
      seen = notifies_seen;
      #0.01;
      notify_hold = 0;
      step();
      #0.01;
      notify_hold = 1;
      waited = 0;
      while (notifies_seen == seen) begin
        step();
        waited++;
        if (waited > 20)
          fail("no notify word after a single credit");
      end
      word_cycle = notify_cycle - core_rise - 2;  // core cycle in which ntf_valid is sampled high
      if (notifies_seen != seen + 1)
        fail("a single credit sent more than one notify word");
      expected = insert_first(queue, pending, word_cycle);

      step(200);
      read_counters();
      if (counters[CNT_LEARNED] == learned + 1 && counters[CNT_FAILED] == failed)
        inserted = 1;
      else if (counters[CNT_LEARNED] == learned && counters[CNT_FAILED] == failed + 1)
        inserted = 0;
      else
        fail($sformatf("one notify slot gave %0d LEARNED and %0d FAILED", counters[CNT_LEARNED] - learned,
                       counters[CNT_FAILED] - failed));
      if (2 * queue > RECIRC_DEPTH)
        phases_over_half[word_cycle % 4]++;
      outcome = inserted ? "new insert" : "move at count 8";
      $display("%s cycle %0d: queue %0d, word in core cycle %0d (4k+%0d), %s", test_name, cycle, queue, word_cycle,
               word_cycle % 4, outcome);
      if (inserted != expected)
        fail($sformatf("%s took the notify slot with the queue at %0d of %0d, word in core cycle %0d", outcome, queue,
                       RECIRC_DEPTH, word_cycle));

      // A new insert's victim moves on until it too waits at count 8.
      if (inserted) begin
        queue++;
        pending--;
      end else begin
        queue--;
      end
      read_status(status);
      if (status.queue_count != queue || status.filter_count != pending)
        fail($sformatf("after the credit: queue %0d filter %0d, expected %0d and %0d", status.queue_count,
                       status.filter_count, queue, pending));
      if (pending == 0) begin
        void'(send(keys[next_key]));
        next_key++;
        pending = 1;
        drain_lookups();
        step(20);
      end
    endtask

    task automatic test_queue_half_full();
      logic [103:0] keys[$];
      logic [103:0] used[$];
      logic [103:0] spare[$];
      logic [127:0] word;
      status_t status;
      int spent;
      int next_key;
      int queue;
      int pending;
      int phases_over_half[4];
      int live;

      watchdog_limit = 60000;
      notify_depth = 8;
      power_on();
      wait_sweep();
      colliding_keys(48, keys);

      // FOUR WAYS AND THE STASH
      section("four ways and the stash");
      for (int i = 0; i < WAYS + STASH_DEPTH; i++)
        used.push_back(keys[i]);
      learn_keys(used, 6000);
      settle();
      check_stash(STASH_DEPTH);
      read_counters();
      if (counters[CNT_FAILED] != 0)
        fail($sformatf("FAILED %0d while the stash filled", counters[CNT_FAILED]));

      // ENGINE CREDITS SPENT
      // Flows outside the set use up the credits that the engine holds, so the notify FIFO alone limits learning.
      section("engine credits spent");
      notify_hold = 1;
      step(notify_drain + 10);
      spent = notify_depth - notify_held - notify_owed;
      for (int i = 0; i < spent; i++)
        spare.push_back(random_key());
      learn_keys(spare, 3000);
      step(notify_drain + 10);
      if (notify_held + notify_owed != notify_depth)
        fail($sformatf("engine still holds %0d notify credits", notify_depth - notify_held - notify_owed));

      // QUEUE OVER HALF FULL
      // Eight new inserts fill the notify FIFO, and their chains stop at count 8 with no notify slot or stash
      // entry left. The ninth key waits in the filter.
      section("queue over half full");
      learn_bound = 0;
      model.notify_bound = 1000000;
      next_key = WAYS + STASH_DEPTH;
      for (int i = 0; i <= NOTIFY_FIFO_DEPTH; i++) begin
        void'(send(keys[next_key]));
        next_key++;
        step(2);
      end
      drain_lookups();
      step(600);
      queue = NOTIFY_FIFO_DEPTH;
      pending = 1;
      read_status(status);
      if (status.queue_count != queue || status.filter_count != pending || status.stash_count != STASH_DEPTH)
        fail($sformatf("stalled with queue %0d filter %0d stash %0d, expected %0d, 1 and %0d", status.queue_count,
                       status.filter_count, status.stash_count, queue, STASH_DEPTH));
      if (2 * queue <= RECIRC_DEPTH)
        fail($sformatf("queue of %0d is not over half of %0d", queue, RECIRC_DEPTH));

      // EVERY PHASE OF THE CREDIT
      section("every phase of the credit");
      for (int phase = 0; phase < 4; phase++) begin
        while (2 * queue <= RECIRC_DEPTH)
          single_credit(phase, queue, pending, keys, next_key, phases_over_half);
        single_credit(phase, queue, pending, keys, next_key, phases_over_half);
      end
      foreach (phases_over_half[i])
        if (phases_over_half[i] == 0)
          fail($sformatf("no credit with its word in core cycle 4k+%0d while the queue was over half full", i));

      // QUEUE FILLED
      section("queue filled");
      while (queue < RECIRC_DEPTH)
        single_credit(2, queue, pending, keys, next_key, phases_over_half);
      single_credit(6, queue, pending, keys, next_key, phases_over_half);
      if (queue != RECIRC_DEPTH - 1)
        fail($sformatf("full queue gave way to a new insert, queue now %0d", queue));

      // NEAR FULL
      // New inserts at two and one free entries, at both parities of the read slot
      section("near full");
      for (int round = 0; round < 4; round++) begin
        single_credit(round % 2 == 0 ? 0 : 4, queue, pending, keys, next_key, phases_over_half);
        single_credit(round % 2 == 0 ? 2 : 6, queue, pending, keys, next_key, phases_over_half);
        single_credit(round % 2 == 0 ? 6 : 2, queue, pending, keys, next_key, phases_over_half);
        single_credit(round % 2 == 0 ? 4 : 0, queue, pending, keys, next_key, phases_over_half);
      end

      // CREDITS RETURNED
      // Every queue entry parks or drops once notifies flow, so each learned key of the set is in a bucket, in the
      // stash or dropped.
      section("credits returned");
      notify_hold = 0;
      settle();
      for (int way = 0; way < WAYS; way++) begin
        table_read(way, bucket_of(keys[0], way), word);
        if (!word[127])
          fail($sformatf("way %0d bucket of the set is empty", way));
      end
      check_stash(STASH_DEPTH);
      read_counters();
      live = counters[CNT_LEARNED] - spent - counters[CNT_FAILED];
      if (live != WAYS + STASH_DEPTH)
        fail($sformatf("LEARNED %0d less FAILED %0d and %0d flows outside the set leaves %0d keys, the set holds %0d",
                       counters[CNT_LEARNED], counters[CNT_FAILED], spent, live, WAYS + STASH_DEPTH));

      // Every flow ID learned belongs to a key that hits or was dropped.
      used.delete();
      for (int i = 0; i < next_key; i++)
        used.push_back(keys[i]);
      learn_bound = 1500;
      model.notify_bound = 400;
      learn_keys(used, 20000);
      settle();
      check_collision_set(used);
      check_counters();
      check_credits();
      if (model.untied_ids() != 0)
        fail($sformatf("%0d LEARNED flow IDs belong to no key that was looked up", model.untied_ids()));
      read_counters();
      $display("queue half full: moves %0d, stashed %0d, failed %0d, learned %0d", counters[CNT_MOVES],
               counters[CNT_STASHED], counters[CNT_FAILED], counters[CNT_LEARNED]);
    endtask

    // DELETES AND NOTIFY SLOTS
    int missed_cases = 0;

    // The stream and the credits change only through these two tasks. Verilator 5.046 dropped the first of two
    // writes to one bench variable in a task when a loop with waits stood between them.
    task automatic stream_lookups(input bit on);
      stream_on = on;
    endtask

    task automatic notify_credits(input int mode);
      credit_phase = mode < 0 ? -1 : mode;
      notify_hold = mode != CREDITS_FREE;
    endtask

    // A case that fails is reported and the run goes on, so that one run shows every case.
    task automatic miss_case(input string reason);
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, reason);
      missed_cases++;
    endtask

    // Polls RESULT until busy falls or the bound from start has passed.
    task automatic poll_result(input longint start, input int bound, output int status, output bit done);
      logic [31:0] word;
      done = 0;
      status = STATUS_NONE;
      do begin
        read_register(REG_RESULT, word);
        if (!word[0]) begin
          done = 1;
          status = word[6:4];
        end
      end while (!done && cycle <= start + bound);
    endtask

    // One credit, in core cycle 4k+phase, with the counter block otherwise keeping every credit.
    task automatic single_notify_credit(input int phase, output longint credit_cycle, output int word_index);
      int seen;
      int waited;
      while ((cycle - core_rise - 1) % 4 != phase)
        step();
      seen = notifies_seen;
      #0.01;
      notify_credits(CREDITS_FREE);
      step();
      #0.01;
      notify_credits(CREDITS_HELD);
      credit_cycle = cycle - core_rise - 2;
      waited = 0;
      while (notifies_seen == seen) begin
        step();
        waited++;
        if (waited > 20)
          fail("no notify word after a single credit");
      end
      step(4);
      if (notifies_seen != seen + 1)
        fail("a single credit sent more than one notify word");
      word_index = seen;
    endtask

    // Case 1: the notify FIFO holds 8 words, new inserts wait only for a notify slot and a delete of a stored key
    // waits, busy. One credit frees one slot, which the delete must take, so its DELETED word is the eighth after
    // the word that left.
    task automatic credit_to_delete(input logic [103:0] key, input int phase, ref int waiting,
                                    ref int word_slots[$], ref logic [19:0] word_ids[$]);
      logic [31:0] word;
      logic [19:0] flow_id;
      longint credit_cycle;
      longint start;
      int word_index;
      int status;
      int credits;
      bit done;
      status_t engine;

      flow_id = model.live_id(key);
      write_key(key);
      model.delete_start(key);
      plain_misses = 0;
      issue_command(OP_DELETE);
      step(60);
      read_register(REG_RESULT, word);
      if (!word[0])
        fail("delete completed with the notify FIFO full and no credit");

      single_notify_credit(phase, credit_cycle, word_index);
      start = credit_cycle + core_rise + 2;
      word_slots.push_back(word_index + NOTIFY_FIFO_DEPTH);
      word_ids.push_back(flow_id);
      poll_result(start, DELETE_BOUND, status, done);
      if (done) begin
        $display("%s cycle %0d: case 1, credit in core cycle %0d (4k+%0d), delete done %0d cycles after it",
                 test_name, cycle, credit_cycle, phase, cycle - start);
      end else begin
        miss_case($sformatf("case 1: delete still busy %0d cycles after a credit in core cycle %0d (4k+%0d)",
                            DELETE_BOUND, credit_cycle, phase));

        // Further credits in cycles 4k free slots that the delete can take.
        credits = 0;
        while (!done) begin
          single_notify_credit(0, credit_cycle, word_index);
          credits++;
          if (credits > 4)
            fail("delete still busy after five more credits");
          poll_result(cycle, 40, status, done);
        end
        $display("%s cycle %0d: case 1, delete done after %0d more credits", test_name, cycle, credits);
      end
      if (status != STATUS_DONE)
        fail($sformatf("delete of a stored key ended with status %0d", status));
      check(model.delete_done(key, status, cycle));

      read_status(engine);
      if (engine.filter_count != waiting) begin
        miss_case($sformatf("case 1: the filter went from %0d to %0d entries, so a new insert took a freed slot",
                            waiting, engine.filter_count));
        waiting = engine.filter_count;
      end
    endtask

    // Misses stream in while the counter block keeps its credits, until the notify FIFO is full. Its words are the
    // commits counted in LEARNED, FAILED and DELETED less the words sent. Credits then come in core cycles 4k+phase
    // only, one every four cycles like the passes, so the FIFO stays full.
    task automatic fill_notify_fifo(input int phase);
      status_t engine;
      int held;
      int polls;

      notify_credits(CREDITS_HELD);
      stream_lookups(1);
      polls = 0;
      do begin
        step(32);
        read_counters();
        held = counters[CNT_LEARNED] + counters[CNT_FAILED] + counters[CNT_DELETED] - notifies_seen;
        polls++;
        if (held > NOTIFY_FIFO_DEPTH || polls > 10)
          fail($sformatf("notify FIFO holds %0d words with credits held", held));
      end while (held != NOTIFY_FIFO_DEPTH);
      notify_credits(phase);
      step(200);

      // An entry stands free for a few cycles after each commit.
      polls = 0;
      do begin
        read_status(engine);
        polls++;
        if (polls > 8)
          fail($sformatf("steady misses leave %0d filter entries, the filter holds %0d", engine.filter_count,
                         FILTER_DEPTH));
      end while (engine.filter_count != FILTER_DEPTH);
    endtask

    // A delete in steady traffic that must end within the bound. If it does not, the misses stop so that it can
    // finish, and the stream starts again with the notify FIFO full.
    task automatic timed_delete(input logic [103:0] key, input string what, input int phase, output string took);
      longint start;
      int status;
      bit done;

      model.delete_start(key);
      plain_misses = 0;
      start = cycle;
      issue_command(OP_DELETE);
      poll_result(start, DELETE_BOUND, status, done);
      if (done) begin
        took = $sformatf("%0d cycles", cycle - start);
      end else begin
        miss_case($sformatf("case 2: delete of %s still busy %0d cycles after its command, credits in 4k+%0d", what,
                            DELETE_BOUND, phase));
        start = cycle;
        stream_lookups(0);
        wait_result(status);
        took = $sformatf("over %0d cycles, done %0d cycles after the misses stopped", DELETE_BOUND, cycle - start);
        fill_notify_fifo(phase);
      end
      if (status != STATUS_DONE)
        fail($sformatf("delete of %s ended with status %0d", what, status));
      check(model.delete_done(key, status, cycle));
    endtask

    // Case 2: new keys every two cycles and one notify credit every four cycles, in core cycles 4k+phase. A delete of
    // a stored key, and then of a pending key whose pass has not started, must each end within the bound.
    task automatic deletes_in_traffic(input logic [103:0] stored, input int phase, ref int deletes);
      logic [103:0] pending;
      string stored_took;
      string pending_took;

      fill_notify_fifo(phase);
      foreach (credit_phases[i])
        credit_phases[i] = 0;

      // STORED KEY
      write_key(stored);
      timed_delete(stored, "a stored key", phase, stored_took);
      deletes++;

      // PENDING KEY
      // Eight lookups in a row of one new key, with an entry freed every four cycles, make it the youngest entry of
      // the filter, a dozen entries or more behind the oldest, so its pass cannot start before the delete arrives.
      pending = random_key();
      write_key(pending);
      stream_key = pending;
      stream_repeats = 8;
      while (stream_repeats > 0)
        step();
      timed_delete(pending, "a pending key", phase, pending_took);

      foreach (credit_phases[i])
        if (i != phase && credit_phases[i] != 0)
          fail($sformatf("%0d notify credits in core cycles 4k+%0d, paced to 4k+%0d", credit_phases[i], i, phase));
      $display("%s cycle %0d: case 2, credits in 4k+%0d, stored key deleted in %s, pending key in %s", test_name, cycle,
               phase, stored_took, pending_took);

      // The delete of a pending key sends no notify, so only the stored keys count.
      stream_lookups(0);
      notify_credits(CREDITS_FREE);
      settle();
      read_counters();
      if (counters[CNT_DELETED] != deletes) begin
        miss_case($sformatf("case 2: DELETED %0d with %0d stored keys deleted, so a pending key's delete ran a pass",
                            counters[CNT_DELETED], deletes));
        deletes = counters[CNT_DELETED];
      end
      check_counters();
    endtask

    task automatic test_delete_notify();
      logic [103:0] stored[$];
      logic [103:0] spare[$];
      logic [103:0] filler[$];
      logic [103:0] waiting_keys[$];
      int word_slots[$];
      logic [19:0] word_ids[$];
      int spent;
      int waiting;
      int places;
      int deletes;
      status_t engine;

      watchdog_limit = 60000;
      notify_depth = 8;
      power_on();
      wait_sweep();

      // STORED KEYS
      section("stored keys");
      for (int i = 0; i < 8; i++)
        stored.push_back(random_key());
      learn_keys(stored, 3000);
      settle();
      foreach (stored[i]) begin
        locate(stored[i], places);
        if (places != 1)
          fail($sformatf("stored key %h stands in %0d ways", stored[i], places));
      end

      // NOTIFY FIFO FULL
      // The engine spends its credits on spare flows, and eight more flows fill the FIFO. Six keys then wait in the
      // filter with free IDs held, short only of a notify slot.
      section("notify fifo full");
      notify_credits(CREDITS_HELD);
      step(notify_drain + 10);
      spent = notify_depth - notify_held - notify_owed;
      for (int i = 0; i < spent; i++)
        spare.push_back(random_key());
      learn_keys(spare, 3000);
      step(notify_drain + 10);
      if (notify_held + notify_owed != notify_depth)
        fail($sformatf("engine still holds %0d notify credits", notify_depth - notify_held - notify_owed));
      learn_bound = 0;
      model.notify_bound = 1000000;
      for (int i = 0; i < NOTIFY_FIFO_DEPTH; i++)
        filler.push_back(random_key());
      learn_keys(filler, 3000);
      for (int i = 0; i < 6; i++)
        waiting_keys.push_back(random_key());
      lookup_all(waiting_keys);
      step(100);
      waiting = waiting_keys.size();
      read_status(engine);
      if (engine.filter_count != waiting || engine.fifo_count != FREE_ID_DEPTH)
        fail($sformatf("filter %0d and free-ID FIFO %0d with the notify FIFO full, expected %0d and %0d",
                       engine.filter_count, engine.fifo_count, waiting, FREE_ID_DEPTH));

      // ONE CREDIT IN EACH PHASE
      section("one credit in each phase");
      for (int phase = 0; phase < 4; phase++)
        credit_to_delete(stored[phase], phase, waiting, word_slots, word_ids);

      // CREDITS RETURNED
      section("credits returned");
      notify_credits(CREDITS_FREE);
      learn_bound = 1500;
      model.notify_bound = 400;
      learn_keys(waiting_keys, 4000);
      settle();
      foreach (word_slots[i]) begin
        logic [31:0] word;
        word = notify_words[word_slots[i]];
        if (word != notify_word(EVENT_DELETED, word_ids[i]))
          miss_case($sformatf("case 1, credit in 4k+%0d: the eighth word after it is %s of %h, not DELETED of %h",
                              i, event_name(word[25:24]), word[19:0], word_ids[i]));
      end
      check_counters();
      check_credits();

      // STEADY MISSES
      section("steady misses");
      deletes = word_slots.size();
      for (int phase = 0; phase < 4; phase++)
        deletes_in_traffic(stored[4 + phase], phase, deletes);
      check_credits();

      if (missed_cases > 0)
        fail($sformatf("%0d cases failed", missed_cases));
    endtask

    // RACES
    // Lookup miss and software insert of one key, offset in cycles
    task automatic miss_and_insert(input logic [103:0] key, input logic [19:0] flow_id, input int offset, output int status);
      write_key(key);
      write_register(REG_FLOW_ID, {12'h0, flow_id});
      model.insert_start(key, flow_id);
      plain_misses = 0;
      fork
        begin
          if (offset < 0)
            step(-offset);
          issue_command(OP_INSERT);
        end
        begin
          if (offset >= 0) begin
            @(write_accepted);
            step(offset);
          end
          void'(send(key));
        end
      join
      wait_result(status);
      drain_lookups();
      check(model.insert_done(key, status, cycle));
    endtask

    // From a core reset, fill a collision set with its first fill keys and send keys[fill] in a fixed slot
    // phase, so that its chain of moves runs the same way in every replay. With offset >= 0 a delete of
    // target is written offset cycles after that lookup.
    task automatic chain_replay(ref logic [103:0] keys[$], input int fill, input int offset,
                                input logic [103:0] target, output int status, output longint trigger);
      logic [103:0] filled[$];
      logic [1:0] response;
      bit completed;
      status_t engine;
      int polls;

      if (offset >= 0)
        write_key(target);
      axi_tick();
      core_reset(16, 0);
      wait_sweep();

      for (int i = 0; i < fill; i++) begin
        filled.push_back(keys[i]);
        void'(send(keys[i]));
        step(4);
      end
      polls = 0;
      do begin
        step(16);
        read_status(engine);
        polls++;
        if (polls > 100)
          fail("collision set never settled");
      end while (engine.filter_count != 0 || engine.queue_count != 0);
      if (engine.stash_count != fill - WAYS)
        fail($sformatf("%0d colliding keys leave %0d stash entries", fill, engine.stash_count));
      lookup_all(filled);

      while ((cycle - core_rise) % 4 != 0)
        step();
      trigger = cycle;
      void'(send(keys[fill]));
      status = STATUS_NONE;
      if (offset >= 0) begin
        step(offset);
        model.delete_start(target);
        axi_write(REG_COMMAND, {30'h0, OP_DELETE}, 4'hF, ORDER_TOGETHER, response, completed);
        if (!completed || response != RESP_OKAY)
          fail($sformatf("delete command answered %b", response));
        wait_result(status);
        step(20);
        check(model.delete_done(target, status, cycle));
      end
      step(300);
    endtask

    // Every other key of the replayed set still hits, and the stash holds what it held before the trigger.
    task automatic check_replay(ref logic [103:0] keys[$], input int fill, input logic [103:0] target);
      logic [103:0] others[$];
      status_t engine;
      for (int i = 0; i <= fill; i++)
        if (keys[i] != target)
          others.push_back(keys[i]);
      lookup_all(others);
      foreach (others[i])
        if (!model.is_live(others[i]))
          fail($sformatf("colliding key %h lost after a delete of %h", others[i], target));
      read_status(engine);
      if (engine.stash_count != fill - WAYS)
        fail($sformatf("stash holds %0d entries after the replay, expected %0d", engine.stash_count, fill - WAYS));
    endtask

    task automatic test_races();
      logic [103:0] key;
      logic [103:0] keys[$];
      logic [103:0] pending[$];
      logic [19:0] present_ids[$];
      logic [19:0] flow_id;
      int next_key;
      bit hit;
      bit dropped;
      int status;
      int places;
      status_t engine;

      watchdog_limit = 150000;
      power_on();

      // PAIR WITH THE PASS NOT STARTED
      section("pair with the pass not started");
      id_hold = 1;
      learn_bound = 0;
      core_reset(16, -1);
      wait_sweep();
      for (int offset = -10; offset <= 10; offset++) begin
        key = random_key();
        miss_and_insert(key, 20'hF1000 + 20'(offset + 10), offset, status);
        if (status != STATUS_DONE)
          fail($sformatf("insert at offset %0d with no free ID ended with status %0d", offset, status));
        lookup(key, hit, flow_id);
        if (!hit)
          fail($sformatf("key inserted at offset %0d misses", offset));
      end
      settle();
      check_counters();

      // PAIR WITH THE PASS STARTED
      section("pair with the pass started");
      id_hold = 0;
      learn_bound = 600;
      step(40);
      for (int offset = -10; offset <= 10; offset++) begin
        key = random_key();
        miss_and_insert(key, 20'hF2000 + 20'(offset + 10), offset, status);
        if (status == STATUS_PRESENT)
          present_ids.push_back(20'hF2000 + 20'(offset + 10));
        else if (status != STATUS_DONE)
          fail($sformatf("insert at offset %0d ended with status %0d", offset, status));
        keys.delete();
        keys.push_back(key);
        learn_keys(keys, 1000);
      end
      settle();
      foreach (present_ids[i])
        if (model.was_learned(present_ids[i]))
          fail($sformatf("flow ID %h was learned although its insert answered PRESENT", present_ids[i]));
      check_counters();
      check_credits();
      $display("races: %0d of 21 inserts met a started pass", present_ids.size());

      // FILTER FULL WITH NO FREE ID
      section("filter full with no free id");
      id_hold = 1;
      learn_bound = 0;
      core_reset(16, 3);
      wait_sweep();
      model.filter_frozen = 1;
      pending.delete();
      for (int i = 0; i < FILTER_DEPTH; i++)
        pending.push_back(random_key());
      lookup_all(pending);
      settle(FILTER_DEPTH);
      for (int offset = -4; offset <= 4; offset++) begin
        key = random_key();
        miss_and_insert(key, 20'hF3000 + 20'(offset + 4), offset, status);
        if (status != STATUS_RETRY)
          fail($sformatf("insert at offset %0d with the filter full ended with status %0d", offset, status));
      end
      check_counters();

      // DELETE STILL WORKS
      section("delete still works");
      software_delete(pending[0], status);
      if (status != STATUS_DONE)
        fail($sformatf("delete of a pending key ended with status %0d", status));
      settle(FILTER_DEPTH - 1);
      key = random_key();
      software_insert(key, 20'hF3100, status);
      if (status != STATUS_DONE)
        fail($sformatf("insert after the delete ended with status %0d", status));
      settle(FILTER_DEPTH - 1);
      if (model.notify_count[EVENT_DELETED] != 0)
        fail("delete of a pending key sent a DELETED notify");
      check_counters();
      model.filter_frozen = 0;
      id_hold = 0;
      learn_bound = 1500;
      pending.delete(0);
      learn_keys(pending, 3000);
      settle();
      check_counters();
      check_credits();

      // STALE STASH RETRY
      section("stale stash retry");
      core_reset(16, 0);
      wait_sweep();
      colliding_keys(40, keys);
      next_key = 0;
      for (int trial = 0; trial < 8; trial++) begin
        logic [127:0] word;
        logic [103:0] stashed;
        logic [103:0] holder;
        logic [103:0] newcomer;
        int drops;

        read_status(engine);
        while (engine.stash_count < STASH_DEPTH) begin
          insert_colliding(keys[next_key], dropped);
          next_key++;
          read_status(engine);
        end
        stashed = '0;
        foreach (keys[i])
          if (model.is_live(keys[i]) && stashed == '0) begin
            locate(keys[i], places);
            if (places == 0)
              stashed = keys[i];
          end
        table_read(trial % WAYS, bucket_of(keys[0], trial % WAYS), word);
        holder = word[103:0];
        newcomer = keys[next_key];
        next_key++;
        drops = dropped_ids.size();

        // The delete of the holder frees a bucket for a stash retry, and the newcomer's moves end in the stash.
        software_delete(holder, status);
        fork
          begin
            step(4 * trial);
            void'(send(newcomer));
          end
          begin
            write_key(stashed);
            model.delete_start(stashed);
            issue_command(OP_DELETE);
            wait_result(status);
            check(model.delete_done(stashed, status, cycle));
          end
        join
        settle();
        locate(stashed, places);
        if (places != 0)
          fail("deleted stash entry came back into a bucket");
        dropped = 0;
        for (int i = drops; i < dropped_ids.size(); i++)
          if (!model.is_bound(dropped_ids[i]))
            dropped = 1;
        if (!dropped) begin
          lookup(newcomer, hit, flow_id);
          if (!hit)
            fail("newcomer of a full collision set not learned");
        end
        check_collision_set(keys);
      end
      check_counters();
      check_credits();

      // DELETE MEETING A DROP OR A PARK
      // Dry runs name the key that the last move of the chain drops or parks. Replays then write a delete
      // of that key at a range of offsets that must include the pass right after that move.
      section("delete meeting a drop or a park");
      colliding_keys(WAYS + STASH_DEPTH + 1, keys);
      begin
        logic [103:0] dropped_key;
        logic [103:0] parked_key;
        logic [19:0] dropped_id;
        longint trigger;
        longint drop_delay;
        int drops;
        int found;
        int statuses[$];

        drops = dropped_ids.size();
        chain_replay(keys, WAYS + STASH_DEPTH, -1, '0, status, trigger);
        if (dropped_ids.size() != drops + 1)
          fail($sformatf("%0d DROPPED notifies from a chain into a full stash", dropped_ids.size() - drops));
        dropped_id = dropped_ids[drops];
        if (!model.is_bound(dropped_id))
          fail($sformatf("dropped flow ID %h belongs to no key", dropped_id));
        dropped_key = model.ids[dropped_id].key;
        drop_delay = last_drop - trigger;

        chain_replay(keys, WAYS, -1, '0, status, trigger);
        found = 0;
        for (int i = 0; i <= WAYS; i++) begin
          locate(keys[i], places);
          if (places == 0) begin
            parked_key = keys[i];
            found++;
          end
        end
        if (found != 1)
          fail($sformatf("%0d keys of a chain of moves left outside the ways", found));

        // The delete finds the key until its pass decides after the drop, and NOT_FOUND from then on.
        // Offsets step by one AXI cycle, so the first NOT_FOUND is the pass right after the drop.
        for (int offset = int'(drop_delay) - 26; offset <= int'(drop_delay) - 10; offset += 2) begin
          chain_replay(keys, WAYS + STASH_DEPTH, offset, dropped_key, status, trigger);
          check_replay(keys, WAYS + STASH_DEPTH, dropped_key);
          if (statuses.size() > 0 && statuses[$] == STATUS_NOT_FOUND && status == STATUS_DONE)
            fail($sformatf("delete written %0d cycles after the chain found a key already dropped", offset));
          statuses.push_back(status);
          chain_replay(keys, WAYS, offset, parked_key, status, trigger);
          check_replay(keys, WAYS, parked_key);
          if (status != STATUS_DONE)
            fail($sformatf("delete of a parked key written %0d cycles after the chain ended with status %0d",
                           offset, status));
        end
        if (statuses[0] != STATUS_DONE || statuses[$] != STATUS_NOT_FOUND)
          fail($sformatf("no delete met the drop, the DROPPED notify came %0d cycles after the lookup", drop_delay));
      end
    endtask

    // RESETS ALONE
    task automatic test_resets_alone();
      logic [103:0] key;
      logic [103:0] hot[$];
      logic [31:0] value;
      logic [1:0] response;
      bit completed;
      int status;
      int slverr_writes;
      int slverr_reads;
      longint first_serial;

      watchdog_limit = 150000;
      power_on();
      wait_sweep();
      learn_bound = 0;
      model.notify_bound = 3000;

      // CORE RESET IN TRAFFIC, COUNTER BLOCK OFFSETS
      section("core reset in traffic, counter block offsets");
      for (int offset = -4; offset <= 4; offset++) begin
        traffic_keys.delete();
        traffic_on = 1;
        step($urandom_range(300, 100));
        fork
          core_reset(16, offset);
          begin
            step(8);
            stray_fid_valid = 1;
            stray_fid_data = {12'hABC, 20'hEEE00 + 20'(offset + 4)};
            step();
            stray_fid_valid = 0;
          end
          begin
            step(13);
            first_serial = send_count;
          end
          begin
            step(4);
            read_register(REG_VERSION, value);
            if (value != VERSION_VALUE)
              fail("first read after the core reset returned a wrong VERSION");
          end
        join
        step(20);
        check_release(first_serial, send_count);
        wait_sweep();
        step($urandom_range(400, 100));
        traffic_on = 0;
        settle();
        check_counters();
        check_credits();
      end

      // CORE RESET UNDER HITS
      section("core reset under hits");
      for (int offset = 0; offset < 4; offset++) begin
        hot.delete();
        hot.push_back(random_key());
        learn_keys(hot, 1000);
        fork
          for (int i = 0; i < 12; i++) begin
            void'(send(hot[0]));
            step(2);
          end
          begin
            step(12 + offset);
            core_reset(16, 0);
          end
        join
        drain_lookups();
        wait_sweep();
      end

      // CORE RESET DURING A WAITING COMMAND
      section("core reset during a waiting command");
      core_reset(16, 0);
      key = random_key();
      write_key(key);
      write_register(REG_FLOW_ID, 20'hF4000);
      issue_command(OP_INSERT);
      core_reset(16, 1);
      wait_result(status);
      if (status != STATUS_ABORTED)
        fail($sformatf("command abandoned by a core reset shows status %0d", status));
      wait_sweep();

      // CORE RESET AFTER AW AND W, AND AFTER AR
      section("core reset after aw and w, and after ar");
      slverr_writes = 0;
      slverr_reads = 0;
      for (int offset = 0; offset < 6; offset++) begin
        key = random_key();
        write_key(key);
        write_register(REG_FLOW_ID, 20'hF4100 + 20'(offset));
        model.insert_start(key, 20'hF4100 + 20'(offset));
        fork
          axi_write(REG_COMMAND, {30'h0, OP_INSERT}, 4'hF, offset % 3, response, completed);
          begin
            @(write_accepted);
            step(offset);
            core_reset(16, offset % 5 - 2);
          end
        join
        if (!completed || response != RESP_OKAY && response != RESP_SLVERR)
          fail($sformatf("command write cut by a core reset answered %b", response));
        if (response == RESP_SLVERR)
          slverr_writes++;
        wait_result(status);
        if (status != STATUS_NONE && status != STATUS_ABORTED)
          fail($sformatf("command cut by a core reset shows status %0d", status));
        wait_sweep();
        fork
          axi_read(REG_LOOKUPS, value, response, completed);
          begin
            @(read_accepted);
            step(offset);
            core_reset(16, 2 - offset % 5);
          end
        join
        if (!completed || response != RESP_OKAY && response != RESP_SLVERR)
          fail($sformatf("read cut by a core reset answered %b", response));
        if (response == RESP_SLVERR)
          slverr_reads++;
        wait_sweep();
      end
      $display("core reset after a transfer: %0d of 6 writes and %0d of 6 reads answered SLVERR", slverr_writes,
               slverr_reads);

      // AXI RESET IN TRAFFIC WITH A COMMAND IN FLIGHT
      section("axi reset in traffic with a command in flight");
      traffic_keys.delete();
      traffic_on = 1;
      learn_bound = 600;
      for (int offset = 0; offset < 6; offset++) begin
        software_delete(random_key(), status);
        key = random_key();
        write_key(key);
        write_register(REG_FLOW_ID, 20'hF4200 + 20'(offset));
        model.insert_start(key, 20'hF4200 + 20'(offset));
        fork
          axi_write(REG_COMMAND, {30'h0, OP_INSERT}, 4'hF, ORDER_TOGETHER, response, completed);
          begin
            @(write_accepted);
            step(offset);
            axi_reset(8);
          end
        join
        read_register(REG_VERSION, value);
        if (value != VERSION_VALUE)
          fail("first read after the AXI reset returned a wrong VERSION");
        foreach (shadow[address])
          read_register(address, value);
        wait_result(status);
        if (status == STATUS_NOT_FOUND) begin
          model.keys.delete(key);
        end else begin
          check(model.insert_done(key, status, cycle));
          if (status != STATUS_DONE)
            fail($sformatf("command kept across an AXI reset ended with status %0d", status));
        end
      end
      traffic_on = 0;
      settle();
      check_counters();
      check_credits();
    endtask

    // Commands go straight to the AXI tasks, so a reset can cut any of them.
    task automatic random_commands();
      int count;
      count = 0;
      while (commands_on) begin
        logic [103:0] key;
        logic [19:0] flow_id;
        logic [1:0] op;
        logic [31:0] value;
        logic [1:0] response;
        bit completed;
        key = random_key();
        flow_id = 20'hF8000 + 20'(count);
        op = 2'($urandom_range(3, 1));
        count++;
        for (int i = 0; i < 4; i++) begin
          axi_write(REG_KEY0 + 12'(4 * i), key[32 * i +: 32], 4'hF, i % 3, response, completed);
          if (!completed)
            return;
        end
        axi_write(REG_FLOW_ID, {12'h0, flow_id}, 4'hF, ORDER_AW_FIRST, response, completed);
        if (!completed)
          return;
        axi_write(REG_LOCATION, $urandom, 4'hF, ORDER_W_FIRST, response, completed);
        if (!completed)
          return;
        if (op == OP_INSERT)
          model.insert_start(key, flow_id);
        axi_write(REG_COMMAND, {30'h0, op}, 4'hF, ORDER_TOGETHER, response, completed);
        if (!completed)
          return;
        do begin
          axi_read(REG_RESULT, value, response, completed);
          if (!completed)
            return;
        end while (value[0] && commands_on);
        axi_read(count % 2 == 0 ? REG_STATUS : REG_LOOKUPS + 12'h4, value, response, completed);
        if (!completed)
          return;
      end
    endtask

    task automatic check_cleared();
      logic [31:0] value;
      read_register(REG_VERSION, value);
      if (value != VERSION_VALUE)
        fail("first read after both resets returned a wrong VERSION");
      foreach (shadow[address])
        read_register(address, value);
      read_register(REG_RESULT, value);
      if (value[6:4] != STATUS_NONE && value[6:4] != STATUS_ABORTED)
        fail($sformatf("RESULT %h after both resets", value));
      read_counters();
      foreach (counters[i])
        if (counters[i] != 0)
          fail($sformatf("counter %0d reads %0d after both resets", i, counters[i]));
    endtask

    task automatic test_resets_both();
      logic [103:0] key;
      logic [103:0] keys[$];
      logic [31:0] value;
      logic [1:0] response;
      bit completed;
      int status;
      int latency;
      longint start;

      watchdog_limit = 200000;
      power_on();
      wait_sweep();

      // FROM A RANDOM STATE
      section("from a random state");
      for (int round = 0; round < 3; round++) begin
        learn_bound = 0;
        model.notify_bound = 3000;
        traffic_keys.delete();
        traffic_spacing = 2 + round;
        traffic_on = 1;
        commands_on = 1;
        fork
          begin
            step($urandom_range(1500, 300));
            traffic_on = 0;
            step($urandom_range(8, 0));
            both_resets();
            commands_on = 0;
          end
          random_commands();
        join
        idle_master();
        check_cleared();
        wait_sweep();
        drain_lookups();
        learn_bound = 600;
        model.notify_bound = 400;
        keys.delete();
        for (int i = 0; i < 20; i++)
          keys.push_back(random_key());
        learn_keys(keys, 3000);
        settle();
        check_counters();
        check_credits();
      end

      // COMMAND HANDOFF LATENCY
      section("command handoff latency");
      key = random_key();
      write_key(key);
      write_register(REG_FLOW_ID, 20'hF5000);
      model.insert_start(key, 20'hF5000);
      fork
        axi_write(REG_COMMAND, {30'h0, OP_INSERT}, 4'hF, ORDER_TOGETHER, response, completed);
        begin
          @(write_accepted);
          start = cycle;
        end
      join
      latency = int'(cycle - start);
      wait_result(status);
      check(model.insert_done(key, status, cycle));

      // RESET IN EVERY CYCLE OF THE HANDOFF
      section("reset in every cycle of the handoff");
      $display("command write response %0d cycles after the write", latency);
      for (int kind = 0; kind < 3; kind++) begin
        int slverr;
        int aborted;
        int kept;
        slverr = 0;
        aborted = 0;
        kept = 0;
        for (int offset = 0; offset <= latency + 2; offset++) begin
          logic [19:0] flow_id;
          flow_id = 20'hF6000 + 20'(kind * 64 + offset);
          software_delete(random_key(), status);
          key = random_key();
          write_key(key);
          write_register(REG_FLOW_ID, flow_id);
          model.insert_start(key, flow_id);
          fork
            axi_write(REG_COMMAND, {30'h0, OP_INSERT}, 4'hF, ORDER_TOGETHER, response, completed);
            begin
              @(write_accepted);
              step(offset);
              case (kind)
                0: core_reset(16, offset % 9 - 4);
                1: axi_reset(8);
                default: both_resets();
              endcase
            end
          join
          if (kind == 0 && (!completed || response != RESP_OKAY && response != RESP_SLVERR))
            fail($sformatf("command write cut by a core reset at offset %0d answered %b", offset, response));
          if (completed && response == RESP_SLVERR)
            slverr++;
          wait_result(status);
          if (status == STATUS_ABORTED)
            aborted++;
          if (status == STATUS_DONE)
            kept++;
          if (kind == 1) begin
            if (status == STATUS_NOT_FOUND) begin
              model.keys.delete(key);
            end else begin
              check(model.insert_done(key, status, cycle));
              if (status != STATUS_DONE)
                fail($sformatf("command kept across an AXI reset at offset %0d ended with status %0d", offset, status));
            end
          end else begin
            if (status != STATUS_NONE && status != STATUS_ABORTED)
              fail($sformatf("command cut by a core reset at offset %0d shows status %0d", offset, status));
            wait_sweep();
          end

          // The next command must run exactly once.
          key = random_key();
          software_insert(key, flow_id + 20'h00800, status);
          if (status != STATUS_DONE)
            fail($sformatf("first command after the reset at offset %0d ended with status %0d", offset, status));
          software_delete(key, status);
          if (status != STATUS_DONE)
            fail($sformatf("delete after the reset at offset %0d ended with status %0d", offset, status));
        end
        $display("%s reset over %0d offsets: %0d SLVERR, %0d ABORTED, %0d completed",
                 kind == 0 ? "core" : kind == 1 ? "AXI" : "both", latency + 3, slverr, aborted, kept);
      end
      settle();
      check_counters();
      check_credits();
    endtask

  endclass

  initial begin
    sequencer tests;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    clear_shadow();
    tests = new;

    case (test_name)
      "workload": tests.test_workload();
      "collisions": tests.test_collisions();
      "software": tests.test_software();
      "credits": tests.test_credits();
      "queue_half_full": tests.test_queue_half_full();
      "delete_notify": tests.test_delete_notify();
      "races": tests.test_races();
      "resets_alone": tests.test_resets_alone();
      "resets_both": tests.test_resets_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
