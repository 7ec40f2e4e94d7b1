Kigoma-MSW interface
====================

Kigoma-MSW takes memory commands from eight NoC ingress ports, switches them
to the four HBM3E pseudo-channels of one channel controller, schedules each
channel against bank timing and per-bank refresh, and returns one response per
command to each port in that port's command order. Everything here is seen at
the block's pins or in its configuration registers, and is enough to build a
checking testbench. The block has one clock domain.

Ports
-----

``P`` is an ingress port (0 to 7) and ``C`` a pseudo-channel (0 to 3). Every
output is driven from a register. Every input is captured in a register at the
pin before any logic uses it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1111 ps (900 MHz); 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains
   * - ``reqP_valid``, ``reqP_flit``
     - in
     - 1, 64
     - command flit from the NoC
   * - ``reqP_credit``
     - out
     - 1
     - each cycle high returns one ingress buffer entry
   * - ``rspP_valid``, ``rspP_flit``
     - out
     - 1, 64
     - response flit to the NoC
   * - ``rspP_credit``
     - in
     - 1
     - each cycle high returns one NoC response buffer entry
   * - ``chC_cmd_valid``, ``chC_cmd_refresh``, ``chC_cmd``
     - out
     - 1, 1, 32
     - command to pseudo-channel C
   * - ``chC_cpl_valid``, ``chC_cpl_tag``, ``chC_cpl_data``
     - in
     - 1, 8, 64
     - completion from pseudo-channel C
   * - ``chC_cpl_credit``
     - out
     - 1
     - each cycle high returns one completion buffer entry

Flits and commands
------------------

A request flit carries an opcode in bits 63:62.

.. list-table::
   :header-rows: 1

   * - opcode
     - meaning
     - fields
   * - 0
     - read
     - address in bits 39:0
   * - 1
     - write
     - address in bits 39:0
   * - 2
     - configuration write
     - register address in bits 47:40, data in bits 31:0
   * - 3
     - configuration read
     - register address in bits 47:40

All other bits are ignored. Write data travels outside this block. Addresses
are byte addresses of 64-byte blocks, and the address map below picks the
fields out of them.

The channel command is ``{tag[7:0], write, bank[3:0], row[13:0],
column[4:0]}``, with ``tag = {port[2:0], slot[4:0]}``. A refresh has
``chC_cmd_refresh`` high, the bank in the bank field and every other field
zero. ``chC_cmd`` and ``chC_cmd_refresh`` are zero whenever
``chC_cmd_valid`` is low.

A response flit is the completion data of a read, zero for a write or a
configuration write, and ``{32'b0, value}`` for a configuration read.
``rspP_flit`` is zero whenever ``rspP_valid`` is low.

Address map
-----------

Register ``ADDRESS_MAP`` gives the lowest address bit of each field. With
``A`` the 40-bit address and ``>>`` a logical shift that fills with zeros:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - channel
     - ``(A >> channel_shift) & 3``
   * - row
     - ``(A >> row_shift) & 16383``
   * - column
     - ``(A >> column_shift) & 31``
   * - bank
     - ``((A >> bank_shift) & 15) ^ (bank_xor ? row & 15 : 0)``

The reset value puts the channel in bits 7:6, the bank in 11:8, the column in
16:12 and the row in 30:17, without the XOR.

Registers
---------

Configuration packets go to port 0 only. Each register is 32 bits wide, and
bits not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``TIMING_HIT``
     - 3:0 ``t_hit``
     - 2
     - busy time after a command to an open row
   * - 0x01
     - ``TIMING_MISS``
     - 7:0 ``t_miss``
     - 45
     - busy time after a command to a closed or other row
   * - 0x02
     - ``TIMING_RFC``
     - 7:0 ``t_rfc``
     - 175
     - busy time after a per-bank refresh
   * - 0x03
     - ``REFRESH_INTERVAL``
     - 11:0 ``t_refi``
     - 219
     - cycles between per-bank refreshes; 0 stops refresh
   * - 0x04
     - ``ADDRESS_MAP``
     - 5:0 ``channel_shift``, 13:8 ``bank_shift``, 21:16 ``column_shift``,
       29:24 ``row_shift``, 31 ``bank_xor``
     - 0x110C0806
     - address fields
   * - 0x05
     - ``REFRESH_POSTPONE``
     - none
     - 0
     - reserved for refresh postponement; writes are ignored
   * - 0x06
     - ``DROPPED_COMPLETIONS``
     - 15:0, read only
     - 0
     - completions dropped because their slot was not waiting for one;
       stops at 65535
   * - 0x07
     - ``CONFIG_ERRORS``
     - 15:0, read only
     - 0
     - configuration flits seen on ports 1 to 7; stops at 65535

Writes to other addresses and to read-only registers are ignored, and reads
of other addresses return zero. A busy time of zero acts as one.
``REFRESH_INTERVAL`` must be 0, or at least 2, at least ``t_hit`` and
``t_miss``, and large enough that 16 x ``t_refi`` exceeds ``t_rfc``. The rule
applies to the registers in force at every moment. Outside it, commands can
wait forever and banks can miss refreshes.

The busy times are command-to-command times at this block's pins. ``t_miss``
must cover the write recovery and precharge of the bank's previous access,
then activate and the column access. ``t_rfc`` must cover the same write
recovery and precharge and then the per-bank refresh itself. ``t_hit`` covers
column to column within an open row. The reset values assume 1111 ps cycles:
a 15-cycle write recovery, 14-cycle precharge and activate, and a 144-cycle
per-bank refresh. The channel controller has no ready signal, so these three
values are the only bank timing that the controller is given.

Credit links
------------

All three links use credits, and no credit crosses a link while either end is
in reset.

.. list-table::
   :header-rows: 1

   * - link
     - buffer
     - entries
     - counter at reset
     - credit returned
   * - ingress, port P
     - this block, raw flits ahead of the decoder
     - 6
     - sender: 0
     - when a flit leaves the buffer; the first 6 after reset as below
   * - response, port P
     - NoC receiver
     - 4
     - this block: 4
     - by the NoC, one ``rspP_credit`` pulse per freed entry
   * - completion, channel C
     - this block
     - 8
     - controller: 8
     - when a completion leaves the buffer

A sender sends a flit only while its counter is above zero, and subtracts one
for each flit. A flit sent without a credit is outside this specification.

The ingress loop is four cycles. A buffer entry freed in cycle n raises
``reqP_credit`` in cycle n+1, the sender's counter counts it at edge n+2, its
flit can be at the pins in cycle n+2, is in the pin register in cycle n+3 and
in the buffer in cycle n+4. Six entries keep one flit per cycle flowing on
every port. The completion loop is five cycles, counted the same way with one
more register in the completion path, and eight entries carry more than one
completion per cycle per channel. The response loop is three cycles plus the
NoC's credit delay, so a ``rspP_credit`` pulse in cycle n can carry a response
in cycle n+3. Four entries therefore keep one response per cycle flowing when
the NoC returns each credit in the cycle after the response.

Reset
-----

``rst_n`` resets the whole block and its link partners (the NoC link ends and
the channel controller) together. The clock runs during reset.

- ``rst_n`` must stay low for at least 256 cycles. That covers the longest
  busy time a bank can have (``t_rfc`` at 255), so no bank is busy and no
  completion is in flight when reset ends.
- ``rst_n`` passes a two-flop synchronizer and a two-stage reset tree, so the
  block enters and leaves reset four edges after the pin changes, with one
  cycle of uncertainty from the synchronizer.
- Every valid and credit output is low from the fifth edge after ``rst_n``
  falls until the end of reset, because the outputs are registered behind
  the reset tree.
- Every link partner must be out of reset by the eighth rising edge at which
  ``rst_n`` is high.
- ``reqP_credit`` is high for six consecutive cycles starting after the 16th
  rising edge at which ``rst_n`` is high (edge 1 is the first), give or take
  one cycle. Those are the initial ingress credits. A sender that leaves reset
  as late as edge 8 still counts all six.
- In reset the configuration registers take their reset values, every
  queue, window, slot and buffer is emptied, and every bank's row is closed.
  Whatever was in flight is lost, and the partners, reset with the block,
  forget it too.

Only control state is reset. Data registers are not, and their contents are
never seen at the pins while their valid bits are low.

Normal operation
----------------

A read or write flit at port P is decoded, given the next reorder slot of port
P when the crossbar grants it, written into the queue of its channel, loaded
into the channel's scheduling window and issued. The controller returns one
completion for each read and each write, with any latency of one cycle or
more and in any order. The block returns the response of each slot in slot
order, which is the port's command order.

- Latency. With refresh off and every channel idle, a command flit at port P's
  pins in cycle 0 is at its channel's pins in cycle 7, or 8 when the
  channel's next command is written into the same queue word in the cycle in
  which that word is read. The specification's bound is 10 cycles.
- Throughput. Each channel issues at most one command or refresh per cycle.
  Ingress takes up to eight flits per cycle, one per port, and the crossbar
  writes up to two commands per channel per cycle.
- Slots. Each port has 32 slots, taken in order at grant and freed in order
  when the response leaves. After reset each port's first slot is slot 0. A
  port decodes into its request register whenever that register is free, and
  a decoded command waits there for a slot. With all 32 slots taken, a port
  holds one more decoded command, whose ingress credit has been returned, and
  then stops decoding.
- Queues. Each channel's queue holds 256 commands. The crossbar grants a
  channel no more commands than its queue has room for.

Scheduling
----------

Each channel keeps a window of up to ``WINDOW_DEPTH`` (20) commands, in queue
order, and issues at most one per cycle.

- Bank busy time. A command to bank b issued in cycle t with busy time T
  allows the next command or refresh to bank b in cycle t+T at the earliest.
  T is ``t_hit`` when the command's row is open in bank b, and ``t_miss``
  otherwise. A command opens its row. A refresh closes the bank's row and
  has T = ``t_rfc``.
- Selection. In each cycle the oldest window entry whose bank is free and not
  held for refresh is issued. Commands to one bank therefore issue in queue
  order, and back-to-back commands to one bank see each other.
- Refresh. A timer counts ``t_refi`` cycles and then owes one per-bank
  refresh; up to 7 may be owed. Owed refreshes go to banks 0, 1, ..., 15, 0,
  ... in turn. The bank that is due takes no new command from the cycle after
  it became due, and its refresh issues in the first cycle in which its busy
  time has ended. No command issues on the channel in that cycle. A write to
  ``REFRESH_INTERVAL`` takes effect at the next expiry of the timer, and a
  value of 0 stops the timer without cancelling owed refreshes. A nonzero
  value written while the timer is stopped starts it when the packet takes
  effect. Its first expiry comes ``t_refi`` cycles after the register first
  holds the new value.

Sustained workload
------------------

The throughput requirement is measured on this workload, with the reset
configuration and refresh on.

- Every port sends a flit whenever it has an ingress credit, 1000 commands
  each, reads and writes 2:1 (every third command is a write).
- Port p's k-th command goes to channel k mod 4 and to bank 2p + u, with
  u = (k / 4) mod 2. With step s = k / 8 + 16u + 4p, it goes to column s mod
  32 of row 64p + s / 32, so a port's two banks start 16 columns apart.
- The controller returns completions 2 to 8 cycles after each command, out
  of order, and the NoC returns response credits 1 to 3 cycles after each
  response.
- The issue rate counts commands and refreshes at the four channels' pins,
  after a warm-up of 500 cycles until the first port has sent its last
  command, divided by the cycles counted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two commands from one port to one bank
     - issued in port order
   * - commands from two ports to one bank, granted in different cycles
     - issued in grant order; which port is granted first is free
   * - commands from two ports to one channel, granted in one cycle
     - written into the queue in grant order; the order between the ports is
       free
   * - a refresh due while a command to its bank waits
     - the refresh goes first; the command issues after ``t_rfc``
   * - a refresh due while another bank's command is ready
     - the refresh issues in its own cycle and the command a cycle later
   * - completions for two ports of one reorder memory in one cycle
     - both are kept; the order in which they are stored is free
   * - responses ready on both ports of one reorder memory
     - both leave; the order between the two ports is free
   * - a completion whose slot is not waiting for one
     - dropped and counted in ``DROPPED_COMPLETIONS``. A slot waits for one
       completion from its grant, so a second completion for one slot is
       dropped the same way. Of two for one slot in one cycle, which one is
       kept is free.
   * - a configuration packet while commands are in flight on any port
     - see below

Configuration
-------------

A configuration packet (opcode 2 or 3) on port 0 is decoded in its turn. From
then on no port decodes a new flit, and flits keep arriving into the ingress
buffers under their credits. The packet takes effect once every command or
configuration packet decoded before it has been answered, and no port holds a
decoded command. It then takes port 0's next slot, and its response leaves in
port 0's order. A command decoded before the packet uses the old
configuration, and one decoded after it the new one, so no command straddles
a change. A configuration flit on ports 1 to 7 is dropped, its credit is
returned, it gets no response, and it is counted in ``CONFIG_ERRORS``. Such a
flit can be decoded in the cycle of a configuration read of
``CONFIG_ERRORS``, and whether it is in the value read is free.

Reference model
---------------

The Python reference model in ``model/`` computes, from a list of flits, the
command that each flit becomes on its channel and the response sequence of
each port, which the testbench compares with what it sees.

Status
------

The RTL that implements this specification is frozen at commit ef3558d,
after the first full pass through layout and sign-off. A change to the
behaviour stated here, or to the RTL, needs a reason from a report, a review
or a failing test. The refresh-postponement change is the one functional
change planned after freeze, as an ECO on the routed base.
