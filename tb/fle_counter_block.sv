module fle_counter_block (
  input  logic        clk,
  input  logic        reset,              // this end's own reset, active high
  input  logic [19:0] id_base,
  input  int          id_interval,        // at least this many cycles between IDs
  input  logic        id_hold,
  input  int          notify_depth,       // buffer depth, 1 to 15
  input  int          notify_drain,       // cycles a notify stays in the buffer
  input  logic        notify_hold,        // withhold notify credits
  output logic        fid_valid,
  output logic [31:0] fid_data,
  input  logic        fid_credit,
  input  logic        ntf_valid,
  input  logic [31:0] ntf_data,
  output logic        ntf_credit,
  output int          id_credits,         // free-ID credits held
  output int          ids_sent,
  output int          notify_held,        // notifies in the buffer
  output int          notify_owed,        // credits not yet granted back
  output int          notify_received
);

  localparam int FIFO_DEPTH = 8;

  int released_for;
  int gap;
  logic [19:0] next_id;
  longint cycle;
  longint leave_at[$];

  task automatic fail(input string reason);
    $display("BENCH FAIL %0t counter block: %s", $time, reason);
    $finish;
  endtask

  initial begin
    fid_valid = 0;
    fid_data = '0;
    ntf_credit = 0;
    cycle = 0;
  end

  // Inputs are sampled and outputs driven between clock edges to avoid races with the design.
  always @(negedge clk) begin
    cycle <= cycle + 1;

    // FREE-ID LINK
    if (reset) begin
      id_credits <= 0;
      ids_sent <= 0;
      next_id <= id_base;
      gap <= 0;
      fid_valid <= 0;
    end else begin
      int credits;
      credits = id_credits + (fid_credit ? 1 : 0);
      if (credits > FIFO_DEPTH)
        fail($sformatf("%0d free-ID credits held, the engine FIFO has 8 entries", credits));
      if (credits > 0 && !id_hold && gap == 0) begin
        fid_valid <= 1;
        fid_data <= {12'($urandom), next_id};
        next_id <= next_id + 20'd1;
        ids_sent <= ids_sent + 1;
        credits--;
        gap <= id_interval > 1 ? id_interval - 1 : 0;
      end else begin
        fid_valid <= 0;
        if (gap > 0)
          gap <= gap - 1;
      end
      id_credits <= credits;
    end

    // NOTIFY LINK
    if (reset) begin
      released_for <= 0;
      notify_held <= 0;
      notify_owed <= notify_depth;
      notify_received <= 0;
      ntf_credit <= 0;
      leave_at.delete();
    end else begin
      int held;
      int owed;
      held = notify_held;
      owed = notify_owed;
      if (released_for < 8)
        released_for <= released_for + 1;
      if (ntf_valid) begin
        held++;
        notify_received <= notify_received + 1;
        if (held + owed > notify_depth)
          fail($sformatf("notify sent without a credit, %0d held with depth %0d", held, notify_depth));
        leave_at.push_back(cycle + notify_drain);
      end
      while (leave_at.size() > 0 && leave_at[0] <= cycle) begin
        void'(leave_at.pop_front());
        held--;
        owed++;
      end
      if (released_for >= 7 && owed > 0 && !notify_hold) begin
        ntf_credit <= 1;
        owed--;
      end else begin
        ntf_credit <= 0;
      end
      notify_held <= held;
      notify_owed <= owed;
    end
  end

endmodule
