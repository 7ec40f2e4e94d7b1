// Configuration registers and the two error counters.
module config_registers
  import kigoma_pkg::*;
(
    input  logic                clk,
    input  logic                reset,
    input  logic                write_valid,
    input  logic [7:0]          address,
    // Bits outside the defined fields are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]         write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]         read_data,
    input  logic [CHANNELS-1:0] dropped,
    input  logic [PORTS-1:0]    config_error,
    output logic [3:0]          t_hit,
    output logic [7:0]          t_miss,
    output logic [7:0]          t_rfc,
    output logic [11:0]         t_refi,
    output logic [31:0]         address_map,
    output logic [31:0]         refresh_postpone
);

  // WRITABLE REGISTERS
  logic [5:0] channel_shift;
  logic [5:0] bank_shift;
  logic [5:0] column_shift;
  logic [5:0] row_shift;
  logic bank_xor;

  always_ff @(posedge clk) begin
    if (reset) begin
      t_hit <= DEFAULT_T_HIT;
      t_miss <= DEFAULT_T_MISS;
      t_rfc <= DEFAULT_T_RFC;
      t_refi <= DEFAULT_T_REFI;
      channel_shift <= DEFAULT_ADDRESS_MAP[5:0];
      bank_shift <= DEFAULT_ADDRESS_MAP[13:8];
      column_shift <= DEFAULT_ADDRESS_MAP[21:16];
      row_shift <= DEFAULT_ADDRESS_MAP[29:24];
      bank_xor <= DEFAULT_ADDRESS_MAP[31];
    end else if (write_valid) begin
      case (address)
        REG_TIMING_HIT: begin
          t_hit <= write_data[3:0];
        end
        REG_TIMING_MISS: begin
          t_miss <= write_data[7:0];
        end
        REG_TIMING_RFC: begin
          t_rfc <= write_data[7:0];
        end
        REG_REFRESH_INTERVAL: begin
          t_refi <= write_data[11:0];
        end
        REG_ADDRESS_MAP: begin
          channel_shift <= write_data[5:0];
          bank_shift <= write_data[13:8];
          column_shift <= write_data[21:16];
          row_shift <= write_data[29:24];
          bank_xor <= write_data[31];
        end
        default: begin
        end
      endcase
    end
  end

  assign address_map = {bank_xor, 1'b0, row_shift, 2'b00, column_shift, 2'b00, bank_shift, 2'b00, channel_shift};

  // The postponement threshold has no storage in this revision.
  assign refresh_postpone = 32'd0;

  // ERROR COUNTERS
  logic [2:0] dropped_events;
  logic [3:0] error_events;
  logic [15:0] dropped_count;
  logic [15:0] error_count;
  logic [16:0] dropped_sum;
  logic [16:0] error_sum;

  always_comb begin
    dropped_events = 3'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      dropped_events = dropped_events + 3'(dropped[c]);
    end
  end

  always_comb begin
    error_events = 4'd0;
    for (int p = 0; p < PORTS; p++) begin
      error_events = error_events + 4'(config_error[p]);
    end
  end

  assign dropped_sum = {1'b0, dropped_count} + 17'(dropped_events);
  assign error_sum = {1'b0, error_count} + 17'(error_events);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= 16'd0;
      error_count <= 16'd0;
    end else begin
      dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

  // READ PORT
  always_comb begin
    case (address)
      REG_TIMING_HIT: read_data = {28'd0, t_hit};
      REG_TIMING_MISS: read_data = {24'd0, t_miss};
      REG_TIMING_RFC: read_data = {24'd0, t_rfc};
      REG_REFRESH_INTERVAL: read_data = {20'd0, t_refi};
      REG_ADDRESS_MAP: read_data = address_map;
      REG_REFRESH_POSTPONE: read_data = refresh_postpone;
      REG_DROPPED_COMPLETIONS: read_data = {16'd0, dropped_count};
      REG_CONFIG_ERRORS: read_data = {16'd0, error_count};
      default: read_data = 32'd0;
    endcase
  end

endmodule
