// Per-bank refresh interval timer, owed count and due bank of one channel.
module refresh_timer
  import kigoma_pkg::*;
(
    input  logic             clk,
    input  logic             reset,
    input  logic [11:0]      t_refi,
    input  logic [BANKS-1:0] free_next,
    output logic [3:0]       due_bank,
    output logic             refresh_issue,
    output logic [BANKS-1:0] refresh_bank,
    output logic [BANKS-1:0] hold_next
);

  // INTERVAL
  // A stopped timer reloads every cycle, so a nonzero interval written later
  // starts it again.
  logic [11:0] interval_count;
  logic expire;

  assign expire = interval_count == 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      interval_count <= '0;
    end else if (interval_count <= 12'd1) begin
      interval_count <= t_refi;
    end else begin
      interval_count <= interval_count - 12'd1;
    end
  end

  // OWED REFRESHES
  logic [2:0] owed;
  logic due;
  logic due_next;
  logic [3:0] due_bank_next;
  logic refresh_issue_next;

  assign due_next = expire | (due & ~(refresh_issue & owed == 3'd1));
  assign due_bank_next = due_bank + 4'(refresh_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
    end else if (expire & ~refresh_issue & owed != 3'd7) begin
      owed <= owed + 3'd1;
    end else if (refresh_issue & ~expire) begin
      owed <= owed - 3'd1;
    end
  end

  // DUE BANK AND ISSUE
  assign hold_next = due_next ? BANKS'(1) << due_bank_next : '0;
  assign refresh_issue_next = |(hold_next & free_next);
  assign refresh_bank = refresh_issue ? BANKS'(1) << due_bank : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      due <= 1'b0;
      due_bank <= '0;
      refresh_issue <= 1'b0;
    end else begin
      due <= due_next;
      due_bank <= due_bank_next;
      refresh_issue <= refresh_issue_next;
    end
  end

endmodule
