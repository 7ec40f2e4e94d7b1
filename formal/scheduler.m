const
  FAULT : 0;                -- set only by the fault runs of the make fragment

  WINDOW_DEPTH : 3;
  BANK_COUNT : 2;
  ROW_COUNT : 2;
  T_HIT : 1;
  T_MISS : 4;
  T_RFC : 5;
  REFI_MIN : 3;             -- shortest refresh interval the timer can produce
  OWED_LIMIT : 7;
  LONGEST_BUSY : T_RFC;

  -- Progress bounds, in cycles. A due refresh waits at most for a miss that
  -- its bank took in the cycle it became due. The oldest entry's limit is the
  -- smallest that holds with these timings (29 fails).
  REFRESH_WAIT_LIMIT : T_MISS - 1;
  OLDEST_WAIT_LIMIT : 30;

type
  entry_t : 0 .. WINDOW_DEPTH - 1;
  bank_t : 0 .. BANK_COUNT - 1;
  row_t : 0 .. ROW_COUNT - 1;
  busy_t : 0 .. LONGEST_BUSY - 1;
  load_count_t : 0 .. 2;

  window_entry_t : record
    valid : boolean;
    bank : bank_t;
    row : row_t;
    hit : boolean;
    rank : entry_t;         -- position in load order, for checking only
  end;

  bank_state_t : record
    open : boolean;
    row : row_t;
    busy : busy_t;
    ready : boolean;
  end;

  -- What the specification allows, kept apart from the design's own state.
  bank_reference_t : record
    open : boolean;
    row : row_t;
    remaining : busy_t;
  end;

var
  window : array [entry_t] of window_entry_t;
  older : array [entry_t] of array [entry_t] of boolean;
  banks : array [bank_t] of bank_state_t;
  since_expiry : 0 .. REFI_MIN - 1;
  owed : 0 .. OWED_LIMIT;
  due : boolean;
  due_bank : bank_t;
  refresh_issue : boolean;
  reference : array [bank_t] of bank_reference_t;
  loaded : 0 .. WINDOW_DEPTH;   -- commands loaded and not yet issued
  refresh_wait : 0 .. REFRESH_WAIT_LIMIT;
  oldest_wait : 0 .. OLDEST_WAIT_LIMIT;

function busy_time(hit : boolean) : busy_t;
begin
  if hit then
    return T_HIT - 1;
  end;
  return T_MISS - 1;
end;

function entry_count() : 0 .. WINDOW_DEPTH;
var
  count : 0 .. WINDOW_DEPTH;
begin
  count := 0;
  for i : entry_t do
    if window[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate
begin
  for i : entry_t do
    undefine window[i];
    window[i].valid := false;
    for j : entry_t do
      undefine older[i][j];
    end;
  end;
  for b : bank_t do
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].busy := 0;
    banks[b].ready := true;
    reference[b].open := false;
    undefine reference[b].row;
    reference[b].remaining := 0;
  end;
  since_expiry := REFI_MIN - 1;
  owed := 0;
  due := false;
  due_bank := 0;
  refresh_issue := false;
  loaded := 0;
  refresh_wait := 0;
  oldest_wait := 0;
end;

-- ONE CLOCK CYCLE
-- Up to two commands arrive from the queue in each cycle, into entries that
-- were free at its start. The refresh timer may expire in any cycle at least
-- REFI_MIN cycles after its last expiry, which covers every t_refi from
-- REFI_MIN up, a rewritten interval and a stopped timer.
ruleset expiry : boolean; load_count : load_count_t;
        first_bank : bank_t; first_row : row_t;
        second_bank : bank_t; second_row : row_t do
  rule "cycle"
    (!expiry | since_expiry = REFI_MIN - 1)
    & load_count <= WINDOW_DEPTH - entry_count()
    & (load_count >= 1 | first_bank = 0 & first_row = 0)
    & (load_count >= 2 | second_bank = 0 & second_row = 0)
  ==>
  var
    ready : array [entry_t] of boolean;
    granted : array [entry_t] of boolean;
    grant_count : 0 .. WINDOW_DEPTH;
    issued : entry_t;
    issued_bank : bank_t;
    issued_row : row_t;
    busy_next : array [bank_t] of busy_t;
    open_next : array [bank_t] of boolean;
    row_next : array [bank_t] of row_t;
    refreshed : bank_t;
    owed_next : 0 .. OWED_LIMIT;
    due_next : boolean;
    due_bank_next : bank_t;
    load_bank : bank_t;
    load_row : row_t;
    free : array [entry_t] of boolean;
    placed : boolean;
    kept : array [entry_t] of boolean;
    oldest_issued : boolean;
  begin
    for i : entry_t do
      free[i] := !window[i].valid;
    end;

    -- SELECT
    for i : entry_t do
      ready[i] := window[i].valid & banks[window[i].bank].ready
                  & (!refresh_issue | FAULT = 3);
    end;
    grant_count := 0;
    for i : entry_t do
      granted[i] := ready[i];
      for j : entry_t do
        if ready[i] & j != i & ready[j] then
          if FAULT = 9 then
            if (window[j].bank = window[i].bank & older[j][i])
               | (window[j].bank != window[i].bank & j < i) then
              granted[i] := false;
            end;
          elsif older[j][i] then
            granted[i] := false;
          end;
        end;
      end;
      if granted[i] then
        grant_count := grant_count + 1;
        issued := i;
      end;
    end;
    assert "two entries granted in one cycle" grant_count <= 1;
    assert "refresh and command in one slot" !(refresh_issue & grant_count > 0);

    -- BANK UPDATE
    for b : bank_t do
      busy_next[b] := banks[b].busy > 0 ? banks[b].busy - 1 : 0;
      open_next[b] := banks[b].open;
      if banks[b].open then
        row_next[b] := banks[b].row;
      else
        undefine row_next[b];
      end;
    end;
    oldest_issued := false;
    if grant_count = 1 then
      issued_bank := window[issued].bank;
      issued_row := window[issued].row;
      alias target : reference[issued_bank] do
        assert "command before its bank's busy time ends" target.remaining = 0;
        for j : entry_t do
          if window[j].valid & window[j].bank = issued_bank then
            assert "bank order broken" window[j].rank >= window[issued].rank;
          end;
        end;
        if target.open & target.row = issued_row then
          target.remaining := T_HIT - 1;
        else
          target.remaining := T_MISS - 1;
        end;
        target.open := true;
        target.row := issued_row;
      end;
      oldest_issued := window[issued].rank = 0;
      busy_next[issued_bank] := busy_time(window[issued].hit);
      open_next[issued_bank] := true;
      row_next[issued_bank] := issued_row;
    end;
    if refresh_issue then
      refreshed := due_bank;
      assert "refresh before its bank's busy time ends" reference[refreshed].remaining = 0;
      reference[refreshed].remaining := T_RFC - 1;
      reference[refreshed].open := false;
      undefine reference[refreshed].row;
      busy_next[refreshed] := FAULT = 7 ? T_MISS - 1 : T_RFC - 1;
      open_next[refreshed] := false;
      undefine row_next[refreshed];
    end;
    for b : bank_t do
      if !(grant_count = 1 & issued_bank = b) & !(refresh_issue & refreshed = b) then
        if reference[b].remaining > 0 then
          reference[b].remaining := reference[b].remaining - 1;
        end;
      end;
    end;

    -- WINDOW UPDATE
    for i : entry_t do
      kept[i] := window[i].valid;
    end;
    if grant_count = 1 then
      loaded := loaded - 1;
    end;
    if grant_count = 1 & FAULT != 6 then
      kept[issued] := false;
      for j : entry_t do
        if window[j].valid & window[j].rank > window[issued].rank then
          window[j].rank := window[j].rank - 1;
        end;
      end;
      undefine window[issued];
      window[issued].valid := false;
      for j : entry_t do
        undefine older[issued][j];
        undefine older[j][issued];
      end;
    end;
    for i : entry_t do
      if kept[i] then
        if grant_count = 1 & window[i].bank = issued_bank then
          window[i].hit := window[i].row = issued_row;
        end;
        if refresh_issue & window[i].bank = refreshed & FAULT != 2 then
          window[i].hit := false;
        end;
      end;
    end;

    -- LOAD
    -- A loading entry compares with the bank's next open row, which already
    -- shows this cycle's command or refresh.
    for n := 1 to 2 do
      if n <= load_count then
        load_bank := n = 1 ? first_bank : second_bank;
        load_row := n = 1 ? first_row : second_row;
        placed := false;
        for slot : entry_t do
          if free[slot] & !placed then
            placed := true;
            free[slot] := false;
            cover "entry loads while its open row is closed by a miss"
              grant_count = 1 & issued_bank = load_bank & issued_row != load_row
              & banks[load_bank].open & banks[load_bank].row = load_row;
            cover "entry loads while its open row is refreshed"
              refresh_issue & refreshed = load_bank
              & banks[load_bank].open & banks[load_bank].row = load_row;
            window[slot].bank := load_bank;
            window[slot].row := load_row;
            if FAULT = 1 then
              window[slot].hit := banks[load_bank].open & banks[load_bank].row = load_row;
            else
              window[slot].hit := open_next[load_bank] & row_next[load_bank] = load_row;
            end;
            window[slot].rank := entry_count();
            for j : entry_t do
              if window[j].valid then
                older[j][slot] := FAULT != 4 & FAULT != 5;
                older[slot][j] := FAULT = 5;
              end;
            end;
            window[slot].valid := true;
          end;
        end;
        loaded := loaded + 1;
      end;
    end;

    -- REFRESH TIMER
    if expiry then
      since_expiry := 0;
    elsif since_expiry < REFI_MIN - 1 then
      since_expiry := since_expiry + 1;
    end;
    owed_next := owed;
    if refresh_issue then
      owed_next := owed_next - 1;
    end;
    if expiry then
      assert "owed refresh count overflows" owed_next < OWED_LIMIT;
      owed_next := owed_next + 1;
    end;
    cover "two refreshes owed" owed_next >= 2;
    due_bank_next := refresh_issue ? (due_bank + 1) % BANK_COUNT : due_bank;
    due_next := owed_next > 0;

    -- NEXT READY FLOPS
    -- The hold and refresh_issue use the due flag's next value, so a bank
    -- takes no command from the cycle after it becomes due.
    for b : bank_t do
      banks[b].ready := busy_next[b] = 0 & !(due_next & due_bank_next = b);
    end;
    if FAULT = 8 then
      refresh_issue := due_next & busy_next[due_bank_next] = 0 & entry_count() = 0;
    elsif FAULT = 10 then
      refresh_issue := due_next;
    else
      refresh_issue := due_next & busy_next[due_bank_next] = 0;
    end;

    -- PROGRESS
    if refresh_issue | !due_next then
      refresh_wait := 0;
    else
      assert "refresh starved" refresh_wait < REFRESH_WAIT_LIMIT;
      refresh_wait := refresh_wait + 1;
    end;
    if oldest_issued | entry_count() = 0 then
      oldest_wait := 0;
    else
      assert "oldest command starved" oldest_wait < OLDEST_WAIT_LIMIT;
      oldest_wait := oldest_wait + 1;
    end;

    for b : bank_t do
      banks[b].busy := busy_next[b];
      banks[b].open := open_next[b];
      if open_next[b] then
        banks[b].row := row_next[b];
      else
        undefine banks[b].row;
      end;
    end;
    owed := owed_next;
    due := due_next;
    due_bank := due_bank_next;
  end;
end;

-- CHECKS
invariant "hit bits match the open row"
  forall i : entry_t do
    !window[i].valid
    | window[i].hit = (reference[window[i].bank].open
                       & reference[window[i].bank].row = window[i].row)
  end;

invariant "every loaded command is in the window"
  loaded = entry_count();

invariant "refresh issues in the first free cycle"
  !due | reference[due_bank].remaining > 0 | refresh_issue;
