Protocol models
===============

Two Murphi models check the message protocol and the channel scheduler
before their RTL is written. Both are explored exhaustively by rumur. The
messages model lets the events of two ports and one channel happen in any
order. The scheduler model steps one channel's window, bank state and refresh
logic one clock cycle at a time.

``make model`` builds both verifiers under ``build/model`` and runs each with
four threads and a limit of 300 s. It fails if a verifier reports an error,
stops early or runs out of time. ``make model-faults`` runs broken copies of
the models and fails unless each one reports the error it is meant to cause.

Results
-------

Both models pass. The times are the range of wall times over the project's runs on the
15-core development machine with four threads.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - time
   * - messages
     - 196 bits
     - 3,209,244
     - 19,536,952
     - 127 to 147 s
   * - scheduler
     - 103 bits
     - 1,201,814
     - 4,543,570
     - 32 to 41 s

About 56 s of the messages run is the state search. The rest is the liveness
proof. The 27 fault runs take about 5 minutes together.

Messages model
--------------

The model covers the credit links, the decode stage, the crossbar grant, the
reorder slots, the channel queue, the controller and the response path of two
ports that share one channel.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - block
   * - ports
     - 2
     - 8
   * - channels
     - 1
     - 4
   * - banks
     - 2
     - 16 per channel
   * - ingress buffer per port
     - 2
     - 6
   * - NoC response buffer per port
     - 1
     - 4
   * - completion buffer
     - 2
     - 8
   * - slots per port
     - 2
     - 32
   * - channel queue
     - 2
     - 256

The model works as follows.

- The sender's ingress counter starts at 0. The block sends its initial
  credits only once the sender is out of reset. A flit uses one credit, and
  the credit returns when the flit leaves the raw buffer at decode.
- Decode takes the flit at the head of the buffer into the port's one
  decoded-command register, while the port has a free slot and no
  configuration packet waits. A configuration flit on port 1 is dropped there.
- A grant moves a decoded command into the queue if it has room, and takes
  the port's next slot.
- Any queue entry with no older entry to its bank may issue. This gives every
  order that bank busy times can produce.
- The controller completes issued commands in any order under its completion
  credits. A completion leaving the buffer marks its slot done and returns its
  credit.
- A port's response leaves when its oldest slot is done and the port holds a
  response credit. The slot is freed then. The NoC takes responses at any
  time and returns one credit for each.
- A configuration packet on port 0 holds decode on every port once decoded.
  It waits until every slot ring is empty and no other port holds a decoded
  command. It then swaps the address map, so that each address moves to the
  other bank, takes port 0's next slot and is answered with zero data.

Three abstractions keep the state space small. A flit's opcode and address
are chosen when it is decoded, because nothing looks at them earlier, so
buffered flits are only counted. Each command carries a sequence number
counted from its port's oldest unanswered command, and the numbers move down
by one when a response is taken. A read completion carries its command's
sequence number as data.

The checks are these.

- Ownership. The credits of each link add up to its buffer depth, no buffer
  overflows, every waiting slot's command is in exactly one place (queue,
  controller or completion buffer), a free slot is outside its port's ring,
  and a tag is never issued twice to the controller.
- Data. A read response carries its own command's data, and a configuration
  response carries zero.
- Order. Each port takes its responses in command order. No command issues
  ahead of an older one to the same bank or the same address.
- Configuration. Every decoded, queued or slotted command carries the
  configuration in force, so none straddles a change.
- Progress. No state is without a successor (deadlock check), and from every
  state a state with no command outstanding can be reached (liveness).
- Reach. Covers show that the model reaches a decode hold with a full ingress
  buffer, a packet waiting for a decoded command, full slot rings, a full
  queue and completion buffer together, completions ahead of older slots and
  issue ahead of an older command to the other bank.

The model leaves out the following.

- Writes, configuration reads and the two error counters. Write responses
  differ from reads only in their zero data.
- Stray completions. The controller never sends one, so a completion for a
  slot that is not waiting is an error here.
- Cycle timing. Credit wire delays, pin registers and the lengths of the
  credit loops are stutter in an interleaving model. Grants within one cycle,
  the crossbar's speedup and the queue's half-word packing cannot be seen.
- Reset in the middle of traffic. The block and its partners reset together,
  which only returns the model to its start state.
- Bank timing and refresh, which the scheduler model covers.
- Fairness. The liveness check shows that draining is always possible, not
  that every schedule drains, since the round-robin crossbar is not modelled.

Scheduler model
---------------

The model runs one channel cycle by cycle. Commands arrive from the queue
with any bank and row, up to two per cycle.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - reset value or block
   * - window entries
     - 3
     - 16
   * - banks
     - 2
     - 16
   * - rows
     - 2
     - 16384
   * - ``t_hit``
     - 1
     - 2
   * - ``t_miss``
     - 4
     - 45
   * - ``t_rfc``
     - 5
     - 175
   * - refresh interval
     - any, at least 3
     - 219
   * - owed refreshes
     - up to 7
     - up to 7

Each cycle does the following, in the order of the logic.

- Select. An entry is ready when it is valid, its bank's ready flop is set
  and ``refresh_issue`` is low. The age matrix grants the oldest ready entry.
- Issue. The busy counter takes T minus one, the row opens, and the hit bits
  of the bank's other entries are compared with the issued row.
- Refresh. When ``refresh_issue`` is set, the due bank's row closes, its busy
  counter takes ``t_rfc`` minus one and the hit bits of its entries clear.
- Load. Up to two commands load into entries that were free at the start of
  the cycle. Each compares its row with the bank's next open row and is
  marked younger than every valid entry.
- Timer. The refresh timer may expire in any cycle at least three cycles
  after its last expiry. That covers every interval from 3 up, a rewritten
  interval and a stopped timer. An expiry adds an owed refresh, and a refresh
  removes one and moves the due bank on.
- Flops. ``bank_ready`` is set when the next busy count is zero and the bank
  is not due next cycle. ``refresh_issue`` is set when a refresh is due next
  cycle and the due bank's next busy count is zero.
  The model clears every ``bank_ready`` for the refresh cycle. The RTL
  leaves ``bank_ready`` alone and masks the window's valid bits with
  ``refresh_issue`` in that cycle instead. Both leave no entry ready in
  exactly the same cycles, so the model covers the RTL.

The model keeps its own copy of each bank's open row and remaining busy time,
updated by the specification's rule, and checks the design state against it.

- A command or refresh never reaches a bank before its busy time ends.
- No command issues ahead of an older one to its bank.
- At most one entry is granted per cycle, and never in a refresh cycle.
- Every loaded command stays in the window until it issues, once.
- Every hit bit matches the bank's open row.
- A due refresh issues in the first cycle in which its bank is free, and
  waits at most ``t_miss`` minus one cycles (3).
- The oldest entry issues within 30 cycles. This is the smallest limit that
  holds for these timings, and 29 fails.
- No timer expiry finds 7 refreshes owed.
- Covers show an entry loading while its open row is closed by a miss, an
  entry loading while its open row is refreshed, and two refreshes owed.

The model leaves out the command queue, columns and tags, timing register
writes (which wait for quiescing) and refresh postponement. A liveness check
was tried and added 233 s to the run, so the two wait limits stand in for it.

Fault runs
----------

Each fault run changes one constant of a model. ``FAULT`` selects a broken
variant of the logic, and the other rows set a timing or limit the models do
not allow.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - error reported
   * - messages
     - 1: initial credits sent while the sender is in reset (S5)
     - ingress credits conserved
   * - messages
     - 2: packet ignores the slot rings (R10)
     - live commands use the configuration in force
   * - messages
     - 3: packet ignores decoded commands on other ports (S4)
     - live commands use the configuration in force
   * - messages
     - 4: issue ignores bank order
     - bank order broken
   * - messages
     - 5: flit thrown away at the decode hold (S1)
     - command lost
   * - messages
     - 6: decode without a free slot
     - slot taken twice
   * - messages
     - 7: response sent without a response credit
     - response buffer overflow
   * - messages
     - 8: completion data read from the newest buffer entry
     - read returns another command's data
   * - messages
     - 9: decode hold also stops grants
     - deadlock
   * - messages
     - 10: decode takes the newest buffered flit
     - response out of port order
   * - messages
     - 11: port 0 waits for two response credits, deadlock check off
     - liveness violated
   * - messages
     - 12: completion credit returned on arrival
     - completion credits conserved
   * - scheduler
     - 1: loading entry compares with the registered open row (R2)
     - hit bits match the open row
   * - scheduler
     - 2: refresh leaves hit bits set (R2)
     - hit bits match the open row
   * - scheduler
     - 3: ``refresh_issue`` does not hold ``bank_ready`` low (R4)
     - refresh and command in one slot
   * - scheduler
     - 4: loading entry's age bits left clear
     - two entries granted in one cycle
   * - scheduler
     - 5: loading entry marked oldest
     - bank order broken
   * - scheduler
     - 6: issued entry stays valid
     - every loaded command is in the window
   * - scheduler
     - 7: refresh busy time taken as ``t_miss``
     - command before its bank's busy time ends
   * - scheduler
     - 8: refresh waits for an empty window
     - refresh issues in the first free cycle
   * - scheduler
     - 9: lower entry index wins between banks
     - oldest command starved
   * - scheduler
     - 10: ``refresh_issue`` ignores the busy counter
     - refresh before its bank's busy time ends
   * - scheduler
     - refresh interval at least 2
     - oldest command starved
   * - scheduler
     - refresh interval at least 1
     - owed refresh count overflows
   * - scheduler
     - refresh interval at least 6
     - cover "two refreshes owed" not hit
   * - scheduler
     - refresh wait limit 2
     - refresh starved
   * - scheduler
     - oldest wait limit 29
     - oldest command starved

Findings and decisions
----------------------

Neither model finds an error in the protocol as specified. Writing and
running them gave these findings.

- Commands to a bank can wait forever when 16 times ``t_refi`` is at most
  ``t_rfc``, because the bank is due again by the time its refresh busy time
  ends. In the model (two banks, ``t_rfc`` 5) the oldest command never issued
  at an interval of 2, and waited at most 30 cycles at 3. With ``t_rfc`` 6 an
  interval of 3 also starved it. The specification therefore requires a
  nonzero ``REFRESH_INTERVAL`` to give 16 times ``t_refi`` above ``t_rfc``.
  The reset values give 3504 against 175.
- An expiry that finds 7 refreshes owed is lost. The due bank takes no new
  command, but it stays busy for up to ``t_miss`` after its last one, so
  refreshes can come no faster than one per ``t_miss`` while expiries come
  every ``t_refi``. With the interval at or above ``t_miss`` the model never
  owed two refreshes. At an interval of 3 with ``t_miss`` 4 it owed two and
  never three, and at an interval of 1 it reached the limit of 7. At 1 the
  block also owes and issues a refresh in every cycle, so no command issues.
  The specification therefore also requires a nonzero ``REFRESH_INTERVAL``
  to be at least 2 and at least ``t_hit`` and ``t_miss``, which keeps the
  block away from a lost expiry. The reset values give 219 against 45.
- The refresh hold in ``bank_ready`` never changes the outcome in the base
  design. With the hold removed the model reaches the same number of states
  and no check fails. The due bank can only be ready when its busy count is
  zero, and in that cycle ``refresh_issue`` is already set and holds every
  bank. The hold stays, because refresh postponement will let
  ``refresh_issue`` stay low in such a cycle.

The models forced these decisions, which the specification can take.

- An ingress credit returns when its flit leaves the raw buffer at decode.
  The decoded-command register is outside the credited buffer.
- Every grant finds a free slot. The block withdraws the request of a port
  whose ring is full, and the messages model decodes only while the port has
  a free slot, counting the command already in its decoded-command register.
- A configuration flit on ports 1 to 7 is dropped at decode, in its turn, so
  it waits behind a decode hold. Its credit returns then.
- A command decoded in the same cycle as a configuration packet counts as
  decoded before it. It uses the old configuration, and the packet waits for
  its response.
- A command is answered when its response leaves the block. The packet does
  not wait for the NoC to take the responses.
- The packet takes its slot in the cycle its configuration takes effect, and
  decode resumes after that.
- A load uses only window entries that were free at the start of the cycle.
  Of two loads in one cycle, the first in queue order is the older.
- After an issue with busy time T the counter holds T minus one, and the bank
  is ready again when it reaches zero, so a busy time of 1 allows a command
  in the next cycle.

Bench cases
-----------

The traces of the fault runs and of the interval runs give these cases. Each
starts after reset, with all initial credits counted, refresh off unless
stated, and every bank closed.

Configuration in the decode cycle (test=config, S4)
   In one cycle, port 1 receives a read of address X and port 0 receives an
   ``ADDRESS_MAP`` write that moves X to another channel. The read must go
   to X's old channel and its response must leave before port 0's zero
   response. A later read of X from port 1 must go to the new channel.

Configuration behind an outstanding read (test=config, R10)
   Port 0 sends a read of X, then an ``ADDRESS_MAP`` write that moves X to
   another bank, then a second read of X. The controller holds the first
   completion for 100 cycles. The second read must reach the channel only
   after the first read's response has left, and at X's new bank.

Flits during the decode hold (test=hold, S1)
   Port 0 sends a configuration write while port 1 sends reads in every
   cycle from the same cycle on, and the controller holds completions so that
   the hold lasts. Port 1 must stop after its 6 credits, get no credit back
   until decode resumes, and then receive every response in order.

Late sender (test=reset, S5)
   The port 0 sender leaves reset at edge 8 after ``rst_n`` rises. It must
   count 6 credits and be able to send 6 flits before any further credit.

Load during a miss (test=bank, R2)
   Bank 0 has row 0 open and a read of row 1 waits for it. In the cycle that
   read issues, a read of row 0 of bank 0 loads. The row 0 read must be
   treated as a miss, so the next command to bank 0 comes at least
   ``t_miss`` after it.

Load before a refresh (test=bank, R2)
   A read of bank 0 row 0 loads and issues in the next cycle, a miss. While
   it is busy, the refresh timer expires for bank 0 and a second read of
   bank 0 row 0 loads as a hit. The refresh must issue when the first read's
   busy time ends, the second read ``t_rfc`` later, and the next command to
   bank 0 at least ``t_miss`` after that read.

Refresh against another bank (test=bank, R4)
   With every bank idle, the refresh timer expires for bank 0 in cycle n, in
   which a read of bank 1 loads into the window. The refresh must take cycle
   n+1 and the read cycle n+2.

Interval at the limit (test=bank)
   With ``t_hit`` 1, ``t_miss`` 8, ``t_rfc`` 153 and ``REFRESH_INTERVAL``
   10, the smallest interval the specification allows with these timings,
   each channel keeps one read per bank waiting in its window through each of
   that bank's refreshes, and every window entry meets a refresh of every
   bank. Every read must issue, a read that waited through its bank's
   refresh as a row miss, and every bank must get its refreshes. The model's
   trace at an interval of 2 loads one read for bank 0 in cycle 1, with the
   timer expiring in cycle 1 and every second cycle after, and the read never
   issues.

Owed refreshes (test=bank)
   With ``REFRESH_INTERVAL`` 40, a row miss of 200 and then 240 cycles on
   the due bank lets five and then six refreshes become owed, and each must
   then issue in turn. These two settings lie outside the legal interval
   (``t_miss`` above ``t_refi``), because no legal setting owes more than
   one. The testbench stops checking a channel's refresh timing at an expiry
   that finds 7 owed, so it would not flag a lost expiry.
