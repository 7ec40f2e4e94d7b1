// Command window, bank timing and refresh scheduling of one pseudo-channel.
module channel_scheduler
  import kigoma_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [1:0]       load_valid,
    input  logic [1:0][31:0] load_command,
    output logic             issue,
    input  logic [3:0]       t_hit,
    input  logic [7:0]       t_miss,
    input  logic [7:0]       t_rfc,
    input  logic [11:0]      t_refi,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]      refresh_postpone,  // reserved, not read
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             cmd_valid,
    output logic             cmd_refresh,
    output logic [31:0]      cmd
);

  // WINDOW
  logic [WINDOW_DEPTH-1:0] load_first;
  logic [WINDOW_DEPTH-1:0] load_second;
  logic [WINDOW_DEPTH-1:0] ready;
  logic [WINDOW_DEPTH-1:0] grant;
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] row_open;
  logic [BANKS-1:0][13:0] open_row;
  logic [BANKS-1:0] refresh_bank;
  logic [BANKS-1:0] issued_bank;
  logic issued_hit;
  logic refresh_issue;
  logic [13:0] issued_row;
  logic [31:0] issued_command;

  window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk(clk),
    .reset(reset),
    .load_valid(load_valid),
    .load_command(load_command),
    .load_first(load_first),
    .load_second(load_second),
    .bank_ready(bank_ready),
    .refresh_issue(refresh_issue),
    .row_open(row_open),
    .open_row(open_row),
    .refresh_bank(refresh_bank),
    .ready(ready),
    .grant(grant),
    .issued_bank(issued_bank),
    .issued_hit(issued_hit),
    .issued_row(issued_row),
    .issued_command(issued_command)
  );

  // AGE MATRIX
  age_matrix #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_age_matrix (
    .clk(clk),
    .reset(reset),
    .load_first(load_first),
    .load_second(load_second),
    .ready(ready),
    .grant(grant)
  );

  // BANKS
  logic [BANKS-1:0] free_next;
  logic [BANKS-1:0] hold_next;

  bank_state u_bank_state (
    .clk(clk),
    .reset(reset),
    .t_hit(t_hit),
    .t_miss(t_miss),
    .t_rfc(t_rfc),
    .issued_bank(issued_bank),
    .issued_hit(issued_hit),
    .issued_row(issued_row),
    .refresh_bank(refresh_bank),
    .hold_next(hold_next),
    .free_next(free_next),
    .bank_ready(bank_ready),
    .row_open(row_open),
    .open_row(open_row)
  );

  // REFRESH
  logic [3:0] due_bank;

  refresh_timer u_refresh_timer (
    .clk(clk),
    .reset(reset),
    .t_refi(t_refi),
    .free_next(free_next),
    .due_bank(due_bank),
    .refresh_issue(refresh_issue),
    .refresh_bank(refresh_bank),
    .hold_next(hold_next)
  );

  // CHANNEL OUTPUT
  // The issued command is an AND-OR of the grant and is zero without one.
  // The command register is still reset, because a grant in the first cycle
  // of a reset would otherwise reach the pins with cmd_valid low.
  logic granted;
  logic [31:0] refresh_command;

  assign granted = |grant;
  assign refresh_command = {8'd0, 1'b0, due_bank, 14'd0, 5'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      cmd_refresh <= 1'b0;
      cmd <= '0;
      issue <= 1'b0;
    end else begin
      cmd_valid <= granted | refresh_issue;
      cmd_refresh <= refresh_issue;
      cmd <= refresh_issue ? refresh_command : issued_command;
      issue <= granted;
    end
  end

endmodule
