// Notify FIFO and credit-based sender.
module fle_ntf_tx (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] push_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  free_slots,
  output logic        ntf_valid,
  output logic [31:0] ntf_data,
  input  logic        ntf_credit
);

  localparam int DEPTH = 8;

  // STORED WORD
  // The notify word carries the event in bits 25:24 and the flow ID in 19:0; the other bits are 0 by the
  // format, so the FIFO and the port register keep only those 22 bits.
  logic [21:0] push_word;
  logic [21:0] send_word;

  logic        port_credit;
  logic [21:0] entries [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  credits;
  logic        send;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      port_credit <= 1'b0;
    end else begin
      port_credit <= ntf_credit;
    end
  end

  // FIFO
  assign push_word = {push_data[25:24], push_data[19:0]};
  assign free_slots = 4'(DEPTH) - count;
  assign send = count != 4'd0 && credits != 4'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_word;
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
      if (send) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(send);
    end
  end

  // CREDITS
  // The count saturates at 15, the most that the receiver may have outstanding.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else if (port_credit && !send) begin
      if (credits != 4'd15) begin
        credits <= credits + 4'd1;
      end
    end else if (send && !port_credit) begin
      credits <= credits - 4'd1;
    end
  end

  // SENDER
  always_ff @(posedge clk) begin
    if (reset) begin
      ntf_valid <= 1'b0;
      send_word <= '0;
    end else begin
      ntf_valid <= send;
      if (send) begin
        send_word <= entries[read_pointer];
      end
    end
  end

  assign ntf_data = {6'd0, send_word[21:20], 4'd0, send_word[19:0]};

endmodule
