// Scheduling window entries with their one-hot bank and row-hit bits.
module window
  import kigoma_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic [1:0]                    load_valid,
    input  logic [1:0][31:0]              load_command,
    output logic [WINDOW_DEPTH-1:0]       load_first,
    output logic [WINDOW_DEPTH-1:0]       load_second,
    input  logic [BANKS-1:0]              bank_ready,
    input  logic                          refresh_issue,
    input  logic [BANKS-1:0]              row_open,
    input  logic [BANKS-1:0][13:0]        open_row,
    input  logic [BANKS-1:0]              refresh_bank,
    output logic [WINDOW_DEPTH-1:0]       ready,
    input  logic [WINDOW_DEPTH-1:0]       grant,
    output logic [BANKS-1:0]              issued_bank,
    output logic                          issued_hit,
    output logic [13:0]                   issued_row,
    output logic [31:0]                   issued_command
);

  // ENTRIES
  logic [WINDOW_DEPTH-1:0] valid;
  logic [WINDOW_DEPTH-1:0][7:0] tag;
  logic [WINDOW_DEPTH-1:0] write;
  logic [WINDOW_DEPTH-1:0][BANKS-1:0] bank;  // one-hot
  logic [WINDOW_DEPTH-1:0][13:0] row;
  logic [WINDOW_DEPTH-1:0][4:0] column;
  logic [WINDOW_DEPTH-1:0] hit;

  // FREE ENTRIES
  logic [WINDOW_DEPTH-1:0] first_free;
  logic [WINDOW_DEPTH-1:0] second_free;

  always_comb begin
    logic one_below;
    logic two_below;
    one_below = 1'b0;
    two_below = 1'b0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      first_free[i] = ~valid[i] & ~one_below;
      second_free[i] = ~valid[i] & one_below & ~two_below;
      two_below = two_below | (one_below & ~valid[i]);
      one_below = one_below | ~valid[i];
    end
  end

  assign load_first = load_valid[0] ? first_free : '0;
  assign load_second = load_valid[1] ? second_free : '0;

  // LOAD LANES
  logic [1:0][BANKS-1:0] load_bank;
  logic [1:0][13:0] load_row;
  logic [1:0] load_hit;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [BANKS-1:0] lane_bank;
    logic [13:0] current_row;
    logic current_open;
    logic meets_issue;

    assign lane_bank = BANKS'(1) << load_command[lane][BANK_LSB +: 4];
    assign load_bank[lane] = lane_bank;
    assign load_row[lane] = load_command[lane][ROW_LSB +: 14];

    always_comb begin
      current_row = '0;
      for (int b = 0; b < BANKS; b++) begin
        current_row = current_row | ({14{lane_bank[b]}} & open_row[b]);
      end
    end

    // A command that loads while its bank issues or refreshes is compared
    // with the row the bank will have next cycle, not the registered one.
    assign current_open = |(lane_bank & row_open & ~refresh_bank);
    assign meets_issue = |(lane_bank & issued_bank);
    assign load_hit[lane] = meets_issue ? load_row[lane] == issued_row
                                        : current_open & (load_row[lane] == current_row);
  end

  // READY AND ISSUE
  // The refresh cycle blocks every entry here rather than in the bank_ready
  // flops, so that the refresh decision stays off the end of the select loop.
  logic [WINDOW_DEPTH-1:0] selectable;

  assign selectable = valid & ~{WINDOW_DEPTH{refresh_issue}};

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_ready
    assign ready[i] = selectable[i] & |(bank[i] & bank_ready);
  end

  logic [7:0] issued_tag;
  logic issued_write;
  logic [4:0] issued_column;
  logic [3:0] issued_bank_number;

  always_comb begin
    issued_bank = '0;
    issued_hit = 1'b0;
    issued_row = '0;
    issued_tag = '0;
    issued_write = 1'b0;
    issued_column = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      issued_bank = issued_bank | ({BANKS{grant[i]}} & bank[i]);
      issued_hit = issued_hit | (grant[i] & hit[i]);
      issued_row = issued_row | ({14{grant[i]}} & row[i]);
      issued_tag = issued_tag | ({8{grant[i]}} & tag[i]);
      issued_write = issued_write | (grant[i] & write[i]);
      issued_column = issued_column | ({5{grant[i]}} & column[i]);
    end
  end

  always_comb begin
    issued_bank_number = '0;
    for (int b = 0; b < BANKS; b++) begin
      issued_bank_number = issued_bank_number | ({4{issued_bank[b]}} & 4'(b));
    end
  end

  assign issued_command = {issued_tag, issued_write, issued_bank_number, issued_row, issued_column};

  // ENTRY UPDATE
  logic [WINDOW_DEPTH-1:0] loading;
  logic [WINDOW_DEPTH-1:0] bank_issued;
  logic [WINDOW_DEPTH-1:0] bank_refreshed;

  assign loading = load_first | load_second;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_match
    assign bank_issued[i] = |(bank[i] & issued_bank);
    assign bank_refreshed[i] = |(bank[i] & refresh_bank);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~grant) | loading;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (loading[i]) begin
        tag[i] <= load_command[load_second[i]][TAG_LSB +: 8];
        write[i] <= load_command[load_second[i]][WRITE_BIT];
        bank[i] <= load_bank[load_second[i]];
        row[i] <= load_row[load_second[i]];
        column[i] <= load_command[load_second[i]][COLUMN_LSB +: 5];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (loading[i]) begin
        hit[i] <= load_hit[load_second[i]];
      end else if (bank_issued[i]) begin
        hit[i] <= row[i] == issued_row;
      end else if (bank_refreshed[i]) begin
        hit[i] <= 1'b0;
      end
    end
  end

endmodule
