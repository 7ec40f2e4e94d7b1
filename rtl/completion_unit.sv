// Completion buffers, reorder memories and in-order response engines.
module completion_unit
  import kigoma_pkg::*;
(
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      scan_en,
    input  logic [CHANNELS-1:0]       cpl_valid,
    input  logic [CHANNELS-1:0][7:0]  cpl_tag,
    input  logic [CHANNELS-1:0][63:0] cpl_data,
    output logic [CHANNELS-1:0]       cpl_credit,
    input  logic [PORTS-1:0]          take_valid,
    input  logic [PORTS-1:0][4:0]     take_slot,
    input  logic [PORTS-1:0]          take_write,
    input  logic                      local_valid,
    input  logic [4:0]                local_slot,
    input  logic [63:0]               local_data,
    output logic [PORTS-1:0]          rsp_valid,
    output logic [PORTS-1:0][63:0]    rsp_flit,
    input  logic [PORTS-1:0]          rsp_credit,
    output logic [PORTS-1:0]          slot_release,
    output logic [CHANNELS-1:0]       dropped
);

  localparam int MEMORIES = PORTS / 2;
  localparam int ENTRIES = COMPLETION_DEPTH;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int OWED_BITS = $clog2(ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(RESPONSE_CREDITS + 1);

  // Age bit of an entry pair
  function automatic int pair_index(int first, int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // PIN REGISTERS
  logic [CHANNELS-1:0]       completion_valid;
  logic [CHANNELS-1:0][7:0]  completion_tag;
  logic [CHANNELS-1:0][63:0] completion_data;
  logic [PORTS-1:0]          credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_valid <= '0;
      credit_return <= '0;
    end else begin
      completion_valid <= cpl_valid;
      credit_return <= rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    completion_tag <= cpl_tag;
    completion_data <= cpl_data;
  end

  // TAKES AND LOCAL RESPONSES
  logic [PORTS-1:0]      taken;
  logic [PORTS-1:0][4:0] taken_slot;
  logic [PORTS-1:0]      taken_write;
  logic                  local_taken;
  logic                  local_pending;   // local slot not yet answered
  logic [4:0]            local_held_slot;
  logic [63:0]           local_held_data;
  logic                  local_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
      local_taken <= 1'b0;
      local_pending <= 1'b0;
    end else begin
      taken <= take_valid;
      local_taken <= local_valid;
      local_pending <= local_taken | (local_pending & ~local_sent);
    end
  end

  always_ff @(posedge clk) begin
    taken_slot <= take_slot;
    taken_write <= take_write;
    if (local_valid) begin
      local_held_slot <= local_slot;
      local_held_data <= local_data;
    end
  end

  // SLOT STATUS
  logic [PORTS-1:0][SLOTS-1:0] slot_waiting;  // completion due
  logic [PORTS-1:0][SLOTS-1:0] slot_done;     // response may leave
  logic [PORTS-1:0][SLOTS-1:0] slot_write;    // zero flit, no memory read

  logic [PORTS-1:0][SLOTS-1:0] take_hit;
  logic [PORTS-1:0][SLOTS-1:0] local_hit;
  logic [PORTS-1:0][SLOTS-1:0] completion_hit;
  logic [PORTS-1:0][SLOTS-1:0] stored_hit;
  logic [PORTS-1:0][SLOTS-1:0] release_hit;

  logic [MEMORIES-1:0]         store_valid;
  logic [MEMORIES-1:0][5:0]    store_address;
  logic [MEMORIES-1:0][63:0]   store_data;
  logic [PORTS-1:0]            send;
  logic [PORTS-1:0][4:0]       head;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      take_hit[p] = SLOTS'(taken[p]) << taken_slot[p];
      local_hit[p] = (p == 0) ? SLOTS'(local_taken) << local_held_slot : '0;
      stored_hit[p] = SLOTS'(store_valid[p / 2] & (store_address[p / 2][5] == p[0]))
          << store_address[p / 2][4:0];
      release_hit[p] = SLOTS'(send[p]) << head[p];
      completion_hit[p] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        completion_hit[p] = completion_hit[p]
            | SLOTS'(completion_valid[c] & (completion_tag[c][7:5] == p[2:0]))
            << completion_tag[c][4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_waiting <= '0;
      slot_done <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        slot_waiting[p] <= (slot_waiting[p] & ~completion_hit[p]) | take_hit[p];
        slot_done[p] <= ((slot_done[p] & ~release_hit[p]) | stored_hit[p] | local_hit[p]
            | (completion_hit[p] & slot_waiting[p] & slot_write[p])) & ~take_hit[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      slot_write[p] <= (slot_write[p] & ~take_hit[p] & ~local_hit[p])
          | (take_hit[p] & {SLOTS{taken_write[p]}}) | local_hit[p];
    end
  end

  // COMPLETION CHECK
  // Two completions for one tag in the same cycle both see the slot waiting, so the lower
  // channel takes it and the other is dropped.
  logic [CHANNELS-1:0] accept;
  logic [CHANNELS-1:0] accept_read;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      accept[c] = completion_valid[c]
          & slot_waiting[completion_tag[c][7:5]][completion_tag[c][4:0]];
      for (int other = 0; other < c; other++) begin
        if (completion_valid[other] && completion_tag[other] == completion_tag[c]) begin
          accept[c] = 1'b0;
        end
      end
      accept_read[c] = accept[c] & ~slot_write[completion_tag[c][7:5]][completion_tag[c][4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= '0;
    end else begin
      dropped <= completion_valid & ~accept;
    end
  end

  // COMPLETION BUFFERS
  // Every completion takes an entry from the pin register, and the check result one cycle
  // later either makes it ready for the memories or frees it again.
  logic [CHANNELS-1:0][ENTRIES-1:0]       entry_valid;
  logic [CHANNELS-1:0][ENTRIES-1:0]       entry_ready;
  logic [CHANNELS-1:0][ENTRIES-1:0][7:0]  entry_tag;
  logic [CHANNELS-1:0][ENTRIES-1:0][63:0] entry_data;
  logic [CHANNELS-1:0][PAIRS-1:0]         entry_older;  // first entry of the pair is older

  logic [CHANNELS-1:0][ENTRIES-1:0]       insert;
  logic [CHANNELS-1:0][ENTRIES-1:0]       checked_entry;
  logic [CHANNELS-1:0]                    checked_valid;
  logic [CHANNELS-1:0]                    checked_accept;
  logic [CHANNELS-1:0][ENTRIES-1:0]       accepted;
  logic [CHANNELS-1:0][ENTRIES-1:0]       rejected;
  logic [CHANNELS-1:0][ENTRIES-1:0]       leave;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      accepted[c] = checked_entry[c] & {ENTRIES{checked_valid[c] & checked_accept[c]}};
      rejected[c] = checked_entry[c] & {ENTRIES{checked_valid[c] & ~checked_accept[c]}};
      insert[c] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (!entry_valid[c][e]) begin
          insert[c] = ENTRIES'(completion_valid[c]) << e;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_ready <= '0;
      checked_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (insert[c][e]) begin
            entry_valid[c][e] <= 1'b1;
          end else if (leave[c][e] || rejected[c][e]) begin
            entry_valid[c][e] <= 1'b0;
          end
          if (leave[c][e]) begin
            entry_ready[c][e] <= 1'b0;
          end else if (accepted[c][e]) begin
            entry_ready[c][e] <= 1'b1;
          end
        end
      end
      checked_valid <= completion_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      checked_entry[c] <= insert[c];
      checked_accept[c] <= accept_read[c];
      for (int e = 0; e < ENTRIES; e++) begin
        if (insert[c][e]) begin
          entry_tag[c][e] <= completion_tag[c];
          entry_data[c][e] <= completion_data[c];
        end
      end
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          if (insert[c][first]) begin
            entry_older[c][pair_index(first, second)] <= 1'b0;
          end else if (insert[c][second]) begin
            entry_older[c][pair_index(first, second)] <= 1'b1;
          end
        end
      end
    end
  end

  // MEMORY SELECTION
  logic [CHANNELS-1:0][MEMORIES-1:0][ENTRIES-1:0] candidate;
  logic [CHANNELS-1:0][MEMORIES-1:0][ENTRIES-1:0] oldest;
  logic [MEMORIES-1:0][CHANNELS-1:0]              offer;
  logic [MEMORIES-1:0][CHANNELS-1:0]              winner;
  logic [MEMORIES-1:0][1:0]                       last_winner;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int m = 0; m < MEMORIES; m++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          candidate[c][m][e] = entry_ready[c][e] & (entry_tag[c][e][7:6] == m[1:0]);
        end
        for (int e = 0; e < ENTRIES; e++) begin
          oldest[c][m][e] = candidate[c][m][e];
          for (int j = 0; j < ENTRIES; j++) begin
            if (j < e && candidate[c][m][j] && entry_older[c][pair_index(j, e)]) begin
              oldest[c][m][e] = 1'b0;
            end
            if (j > e && candidate[c][m][j] && !entry_older[c][pair_index(e, j)]) begin
              oldest[c][m][e] = 1'b0;
            end
          end
        end
        offer[m][c] = |candidate[c][m];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      winner[m] = '0;
      for (int step = CHANNELS; step >= 1; step--) begin
        if (offer[m][(32'(last_winner[m]) + step) % CHANNELS]) begin
          winner[m] = CHANNELS'(1) << ((32'(last_winner[m]) + step) % CHANNELS);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      leave[c] = '0;
      for (int m = 0; m < MEMORIES; m++) begin
        leave[c] = leave[c] | (oldest[c][m] & {ENTRIES{winner[m][c]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_winner <= '0;
    end else begin
      for (int m = 0; m < MEMORIES; m++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (winner[m][c]) begin
            last_winner[m] <= 2'(c);
          end
        end
      end
    end
  end

  // MEMORY WRITES
  // The choice is registered and the entry is read in the next cycle, straight into the
  // memory. A departed entry cannot be refilled before the end of that cycle, so its data
  // still holds.
  logic [MEMORIES-1:0][CHANNELS-1:0][ENTRIES-1:0] store_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= '0;
    end else begin
      for (int m = 0; m < MEMORIES; m++) begin
        store_valid[m] <= |offer[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        store_select[m][c] <= oldest[c][m] & {ENTRIES{winner[m][c]}};
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      store_address[m] = '0;
      store_data[m] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          store_address[m] = store_address[m]
              | (entry_tag[c][e][5:0] & {6{store_select[m][c][e]}});
          store_data[m] = store_data[m] | (entry_data[c][e] & {64{store_select[m][c][e]}});
        end
      end
    end
  end

  // COMPLETION CREDITS
  // Up to five entries can leave a buffer in one cycle, but the credit pin returns one a cycle.
  logic [CHANNELS-1:0][OWED_BITS-1:0] owed;
  logic [CHANNELS-1:0][2:0]           freed;
  logic [CHANNELS-1:0]                credit_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      freed[c] = {2'b00, |rejected[c]};
      for (int m = 0; m < MEMORIES; m++) begin
        freed[c] = freed[c] + 3'(winner[m][c]);
      end
      credit_next[c] = (owed[c] != '0) | (freed[c] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      cpl_credit <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        owed[c] <= owed[c] + OWED_BITS'(freed[c]) - OWED_BITS'(credit_next[c]);
      end
      cpl_credit <= credit_next;
    end
  end

  // REORDER MEMORIES
  logic [MEMORIES-1:0]       read_enable;
  logic [MEMORIES-1:0][5:0]  read_address;
  logic [MEMORIES-1:0][63:0] read_data;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    reorder_ram u_reorder_ram (
        .clk(clk),
        .scan_en(scan_en),
        .write_enable(store_valid[m]),
        .write_address(store_address[m]),
        .write_data(store_data[m]),
        .read_enable(read_enable[m]),
        .read_address(read_address[m]),
        .read_data(read_data[m])
    );
  end

  // RESPONSE ENGINES
  // A returned credit is used straight from its pin register, one cycle before the counter
  // has it, to keep the NoC credit loop at four cycles.
  logic [PORTS-1:0][CREDIT_BITS-1:0] response_credit;
  logic [PORTS-1:0]                  head_ready;
  logic [PORTS-1:0]                  head_write;
  logic [PORTS-1:0]                  head_local;
  logic [PORTS-1:0]                  wants_read;
  logic [PORTS-1:0]                  read_grant;
  logic [MEMORIES-1:0]               odd_port_turn;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_ready[p] = slot_done[p][head[p]] & ((response_credit[p] != '0) | credit_return[p]);
      head_write[p] = slot_write[p][head[p]];
      head_local[p] = (p == 0) & local_pending & (local_held_slot == head[p]);
      wants_read[p] = head_ready[p] & ~head_write[p];
    end
    for (int m = 0; m < MEMORIES; m++) begin
      read_grant[2 * m] = wants_read[2 * m] & (~wants_read[2 * m + 1] | ~odd_port_turn[m]);
      read_grant[2 * m + 1] = wants_read[2 * m + 1] & (~wants_read[2 * m] | odd_port_turn[m]);
      read_enable[m] = read_grant[2 * m] | read_grant[2 * m + 1];
      read_address[m] = read_grant[2 * m + 1] ? {1'b1, head[2 * m + 1]} : {1'b0, head[2 * m]};
    end
    send = head_ready & (head_write | read_grant);
  end

  assign local_sent = send[0] & head_local[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      response_credit <= {PORTS{CREDIT_BITS'(RESPONSE_CREDITS)}};
      odd_port_turn <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        head[p] <= head[p] + 5'(send[p]);
        response_credit[p] <= response_credit[p] - CREDIT_BITS'(send[p])
            + CREDIT_BITS'(credit_return[p]);
      end
      for (int m = 0; m < MEMORIES; m++) begin
        if (read_grant[2 * m]) begin
          odd_port_turn[m] <= 1'b1;
        end else if (read_grant[2 * m + 1]) begin
          odd_port_turn[m] <= 1'b0;
        end
      end
    end
  end

  // RESPONSE REGISTERS
  logic [PORTS-1:0] sent;
  logic [PORTS-1:0] sent_write;
  logic [PORTS-1:0] sent_local;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= '0;
      rsp_valid <= '0;
    end else begin
      sent <= send;
      rsp_valid <= sent;
    end
  end

  // The flit is cleared with its valid bit, reset included, so it is zero whenever valid is low.
  always_ff @(posedge clk) begin
    sent_write <= head_write;
    sent_local <= head_local;
    for (int p = 0; p < PORTS; p++) begin
      if (!sent[p] || reset) begin
        rsp_flit[p] <= '0;
      end else if (sent_local[p]) begin
        rsp_flit[p] <= local_held_data;
      end else if (sent_write[p]) begin
        rsp_flit[p] <= '0;
      end else begin
        rsp_flit[p] <= read_data[p / 2];
      end
    end
  end

  assign slot_release = rsp_valid;

endmodule
