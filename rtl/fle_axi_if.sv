// AXI4-Lite register slave and command handoff to the core.
module fle_axi_if (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         core_reset,
  input  logic         axi_reset,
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
  output logic [1:0]   s_axi_rresp,
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [103:0] cmd_key,
  output logic [19:0]  cmd_flow_id,
  output logic [1:0]   cmd_way,
  output logic [8:0]   cmd_bucket,
  output logic [2:0]   epoch,
  input  logic         cmd_busy,
  input  logic [2:0]   cmd_status,
  input  logic [127:0] cmd_word,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  status_word,     // bit 1 is replaced by the command busy flag
  // verilator lint_on UNUSEDSIGNAL
  input  logic [319:0] counters
);

  // REGISTER MAP
  localparam logic [31:0] VERSION          = 32'h464C4501;
  localparam logic [2:0]  STATUS_ABORTED   = 3'd5;
  localparam logic [11:0] ADDR_VERSION     = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_EPOCH       = 12'h008;
  localparam logic [11:0] ADDR_KEY0        = 12'h010;
  localparam logic [11:0] ADDR_KEY1        = 12'h014;
  localparam logic [11:0] ADDR_KEY2        = 12'h018;
  localparam logic [11:0] ADDR_KEY3        = 12'h01C;
  localparam logic [11:0] ADDR_FLOW_ID     = 12'h020;
  localparam logic [11:0] ADDR_LOCATION    = 12'h024;
  localparam logic [11:0] ADDR_COMMAND     = 12'h028;
  localparam logic [11:0] ADDR_RESULT      = 12'h02C;
  localparam logic [11:0] ADDR_WORD0       = 12'h030;
  localparam logic [11:0] ADDR_WORD1       = 12'h034;
  localparam logic [11:0] ADDR_WORD2       = 12'h038;
  localparam logic [11:0] ADDR_WORD3       = 12'h03C;
  localparam logic [11:0] ADDR_LOOKUPS     = 12'h040;
  localparam logic [11:0] ADDR_HITS        = 12'h044;
  localparam logic [11:0] ADDR_REQ_DROPPED = 12'h048;
  localparam logic [11:0] ADDR_MISS_REPEAT = 12'h04C;
  localparam logic [11:0] ADDR_MISS_FULL   = 12'h050;
  localparam logic [11:0] ADDR_LEARNED     = 12'h054;
  localparam logic [11:0] ADDR_MOVES       = 12'h058;
  localparam logic [11:0] ADDR_STASHED     = 12'h05C;
  localparam logic [11:0] ADDR_FAILED      = 12'h060;
  localparam logic [11:0] ADDR_DELETED     = 12'h064;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_COMMAND,
    WRITE_RESPONSE
  } write_state_t;

  // Unaligned addresses and the gap at 0x00C are unmapped.
  function automatic logic register_mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && address <= ADDR_DELETED && address != 12'h00C;
  endfunction

  // AXI DOMAIN
  write_state_t write_state;
  write_state_t write_state_next;
  logic         address_held;
  logic         address_held_next;
  logic         data_held;
  logic         data_held_next;
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         aw_handshake;
  logic         w_handshake;
  logic         execute;
  logic         command_write;
  logic [1:0]   write_op;
  logic         write_error;
  logic         issue;
  logic         register_write;
  logic         request_toggle;
  logic [103:0] key;
  logic [19:0]  flow_id;
  logic [8:0]   location_bucket;
  logic [1:0]   location_way;
  logic         read_held;
  logic [11:0]  read_address;
  logic         ar_handshake;
  logic         read_error;
  logic [31:0]  read_word;

  // CORE DOMAIN
  logic core_reset_delayed;
  logic axi_reset_delayed;
  logic acknowledge_toggle;
  logic command_take;
  logic command_aborted;

  // VIEWS OF THE CORE DOMAIN
  // The AXI flops sample only every second core edge, so a core reset is
  // stretched by one core cycle to be seen whichever phase it starts in.
  logic core_in_reset;
  logic command_busy;

  assign core_in_reset = core_reset || core_reset_delayed;
  assign command_busy = cmd_valid || cmd_busy;

  // WRITE CONTROL
  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake = s_axi_wvalid && s_axi_wready;
  assign execute = write_state == WRITE_IDLE && address_held && data_held;
  assign command_write = write_address == ADDR_COMMAND;
  assign write_op = write_strobe[0] ? write_data[1:0] : 2'b00;
  assign write_error = core_in_reset || !register_mapped(write_address) || (command_write && command_busy);
  assign issue = execute && !write_error && command_write && write_op != 2'b00;
  assign register_write = execute && !write_error;
  assign address_held_next = aw_handshake || (address_held && !execute);
  assign data_held_next = w_handshake || (data_held && !execute);

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_IDLE: begin
        if (issue) begin
          write_state_next = WRITE_COMMAND;
        end else if (execute) begin
          write_state_next = WRITE_RESPONSE;
        end
      end
      WRITE_COMMAND: begin
        write_state_next = WRITE_RESPONSE;
      end
      default: begin
        if (s_axi_bready) begin
          write_state_next = WRITE_IDLE;
        end
      end
    endcase
  end

  // The command is taken by the core side at the next core edge, and the core
  // samples cmd_valid at the edge after, which is the AXI edge that ends
  // WRITE_COMMAND. A core reset in either of those two cycles drops the
  // command, and core_in_reset then turns the response into SLVERR.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_state <= WRITE_IDLE;
      address_held <= 1'b0;
      data_held <= 1'b0;
      request_toggle <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_state <= write_state_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axi_awready <= !core_in_reset && write_state_next == WRITE_IDLE && !address_held_next;
      s_axi_wready <= write_state_next == WRITE_IDLE && !data_held_next;

      if (issue) begin
        request_toggle <= !request_toggle;
      end

      if (execute && !issue) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (write_state == WRITE_COMMAND) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // write port registers
  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr;
    end
    if (w_handshake) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // RW REGISTERS
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      epoch <= '0;
      key <= '0;
      flow_id <= '0;
      location_bucket <= '0;
      location_way <= '0;
    end else if (register_write) begin
      if (write_address == ADDR_EPOCH && write_strobe[0]) begin
        epoch <= write_data[2:0];
      end

      // key bytes, KEY0 to KEY3
      for (int k = 0; k < 13; k++) begin
        if (write_address == ADDR_KEY0 + 12'(4 * (k / 4)) && write_strobe[k % 4]) begin
          key[8*k +: 8] <= write_data[8*(k%4) +: 8];
        end
      end

      if (write_address == ADDR_FLOW_ID) begin
        if (write_strobe[0]) begin
          flow_id[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          flow_id[15:8] <= write_data[15:8];
        end
        if (write_strobe[2]) begin
          flow_id[19:16] <= write_data[19:16];
        end
      end

      if (write_address == ADDR_LOCATION) begin
        if (write_strobe[0]) begin
          location_bucket[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          location_bucket[8] <= write_data[8];
          location_way <= write_data[13:12];
        end
      end
    end
  end

  // READ MUX
  always_comb begin
    case (read_address)
      ADDR_VERSION:     read_word = VERSION;
      ADDR_STATUS:      read_word = {status_word[31:2], command_busy, status_word[0]};
      ADDR_EPOCH:       read_word = {29'd0, epoch};
      ADDR_KEY0:        read_word = key[31:0];
      ADDR_KEY1:        read_word = key[63:32];
      ADDR_KEY2:        read_word = key[95:64];
      ADDR_KEY3:        read_word = {24'd0, key[103:96]};
      ADDR_FLOW_ID:     read_word = {12'd0, flow_id};
      ADDR_LOCATION:    read_word = {18'd0, location_way, 3'd0, location_bucket};
      ADDR_RESULT:      read_word = {25'd0, command_aborted ? STATUS_ABORTED : cmd_status, 3'd0, command_busy};
      ADDR_WORD0:       read_word = cmd_word[31:0];
      ADDR_WORD1:       read_word = cmd_word[63:32];
      ADDR_WORD2:       read_word = cmd_word[95:64];
      ADDR_WORD3:       read_word = cmd_word[127:96];
      ADDR_LOOKUPS:     read_word = counters[0*32 +: 32];
      ADDR_HITS:        read_word = counters[1*32 +: 32];
      ADDR_REQ_DROPPED: read_word = counters[2*32 +: 32];
      ADDR_MISS_REPEAT: read_word = counters[3*32 +: 32];
      ADDR_MISS_FULL:   read_word = counters[4*32 +: 32];
      ADDR_LEARNED:     read_word = counters[5*32 +: 32];
      ADDR_MOVES:       read_word = counters[6*32 +: 32];
      ADDR_STASHED:     read_word = counters[7*32 +: 32];
      ADDR_FAILED:      read_word = counters[8*32 +: 32];
      ADDR_DELETED:     read_word = counters[9*32 +: 32];
      default:          read_word = '0;
    endcase
  end

  // READ CONTROL
  assign ar_handshake = s_axi_arvalid && s_axi_arready;
  assign read_error = core_in_reset || !register_mapped(read_address);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_held <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      read_held <= ar_handshake;
      s_axi_arready <= !core_in_reset && !ar_handshake && !read_held && !(s_axi_rvalid && !s_axi_rready);

      if (read_held) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= read_error ? 32'd0 : read_word;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_handshake) begin
      read_address <= s_axi_araddr;
    end
  end

  // CORE SIDE OF THE HANDOFF
  // The acknowledge toggle follows the request on every core edge, in reset
  // too, so both resets leave the pair aligned. An AXI reset can clear a set
  // request toggle, so the take stays blocked for one core cycle after it.
  assign command_take = request_toggle != acknowledge_toggle && !core_reset && !axi_reset && !axi_reset_delayed;

  always_ff @(posedge clk) begin
    core_reset_delayed <= core_reset;
    axi_reset_delayed <= axi_reset;
    acknowledge_toggle <= request_toggle;
    cmd_valid <= command_take;
  end

  // ABORTED must outlive the core reset that cut the command, so it is kept on
  // this side, where only an AXI reset or the next take clears it.
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      command_aborted <= 1'b0;
    end else if (core_reset && command_busy) begin
      command_aborted <= 1'b1;
    end else if (command_take) begin
      command_aborted <= 1'b0;
    end
  end

  // No write is accepted before the B response, which follows the take, so
  // the AXI registers read here are stable.
  always_ff @(posedge clk) begin
    if (command_take) begin
      cmd_op <= write_data[1:0];
      cmd_key <= key;
      cmd_flow_id <= flow_id;
      cmd_way <= location_way;
      cmd_bucket <= location_bucket;
    end
  end

endmodule
