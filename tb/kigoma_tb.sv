// Self-checking top-level testbench of the Kigoma-MSW command switch.
module kigoma_tb;
  import kigoma_bench_pkg::*;

  localparam int PORTS = 8;
  localparam int CHANNELS = 4;
  localparam int WINDOW_ENTRIES = 16;
  localparam int NEVER = 1 << 30;
  localparam int RUN_LIMIT = 60000;

  // CLOCK
  logic clk;
  real period_ns;
  int cycle;
  logic restart;                         // cycle count and link partners back to their start

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= restart ? 0 : cycle + 1;

  // PINS
  logic rst_n;
  logic test_mode;
  logic [15:0] scan_out;
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0][63:0] req_flit;
  logic [PORTS-1:0] req_credit;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0][63:0] rsp_flit;
  logic [PORTS-1:0] rsp_credit;
  logic [CHANNELS-1:0] cmd_valid;
  logic [CHANNELS-1:0] cmd_refresh;
  logic [CHANNELS-1:0][31:0] cmd;
  logic [CHANNELS-1:0] cpl_valid;
  logic [CHANNELS-1:0][7:0] cpl_tag;
  logic [CHANNELS-1:0][63:0] cpl_data;
  logic [CHANNELS-1:0] cpl_credit;

  kigoma dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .test_mode(test_mode),
      .scan_in(16'd0),
      .scan_out(scan_out),
      .req0_valid(req_valid[0]),
      .req0_flit(req_flit[0]),
      .req0_credit(req_credit[0]),
      .rsp0_valid(rsp_valid[0]),
      .rsp0_flit(rsp_flit[0]),
      .rsp0_credit(rsp_credit[0]),
      .req1_valid(req_valid[1]),
      .req1_flit(req_flit[1]),
      .req1_credit(req_credit[1]),
      .rsp1_valid(rsp_valid[1]),
      .rsp1_flit(rsp_flit[1]),
      .rsp1_credit(rsp_credit[1]),
      .req2_valid(req_valid[2]),
      .req2_flit(req_flit[2]),
      .req2_credit(req_credit[2]),
      .rsp2_valid(rsp_valid[2]),
      .rsp2_flit(rsp_flit[2]),
      .rsp2_credit(rsp_credit[2]),
      .req3_valid(req_valid[3]),
      .req3_flit(req_flit[3]),
      .req3_credit(req_credit[3]),
      .rsp3_valid(rsp_valid[3]),
      .rsp3_flit(rsp_flit[3]),
      .rsp3_credit(rsp_credit[3]),
      .req4_valid(req_valid[4]),
      .req4_flit(req_flit[4]),
      .req4_credit(req_credit[4]),
      .rsp4_valid(rsp_valid[4]),
      .rsp4_flit(rsp_flit[4]),
      .rsp4_credit(rsp_credit[4]),
      .req5_valid(req_valid[5]),
      .req5_flit(req_flit[5]),
      .req5_credit(req_credit[5]),
      .rsp5_valid(rsp_valid[5]),
      .rsp5_flit(rsp_flit[5]),
      .rsp5_credit(rsp_credit[5]),
      .req6_valid(req_valid[6]),
      .req6_flit(req_flit[6]),
      .req6_credit(req_credit[6]),
      .rsp6_valid(rsp_valid[6]),
      .rsp6_flit(rsp_flit[6]),
      .rsp6_credit(rsp_credit[6]),
      .req7_valid(req_valid[7]),
      .req7_flit(req_flit[7]),
      .req7_credit(req_credit[7]),
      .rsp7_valid(rsp_valid[7]),
      .rsp7_flit(rsp_flit[7]),
      .rsp7_credit(rsp_credit[7]),
      .ch0_cmd_valid(cmd_valid[0]),
      .ch0_cmd_refresh(cmd_refresh[0]),
      .ch0_cmd(cmd[0]),
      .ch0_cpl_valid(cpl_valid[0]),
      .ch0_cpl_tag(cpl_tag[0]),
      .ch0_cpl_data(cpl_data[0]),
      .ch0_cpl_credit(cpl_credit[0]),
      .ch1_cmd_valid(cmd_valid[1]),
      .ch1_cmd_refresh(cmd_refresh[1]),
      .ch1_cmd(cmd[1]),
      .ch1_cpl_valid(cpl_valid[1]),
      .ch1_cpl_tag(cpl_tag[1]),
      .ch1_cpl_data(cpl_data[1]),
      .ch1_cpl_credit(cpl_credit[1]),
      .ch2_cmd_valid(cmd_valid[2]),
      .ch2_cmd_refresh(cmd_refresh[2]),
      .ch2_cmd(cmd[2]),
      .ch2_cpl_valid(cpl_valid[2]),
      .ch2_cpl_tag(cpl_tag[2]),
      .ch2_cpl_data(cpl_data[2]),
      .ch2_cpl_credit(cpl_credit[2]),
      .ch3_cmd_valid(cmd_valid[3]),
      .ch3_cmd_refresh(cmd_refresh[3]),
      .ch3_cmd(cmd[3]),
      .ch3_cpl_valid(cpl_valid[3]),
      .ch3_cpl_tag(cpl_tag[3]),
      .ch3_cpl_data(cpl_data[3]),
      .ch3_cpl_credit(cpl_credit[3])
  );

  // SCRIPT
  logic [RECORD_BITS-1:0] script[MAX_RECORDS];
  string test_name;
  string run_name;
  logic trace;
  logic [63:0] seed;
  logic [63:0] draw_seed;
  int port_records[PORTS][MAX_RECORDS];
  int port_record_count[PORTS];
  int release_position[PORTS];
  int send_position[PORTS];

  function automatic record_t record_at(input int index);
    return record_t'(script[index]);
  endfunction

  // KNOBS
  int pause_permille[PORTS];
  int release_edge[PORTS];
  int receive_delay_min[PORTS];
  int receive_delay_max[PORTS];
  logic [PORTS-1:0] receive_withhold;
  int latency_min[CHANNELS];
  int latency_max[CHANNELS];
  logic [CHANNELS-1:0] reorder;
  logic [CHANNELS-1:0] completion_hold;

  // LINK PARTNERS
  logic [PORTS-1:0] offer_valid;
  logic [PORTS-1:0][63:0] offer_flit;
  int offer_index[PORTS];
  logic [PORTS-1:0] take;
  int req_index[PORTS];
  int sender_credits[PORTS];
  int sender_errors[PORTS];
  int receiver_fill[PORTS];
  int receiver_errors[PORTS];

  logic [CHANNELS-1:0] cpl_injected;
  logic [CHANNELS-1:0] inject_request;
  logic [CHANNELS-1:0][7:0] inject_tag;
  logic [CHANNELS-1:0][63:0] inject_data;
  logic [CHANNELS-1:0] inject_done;
  logic [CHANNELS-1:0][15:0][31:0] free_at;
  logic [CHANNELS-1:0][15:0] free_exact;
  logic [CHANNELS-1:0][15:0] held;
  logic [CHANNELS-1:0] controller_busy;
  logic [CHANNELS-1:0] credit_stall;
  logic stall_clear;
  int controller_credits[CHANNELS];
  int controller_errors[CHANNELS];
  int refreshes_timed[CHANNELS];

  // configuration values as the controllers must see them
  int t_hit_low;
  int t_miss_low;
  int t_rfc_low;
  logic timing_exact;
  int t_refi_now;
  logic interval_changing;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign offer_valid[p] = send_position[p] < release_position[p];
    assign offer_index[p] = offer_valid[p] ? port_records[p][send_position[p]] : -1;
    assign offer_flit[p] = offer_valid[p] ? record_at(offer_index[p]).flit : 64'd0;

    noc_sender #(
      .PORT(p)
    ) u_sender (
      .clk(clk),
      .rst_n(rst_n),
      .restart(restart),
      .seed(seed ^ (64'h1000 + 64'(p))),
      .pause_permille(pause_permille[p]),
      .release_edge(release_edge[p]),
      .offer_valid(offer_valid[p]),
      .offer_flit(offer_flit[p]),
      .offer_index(offer_index[p]),
      .take(take[p]),
      .req_valid(req_valid[p]),
      .req_flit(req_flit[p]),
      .req_index(req_index[p]),
      .req_credit(req_credit[p]),
      .credits(sender_credits[p]),
      .errors(sender_errors[p])
    );

    noc_receiver #(
      .PORT(p)
    ) u_receiver (
      .clk(clk),
      .rst_n(rst_n),
      .restart(restart),
      .seed(seed ^ (64'h2000 + 64'(p))),
      .delay_min(receive_delay_min[p]),
      .delay_max(receive_delay_max[p]),
      .withhold(receive_withhold[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_credit(rsp_credit[p]),
      .fill(receiver_fill[p]),
      .errors(receiver_errors[p])
    );
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    channel_controller #(
      .CHANNEL(c)
    ) u_controller (
      .clk(clk),
      .rst_n(rst_n),
      .restart(restart),
      .seed(seed ^ (64'h3000 + 64'(c))),
      .cmd_valid(cmd_valid[c]),
      .cmd_refresh(cmd_refresh[c]),
      .cmd(cmd[c]),
      .cpl_valid(cpl_valid[c]),
      .cpl_tag(cpl_tag[c]),
      .cpl_data(cpl_data[c]),
      .cpl_injected(cpl_injected[c]),
      .cpl_credit(cpl_credit[c]),
      .latency_min(latency_min[c]),
      .latency_max(latency_max[c]),
      .reorder(reorder[c]),
      .hold(completion_hold[c]),
      .inject_request(inject_request[c]),
      .inject_tag(inject_tag[c]),
      .inject_data(inject_data[c]),
      .inject_done(inject_done[c]),
      .t_hit(t_hit_low),
      .t_miss(t_miss_low),
      .t_rfc(t_rfc_low),
      .timing_exact(timing_exact),
      .t_refi(t_refi_now),
      .interval_changing(interval_changing),
      .free_at(free_at[c]),
      .free_exact(free_exact[c]),
      .held(held[c]),
      .busy(controller_busy[c]),
      .credit_stall(credit_stall[c]),
      .stall_clear(stall_clear),
      .credits(controller_credits[c]),
      .refreshes_timed(refreshes_timed[c]),
      .errors(controller_errors[c])
    );
  end

  // SCOREBOARD STATE
  int record_pin[MAX_RECORDS];
  int record_issue[MAX_RECORDS];
  int record_completion[MAX_RECORDS];
  int record_grant_bound[MAX_RECORDS];   // latest cycle its grant can take, or NEVER
  int record_match[MAX_RECORDS];         // 1 first choice, 2 second choice
  int outstanding[PORTS][$];             // slotted records in response order
  int channel_waiting[CHANNELS][$];      // sent commands with one known channel, not yet issued
  int next_slot[PORTS];
  int previous_bound[PORTS];
  int last_send[PORTS];
  int sent_count[PORTS];
  int stream_length[PORTS];              // flits sent in consecutive cycles up to now
  int stream_longest[PORTS];
  int issued_count[PORTS];
  int alternatives_waiting;
  int config_waiting;
  int last_config_response;
  int config_answered;                   // configuration record answered in this cycle, or -1
  int last_any_send;
  int last_progress;
  logic checking;
  int errors;
  int first_error_cycle;

  // address map change under way
  int change_record;
  int change_pin;
  logic change_prompt;
  logic change_answered;
  int change_old_open;
  int change_last_old_response;
  int change_first_new_issue;
  int change_port_last_old[PORTS];

  // register values committed at the response, lowest pending value while a write waits
  int register_now[4];
  int register_low[4];
  int register_writes[4];

  // reset timing
  int quiet_from;
  int quiet_to;
  int credit_rise;
  int first_credit[PORTS];

  // figures
  int measure_start;
  logic measuring;
  int measure_cycles;
  int measure_commands;
  int probe_count;
  int probe_latency_max;
  int refresh_count[CHANNELS];
  int refresh_bank[CHANNELS];
  int commands_seen;
  int responses_seen;
  int ready_seen;

  // draws of the partner delays
  int draws;                             // 0 for a single run without the issue rate floor
  int draws_done;
  int draws_short;
  real least_rate;
  logic [63:0] least_seed;
  int total_cycles;

  function automatic int register_mask(input int number);
    case (number)
      0: return 'hF;
      1: return 'hFF;
      2: return 'hFF;
      default: return 'hFFF;
    endcase
  endfunction

  function automatic int lower(input int a, input int b);
    return a < b ? a : b;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always_comb begin
    t_hit_low = register_low[0];
    t_miss_low = register_low[1];
    t_rfc_low = register_low[2];
    timing_exact = register_writes[0] == 0 && register_writes[1] == 0 && register_writes[2] == 0;
    t_refi_now = register_now[3];
    interval_changing = register_writes[3] != 0;
  end

  task automatic clear_configuration();
    register_now[0] = int'(RESET_T_HIT);
    register_now[1] = int'(RESET_T_MISS);
    register_now[2] = int'(RESET_T_RFC);
    register_now[3] = int'(RESET_T_REFI);
    for (int number = 0; number < 4; number++) begin
      register_low[number] = register_now[number];
      register_writes[number] = 0;
    end
  endtask

  task automatic clear_change();
    change_record = -1;
    change_pin = -1;
    change_prompt = 1'b0;
    change_answered = 1'b0;
    change_old_open = 0;
    change_last_old_response = -1;
    change_first_new_issue = -1;
    for (int port = 0; port < PORTS; port++) change_port_last_old[port] = -1;
  endtask

  task automatic open_change(input int index);
    if (change_record != index) begin
      if (change_record >= 0 && (alternatives_waiting != 0 || change_old_open != 0))
        fail($sformatf("case file runs two address map changes at once (%0d, %0d)", change_record, index));
      clear_change();
      change_record = index;
    end
  endtask

  task automatic clear_counts();
    for (int port = 0; port < PORTS; port++) begin
      sent_count[port] = 0;
      issued_count[port] = 0;
    end
  endtask

  // Every slot and pending command of the phase before a reset is forgotten.
  task automatic clear_phase();
    for (int port = 0; port < PORTS; port++) begin
      outstanding[port].delete();
      next_slot[port] = 0;
      previous_bound[port] = 0;
      last_send[port] = -NEVER;
      stream_length[port] = 0;
      stream_longest[port] = 0;
      first_credit[port] = -1;
    end
    for (int channel = 0; channel < CHANNELS; channel++) channel_waiting[channel].delete();
    alternatives_waiting = 0;
    config_waiting = 0;
    last_config_response = -NEVER;
    clear_change();
    clear_configuration();
    clear_counts();
  endtask

  function automatic int find_slot(input int port, input int slot);
    for (int position = 0; position < outstanding[port].size(); position++)
      if (int'(record_at(outstanding[port][position]).slot) == slot) return position;
    return -1;
  endfunction

  function automatic logic bank_ready(input int channel, input int bank, input int now);
    return int'(free_at[channel][bank]) <= now && free_exact[channel][bank] && !held[channel][bank];
  endfunction

  function automatic logic surely_older(input int older, input int younger);
    if (record_at(older).target == record_at(younger).target) return older < younger;
    return record_grant_bound[older] < record_pin[younger] + 2;
  endfunction

  // SENDS SEEN AT THE PINS
  task automatic note_send(input int port, input int index);
    automatic record_t entry = record_at(index);
    automatic int bound;
    automatic int previous_send = last_send[port];

    if (int'(entry.op) != OP_SEND || int'(entry.target) != port) begin
      fail($sformatf("port %0d sent record %0d, which is not one of its flits", port, index));
      return;
    end
    record_pin[index] = cycle;
    record_issue[index] = -1;
    record_completion[index] = -1;
    record_match[index] = 0;
    stream_length[port] = previous_send == cycle - 1 ? stream_length[port] + 1 : 1;
    if (stream_length[port] > stream_longest[port]) stream_longest[port] = stream_length[port];
    last_send[port] = cycle;
    last_any_send = cycle;
    last_progress = cycle;
    sent_count[port]++;

    // The latest grant assumes one decode a cycle and at most four cycles of crossbar wait per
    // flit ahead on the port. The specification leaves arbitration open, so this bound is ours.
    bound = cycle + 3;
    if (previous_bound[port] >= NEVER) bound = NEVER;
    else if (previous_bound[port] + 4 > bound) bound = previous_bound[port] + 4;
    if (config_waiting != 0) bound = NEVER;

    if (int'(entry.kind) == KIND_DROPPED) begin
      previous_bound[port] = bound;
      record_grant_bound[index] = bound;
      return;
    end

    if (int'(entry.slot) != next_slot[port])
      fail($sformatf("port %0d record %0d has slot %0d, the bench counts %0d", port, index, entry.slot,
                     next_slot[port]));
    next_slot[port] = (next_slot[port] + 1) % PORT_SLOTS;
    if (outstanding[port].size() >= PORT_SLOTS) bound = NEVER;
    outstanding[port].push_back(index);
    previous_bound[port] = bound;
    record_grant_bound[index] = bound;

    if (int'(entry.kind) == KIND_READ || int'(entry.kind) == KIND_WRITE) begin
      if ((int'(entry.flags) & FLAG_ALTERNATIVE) != 0) begin
        open_change(int'(entry.arg));
        alternatives_waiting++;
      end else begin
        channel_waiting[entry.channel_a[1:0]].push_back(index);
      end
      return;
    end

    // configuration packet on port 0
    config_waiting++;
    if (int'(entry.kind) == KIND_CONFIG_WRITE && entry.flit[47:40] < 8'd4) begin
      automatic int number = int'(entry.flit[47:40]);
      automatic int value = int'(entry.flit[31:0]) & register_mask(number);
      register_low[number] = lower(register_low[number], value);
      register_writes[number]++;
    end
    if ((int'(entry.flags) & FLAG_MAP_CHANGE) != 0) begin
      open_change(index);
      change_pin = cycle;
      change_prompt = outstanding[0].size() <= 20 && cycle - previous_send >= 8;
    end
  endtask

  // COMMANDS SEEN AT A CHANNEL
  task automatic note_command(input int channel);
    automatic logic [31:0] word = cmd[channel];
    automatic int port = int'(word[31:29]);
    automatic int slot = int'(word[28:24]);
    automatic int position = find_slot(port, slot);
    automatic int index;
    automatic record_t entry;
    automatic logic first;
    automatic logic second;

    if (position < 0) begin
      fail($sformatf("channel %0d command %08h for port %0d slot %0d, which holds no flit", channel, word,
                     port, slot));
      return;
    end
    index = outstanding[port][position];
    entry = record_at(index);
    if (int'(entry.kind) != KIND_READ && int'(entry.kind) != KIND_WRITE) begin
      fail($sformatf("channel %0d command %08h for a configuration packet", channel, word));
      return;
    end
    if (record_issue[index] >= 0) begin
      fail($sformatf("channel %0d command %08h issued a second time", channel, word));
      return;
    end
    first = int'(entry.channel_a) == channel && entry.command_a == word;
    second = (int'(entry.flags) & FLAG_ALTERNATIVE) != 0 && int'(entry.channel_b) == channel
             && entry.command_b == word;
    if (!first && !second) begin
      fail($sformatf("channel %0d command %08h for record %0d, expected channel %0d command %08h", channel,
                     word, index, entry.channel_a, entry.command_a));
      return;
    end
    record_issue[index] = cycle;
    record_match[index] = first ? 1 : 2;
    commands_seen++;
    issued_count[port]++;
    last_progress = cycle;

    if ((int'(entry.flags) & FLAG_PROBE) != 0) begin
      probe_count++;
      if (cycle - record_pin[index] > probe_latency_max) probe_latency_max = cycle - record_pin[index];
      if (cycle - record_pin[index] != IDLE_LATENCY)
        fail($sformatf("idle latency %0d cycles for record %0d, specified %0d", cycle - record_pin[index],
                       index, IDLE_LATENCY));
    end

    if ((int'(entry.flags) & FLAG_ALTERNATIVE) == 0) begin
      // commands of one port to one bank keep their order
      for (int waiting = 0; waiting < channel_waiting[channel].size(); waiting++) begin
        automatic int other = channel_waiting[channel][waiting];
        automatic record_t earlier = record_at(other);
        if (other < index && earlier.target == entry.target && earlier.command_a[22:19] == word[22:19])
          fail($sformatf("channel %0d command %08h issued ahead of record %0d of its port to the same bank",
                         channel, word, other));
      end
      return;
    end

    // a command on either side of an address map change
    alternatives_waiting--;
    open_change(int'(entry.arg));
    if (first) begin
      if (change_answered)
        fail($sformatf("record %0d decoded with the old map after the change was answered", index));
      if (change_first_new_issue >= 0)
        fail($sformatf("record %0d with the old map issued after a command with the new map", index));
      if (change_prompt && change_pin >= 0 && record_pin[index] >= change_pin + 4)
        fail($sformatf("record %0d sent after the map change but decoded with the old map", index));
      change_old_open++;
      if (index > change_port_last_old[port]) change_port_last_old[port] = index;
    end else begin
      if (change_old_open != 0)
        fail($sformatf("record %0d with the new map issued while old-map commands were unanswered", index));
      if (cycle <= change_last_old_response)
        fail($sformatf("record %0d with the new map issued before the last old-map response", index));
      if (change_port_last_old[port] > index)
        fail($sformatf("record %0d with the new map ahead of record %0d of its port with the old map", index,
                       change_port_last_old[port]));
      if (change_first_new_issue < 0) change_first_new_issue = cycle;
    end
  endtask

  // In each cycle the oldest window entry whose bank is free and not held for refresh issues.
  // The check runs only while every waiting command of the channel fits in the window and no
  // configuration packet or address map change can hold decoding.
  task automatic check_selection(input int channel);
    automatic int issued = -1;
    if (alternatives_waiting != 0 || config_waiting != 0 || cycle < last_config_response + 12) return;
    if (channel_waiting[channel].size() > WINDOW_ENTRIES) return;
    if (cmd_valid[channel] && cmd_refresh[channel]) return;
    if (cmd_valid[channel]) begin
      automatic int port = int'(cmd[channel][31:29]);
      automatic int position = find_slot(port, int'(cmd[channel][28:24]));
      if (position >= 0) issued = outstanding[port][position];
    end
    for (int waiting = 0; waiting < channel_waiting[channel].size(); waiting++) begin
      automatic int index = channel_waiting[channel][waiting];
      automatic record_t entry = record_at(index);
      if (index == issued || record_grant_bound[index] >= NEVER) continue;
      if (record_grant_bound[index] + 6 > cycle) continue;
      if (!bank_ready(channel, int'(entry.command_a[22:19]), cycle)) continue;
      ready_seen++;
      if (!cmd_valid[channel]) begin
        fail($sformatf("channel %0d idle while record %0d (bank %0d) was ready", channel, index,
                       entry.command_a[22:19]));
        return;
      end
      if (issued >= 0 && surely_older(index, issued)) begin
        fail($sformatf("channel %0d issued record %0d ahead of the older ready record %0d", channel, issued,
                       index));
        return;
      end
    end
  endtask

  // COMPLETIONS SEEN AT A CHANNEL
  task automatic note_completion(input int channel);
    automatic int port = int'(cpl_tag[channel][7:5]);
    automatic int slot = int'(cpl_tag[channel][4:0]);
    automatic int position;
    last_progress = cycle;
    if (cpl_injected[channel]) begin
      for (position = 0; position < outstanding[port].size(); position++) begin
        automatic int index = outstanding[port][position];
        if (int'(record_at(index).slot) == slot && record_completion[index] < 0)
          fail($sformatf("case file injects a completion for port %0d slot %0d, which waits for one", port,
                         slot));
      end
      return;
    end
    position = find_slot(port, slot);
    if (position < 0 || record_issue[outstanding[port][position]] < 0
        || record_completion[outstanding[port][position]] >= 0) begin
      fail($sformatf("controller model %0d returned tag %02h out of turn", channel, cpl_tag[channel]));
      return;
    end
    record_completion[outstanding[port][position]] = cycle;
  endtask

  // RESPONSES SEEN AT A PORT
  task automatic note_response(input int port);
    automatic int index;
    automatic record_t entry;
    automatic logic [63:0] expected;
    if (outstanding[port].size() == 0) begin
      fail($sformatf("port %0d response %016h with nothing outstanding", port, rsp_flit[port]));
      return;
    end
    index = outstanding[port].pop_front();
    entry = record_at(index);
    responses_seen++;
    last_progress = cycle;
    case (int'(entry.kind))
      KIND_READ, KIND_WRITE: begin
        if (record_completion[index] < 0 || record_completion[index] >= cycle)
          fail($sformatf("port %0d response for record %0d before its completion", port, index));
        expected = record_match[index] == 2 ? entry.response_b : entry.response_a;
      end
      default: begin
        expected = entry.response_a;
      end
    endcase
    if (rsp_flit[port] != expected)
      fail($sformatf("port %0d slot %0d response %016h, expected %016h (record %0d)", port, entry.slot,
                     rsp_flit[port], expected, index));

    // old-map commands are answered before their change
    if ((int'(entry.flags) & FLAG_ALTERNATIVE) != 0 && record_match[index] == 1) begin
      change_old_open--;
      change_last_old_response = cycle;
    end
    if (int'(entry.kind) == KIND_CONFIG_WRITE || int'(entry.kind) == KIND_CONFIG_READ) begin
      config_waiting--;
      last_config_response = cycle;
      config_answered = index;
      if ((int'(entry.flags) & FLAG_MAP_CHANGE) != 0) begin
        if (change_old_open != 0)
          fail($sformatf("map change record %0d answered before %0d old-map commands", index,
                         change_old_open));
        change_answered = 1'b1;
      end
    end
    if (int'(entry.kind) == KIND_CONFIG_WRITE && entry.flit[47:40] < 8'd4) begin
      automatic int number = int'(entry.flit[47:40]);
      register_now[number] = int'(entry.flit[31:0]) & register_mask(number);
      register_writes[number]--;
      register_low[number] = register_writes[number] == 0 ? register_now[number]
                             : lower(register_low[number], register_now[number]);
    end
  endtask

  // A command seen at a channel before the configuration flit reached the pins was decoded ahead
  // of the packet, so the packet must not be answered while that command is still unanswered.
  task automatic check_config_order(input int config_index);
    for (int port = 0; port < PORTS; port++)
      foreach (outstanding[port][position]) begin
        automatic int index = outstanding[port][position];
        if (record_issue[index] >= 0 && record_issue[index] < record_pin[config_index])
          fail($sformatf("configuration record %0d answered while record %0d of port %0d, issued in cycle %0d, waits for its response",
                         config_index, index, port, record_issue[index]));
      end
  endtask

  // MONITOR
  always @(posedge clk) begin
    automatic int total = errors + partner_errors();

    // outputs stay low through reset, data is zero whenever its valid is low
    if (cycle >= quiet_from && cycle <= quiet_to) begin
      if (req_credit != '0 || rsp_valid != '0 || cmd_valid != '0 || cpl_credit != '0)
        fail($sformatf("valid or credit output high in reset: req_credit %02h rsp_valid %02h cmd_valid %01h cpl_credit %01h",
                       req_credit, rsp_valid, cmd_valid, cpl_credit));
    end
    if (cycle >= RESET_MINIMUM) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (!cmd_valid[channel] && (cmd[channel] != 32'd0 || cmd_refresh[channel]))
          fail($sformatf("channel %0d command %08h refresh %0d while valid is low", channel, cmd[channel],
                         cmd_refresh[channel]));
      for (int port = 0; port < PORTS; port++)
        if (!rsp_valid[port] && rsp_flit[port] != 64'd0)
          fail($sformatf("port %0d response flit %016h while valid is low", port, rsp_flit[port]));
    end

    // initial ingress credits
    if (credit_rise >= 0) begin
      for (int port = 0; port < PORTS; port++) begin
        if (first_credit[port] < 0 && req_credit[port] && cycle >= credit_rise + CREDIT_FIRST - 1
            && cycle <= credit_rise + CREDIT_FIRST + 1)
          first_credit[port] = cycle;
        if (first_credit[port] < 0 && cycle == credit_rise + CREDIT_FIRST + 2)
          fail($sformatf("port %0d has no initial credit by cycle %0d after reset", port, CREDIT_FIRST + 1));
        if (first_credit[port] >= 0 && cycle > first_credit[port] && cycle < first_credit[port] + INGRESS_CREDITS
            && !req_credit[port])
          fail($sformatf("port %0d initial credits break off after %0d", port, cycle - first_credit[port]));
      end
      if (cycle > credit_rise + CREDIT_FIRST + INGRESS_CREDITS + 2) credit_rise = -1;
    end

    if (checking && trace) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (cmd_valid[channel])
          $display("trace %0d channel %0d %s %08h", cycle, channel, cmd_refresh[channel] ? "refresh" : "command",
                   cmd[channel]);
      for (int port = 0; port < PORTS; port++)
        if (req_valid[port]) $display("trace %0d port %0d flit %016h record %0d", cycle, port, req_flit[port],
                                      req_index[port]);
    end

    if (checking) begin
      for (int port = 0; port < PORTS; port++)
        if (req_valid[port]) note_send(port, req_index[port]);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (cpl_valid[channel]) note_completion(channel);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_selection(channel);
        if (cmd_valid[channel] && cmd_refresh[channel]) begin
          refresh_count[channel]++;
          refresh_bank[channel] = int'(cmd[channel][22:19]);
          last_progress = cycle;
        end else if (cmd_valid[channel]) begin
          note_command(channel);
        end
      end
      // drop issued commands from the selection check
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int waiting = channel_waiting[channel].size() - 1; waiting >= 0; waiting--)
          if (record_issue[channel_waiting[channel][waiting]] >= 0) channel_waiting[channel].delete(waiting);
      config_answered = -1;
      for (int port = 0; port < PORTS; port++)
        if (rsp_valid[port]) note_response(port);
      if (config_answered >= 0) check_config_order(config_answered);

      // ISSUE RATE
      if (measuring && cycle >= measure_start) begin
        for (int port = 0; port < PORTS; port++)
          if (send_position[port] >= release_position[port]) measuring = 1'b0;
        if (measuring) begin
          measure_cycles++;
          for (int channel = 0; channel < CHANNELS; channel++) measure_commands += int'(cmd_valid[channel]);
        end
      end
    end

    // flits not yet sent are forgotten in reset
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) send_position[port] <= release_position[port];
      else if (take[port]) send_position[port] <= send_position[port] + 1;
    end

    // WATCHDOG
    if (cycle == RUN_LIMIT) fail("watchdog: run limit reached");
    if (total != 0 && first_error_cycle < 0) first_error_cycle = cycle;
    if (first_error_cycle >= 0 && cycle > first_error_cycle + 20) begin
      $display("BENCH FAIL %s: %0d errors", run_name, total);
      checking = 1'b0;
      first_error_cycle = NEVER;
      $finish;
    end
  end

  // SEQUENCER HELPERS
  function automatic logic quiet();
    if (cycle - last_any_send < 16 || cycle - last_progress < 8 || req_valid != '0) return 1'b0;
    if (credit_rise >= 0) return 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (send_position[port] < release_position[port] || outstanding[port].size() != 0) return 1'b0;
      if (!receive_withhold[port] && receiver_fill[port] != 0) return 1'b0;
    end
    return controller_busy == '0;
  endfunction

  task automatic wait_until_quiet(input int timeout);
    automatic int start = cycle;
    while (!quiet()) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("no quiet point within %0d cycles", timeout));
        for (int port = 0; port < PORTS; port++)
          $display("  port %0d: %0d of %0d sent, %0d outstanding, %0d credits", port, send_position[port],
                   release_position[port], outstanding[port].size(), sender_credits[port]);
        @(negedge clk);
        $display("BENCH FAIL %s: stopped", run_name);
        $finish;
        forever @(negedge clk);
      end
    end
  endtask

  // Every buffer entry has come back once the block is quiet.
  task automatic check_quiet_credits();
    for (int port = 0; port < PORTS; port++)
      if (sender_credits[port] != INGRESS_CREDITS)
        fail($sformatf("port %0d holds %0d ingress credits when quiet, %0d expected", port,
                       sender_credits[port], INGRESS_CREDITS));
    for (int channel = 0; channel < CHANNELS; channel++)
      if (controller_credits[channel] != COMPLETION_CREDITS)
        fail($sformatf("channel %0d controller holds %0d completion credits when quiet, %0d expected",
                       channel, controller_credits[channel], COMPLETION_CREDITS));
  endtask

  // rst_n low holds the block in reset even while test_mode is high for part of the reset
  task automatic apply_reset(input int low_cycles, input int test_from, input int test_cycles);
    rst_n = 1'b0;
    checking = 1'b0;
    quiet_from = cycle + RESET_QUIET_FROM;
    quiet_to = NEVER;
    credit_rise = -1;
    clear_phase();
    if (test_cycles > 0) begin
      repeat (test_from) @(negedge clk);
      test_mode = 1'b1;
      repeat (test_cycles) @(negedge clk);
      test_mode = 1'b0;
      low_cycles -= test_from + test_cycles;
    end
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    quiet_to = cycle + CREDIT_FIRST - 2;
    credit_rise = cycle;
    last_progress = cycle;
    checking = 1'b1;
  endtask

  task automatic set_knob(input int knob, input int target, input int value);
    for (int unit = 0; unit < PORTS; unit++) begin
      if (target != 'hFF && target != unit) continue;
      case (knob)
        KNOB_SEND_PAUSE: pause_permille[unit] = value;
        KNOB_SEND_RELEASE: release_edge[unit] = value;
        KNOB_RECEIVE_DELAY_MIN: receive_delay_min[unit] = value;
        KNOB_RECEIVE_DELAY_MAX: receive_delay_max[unit] = value;
        KNOB_RECEIVE_WITHHOLD: receive_withhold[unit] = value[0];
        default: ;
      endcase
      if (unit >= CHANNELS) continue;
      case (knob)
        KNOB_COMPLETION_LATENCY_MIN: latency_min[unit] = value;
        KNOB_COMPLETION_LATENCY_MAX: latency_max[unit] = value;
        KNOB_COMPLETION_REORDER: reorder[unit] = value[0];
        KNOB_COMPLETION_HOLD: completion_hold[unit] = value[0];
        default: ;
      endcase
    end
  endtask

  task automatic run_check(input record_t entry);
    automatic int unit = int'(entry.target);
    automatic int expected = int'(entry.flit[31:0]);
    automatic int highest = int'(entry.flit[63:32]);
    automatic int seen;
    case (int'(entry.arg))
      CHECK_SENDER_CREDITS: seen = sender_credits[unit];
      CHECK_SENT: seen = sent_count[unit];
      CHECK_RECEIVER_FILL: seen = receiver_fill[unit];
      CHECK_ISSUED: seen = issued_count[unit];
      CHECK_STREAM: begin
        seen = stream_longest[unit];
        stream_longest[unit] = 0;
      end
      CHECK_CREDIT_STALL: begin
        seen = int'(credit_stall != '0);
        stall_clear = 1'b1;
        @(negedge clk);
        stall_clear = 1'b0;
      end
      default: begin
        fail($sformatf("unknown check %0d in the case file", entry.arg));
        return;
      end
    endcase
    if (seen < expected || seen > highest)
      fail($sformatf("check %0d on unit %0d saw %0d, expected %0d to %0d", entry.arg, unit, seen, expected,
                     highest));
  endtask

  task automatic inject(input record_t entry);
    automatic int channel = int'(entry.target) % CHANNELS;
    automatic int port = int'(entry.arg[7:5]);
    automatic int start = cycle;
    automatic int position;

    // a duplicate goes out once the slot has its completion
    while ((int'(entry.flags) & INJECT_DUPLICATE) != 0) begin
      position = find_slot(port, int'(entry.arg[4:0]));
      if (position >= 0 && record_completion[outstanding[port][position]] >= 0) break;
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("port %0d slot %0d never completed ahead of its duplicate", port, entry.arg[4:0]));
        break;
      end
    end
    inject_tag[channel] = entry.arg[7:0];
    inject_data[channel] = entry.flit;
    inject_request[channel] = 1'b1;
    while (!inject_done[channel]) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("channel %0d never took an injected completion", channel));
        break;
      end
    end
    inject_request[channel] = 1'b0;
    @(negedge clk);
  endtask

  // wait for the next refresh of a channel, or for the next one to a given bank
  task automatic wait_for_refresh(input int channel, input int bank, input int timeout);
    automatic int start = cycle;
    automatic int seen = refresh_count[channel];
    while (refresh_count[channel] == seen || (bank >= 0 && refresh_bank[channel] != bank)) begin
      seen = refresh_count[channel];
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("no refresh on channel %0d within %0d cycles", channel, timeout));
        break;
      end
    end
  endtask

  // In a run of draws every counted cycle must carry a command or a refresh on every channel.
  task automatic finish_draw();
    automatic real rate;
    check_quiet_credits();
    total_cycles += cycle;
    if (draws == 0) return;
    if (measure_cycles == 0) begin
      if (measuring || measure_start >= 0) fail("issue rate window never opened");
      return;
    end
    rate = real'(measure_commands) / real'(measure_cycles);
    $display("seed %0d: %0d commands and refreshes in %0d cycles, issue rate %0.4f", draw_seed,
             measure_commands, measure_cycles, rate);
    if (measure_commands < CHANNELS * measure_cycles) begin
      $display("BENCH FAIL seed %0d: issue rate %0.4f, below %0d.0", draw_seed, rate, CHANNELS);
      draws_short++;
    end
    if (draws_done == 0 || rate < least_rate) begin
      least_rate = rate;
      least_seed = draw_seed;
    end
    draws_done++;
  endtask

  function automatic int partner_errors();
    automatic int total = 0;
    for (int port = 0; port < PORTS; port++) total += sender_errors[port] + receiver_errors[port];
    for (int channel = 0; channel < CHANNELS; channel++) total += controller_errors[channel];
    return total;
  endfunction

  task automatic finish_run();
    $display("%0d cycles, %0d commands, %0d responses, %0d refreshes, %0d selection checks", total_cycles,
             commands_seen, responses_seen, refresh_count[0] + refresh_count[1] + refresh_count[2]
             + refresh_count[3], ready_seen);
    $display("refreshes timed against the interval: %0d %0d %0d %0d", refreshes_timed[0],
             refreshes_timed[1], refreshes_timed[2], refreshes_timed[3]);
    if (draws != 0) begin
      if (draws_done > 0) begin
        $display("least issue rate %0.4f (seed %0d) over %0d draws, %0d of them below %0d.0", least_rate,
                 least_seed, draws_done, draws_short, CHANNELS);
        $display("FIGURE issue_rate %0.4f", least_rate);
      end
    end else if (measure_cycles > 0) begin
      $display("FIGURE issue_rate %0.3f", real'(measure_commands) / real'(measure_cycles));
    end else if (measuring || measure_start >= 0) begin
      fail("issue rate window never opened");
    end
    if (test_name == "idle") begin
      if (probe_count == 0) fail("no idle latency probe reached a channel");
      else $display("FIGURE idle_latency %0d", probe_latency_max);
    end
    repeat (4) @(negedge clk);
    errors += partner_errors();
    if (errors != 0) $display("BENCH FAIL %s: %0d errors", run_name, errors);
    else if (draws_short != 0)
      $display("BENCH FAIL %s: %0d of %0d draws below %0d.0 commands per cycle", test_name, draws_short,
               draws_done, CHANNELS);
    else $display("BENCH PASS");
    $finish;
    forever @(negedge clk);
  endtask

  // Bench state and knobs as at time zero, for the first draw and after every restart.
  task automatic clear_bench();
    rst_n = 1'b0;
    test_mode = 1'b0;
    checking = 1'b0;
    first_error_cycle = -1;
    last_any_send = -NEVER;
    last_progress = 0;
    quiet_from = RESET_MINIMUM;
    quiet_to = NEVER;
    credit_rise = -1;
    measure_start = -1;
    measuring = 1'b0;
    measure_cycles = 0;
    measure_commands = 0;
    stall_clear = 1'b0;
    receive_withhold = '0;
    reorder = '0;
    completion_hold = '0;
    inject_request = '0;
    inject_tag = '0;
    inject_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      release_position[port] = 0;
      send_position[port] = 0;
      pause_permille[port] = 0;
      release_edge[port] = 1;
      receive_delay_min[port] = 0;
      receive_delay_max[port] = 2;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      latency_min[channel] = 1;
      latency_max[channel] = 4;
      refresh_bank[channel] = -1;
    end
    clear_phase();
  endtask

  // The restart edge stands for time zero, so a draw repeats the run of its seed alone.
  task automatic restart_bench();
    @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b0;
    quiet_from = NEVER;
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    clear_bench();
  endtask

  task automatic run_script();
    automatic int position = 0;
    automatic record_t entry;

    // first reset, outputs judged from its 256th cycle on
    repeat (300) @(negedge clk);
    rst_n = 1'b1;
    quiet_to = cycle + CREDIT_FIRST - 2;
    credit_rise = cycle;
    last_progress = cycle;
    checking = 1'b1;

    while (1) begin
      entry = record_at(position);
      position++;
      case (int'(entry.op))
        OP_SEND: begin
          automatic int port = int'(entry.target[2:0]);
          if (port_records[port][release_position[port]] != position - 1)
            fail($sformatf("record %0d out of step with port %0d", position - 1, port));
          release_position[port]++;
        end
        OP_WAIT: repeat (int'(entry.arg)) @(negedge clk);
        OP_IDLE: begin
          wait_until_quiet(int'(entry.flit[31:0]));
          check_quiet_credits();
          clear_counts();
        end
        OP_KNOB: set_knob(int'(entry.arg), int'(entry.target), int'(entry.flit[31:0]));
        OP_RESET: begin
          if (int'(entry.arg) < RESET_MINIMUM) fail("case file asks for a reset below the minimum");
          if (int'(entry.flit[15:0]) + int'(entry.flit[31:16]) > int'(entry.arg))
            fail("case file raises test_mode beyond the end of its reset");
          apply_reset(int'(entry.arg), int'(entry.flit[15:0]), int'(entry.flit[31:16]));
        end
        OP_INJECT: inject(entry);
        OP_MEASURE: begin
          measure_start = cycle + int'(entry.arg);
          measuring = 1'b1;
        end
        OP_SYNC_REFRESH: wait_for_refresh(int'(entry.target) % CHANNELS, int'(entry.arg) - 1,
                                          int'(entry.flit[31:0]));
        OP_CHECK: run_check(entry);
        OP_END: begin
          wait_until_quiet(20000);
          return;
        end
        default: begin
          fail($sformatf("record %0d has no known operation", position - 1));
          finish_run();
        end
      endcase
    end
  endtask

  // SEQUENCER
  initial begin
    automatic int records = 0;
    automatic record_t entry;
    automatic logic [63:0] seed_value = 64'd1;

    restart = 1'b0;
    trace = 1'b0;
    errors = 0;
    probe_count = 0;
    probe_latency_max = 0;
    commands_seen = 0;
    responses_seen = 0;
    ready_seen = 0;
    draws_done = 0;
    draws_short = 0;
    least_rate = 0.0;
    least_seed = 64'd0;
    total_cycles = 0;
    for (int port = 0; port < PORTS; port++) port_record_count[port] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) refresh_count[channel] = 0;
    clear_bench();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 64'd1;
    if (!$value$plusargs("draws=%d", draws)) draws = 0;
    draw_seed = seed_value;
    seed = mix64(draw_seed);
    run_name = draws == 0 ? test_name : $sformatf("%s seed %0d", test_name, draw_seed);
    for (int index = 0; index < MAX_RECORDS; index++) script[index] = '0;
    $readmemh({"tests/cases/", test_name, ".hex"}, script);
    for (int index = 0; index < MAX_RECORDS; index++) begin
      entry = record_at(index);
      if (int'(entry.op) == OP_SEND) begin
        port_records[entry.target[2:0]][port_record_count[entry.target[2:0]]] = index;
        port_record_count[entry.target[2:0]]++;
      end
      if (int'(entry.op) == OP_END) begin
        records = index + 1;
        break;
      end
    end
    if (records == 0) begin
      $display("BENCH FAIL no case file with an end record for test %s", test_name);
      $finish;
      forever @(negedge clk);
    end
    if (draws == 0) $display("test %s, %0d records, seed %0d", test_name, records, seed_value);
    else $display("test %s, %0d records, %0d draws from seed %0d", test_name, records, draws, seed_value);

    // DRAWS
    for (int draw = 0; draw < (draws == 0 ? 1 : draws); draw++) begin
      if (draw > 0) begin
        restart_bench();
        draw_seed = seed_value + 64'(draw);
        seed = mix64(draw_seed);
        run_name = $sformatf("%s seed %0d", test_name, draw_seed);
      end
      run_script();
      finish_draw();
      if (errors + partner_errors() != 0) finish_run();
    end
    finish_run();
  end

endmodule
