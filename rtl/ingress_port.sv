// One NoC ingress port from the pin register to the crossbar request.
module ingress_port
  import kigoma_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter int CONFIG_PORT = 0
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        flit_valid,
    // Bits 61:48 carry nothing, and 47:40 matter only on the configuration port.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] flit,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        credit,

    // Only the defined fields of the address map are read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] address_map,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        decode_hold,

    output logic        request_valid,
    output logic [1:0]  request_channel,
    output logic [31:0] request_command,
    input  logic        grant,
    input  logic        slot_release,
    output logic        busy,

    // Configuration execution exists on the configuration port alone.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        quiet,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        config_hold,
    output logic        config_write,
    output logic [7:0]  config_address,
    output logic [31:0] config_write_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] config_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        local_valid,
    output logic [4:0]  local_slot,
    output logic [63:0] local_data,
    output logic        config_error
);

  localparam int KEEP_BITS = (CONFIG_PORT != 0) ? 48 : 40;
  localparam int RAW_BITS = KEEP_BITS + 2;

  // The internal reset falls four edges after rst_n rises (two synchronizer
  // flops and two tree stages). The wait below counts the edges after that, and
  // the owed count loads one edge before the credit register goes high, so the
  // first initial credit follows the CREDIT_START edge.
  localparam int RESET_LATENCY = 4;
  localparam int CREDIT_WAIT = CREDIT_START - RESET_LATENCY - 1;

  logic execute;

  // PIN REGISTER
  logic pin_valid;
  logic [RAW_BITS-1:0] pin_flit;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_flit <= {flit[63:62], flit[KEEP_BITS-1:0]};
  end

  // RAW FLIT BUFFER
  logic [INGRESS_DEPTH-1:0][RAW_BITS-1:0] buffer;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] buffer_count;
  logic buffer_empty;
  logic buffer_push;
  logic buffer_pop;

  assign buffer_empty = buffer_count == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_pop) begin
        read_pointer <= (read_pointer == 3'(INGRESS_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (buffer_push) begin
        write_pointer <= (write_pointer == 3'(INGRESS_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // Every arriving flit is written at the tail, and the tail only moves when
  // the flit stays. This keeps the grant off the write enables. The tail entry
  // is always free while a flit sits in the pin register, because the pin
  // register and the buffer together never hold more flits than credits.
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      buffer[write_pointer] <= pin_flit;
    end
  end

  // DECODE POINT
  logic head_valid;
  logic [RAW_BITS-1:0] head_flit;
  logic [1:0] head_opcode;
  logic head_config;
  logic [39:0] head_address;

  assign head_valid = buffer_empty ? pin_valid : 1'b1;
  assign head_flit = buffer_empty ? pin_flit : buffer[read_pointer];
  assign head_opcode = head_flit[RAW_BITS-1:RAW_BITS-2];
  assign head_config = head_opcode[1];
  assign head_address = head_flit[39:0];

  // ADDRESS MAP
  logic [5:0] channel_shift;
  logic [5:0] bank_shift;
  logic [5:0] column_shift;
  logic [5:0] row_shift;
  logic bank_xor;
  logic [1:0] decoded_channel;
  logic [3:0] decoded_bank;
  logic [13:0] decoded_row;
  logic [4:0] decoded_column;

  assign channel_shift = address_map[5:0];
  assign bank_shift = address_map[13:8];
  assign column_shift = address_map[21:16];
  assign row_shift = address_map[29:24];
  assign bank_xor = address_map[31];

  // Shift by the largest step first, so that later stages carry only the bits
  // that reach the field and most of the shifter is trimmed away.
  function automatic logic [39:0] shift_right(logic [39:0] value, logic [5:0] amount);
    logic [39:0] shifted;
    shifted = amount[5] ? {32'd0, value[39:32]} : value;
    shifted = amount[4] ? {16'd0, shifted[39:16]} : shifted;
    shifted = amount[3] ? {8'd0, shifted[39:8]} : shifted;
    shifted = amount[2] ? {4'd0, shifted[39:4]} : shifted;
    shifted = amount[1] ? {2'd0, shifted[39:2]} : shifted;
    shifted = amount[0] ? {1'd0, shifted[39:1]} : shifted;
    return shifted;
  endfunction

  assign decoded_channel = 2'(shift_right(head_address, channel_shift));
  assign decoded_row = 14'(shift_right(head_address, row_shift));
  assign decoded_column = 5'(shift_right(head_address, column_shift));
  assign decoded_bank = 4'(shift_right(head_address, bank_shift)) ^ (bank_xor ? decoded_row[3:0] : 4'd0);

  // DECODE CONTROL
  logic request_full;
  logic config_pending;
  logic hold;
  logic drop;
  logic request_open;
  logic decode;
  logic load_command;

  assign hold = decode_hold | config_pending;
  assign drop = head_config & (CONFIG_PORT == 0);
  assign request_open = (~request_full & ~config_pending) | grant;
  assign decode = head_valid & ~hold & (drop | request_open);
  assign load_command = decode & ~head_config;

  assign buffer_pop = decode & ~buffer_empty;
  assign buffer_push = pin_valid & ~(decode & buffer_empty);

  // REQUEST REGISTER
  logic [1:0] command_channel;
  logic [23:0] command_fields;  // write, bank, row, column
  logic [4:0] slot_tail;
  logic [5:0] slot_count;
  logic slot_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_full <= 1'b0;
    end else if (load_command) begin
      request_full <= 1'b1;
    end else if (grant) begin
      request_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_command) begin
      command_channel <= decoded_channel;
      command_fields <= {head_opcode[0], decoded_bank, decoded_row, decoded_column};
    end
  end

  // A full ring withdraws the request, so a presented slot is always free.
  assign slot_full = slot_count[5];
  assign request_valid = request_full & ~slot_full;
  assign request_channel = command_channel;
  assign request_command = {3'(PORT_INDEX), slot_tail, command_fields};
  assign busy = request_full | (slot_count != 6'd0);

  // SLOT RING
  logic slot_take;

  assign slot_take = grant | execute;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_tail <= 5'd0;
      slot_count <= 6'd0;
    end else begin
      slot_tail <= slot_tail + 5'(slot_take);
      slot_count <= slot_count + 6'(slot_take) - 6'(slot_release);
    end
  end

  // CREDIT RETURN
  logic [3:0] credit_wait;
  logic [2:0] credit_owed;
  logic credit_next;

  assign credit_next = decode | (credit_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_wait <= 4'(CREDIT_WAIT);
      credit_owed <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (credit_wait != 4'd0) begin
        credit_wait <= credit_wait - 4'd1;
      end
      if (credit_wait == 4'd1) begin
        credit_owed <= 3'(INGRESS_DEPTH);
      end else begin
        credit_owed <= credit_owed + 3'(decode) - 3'(credit_next);
      end
      credit <= credit_next;
    end
  end

  // CONFIGURATION
  if (CONFIG_PORT != 0) begin : g_config
    logic load_config;
    logic config_read;
    logic [31:0] local_value;

    assign load_config = decode & head_config;

    always_ff @(posedge clk) begin
      if (reset) begin
        config_pending <= 1'b0;
      end else if (load_config) begin
        config_pending <= 1'b1;
      end else if (execute) begin
        config_pending <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_config) begin
        config_read <= head_opcode[0];
        config_address <= head_flit[47:40];
        config_write_data <= head_flit[31:0];
      end
    end

    // Execute when no other port holds a request or a slot. The ring counts
    // already include every grant up to the last edge, and the decode hold
    // stops new requests, so registered state is enough here.
    assign execute = config_pending & quiet & (slot_count == 6'd0);
    assign config_write = execute & ~config_read;
    assign config_hold = config_pending;

    always_ff @(posedge clk) begin
      if (reset) begin
        local_valid <= 1'b0;
      end else begin
        local_valid <= execute;
      end
    end

    always_ff @(posedge clk) begin
      if (execute) begin
        local_slot <= slot_tail;
        local_value <= config_read ? config_read_data : 32'd0;
      end
    end

    assign local_data = {32'd0, local_value};
    assign config_error = 1'b0;
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (reset) begin
        config_error <= 1'b0;
      end else begin
        config_error <= decode & drop;
      end
    end

    assign config_pending = 1'b0;
    assign execute = 1'b0;
    assign config_write = 1'b0;
    assign config_hold = 1'b0;
    assign config_address = 8'd0;
    assign config_write_data = 32'd0;
    assign local_valid = 1'b0;
    assign local_slot = 5'd0;
    assign local_data = 64'd0;
  end

endmodule
