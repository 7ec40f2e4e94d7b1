Issue rate over many draws of the partner delays
================================================

The sustained workload's partner delays are random: the controller completes
each command 2 to 8 cycles after it, picking at random among the completions
that are due, and the NoC returns each response credit 1 to 3 cycles after
the response. The testbench draws them from ``+seed``. Sign-off runs one draw
(seed 1), which issues in every cycle. Over many draws the block falls short
of four commands per cycle in a few.

The testbench's workload run ran on the RTL at cf8eb9b (Verilator, built
as the sign-off command builds it, the rate printed to four decimals) for
seeds 1 to 256. The draws that fall short:

.. list-table::
   :header-rows: 1

   * - seeds
     - below 4.0
     - least rate
   * - 1 to 64
     - 3 (23, 46, 50)
     - 3.9941 (seed 50)
   * - 1 to 256
     - 13
     - 3.9912 (seed 218)

Each short draw has 1 to 12 idle channel cycles. In 11 of the 13 draws they
come 18 to 53 cycles after a refresh, and in the other two 4 and 155 cycles
after one. With the refresh interval at 0 (reset value changed in a scratch
copy) no draw of the 256 falls short.

What the state shows
--------------------

The state in the idle cycles was read with a copy of the testbench that prints
the slot rings, windows, queues and bank timers from inside the design. That
copy is not kept.

- Every port's slot ring holds 30 to 32 slots. Averaged over the measured
  cycles of a draw, 251 of the 256 slots are taken, so the block runs against
  its slots all the time and the windows (63 to 68 of 80 entries on average)
  are the only reserve.
- In the idle cycles the windows hold 13 to 20 entries for five to seven
  banks, and every one of those banks is busy. In seed 218 at cycle 1004,
  channel 1 holds four entries for bank 2, refreshed 41 cycles before and
  busy for 134 more, and 14 entries for banks 1, 3, 5 and 12, whose ports
  have just moved to a new row (2 to 4 entries each, 3 to 23 cycles of busy
  time left). In seed 50 at cycle 1429 the heads of ports 1, 4 and 5 are
  answered and their full rings are draining, so those ports have nothing in
  the windows.
- A refresh holds its port's commands to that bank for t_rfc plus t_miss
  (220 cycles at reset) on all four channels, because the timers of the four
  channels run together. The port's ring fills after about 60 cycles and the
  port stops. The ports do not catch up afterwards, because every port runs
  against its slots. In seed 23 the two refreshes of port 0 leave it 170
  commands behind the other ports by cycle 1000, and by cycle 2000 the ports
  are 30 to 250 commands apart.
- The workload starts the ports four columns apart, so that their row misses
  fall in different cycles. Once the ports are that far apart, the misses of
  several ports fall together. In seed 23 at cycle 1405 ports 0, 1, 3, 6
  and 7 wait for new rows on all four channels at once. Ports 2, 4 and 5
  can send one flit per cycle each, which cannot keep four channels busy,
  and the windows hold nothing else that can issue.

Trial changes
-------------

Each change below was made in a scratch copy of the RTL at cf8eb9b and run over seeds 1
to 256. None of them landed. The refresh trials ran against a copy of the
testbench's controller with its refresh-timing checks turned off, because
they change the timers' phase from what the interface specification's
testbench expects.

.. list-table::
   :header-rows: 1

   * - change
     - aim
     - below 4.0 (seeds 1 to 64)
     - below 4.0 (seeds 1 to 256)
     - least rate
   * - none (cf8eb9b)
     -
     - 3
     - 13
     - 3.9912
   * - channel c's refresh timer starts 55c cycles late
     - keep one refresh from holding a port on all four channels
     - 64
     - 256
     - 3.9370
   * - channel c's first due bank is 4c
     - the same, by bank
     - 64
     - 256
     - 3.0815
   * - a slot is freed when its response is read from the reorder memory,
       two cycles before it leaves
     - shorten every slot's round trip
     - 2
     - 16
     - 3.9879
   * - both ports of a reorder memory read in the same cycle (a second read
       port, as a bound on the cost of sharing the memory)
     - drain the rings faster after a stall
     - 1
     - 17
     - 3.9885
   * - the queue counts a window entry free in the cycle of its grant, not
       a cycle later (the grant then drives the queue's read decision)
     - refill the window a cycle sooner, so that it holds more of the queue
     - 3
     - 8
     - 3.9941

Staggering the timers holds a port on one channel at a time, but every
refresh then stops a port, four times as often, and four ports stop together
when the due banks differ. A shorter slot round trip and a faster drain move
which draws fall short, not how many. The earlier refill helps, as a deeper
window does, but leaves 8 of 256 short, and it hangs the queue's credit
and read decision on the grant at the end of the scheduler loop. For scale, these bounds were also run
and are not changes the specification allows:

.. list-table::
   :header-rows: 1

   * - bound
     - below 4.0 (seeds 1 to 256)
     - least rate
   * - window depth 24
     - 3
     - 3.9978
   * - window depth 28
     - 2
     - 3.9978
   * - controller latency 2 cycles on every command
     - 1
     - 3.9993
   * - NoC credit delay 1 cycle on every response
     - 15
     - 3.9874

With depth 28 the short draws (seeds 23 and 218) are starved rather than
blocked: the windows hold 13 to 21 of 28 entries and the queues are empty.

Outcome
-------

The short draws come from the slots, as every port has 32 and frees them in
order, and from the refresh, which the interface specification fixes per
channel (due bank held from the cycle after it is due, banks in turn, a
refresh closes the row). No change that keeps the specification's
behaviour reached 4.0 on every draw. The target stays open in
``signoff/pending`` with the least rate over seeds 1 to 64, 3.9941.
