// One way of the table: two SRAM banks with the read compare in the channel.
module fle_tile (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         bus_read,
  input  logic         bus_write,
  input  logic         bus_both,
  input  logic [8:0]   bus_index,
  input  logic [127:0] bus_word,
  input  logic         bus_swept,
  input  logic         bus_victim,
  input  logic         bus_pass,
  output logic         hit,
  output logic         valid,
  output logic [19:0]  flow_id,
  output logic [127:0] victim_word
);

  import fle_pkg::*;

  // TILE BUS REGISTER
  logic         access_read;
  logic         access_write;
  logic         access_both;
  logic [8:0]   access_index;
  logic         access_swept;
  logic         access_victim;
  logic         access_pass;
  logic [127:0] access_word;
  logic         access_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
      access_both <= 1'b0;
    end else begin
      access_read <= bus_read;
      access_write <= bus_write;
      access_both <= bus_both;
    end
  end

  always_ff @(posedge clk) begin
    access_index <= bus_index;
    access_swept <= bus_swept;
    access_victim <= bus_victim;
    access_pass <= bus_pass;
  end

  fle_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (bus_read | bus_write),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_word <= bus_word;
  end

  // SRAM BANKS
  // Only the bank named by index bit 8 is enabled, except in the clear sweep.
  logic         bank_enable_0;
  logic         bank_enable_1;
  logic [127:0] read_word_0;
  logic [127:0] read_word_1;

  assign bank_enable_0 = (access_read | access_write) & (access_both | ~access_index[8]);
  assign bank_enable_1 = (access_read | access_write) & (access_both | access_index[8]);

  fle_sram u_bank_0 (
    .clk   (clk),
    .ce    (bank_enable_0),
    .we    (access_write),
    .addr  (access_index[7:0]),
    .wdata (access_word),
    .rdata (read_word_0)
  );

  fle_sram u_bank_1 (
    .clk   (clk),
    .ce    (bank_enable_1),
    .we    (access_write),
    .addr  (access_index[7:0]),
    .wdata (access_word),
    .rdata (read_word_1)
  );

  // COMPARE REGISTER
  logic           compare_read;
  logic           compare_bank;
  logic           compare_swept;
  logic           compare_victim;
  logic           compare_pass;
  logic [103:0]   compare_key;
  logic           compare_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_read <= 1'b0;
    end else begin
      compare_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_bank <= access_index[8];
    compare_swept <= access_swept;
    compare_victim <= access_victim;
    compare_pass <= access_pass;
  end

  fle_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (access_read),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_key <= access_word[KEY_BITS-1:0];
  end

  // READ, BANK SELECT AND KEY COMPARE
  // These share one cycle because the SRAM clock leads the channel flops.
  logic [127:0] read_word;
  logic         read_valid;
  logic         read_hit;

  assign read_word = compare_bank ? read_word_1 : read_word_0;
  assign read_valid = compare_swept & read_word[VALID_BIT];
  assign read_hit = read_valid & (read_word[KEY_BITS-1:0] == compare_key);

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= 1'b0;
      valid <= 1'b0;
    end else begin
      hit <= compare_read & read_hit;
      valid <= compare_read & read_valid;
    end
  end

  always_ff @(posedge clk) begin
    flow_id <= (compare_read & read_hit) ? read_word[AGE_LSB-1:FLOW_ID_LSB] : 20'd0;
  end

  // VICTIM WORD
  // Zero unless this way is the pass's victim, so the legs merge with an OR.
  logic victim_clk;

  fle_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (compare_read & compare_pass),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_word <= compare_victim ? read_word : 128'd0;
  end

endmodule
