// Pseudo-channel controller model that checks bank timing and refresh and returns completions.
module channel_controller
  import kigoma_bench_pkg::*;
#(
  parameter int CHANNEL = 0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              restart,        // back to the start state, counts kept
    input  logic [63:0]       seed,
    input  logic              cmd_valid,
    input  logic              cmd_refresh,
    input  logic [31:0]       cmd,
    output logic              cpl_valid,
    output logic [7:0]        cpl_tag,
    output logic [63:0]       cpl_data,
    output logic              cpl_injected,
    input  logic              cpl_credit,
    input  int                latency_min,
    input  int                latency_max,
    input  logic              reorder,
    input  logic              hold,
    input  logic              inject_request,
    input  logic [7:0]        inject_tag,
    input  logic [63:0]       inject_data,
    output logic              inject_done,
    input  int                t_hit,          // lowest busy times that may apply
    input  int                t_miss,
    input  int                t_rfc,
    input  logic              timing_exact,   // no timing register is changing
    input  int                t_refi,
    input  logic              interval_changing,
    output logic [15:0][31:0] free_at,        // first cycle each bank may take a command
    output logic [15:0]       free_exact,
    output logic [15:0]       held,           // banks that may be held for refresh next cycle
    output logic              busy,
    output logic              credit_stall,
    input  logic              stall_clear,
    output int                credits,
    output int                refreshes_timed,
    output int                errors
);

  localparam int BANKS = 16;
  localparam int OWED_LIMIT = 7;

  logic [63:0] random_state;
  int cycle;
  logic in_reset;

  // BANK STATE
  logic [15:0] open;
  logic [15:0][13:0] open_row;

  // REFRESH STATE
  logic refresh_known;
  int next_expiry;
  int last_expiry;
  int last_change_end;
  logic interval_changing_seen;
  int owed[$];
  int next_bank;
  int last_refresh;

  // COMPLETIONS WAITING
  logic [7:0] wait_tag[$];
  logic [63:0] wait_data[$];
  int wait_ready[$];

  initial begin
    random_state = 64'd0;
    cycle = 0;
    in_reset = 1'b1;
    open = '0;
    open_row = '0;
    free_at = '0;
    free_exact = '1;
    held = '0;
    refresh_known = 1'b0;
    next_expiry = -1;
    last_expiry = -1000;
    last_change_end = -1000;
    interval_changing_seen = 1'b0;
    next_bank = 0;
    last_refresh = -1000;
    cpl_valid = 1'b0;
    cpl_tag = '0;
    cpl_data = '0;
    cpl_injected = 1'b0;
    inject_done = 1'b0;
    busy = 1'b0;
    credit_stall = 1'b0;
    credits = COMPLETION_CREDITS;
    refreshes_timed = 0;
    errors = 0;
  end

  function automatic int longest(input int a, input int b);
    return a > b ? a : b;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL channel %0d cycle %0d: %s", CHANNEL, cycle, message);
    errors <= errors + 1;
  endtask

  always @(posedge clk) begin
    automatic logic [63:0] state = random_state ^ seed;
    automatic logic [3:0] bank = cmd[22:19];
    automatic logic [13:0] row = cmd[18:5];
    automatic int busy_time;
    automatic int credits_now;
    automatic int chosen;
    automatic int ready_count;
    automatic int limit;
    automatic logic sent;

    cycle <= cycle + 1;

    if (!rst_n) begin
      in_reset <= 1'b1;
      open <= '0;
      free_at <= '0;
      free_exact <= '1;
      held <= '0;
      refresh_known = 1'b0;
      next_expiry = -1;
      owed.delete();
      next_bank = 0;
      wait_tag.delete();
      wait_data.delete();
      wait_ready.delete();
      credits <= COMPLETION_CREDITS;
      cpl_valid <= 1'b0;
      cpl_injected <= 1'b0;
      cpl_tag <= state[7:0];
      cpl_data <= state;
      inject_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      // REFRESH TIMER START
      if (in_reset) begin
        in_reset <= 1'b0;
        refresh_known = 1'b1;
        next_expiry = cycle + int'(RESET_T_REFI);
        last_refresh = -1000;
      end

      // COMMANDS AND REFRESHES
      if (cmd_valid && cmd_refresh) begin
        if ((cmd & ~(32'hF << 19)) != 32'd0)
          fail($sformatf("refresh command %08h carries more than a bank", cmd));
        if (int'(bank) != next_bank)
          fail($sformatf("refresh to bank %0d, bank %0d is next in turn", bank, next_bank));
        if (cycle < int'(free_at[bank]))
          fail($sformatf("refresh to bank %0d before cycle %0d", bank, free_at[bank]));
        if (refresh_known) begin
          if (owed.size() == 0) begin
            fail($sformatf("refresh to bank %0d with no timer expiry owed", bank));
          end else begin
            if (cycle < owed[0] + REFRESH_EARLY)
              fail($sformatf("refresh to bank %0d early for the expiry of cycle %0d", bank, owed[0]));
            void'(owed.pop_front());
            refreshes_timed <= refreshes_timed + 1;
          end
        end
        next_bank = (int'(bank) + 1) % BANKS;
        last_refresh = cycle;
        busy_time = longest(t_rfc, 1);
        free_at[bank] <= 32'(cycle + busy_time);
        free_exact[bank] <= timing_exact;
        open[bank] <= 1'b0;
      end else if (cmd_valid) begin
        if (cycle < int'(free_at[bank]))
          fail($sformatf("command %08h to bank %0d before cycle %0d", cmd, bank, free_at[bank]));
        if (refresh_known && owed.size() != 0 && int'(bank) == next_bank
            && cycle > longest(owed[0] + REFRESH_LATE, last_refresh + 3))
          fail($sformatf("command %08h to bank %0d while its refresh was due", cmd, bank));
        busy_time = (open[bank] && open_row[bank] == row) ? t_hit : t_miss;
        busy_time = longest(busy_time, 1);
        free_at[bank] <= 32'(cycle + busy_time);
        free_exact[bank] <= timing_exact;
        open[bank] <= 1'b1;
        open_row[bank] <= row;
        wait_tag.push_back(cmd[31:24]);
        wait_data.push_back(completion_data(CHANNEL, cmd));
        wait_ready.push_back(cycle + pick(state, longest(latency_min, 1), latency_max));
      end

      // REFRESH DEADLINE
      if (refresh_known && owed.size() != 0 && !(cmd_valid && cmd_refresh)) begin
        limit = longest(longest(owed[0] + REFRESH_LATE, last_refresh + 3), int'(free_at[next_bank]));
        if (free_exact[next_bank] && cycle > limit) begin
          fail($sformatf("refresh to bank %0d not issued by cycle %0d", next_bank, limit));
          refresh_known = 1'b0;
        end
      end

      // TIMER EXPIRIES
      if (interval_changing && !interval_changing_seen
          && (cycle - last_expiry <= REFRESH_LATE || next_expiry < 0))
        refresh_known = 1'b0;
      if (!interval_changing && interval_changing_seen) last_change_end = cycle;
      interval_changing_seen <= interval_changing;
      if (next_expiry >= 0 && cycle >= next_expiry) begin
        if (interval_changing || cycle - last_change_end <= REFRESH_LATE || owed.size() >= OWED_LIMIT)
          refresh_known = 1'b0;
        owed.push_back(cycle);
        last_expiry = cycle;
        next_expiry = (t_refi > 0) ? cycle + t_refi : -1;
      end

      // BANKS THAT MAY BE HELD NEXT CYCLE
      if (!refresh_known) begin
        held <= '1;
      end else begin
        held <= '0;
        if (owed.size() != 0 && cycle + 1 >= owed[0] + REFRESH_EARLY - 1) held[next_bank] <= 1'b1;
        if (owed.size() == 0 && next_expiry >= 0 && cycle + 1 >= next_expiry + REFRESH_EARLY - 1)
          held[next_bank] <= 1'b1;
      end

      // COMPLETIONS
      credits_now = credits + int'(cpl_credit);
      if (credits_now > COMPLETION_CREDITS)
        fail($sformatf("completion credit beyond the %0d buffer entries", COMPLETION_CREDITS));
      sent = 1'b0;
      ready_count = 0;
      for (int entry = 0; entry < wait_ready.size(); entry++)
        if (wait_ready[entry] <= cycle + 1) ready_count++;
      if (!inject_request) inject_done <= 1'b0;
      if (credits_now > 0 && inject_request && !inject_done) begin
        cpl_valid <= 1'b1;
        cpl_tag <= inject_tag;
        cpl_data <= inject_data;
        cpl_injected <= 1'b1;
        inject_done <= 1'b1;
        sent = 1'b1;
      end else if (credits_now > 0 && !hold && wait_ready.size() != 0
                   && (reorder ? ready_count != 0 : wait_ready[0] <= cycle + 1)) begin
        chosen = 0;
        if (reorder) begin
          chosen = pick(state, 0, ready_count - 1);
          for (int entry = 0; entry < wait_ready.size(); entry++) begin
            if (wait_ready[entry] <= cycle + 1) begin
              if (chosen == 0) begin
                chosen = entry;
                break;
              end
              chosen--;
            end
          end
        end
        cpl_valid <= 1'b1;
        cpl_tag <= wait_tag[chosen];
        cpl_data <= wait_data[chosen];
        cpl_injected <= 1'b0;
        wait_tag.delete(chosen);
        wait_data.delete(chosen);
        wait_ready.delete(chosen);
        sent = 1'b1;
      end else begin
        cpl_valid <= 1'b0;
        cpl_injected <= 1'b0;
        cpl_tag <= state[7:0];
        cpl_data <= state;
      end
      if (credits_now == 0 && (ready_count != 0 || inject_request)) credit_stall <= 1'b1;
      credits <= credits_now - int'(sent);
      busy <= wait_ready.size() != 0 || inject_request;
    end

    if (stall_clear) credit_stall <= 1'b0;
    random_state <= next_random(state);

    // RESTART
    if (restart) begin
      random_state <= 64'd0;
      cycle <= 0;
      in_reset <= 1'b1;
      open <= '0;
      open_row <= '0;
      free_at <= '0;
      free_exact <= '1;
      held <= '0;
      refresh_known = 1'b0;
      next_expiry = -1;
      last_expiry = -1000;
      last_change_end = -1000;
      interval_changing_seen <= 1'b0;
      owed.delete();
      next_bank = 0;
      last_refresh = -1000;
      wait_tag.delete();
      wait_data.delete();
      wait_ready.delete();
      cpl_valid <= 1'b0;
      cpl_tag <= '0;
      cpl_data <= '0;
      cpl_injected <= 1'b0;
      inject_done <= 1'b0;
      busy <= 1'b0;
      credit_stall <= 1'b0;
      credits <= COMPLETION_CREDITS;
    end
  end

endmodule
