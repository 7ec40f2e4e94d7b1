// Shared widths, opcodes and register addresses of the command switch.
package kigoma_pkg;

  // SIZES
  localparam int PORTS = 8;
  localparam int CHANNELS = 4;
  localparam int BANKS = 16;
  localparam int SLOTS = 32;
  localparam int INGRESS_DEPTH = 6;       // ingress credits per port
  localparam int COMPLETION_DEPTH = 8;    // completion credits per channel
  localparam int RESPONSE_CREDITS = 4;    // NoC response buffer depth
  localparam int QUEUE_WORDS = 128;
  localparam int QUEUE_HALVES = 256;
  localparam int CREDIT_START = 16;       // cycle after rst_n rises that sends the first ingress credit

  // FLIT FIELDS
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_CONFIG_WRITE = 2'd2;
  localparam logic [1:0] OPCODE_CONFIG_READ = 2'd3;

  // CHANNEL COMMAND {tag[7:0], write, bank[3:0], row[13:0], column[4:0]}
  localparam int COMMAND_BITS = 32;
  localparam int TAG_LSB = 24;
  localparam int WRITE_BIT = 23;
  localparam int BANK_LSB = 19;
  localparam int ROW_LSB = 5;
  localparam int COLUMN_LSB = 0;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_TIMING_HIT = 8'h00;
  localparam logic [7:0] REG_TIMING_MISS = 8'h01;
  localparam logic [7:0] REG_TIMING_RFC = 8'h02;
  localparam logic [7:0] REG_REFRESH_INTERVAL = 8'h03;
  localparam logic [7:0] REG_ADDRESS_MAP = 8'h04;
  localparam logic [7:0] REG_REFRESH_POSTPONE = 8'h05;  // reserved for refresh postponement
  localparam logic [7:0] REG_DROPPED_COMPLETIONS = 8'h06;
  localparam logic [7:0] REG_CONFIG_ERRORS = 8'h07;

  // RESET VALUES
  localparam logic [3:0] DEFAULT_T_HIT = 4'd2;
  localparam logic [7:0] DEFAULT_T_MISS = 8'd45;
  localparam logic [7:0] DEFAULT_T_RFC = 8'd175;
  localparam logic [11:0] DEFAULT_T_REFI = 12'd219;
  localparam logic [31:0] DEFAULT_ADDRESS_MAP = 32'h110C_0806;

endpackage
