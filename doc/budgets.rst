Partition port budgets
======================

Every signal that crosses between the crossbar partition, a bank and the top's stations leaves a
register on one side and enters a register on the other. A boundary path is therefore the
launching register's clock-to-output, its port buffer and the wire to the pin, a channel of at
most 12 um (9.72 um as placed), and the capturing partition's input buffer, wire and setup. Each
partition is constrained alone, so each one sees the other side of every port as an external
delay. A bank and the top's stations get a quarter of the period on their side, and the crossbar
partition gets a third, because it is the wire-bound hub whose port registers sit behind long
wires from all four edges. The rest is put outside the port. The constraints are
``flow/sdc/tlb_bank.sdc`` and ``flow/sdc/tlb_xbar.sdc``.

Functional mode
---------------

With the period of 909 ps, a quarter is 227 ps and a third 303 ps, so every input and output of
a bank has a maximum delay of 682 ps and every input and output of the crossbar partition one of
606 ps. Both count from the mean clock arrival at the partition's registers
(``at_mean_arrival clk``), by way of the register nearest that mean at each corner once the tree
is built, and from the ideal clock before it.
Since the 27 ps setup uncertainty is applied as well, the inside of a bank keeps 200 ps and the
inside of the crossbar partition 276 ps for clock-to-output or setup, the port buffer and the
wire between pin and register.

The time outside a port of the crossbar partition must cover the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned at SS
   * - the neighbour's own quarter
     - 227 ps
   * - channel wire of up to 12 um with the pin's load
     - about 10 ps
   * - window between the port registers of neighbouring partitions
     - 40 ps planned, up to 102.7 ps measured
   * - 5% derate on the branches that launch and capture (about 200 ps each below the taps)
     - about 20 ps
   * - left over, at the measured window
     - about 246 ps

Outside a bank's ports the 682 ps cover the crossbar partition's third and the same items, with
the same 246 ps left over. The left-over time is kept on purpose. The flat timing across both
levels adds the partitions' real insertion delays, which the per-partition runs do not see, and
it lets a partition close with the other side still unfinished.

With a quarter on each side the crossbar partition missed its own input budget by 51.4 ps at SS
on 336 endpoints (port requests into the port queues, bank results into the result registers),
while the flat run met every boundary into it with at least 225 ps to spare (runs of the third
build of the crossbar partition and of the top rebuilt on 2026-12-25). The third is taken from
that left-over time.

The window between port registers came out wider than planned. On the routed levels the port
registers of ``u_bank0`` and ``u_xbar`` lie up to 102.7 ps apart at SS and 75.9 ps at FF, and those
of the other banks and ``u_xbar`` 82.7 to 95.8 ps at SS (own checks on the top rebuilt from commit
114e3b0). The crossbar partition's registers hang on a longer tree than the banks', so its port
registers are the late side of every such pair.

Inputs and outputs are driven and loaded as the neighbour would: a ``BUFx2_ASAP7_75t_L`` on every
input, the clock included, and 5 fF on every output, for about 15 um of channel wire with one
input pin.

Hold
~~~~

Each partition is signed off alone, so each side can only promise something about its own mean
register clock. The launching side promises that its outputs do not change before a set time after
its mean, and the receiving side fixes hold for inputs that change up to a set time before its own
mean. The two are safe together when the launcher's promise falls no earlier than the receiver's
limit. The launcher's port registers may be clocked up to 40 ps before the receiver's (the
window above), and the 5% derate on the two clock branches below the taps adds about 20 ps more
(about 200 ps each at SS, less at FF), 60 ps in all.

The outputs take 40 ps of it. They leave flops through a buffer, with most of their 200 ps of
setup unused, so hold buffers fit there at every corner. The inputs take 20 ps, because their
capture registers are wide groups whose setup window is the tighter one: with 30 ps on each side
the bank's hold repair found no room on 153 fill and lookup inputs (hold -9.0 ps at FF, setup
slack 20 to 29 ps at SS), and SLVT chains in their place crowded its port edge into shorts.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum delay
     - Meaning
   * - partition input
     - -20 ps
     - hold is fixed for data that changes 20 ps before this partition's mean arrival
   * - partition output
     - -40 ps
     - data must not change until 40 ps after this partition's mean arrival

Take ``u_bank0`` launching into ``u_xbar`` with the bank's port registers 40 ps early. The bank's
data changes no earlier than its own mean plus 40 ps, which is the crossbar partition's mean. The
crossbar partition holds for data that changes from 20 ps before its mean, so 20 ps remain for
the derate on the two branches. Both sides sign off against these values in their own runs, and
the flat run across both levels checks the real window and derate.

Shift mode
----------

Both clocks run at 10 ns while shifting. The same rules give 7,500 ps outside a bank's ports and
6,667 ps outside the crossbar partition's, and the minimum delays stay at -20 ps for inputs and
-40 ps for outputs.

Top-level ports
---------------

The top's ports count from the mean clock arrival at the top's own port registers. Sign-off times
the top with each partition as its Liberty view, so that mean holds only the top's registers. At
``clk`` it is 435.2 ps after the pin at SS and 279.8 ps at FF, and at ``clk_reg`` 140.8 ps and
80.9 ps (whole sign-off run on the top rebuilt from commit 114e3b0, after its ECO stage). The chip
must clock the clusters and the walker at that time (Integration notes, section Clocks).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay, in and out
     - Minimum delay
   * - cluster ports
     - ``clk``
     - 500 ps
     - 0 ps
   * - walker ports
     - ``clk``
     - 320 ps
     - 0 ps
   * - register port
     - ``clk_reg``
     - 2 ns of its 5 ns period
     - 0 ps
   * - ``scan_in[59:0]``, ``scan_out[59:0]``
     - ``clk``
     - 5 ns in shift, 91 ps in func
     - 0 ps
   * - ``scan_in[60]``, ``scan_out[60]``
     - ``clk_reg``
     - 5 ns in shift, 500 ps in func
     - 0 ps

While shifting, the scan ports have half the 10 ns period on each side of the pin. In the
functional mode ``scan_en`` holds the chains still, so the scan pins get a tenth of their clock's
period outside, and the chains of the eastern banks, which cross the die from the west edge, keep
the rest.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - from ``rst_n`` and ``rst_reg_n`` (top)
     - ``set_max_delay -ignore_clock_latency`` of one core period, no hold check
     - asynchronous assertion, released through the reset synchronizers
   * - between ``clk`` and ``clk_reg``, both ways (top)
     - ``set_max_delay -ignore_clock_latency`` of one core period, no hold check
     - asynchronous clocks, and every crossing is a synchronizer or data held while its qualifier
       is synchronized
   * - from the register port's inputs to ``clk`` (top)
     - ``set_max_delay -ignore_clock_latency`` of 2 ns plus one core period
     - the same bound, counted after the 2 ns outside the pin
   * - ``scan_en`` (every level), ``test_mode`` (top)
     - case analysis, 0 in ``func`` and 1 in ``shift``
     - each mode times only its own path through the scan muxes and the reset bypass
   * - the crossbar partition's reserved outputs ``walk_data[1:0]`` and bit 47 of each bank's
       lookup (top)
     - case analysis, 0
     - the partition drives them as constants, and its timing view has no arc for them

The SRAMs have only a typical view, so the partitions derate their cells by 10% early and late
instead of 5%. That is a derate, not an exception.

Boundary slacks of the flat run
-------------------------------

The last flat run is ``make -k checks`` (``scripts/flat_timing.tcl``, one session a mode and a
corner) on the final databases: the top rebuilt from commit 114e3b0 after its ECO stage, with its
extracted parasitics, the bank rebuilt from commit 10a85ee and the crossbar partition after its
ECO stage of commit 2c84251, both read through their sign-off netlists and SPEF. Every figure in
this section comes from that run.

In that run the top's port budgets counted from the mean clock arrival of every register of the
block, partitions included, while sign-off counts them from the top's own registers. At SS the
reference was a register of the crossbar partition clocked 557.6 ps after the pin, against the
top's 435.2 ps. Figures of paths that start or end at a top port are therefore from the run
before the flat run counts the top's budgets as sign-off does. They are marked (top port) below.

.. list-table:: Whole block
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), endpoints
     - Hold (ps), endpoints
   * - func, SS
     - -141.0, 165, the worst of them cluster inputs into the stations (top port)
     - +7.2
   * - func, FF
     - +21.5
     - -16.4, 1,386
   * - shift, SS
     - +4,171.3
     - +26.6
   * - shift, FF
     - +4,387.5
     - -5.3, 8

The worst setup and hold slack across each partition boundary, the worst of the four sessions,
follow. ``in`` is the paths into the instance and ``out`` the paths out of it. Every worst setup
came at SS in the functional mode and every worst hold at FF in the functional mode.

.. list-table:: Worst setup across each boundary (func, SS)
   :header-rows: 1
   :widths: 14 12 74

   * - Boundary
     - Slack (ps)
     - Path
   * - ``u_bank0`` in
     - +196.5
     - ``scan_in[4]`` to ``u_engine.channel_data[157]_reg`` (top port)
   * - ``u_bank0`` out
     - +537.4
     - ``u_input.read_lookup[16]_reg`` to ``scan_out[7]`` (top port)
   * - ``u_bank1`` in
     - +216.9
     - ``scan_in[9]`` to ``u_engine.channel_data[141]_reg`` (top port)
   * - ``u_bank1`` out
     - +507.0
     - ``u_input.read_lookup[16]_reg`` to ``scan_out[15]`` (top port)
   * - ``u_bank2`` in
     - +115.4
     - ``scan_in[18]`` to ``u_engine.g_entry[0].entry[160]_reg`` (top port)
   * - ``u_bank2`` out
     - +380.4
     - ``u_input.read_lookup[16]_reg`` to ``scan_out[23]`` (top port)
   * - ``u_bank3`` in
     - -22.6
     - ``scan_in[27]`` to ``reset_n_q_reg``, 658 ps from the west-edge pin across the die to
       the flop (top port)
   * - ``u_bank3`` out
     - +336.0
     - ``u_engine.channel_data[147]_reg`` to ``scan_out[24]`` (top port)
   * - ``u_xbar`` in
     - +232.6
     - the top's ``u_sequencer.ctx_q[1]_reg`` to ``inv_ctx_q[1]_reg``
   * - ``u_xbar`` out
     - +260.0
     - ``hits_q[0]_reg`` to the top's ``u_registers.hits_q[0]_reg``

.. list-table:: Worst hold across each boundary (func, FF)
   :header-rows: 1
   :widths: 14 12 74

   * - Boundary
     - Slack (ps)
     - Path
   * - ``u_bank0`` in
     - +89.9
     - ``u_xbar`` lookup register of bank 0 to ``u_input.in_lookup[46]_reg``
   * - ``u_bank0`` out
     - +5.8
     - ``u_result.result_data[44]_reg`` to ``u_xbar/result_q[44]_reg``
   * - ``u_bank1`` in
     - +83.6
     - ``u_xbar`` lookup register of bank 1 to ``u_input.in_lookup[46]_reg``
   * - ``u_bank1`` out
     - +4.1
     - ``u_result.result_data[51]_reg`` to ``u_xbar/result_q[119]_reg``
   * - ``u_bank2`` in
     - +86.9
     - ``u_xbar`` lookup register of bank 2 to ``u_input.in_lookup[34]_reg``
   * - ``u_bank2`` out
     - +10.5
     - ``u_result.result_data[52]_reg`` to ``u_xbar/result_q[188]_reg``
   * - ``u_bank3`` in
     - +86.9
     - ``u_xbar`` fill output register of bank 3 to ``u_engine.channel_data[26]_reg``
   * - ``u_bank3`` out
     - +8.5
     - ``u_result.result_data[13]_reg`` to ``u_xbar/result_q[217]_reg``
   * - ``u_xbar`` in
     - -16.4
     - the top's ``g_port[1].u_req_station.main_q[16]_reg`` to
       ``g_port[1].u_port.g_entry[3].data_q[16]_reg``
   * - ``u_xbar`` out
     - +71.4
     - ``walk_q[36]_reg`` to the top's walk station

In the shift mode at FF the only boundary that misses is ``u_xbar`` in, by 5.3 ps on 8
endpoints. The worst runs from the top's response station credit register of port 5 to
``station_credit_q[5]_reg``, and the request stations' send registers into the port queues'
arrival registers miss too.

Between the banks and the crossbar partition, hold is met with 4.1 ps at least (the results into
``result_q``) and setup out of the banks with 336.0 ps at least. Setup into the banks is bounded
here only by the scan-input paths above, which are the worst at every bank, so the run gives no
separate figure for the crossbar partition's lookups and fill commands into them. The boundary
misses are the top's request stations into the crossbar partition's port queue entries at FF,
which is the partition's own input hold (-34.0 ps on 1,955 inputs in its sign-off run on the same
layout), and the scan input into ``u_bank3`` at SS.
