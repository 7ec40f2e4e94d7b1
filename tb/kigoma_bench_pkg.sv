// Record layout, knobs and shared functions of the Kigoma-MSW testbench.
package kigoma_bench_pkg;

  // SCRIPT RECORDS
  localparam int RECORD_BITS = 328;
  localparam int MAX_RECORDS = 16384;

  localparam int OP_SEND = 1;
  localparam int OP_WAIT = 2;
  localparam int OP_IDLE = 3;
  localparam int OP_KNOB = 4;
  localparam int OP_RESET = 5;
  localparam int OP_INJECT = 6;
  localparam int OP_MEASURE = 7;
  localparam int OP_SYNC_REFRESH = 9;
  localparam int OP_CHECK = 10;
  localparam int OP_END = 15;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_CONFIG_WRITE = 2;
  localparam int KIND_CONFIG_READ = 3;
  localparam int KIND_DROPPED = 4;

  localparam int FLAG_ALTERNATIVE = 1;
  localparam int FLAG_PROBE = 2;
  localparam int FLAG_MAP_CHANGE = 4;

  localparam int INJECT_STALE = 1;
  localparam int INJECT_DUPLICATE = 2;

  // KNOBS
  localparam int KNOB_SEND_PAUSE = 1;
  localparam int KNOB_SEND_RELEASE = 2;
  localparam int KNOB_RECEIVE_DELAY_MIN = 3;
  localparam int KNOB_RECEIVE_DELAY_MAX = 4;
  localparam int KNOB_RECEIVE_WITHHOLD = 5;
  localparam int KNOB_COMPLETION_LATENCY_MIN = 6;
  localparam int KNOB_COMPLETION_LATENCY_MAX = 7;
  localparam int KNOB_COMPLETION_REORDER = 8;
  localparam int KNOB_COMPLETION_HOLD = 9;

  localparam int CHECK_SENDER_CREDITS = 1;
  localparam int CHECK_SENT = 2;
  localparam int CHECK_RECEIVER_FILL = 3;
  localparam int CHECK_ISSUED = 4;
  localparam int CHECK_CREDIT_STALL = 5;
  localparam int CHECK_STREAM = 6;

  typedef struct packed {
    logic [7:0] op;
    logic [7:0] target;
    logic [15:0] arg;
    logic [63:0] flit;
    logic [7:0] kind;
    logic [7:0] flags;
    logic [7:0] slot;
    logic [7:0] channel_a;
    logic [31:0] command_a;
    logic [7:0] channel_b;
    logic [31:0] command_b;
    logic [63:0] response_a;
    logic [63:0] response_b;
  } record_t;

  // LINKS
  localparam int INGRESS_CREDITS = 6;
  localparam int RESPONSE_ENTRIES = 4;
  localparam int COMPLETION_CREDITS = 8;
  localparam int PORT_SLOTS = 32;

  // TIMING SEEN AT THE PINS
  localparam int IDLE_LATENCY = 7;            // flit at the pins to command at the channel pins
  localparam int RESET_MINIMUM = 256;
  localparam int RESET_QUIET_FROM = 5;        // cycle after the fifth edge once rst_n is low
  localparam int CREDIT_FIRST = 16;           // cycle after the rise that carries the first initial credit
  localparam int REFRESH_EARLY = 2;           // refresh window around each timer expiry
  localparam int REFRESH_LATE = 12;

  localparam logic [3:0] RESET_T_HIT = 4'd2;
  localparam logic [7:0] RESET_T_MISS = 8'd45;
  localparam logic [7:0] RESET_T_RFC = 8'd175;
  localparam logic [11:0] RESET_T_REFI = 12'd219;

  // FUNCTIONS
  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = (state == 64'd0) ? 64'h2545_F491_4F6C_DD1D : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] completion_data(input int channel, input logic [31:0] command);
    return mix64({30'd0, channel[1:0], command});
  endfunction

  function automatic int pick(inout logic [63:0] state, input int low, input int high);
    state = next_random(state);
    if (high <= low) return low;
    return low + int'(state[47:16] % 32'(high - low + 1));
  endfunction

endpackage
