// Open row, busy time and ready flag of each bank of one channel.
module bank_state
  import kigoma_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset,
    input  logic [3:0]             t_hit,
    input  logic [7:0]             t_miss,
    input  logic [7:0]             t_rfc,
    input  logic [BANKS-1:0]       issued_bank,
    input  logic                   issued_hit,
    input  logic [13:0]            issued_row,
    input  logic [BANKS-1:0]       refresh_bank,
    input  logic [BANKS-1:0]       hold_next,
    output logic [BANKS-1:0]       free_next,
    output logic [BANKS-1:0]       bank_ready,
    output logic [BANKS-1:0]       row_open,
    output logic [BANKS-1:0][13:0] open_row
);

  // BUSY TIME
  // A counter is loaded with the busy time T and counts down to zero. The bank
  // takes its next command while the counter reads 1 or 0, which is T cycles
  // after the issue, and a T of 0 behaves as 1.
  logic [BANKS-1:0][7:0] busy;
  logic [BANKS-1:0][7:0] busy_next;
  logic [7:0] issue_time;
  logic issue_short;
  logic refresh_short;

  assign issue_time = issued_hit ? 8'(t_hit) : t_miss;
  assign issue_short = issued_hit ? t_hit <= 4'd1 : t_miss <= 8'd1;
  assign refresh_short = t_rfc <= 8'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (refresh_bank[b]) begin
        busy_next[b] = t_rfc;
        free_next[b] = refresh_short;
      end else if (issued_bank[b]) begin
        busy_next[b] = issue_time;
        free_next[b] = issue_short;
      end else begin
        busy_next[b] = busy[b] == 8'd0 ? 8'd0 : busy[b] - 8'd1;
        free_next[b] = busy[b] <= 8'd2;
      end
    end
  end

  // BANK REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      bank_ready <= '0;
      row_open <= '0;
    end else begin
      busy <= busy_next;
      bank_ready <= free_next & ~hold_next;
      row_open <= issued_bank | (row_open & ~refresh_bank);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (issued_bank[b]) begin
        open_row[b] <= issued_row;
      end
    end
  end

endmodule
