// Free-ID link receiver with its credit grant.
module fle_fid_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic        fid_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] fid_data,       // bits 31:20 are reserved
  // verilator lint_on UNUSEDSIGNAL
  output logic        fid_credit,
  output logic        head_valid,
  output logic [19:0] head_id,
  input  logic        pop,
  output logic [3:0]  count
);

  localparam int DEPTH = 8;

  logic        port_valid;
  logic [19:0] port_id;
  logic [19:0] entries [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  startup_cycles;
  logic [3:0]  credits_owed;           // initial grant not yet sent, plus pops not yet answered
  logic        push;
  logic        grant;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fid_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= fid_data[19:0];
  end

  // FIFO
  assign push = port_valid;
  assign head_valid = count != 4'd0;
  assign head_id = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= port_id;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // CREDIT GRANT
  // The first credit leaves 8 cycles after reset release, which gives the
  // sender's own reset up to 4 cycles to release before credits reach it.
  assign grant = startup_cycles == 3'd7 && (credits_owed != 4'd0 || pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      startup_cycles <= '0;
      credits_owed <= 4'(DEPTH);
      fid_credit <= 1'b0;
    end else begin
      if (startup_cycles != 3'd7) begin
        startup_cycles <= startup_cycles + 3'd1;
      end
      credits_owed <= credits_owed + 4'(pop) - 4'(grant);
      fid_credit <= grant;
    end
  end

endmodule
