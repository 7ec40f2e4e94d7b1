const
  FAULT : 0;                -- set only by the fault runs of the make fragment

  PORT_COUNT : 2;
  INGRESS_DEPTH : 2;
  RESPONSE_DEPTH : 1;
  COMPLETION_DEPTH : 2;
  SLOT_COUNT : 2;
  QUEUE_DEPTH : 2;

  -- Sequence numbers count from the port's oldest unanswered command and move
  -- down by one when its response is taken, so a state does not record how
  -- many commands went before.
  SEQUENCE_COUNT : INGRESS_DEPTH + SLOT_COUNT + RESPONSE_DEPTH;
  ZERO : SEQUENCE_COUNT;    -- response data of a configuration write

type
  port_t : 0 .. PORT_COUNT - 1;
  slot_t : 0 .. SLOT_COUNT - 1;
  sequence_t : 0 .. SEQUENCE_COUNT - 1;
  data_t : 0 .. SEQUENCE_COUNT;
  address_t : 0 .. 1;
  bank_t : 0 .. 1;
  epoch_t : 0 .. 1;
  slot_state_t : enum { FREE, WAITING, DONE };

  decoded_t : record
    valid : boolean;
    config : boolean;
    address : address_t;
    bank : bank_t;
    epoch : epoch_t;
    sequence : sequence_t;
  end;

  slot_entry_t : record
    state : slot_state_t;
    config : boolean;
    epoch : epoch_t;
    sequence : sequence_t;  -- owner, for checking only
    data : data_t;
  end;

  queue_entry_t : record
    port : port_t;
    slot : slot_t;
    address : address_t;
    bank : bank_t;
    epoch : epoch_t;
    sequence : sequence_t;
  end;

  pending_t : record
    valid : boolean;
    sequence : sequence_t;
  end;

  completion_t : record
    port : port_t;
    slot : slot_t;
    data : data_t;
  end;

  response_t : record
    config : boolean;
    sequence : sequence_t;
    data : data_t;
  end;

  sender_t : record
    awake : boolean;        -- out of reset
    credits : 0 .. INGRESS_DEPTH;
    outstanding : 0 .. SEQUENCE_COUNT;
  end;

  port_state_t : record
    initial_credits : 0 .. INGRESS_DEPTH;
    buffered : 0 .. INGRESS_DEPTH;
    decoded : decoded_t;
    slots : array [slot_t] of slot_entry_t;
    head : slot_t;
    taken : 0 .. SLOT_COUNT;
    response_credits : 0 .. RESPONSE_DEPTH;
  end;

  receiver_t : record
    buffer : array [0 .. RESPONSE_DEPTH - 1] of response_t;
    count : 0 .. RESPONSE_DEPTH;
  end;

var
  sender : array [port_t] of sender_t;
  ports : array [port_t] of port_state_t;
  receiver : array [port_t] of receiver_t;
  queue : array [0 .. QUEUE_DEPTH - 1] of queue_entry_t;
  queue_count : 0 .. QUEUE_DEPTH;
  pending : array [port_t] of array [slot_t] of pending_t;
  completions : array [0 .. COMPLETION_DEPTH - 1] of completion_t;
  completion_count : 0 .. COMPLETION_DEPTH;
  controller_credits : 0 .. COMPLETION_DEPTH;
  epoch : epoch_t;

-- ADDRESS MAP
-- The configuration write swaps the map, so each address changes bank.
function bank_of(address : address_t; map : epoch_t) : bank_t;
begin
  if address = map then
    return 0;
  end;
  return 1;
end;

-- SLOT RING
function slot_after(slot : slot_t; distance : 0 .. SLOT_COUNT) : slot_t;
begin
  return (slot + distance) % SLOT_COUNT;
end;

function next_slot(p : port_t) : slot_t;
begin
  return slot_after(ports[p].head, ports[p].taken);
end;

function in_ring(p : port_t; s : slot_t) : boolean;
begin
  return (s + SLOT_COUNT - ports[p].head) % SLOT_COUNT < ports[p].taken;
end;

procedure take_slot(p : port_t; config : boolean; sequence : sequence_t);
begin
  alias slot : ports[p].slots[next_slot(p)] do
    assert "slot taken twice" slot.state = FREE;
    slot.state := WAITING;
    slot.config := config;
    slot.epoch := epoch;
    slot.sequence := sequence;
  end;
  ports[p].taken := ports[p].taken + 1;
end;

-- QUIESCING
function config_waiting() : boolean;
begin
  return ports[0].decoded.valid & ports[0].decoded.config;
end;

function ports_quiet() : boolean;
begin
  for p : port_t do
    if FAULT != 2 & ports[p].taken > 0 then
      return false;
    end;
    if FAULT != 3 & p != 0 & ports[p].decoded.valid then
      return false;
    end;
  end;
  return true;
end;

-- RENUMBERING
function lowered(sequence : sequence_t) : sequence_t;
begin
  assert "answered command still held" sequence > 0;
  return sequence - 1;
end;

function lowered_data(data : data_t) : data_t;
begin
  if data = ZERO then
    return ZERO;
  end;
  return lowered(data);
end;

procedure renumber(p : port_t);
begin
  sender[p].outstanding := sender[p].outstanding - 1;
  if ports[p].decoded.valid then
    ports[p].decoded.sequence := lowered(ports[p].decoded.sequence);
  end;
  for s : slot_t do
    if ports[p].slots[s].state != FREE then
      ports[p].slots[s].sequence := lowered(ports[p].slots[s].sequence);
    end;
    if ports[p].slots[s].state = DONE then
      ports[p].slots[s].data := lowered_data(ports[p].slots[s].data);
    end;
    if pending[p][s].valid then
      pending[p][s].sequence := lowered(pending[p][s].sequence);
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].port = p then
      queue[i].sequence := lowered(queue[i].sequence);
    end;
  end;
  for i := 0 to COMPLETION_DEPTH - 1 do
    if i < completion_count & completions[i].port = p then
      completions[i].data := lowered_data(completions[i].data);
    end;
  end;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < receiver[p].count then
      receiver[p].buffer[i].sequence := lowered(receiver[p].buffer[i].sequence);
      receiver[p].buffer[i].data := lowered_data(receiver[p].buffer[i].data);
    end;
  end;
end;

-- FIFO REMOVAL
procedure remove_queue_entry(index : 0 .. QUEUE_DEPTH - 1);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i >= index & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_completion();
begin
  for i := 0 to COMPLETION_DEPTH - 1 do
    if i + 1 < completion_count then
      completions[i] := completions[i + 1];
    end;
  end;
  completion_count := completion_count - 1;
  undefine completions[completion_count];
end;

procedure pop_response(p : port_t);
begin
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i + 1 < receiver[p].count then
      receiver[p].buffer[i] := receiver[p].buffer[i + 1];
    end;
  end;
  receiver[p].count := receiver[p].count - 1;
  undefine receiver[p].buffer[receiver[p].count];
end;

startstate
begin
  for p : port_t do
    sender[p].awake := false;
    sender[p].credits := 0;
    sender[p].outstanding := 0;
    ports[p].initial_credits := INGRESS_DEPTH;
    ports[p].buffered := 0;
    undefine ports[p].decoded;
    ports[p].decoded.valid := false;
    for s : slot_t do
      undefine ports[p].slots[s];
      ports[p].slots[s].state := FREE;
      undefine pending[p][s];
      pending[p][s].valid := false;
    end;
    ports[p].head := 0;
    ports[p].taken := 0;
    ports[p].response_credits := RESPONSE_DEPTH;
    undefine receiver[p].buffer;
    receiver[p].count := 0;
  end;
  undefine queue;
  queue_count := 0;
  undefine completions;
  completion_count := 0;
  controller_credits := COMPLETION_DEPTH;
  epoch := 0;
end;

ruleset p : port_t do

  -- INGRESS LINK
  rule "sender leaves reset"
    !sender[p].awake
  ==>
  begin
    sender[p].awake := true;
  end;

  -- A credit sent to a sender still in reset is lost, which is why the first
  -- credit waits until every partner is out of reset.
  rule "initial credit"
    ports[p].initial_credits > 0 & (sender[p].awake | FAULT = 1)
  ==>
  begin
    ports[p].initial_credits := ports[p].initial_credits - 1;
    if sender[p].awake then
      sender[p].credits := sender[p].credits + 1;
    end;
  end;

  -- The opcode and address of a flit are chosen when it is decoded, because
  -- nothing looks at them earlier, so a buffered flit is only counted.
  rule "send flit"
    sender[p].awake & sender[p].credits > 0
  ==>
  begin
    assert "ingress buffer overflow" ports[p].buffered < INGRESS_DEPTH;
    assert "command lost" sender[p].outstanding < SEQUENCE_COUNT;
    ports[p].buffered := ports[p].buffered + 1;
    sender[p].credits := sender[p].credits - 1;
    sender[p].outstanding := sender[p].outstanding + 1;
  end;

  -- DECODE
  -- A configuration flit on port 1 gets no response, so the sender stops
  -- counting it. In fault 5 a flit that meets the decode hold is thrown away,
  -- as it was when the credited buffer sat behind the decoder.
  ruleset config : boolean; address : address_t do
    rule "decode"
      ports[p].buffered > 0 & !ports[p].decoded.valid
      & (ports[p].taken < SLOT_COUNT | FAULT = 6)
      & (!config_waiting() | FAULT = 5)
      & (!config | address = 0)
    ==>
    var
      sequence : sequence_t;
    begin
      if FAULT = 10 then
        sequence := sender[p].outstanding - 1;
      else
        sequence := sender[p].outstanding - ports[p].buffered;
      end;
      ports[p].buffered := ports[p].buffered - 1;
      sender[p].credits := sender[p].credits + 1;
      if config & p != 0 then
        sender[p].outstanding := sender[p].outstanding - 1;
      elsif !config_waiting() then
        ports[p].decoded.valid := true;
        ports[p].decoded.config := config;
        ports[p].decoded.address := address;
        ports[p].decoded.bank := bank_of(address, epoch);
        ports[p].decoded.epoch := epoch;
        ports[p].decoded.sequence := sequence;
      end;
    end;
  end;

  -- CROSSBAR
  rule "grant"
    ports[p].decoded.valid & !ports[p].decoded.config
    & queue_count < QUEUE_DEPTH
    & (FAULT != 9 | !config_waiting())
  ==>
  begin
    alias entry : queue[queue_count] do
      entry.port := p;
      entry.slot := next_slot(p);
      entry.address := ports[p].decoded.address;
      entry.bank := ports[p].decoded.bank;
      entry.epoch := ports[p].decoded.epoch;
      entry.sequence := ports[p].decoded.sequence;
    end;
    queue_count := queue_count + 1;
    take_slot(p, false, ports[p].decoded.sequence);
    undefine ports[p].decoded;
    ports[p].decoded.valid := false;
  end;

  -- RESPONSES
  rule "response leaves"
    ports[p].taken > 0
    & ports[p].slots[ports[p].head].state = DONE
    & (ports[p].response_credits > 0 | FAULT = 7)
    & (ports[p].response_credits > 1 | FAULT != 11 | p != 0)
  ==>
  begin
    assert "response buffer overflow" receiver[p].count < RESPONSE_DEPTH;
    alias slot : ports[p].slots[ports[p].head] do
      receiver[p].buffer[receiver[p].count].config := slot.config;
      receiver[p].buffer[receiver[p].count].sequence := slot.sequence;
      receiver[p].buffer[receiver[p].count].data := slot.data;
      undefine slot;
      slot.state := FREE;
    end;
    receiver[p].count := receiver[p].count + 1;
    ports[p].response_credits := ports[p].response_credits - 1;
    ports[p].head := slot_after(ports[p].head, 1);
    ports[p].taken := ports[p].taken - 1;
  end;

  rule "receiver takes response"
    receiver[p].count > 0
  ==>
  var
    response : response_t;
  begin
    response := receiver[p].buffer[0];
    assert "response out of port order" response.sequence = 0;
    if response.config then
      assert "configuration response not zero" response.data = ZERO;
    else
      assert "read returns another command's data" response.data = 0;
    end;
    pop_response(p);
    ports[p].response_credits := ports[p].response_credits + 1;
    renumber(p);
  end;

end;

-- CONFIGURATION
rule "configuration takes effect"
  config_waiting() & ports_quiet()
==>
var
  slot : slot_t;
begin
  epoch := 1 - epoch;
  slot := next_slot(0);
  take_slot(0, true, ports[0].decoded.sequence);
  ports[0].slots[slot].state := DONE;
  ports[0].slots[slot].data := ZERO;
  undefine ports[0].decoded;
  ports[0].decoded.valid := false;
end;

-- SCHEDULER
-- Bank busy times are left to the scheduler model. Here any entry with no
-- older entry to its bank may issue, which covers every order that busy times
-- can produce.
ruleset index : 0 .. QUEUE_DEPTH - 1 do
  rule "issue"
    index < queue_count
    & (FAULT = 4
       | forall older : 0 .. QUEUE_DEPTH - 1 do
           older >= index | queue[older].bank != queue[index].bank
         end)
  ==>
  var
    entry : queue_entry_t;
  begin
    entry := queue[index];
    cover "command passes an older one to the other bank" index > 0;
    for older := 0 to QUEUE_DEPTH - 1 do
      if older < index then
        assert "bank order broken" queue[older].bank != entry.bank;
        assert "address order broken" queue[older].address != entry.address;
      end;
    end;
    assert "command straddles a configuration change" entry.epoch = epoch;
    assert "tag already at the controller" !pending[entry.port][entry.slot].valid;
    pending[entry.port][entry.slot].valid := true;
    pending[entry.port][entry.slot].sequence := entry.sequence;
    remove_queue_entry(index);
  end;
end;

-- COMPLETION LINK
-- The controller answers in any order. In fault 12 the block hands the credit
-- back as soon as a completion arrives.
ruleset p : port_t; s : slot_t do
  rule "controller completes"
    pending[p][s].valid & controller_credits > 0
  ==>
  begin
    assert "completion buffer overflow" completion_count < COMPLETION_DEPTH;
    completions[completion_count].port := p;
    completions[completion_count].slot := s;
    completions[completion_count].data := pending[p][s].sequence;
    completion_count := completion_count + 1;
    if FAULT != 12 then
      controller_credits := controller_credits - 1;
    end;
    undefine pending[p][s];
    pending[p][s].valid := false;
  end;
end;

rule "completion leaves buffer"
  completion_count > 0
==>
var
  completion : completion_t;
begin
  completion := completions[0];
  if FAULT = 8 then
    completion.data := completions[completion_count - 1].data;
  end;
  cover "completion ahead of an older slot" completion.slot != ports[completion.port].head;
  alias slot : ports[completion.port].slots[completion.slot] do
    assert "completion for a slot not waiting" slot.state = WAITING;
    slot.state := DONE;
    slot.data := completion.data;
  end;
  pop_completion();
  controller_credits := controller_credits + 1;
end;

-- CHECKS
-- A waiting slot's command is in exactly one place: the queue, the
-- controller or the completion buffer.
function slots_owned_once() : boolean;
var
  holders : array [port_t] of array [slot_t] of 0 .. QUEUE_DEPTH + COMPLETION_DEPTH + 1;
begin
  for p : port_t do
    for s : slot_t do
      holders[p][s] := pending[p][s].valid ? 1 : 0;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      holders[queue[i].port][queue[i].slot] := holders[queue[i].port][queue[i].slot] + 1;
    end;
  end;
  for i := 0 to COMPLETION_DEPTH - 1 do
    if i < completion_count then
      holders[completions[i].port][completions[i].slot] := holders[completions[i].port][completions[i].slot] + 1;
    end;
  end;
  for p : port_t do
    for s : slot_t do
      if (ports[p].slots[s].state = FREE) != !in_ring(p, s) then
        return false;
      end;
      if holders[p][s] != (ports[p].slots[s].state = WAITING ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "ingress credits conserved"
  forall p : port_t do
    sender[p].credits + ports[p].buffered + ports[p].initial_credits = INGRESS_DEPTH
  end;

invariant "response credits conserved"
  forall p : port_t do
    ports[p].response_credits + receiver[p].count = RESPONSE_DEPTH
  end;

invariant "completion credits conserved"
  controller_credits + completion_count = COMPLETION_DEPTH;

invariant "slot has one owner"
  slots_owned_once();

invariant "live commands use the configuration in force"
  forall p : port_t do
    (!ports[p].decoded.valid | ports[p].decoded.config
     | ports[p].decoded.epoch = epoch)
    & forall s : slot_t do
        ports[p].slots[s].state = FREE | ports[p].slots[s].epoch = epoch
      end
  end;

cover "decode held with a full ingress buffer"
  config_waiting() & ports[1].buffered = INGRESS_DEPTH;

cover "configuration waits for a decoded command"
  config_waiting() & ports[1].decoded.valid;

cover "slot ring full" ports[0].taken = SLOT_COUNT & ports[1].taken = SLOT_COUNT;

cover "queue and completion buffer full"
  queue_count = QUEUE_DEPTH & completion_count = COMPLETION_DEPTH;

liveness "every command is answered"
  forall p : port_t do
    sender[p].outstanding = 0
  end;
