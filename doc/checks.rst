Own checks
==========

The sign-off command judges function, logic, layout and timing at each level, but it does not
trace scan chains, time the hierarchy flat, or measure several of the specification's clock and
area targets. We cover those with four scripts of our own. Each is a plain command that prints
its results as ``FIGURE <name> <value>`` lines, prints a ``FAIL`` line for every miss and exits
non-zero if there was one. A missing database, netlist, chain list or SPEF, a tool that stops or
times out, and a report line that the script cannot read all count as failures. The four-state
reset simulation belongs to the testbench (see Verification, section Four-state reset check) and
is not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Check
     - Command
     - Targets
   * - Scan shift
     - ``scripts/scan_shift.py LEVEL``
     - every scan flop on exactly one chain; every chain shifts with its listed length, and each of
       its flops holds the bit that the list says
   * - Clock targets
     - ``scripts/clock_targets.tcl`` in sta, one corner a session
     - insertion delay 595 ps, skew 80 ps within a partition, taps within 20 ps, port registers of
       neighbouring partitions within 100 ps, SRAM clocks 30 to 50 ps ahead at SS
   * - Area targets
     - ``scripts/area_targets.tcl`` in openroad
     - hold buffers under 10% of cell area, SLVT at most 32% of cells, utilization of the bank
       (52%) and the crossbar partition (46%)
   * - Flat timing
     - ``scripts/flat_timing.tcl`` in sta, one corner and mode a session
     - setup and hold at SS and FF in both modes across both levels, the worst paths across each
       partition boundary, insertion delay

``make -k checks`` runs all of them at every level, and ``scan-shift``, ``clock-targets``,
``area-targets`` and ``flat-timing`` run one check, with ``-tlb_bank``, ``-tlb_xbar`` or
``-gurk_tlb`` appended for a single level. The logs go to ``build/checks/logs``. The make
fragment uses two threads (``CHECK_THREADS``) and stops any tool after an hour.

What the checks read
--------------------

Each check works on the database of a level's latest stage (``final``, else ``route``, ``cts``,
``scan`` or ``place``) and says which one it read. The stage decides, not the file's date: a
stage whose inputs' content has not changed keeps its database, and a clock-tree stage run again
byte for byte once left its database newer than the routed one below it. The clock and flat
timing checks read a netlist and an SPEF in sta. When sign-off has run on a level's final
database, they take sign-off's netlist and its SPEF of the corner from ``build/signoff/LEVEL``.
Otherwise ``scripts/level_views.tcl`` writes both from the database into ``build/checks/views``:
the parasitics are extracted with the kit's rules when the database is routed, and estimated
from placement before that, with the clock wires on M5 as the flow estimates them. Figures from
estimated parasitics are estimates. A view that was not written from the level's last database
is refused, and so is a loaded net that the SPEF leaves without parasitics. A net that shares its
name with an instance is such a case: sta then annotates the net only in part. So is a net that
leaves a partition through several of its ports, as the crossbar partition's one tie net did
through six constant outputs before placement gave each such port a tie cell of its own.

Timing is read with the level's own constraints in the functional mode, with the clocks
propagated. A clock arrival is the late arrival of the rising edge at a register's clock pin,
counted from the ``clk`` port and including the constraints' 5% derate. Flops are the SDFH, SDFL
and DFF cells; SRAMs and clock gates are not counted as flops.

Scan shift
----------

The flow lists the chains of each level in ``build/LEVEL/scan_chains.txt``, one flop a line,
after comment lines that begin with ``#``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Meaning
   * - chain
     - chain number, which is also the index of its ``scan_in`` and ``scan_out`` ports
   * - position
     - 0 for the flop that ``scan_in`` feeds, counting up toward ``scan_out``
   * - instance
     - the flop's instance name, brackets escaped as the database writes them
   * - clock
     - the clock port of the chain's domain
   * - stored
     - ``true`` if the flop holds the bit as it was shifted in, ``inverted`` if it holds its
       complement (SDFH has only ``QN``, so every second stage inverts)

The script simulates the level's netlist in Verilator. An instance that shares its name with a
net, which Verilog forbids, fails the check, and is renamed in the simulated copy so that the
chains can still be judged. The kit's cells are built by Yosys from
their Liberty functions, the integrated clock gates (which that leaves out) are modelled by hand
with the enable latched while the clock is low, and the SRAMs are empty shells, since no chain
passes through them. ``scan_en`` and ``test_mode`` are held at 1. Each clock domain is shifted in
a phase of its own, with only its clock running, so a chain that strayed into the other domain
breaks. Every ``scan_in`` gets random bits for the length of the domain's longest chain plus 128
cycles.

A chain passes when ``scan_out`` repeats ``scan_in`` exactly as many cycles later as the list
has flops on it, not inverted (the flow puts an inverter before the output of an odd chain), and
when, in each of the last 32 cycles, every flop on it holds the bit that entered the chain
``position`` cycles before, as ``stored`` gives it. The script also fails on a scan flop of the
netlist that no chain lists, a listed name that is no scan flop, a flop on two chains, a flop
other than a synchronizer's without a scan twin, and a ``scan_in`` port without a chain.

At the top the partitions' netlists are linked under the top's, and each partition's chains are
shifted through the top's ports: bank ``b`` chain ``i`` from ``scan_in[8b+i]``, and the crossbar
partition's chain ``i`` from ``scan_in[32+i]``, as the port list of ``gurk_tlb`` assigns them.
The top's own chains come from its own list.

Clock targets
-------------

For a partition, the script reads the partition alone and checks the insertion delay to every
flop and the skew, which we take as the spread between the earliest and the latest flop. For each
SRAM it finds the flops that drive its address, data and control pins through any logic. The
SRAM's clock must arrive before every one of them, and at SS it must lead their mean arrival by
30 to 50 ps. At FF the lead is reported only.

At the top, the script links every level flat. The insertion delay is checked to every flop of
every level. A tap's arrival is read at the cells that the partition's ``clk`` pin feeds inside
the partition, normally the root buffer of its tree, since sta gives no arrival at a
hierarchical pin. The five taps must lie within 20 ps of each other. For the port registers, the
script takes every input pin of every partition, the flops inside that capture from it and the
flops anywhere that launch into it. Two partitions pass when no port register of one is clocked
more than 100 ps away from a port register of the other. The pairs with the top's own registers
are reported but not held to the limit, since the top is no partition. Clock, ``scan_en``,
``test_mode`` and ``scan_in`` pins are left out.

A level whose last database comes before the clock tree fails, whatever its figures.

Area targets
------------

Cells are counted without fill and decap cells (class ``CORE SPACER``), taps and macros. Hold
buffers are recognized by name: ``repair_timing -hold`` names its buffers ``hold`` and a number,
and a flow that inserts its own can list their instance names, one a line, in
``hold_buffers.txt`` beside the database. The hold-buffer share is their area over the cell
area, and the SLVT share is the count of ``_SL`` cells over all cells. At the top both shares are
also given for the whole block, with each partition's last database counted once per instance.

Utilization is the area of cells, taps and macros over the core. Each partition's outline is
sized at its target from the synthesized scan netlist, so that is the figure we judge. We read it
from the grid stage's database (``power.odb``), where the synthesized netlist has its scan flops
swapped in and its taps placed, and nothing has been buffered or repaired yet. The scan stage's
database would not do, because this flow stitches the chains after placement and its repair. The
bank passes within one point of 52% and the crossbar partition within one point of 46%. The
utilization of the placed database (``place.odb``) and of the latest one is reported beside it
and not judged, since placement, the clock tree and hold repair add cells to a fixed outline. A
missing grid or placed database fails, and so does one whose core differs from the latest
database's, because it then does not describe the layout that was built. The top has no
utilization target. Its die is the square that the partitions' outlines, the channels and the
margins give, which the floorplan check holds, so its three figures are reported only. Tap
cells are counted on their own (``LEVEL_tap_cells``, and ``block_tap_cells`` at the top).

``make checks-selftest`` adds unconnected buffers of 3% of the core to a copy of the bank's
grid-stage database. On the grid-stage database under the bank's final layout (rebuilt from
commit 10a85ee) the planted copy failed with:

.. code-block:: text

   FAIL tlb_bank: sizing utilization 54.73%, the target is 52% within 1 point

The floorplan check that CI runs on the placed bank (``scripts/check_floorplan.tcl``) judges
utilization the same way: it reads the grid-stage database beside the placed one and passes within
one point of the target, with the placed figure reported beside it (before commit a51c648 it
passed from 2 points below to 8 above on the placed database). The self-test runs it on the same
planted copy, where it failed with ``FAIL utilization: 54.73% on the grid-stage database against a
target of 52% within one point; placed 52.04%`` (run by hand on 2026-12-24 on a copy built the same
way; ``make checks-selftest`` as a whole was not run this session).

Flat timing
-----------

The script reads the netlists of all three levels, links ``gurk_tlb``, reads the top's
constraints for the mode, and reads each level's SPEF, the bank's once under each of ``u_bank0``
to ``u_bank3`` and the crossbar partition's under ``u_xbar``. It reports the worst setup and hold
slack with their totals and the number of failing endpoints, the worst setup and hold path into
and out of each partition instance (the worst over all path groups, with that path's ends), and
the insertion delay to every flop. Negative slack fails, and so does a flop that no rising clock
edge reaches or a level whose last database comes before the clock tree. The worst paths go to
``build/checks/flat/MODE_CORNER``. A session takes about three minutes and 2.5 GB.

The top's port budgets count from the register that the top's sign-off picks for them. Sign-off
times the top with the partitions as timing models, so ``at_mean_arrival`` in the top's
constraints ranks only the top's own registers (4,765 of ``clk`` and 40 of ``clk_reg``) and takes
the one nearest their mean clock arrival. Flat, every register of the banks and the crossbar
partition is a register of ``clk`` as well. With them in the mean, the register chosen at SS was
clocked 89.9 ps later, and the cluster inputs read −141.0 ps where the top's sign-off read
−49.5 ps. The script therefore reads a copy of the top's constraints in which
``top_mean_arrival`` (in ``scripts/timing_load.tcl``) stands in for ``at_mean_arrival``. It ranks
the registers exactly as ``at_mean_arrival`` does, over the top's registers alone, and prints the
register and the mean. As at sign-off, the top's SPEF is read before the constraints, so the
choice rests on extracted arrivals, and every SPEF is read again after them. The partitions' own
port budgets play no part, since their ports lie inside the flat netlist.

We compared the two on the top of commit 114e3b0 (``build/gurk_tlb/final.odb``, the layout of
the top's recorded whole sign-off run) and the SPEF extracted from it, with the partitions' final
databases and the sign-off netlists and SPEFs of the bank and the crossbar partition, in ``func``
at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Flat timing
     - Top's sign-off
   * - Register the top's ports count from
     - ``u_walk_station.head_q[11]_reg``, mean 435.2 ps
     - the same, mean 435.2 ps
   * - Worst setup, cluster inputs
     - −51.0 ps
     - −49.5 ps
   * - Cluster-input endpoints below zero
     - 15
     - 14
   * - Worst hold
     - +1.1 ps
     - +1.1 ps

Both runs time the worst path, from ``cluster_req_valid[7]`` into
``g_port[7].u_req_station.credits_q[2]_reg``, with the same clock arrivals at both ends. The
1.5 ps between them come from the credit counter's gate ``_17279_``, whose other input is the
crossbar partition's ``port_req_credit[7]``. Flat, that net carries the slew of the partition's
own output buffer and wire (68.3 ps), where sign-off takes the slew from the partition's timing
model. Since sta gives a gate's output the slew of its slowest input, the slower slew follows the
cluster input's path through the gates after it. Port 4 loses 2.7 ps the same way
(``port_req_credit[4]`` at 106.3 ps), so ``g_port[4]``'s ``credits_q[2]`` reads −2.7 ps flat
against +0.04 ps at sign-off. Of the 27 flat endpoints below zero, the other twelve are
``u_registers.hit_count_q[29]`` (−1.2 ps in both runs) and eleven paths inside the crossbar
partition, which the top's sign-off does not see.

The kit's clock gates (ICG cells) give their falling arc from ``CLK`` to ``GCLK`` the condition
``(ENA) + (!ENA * SE)``. In ``shift`` mode it holds once ``scan_en`` is 1, and sta then turns off
the gate's unconditional arc, so no rising edge passes any clock gate. With the kit's files, only
7,269 of the 24,043 flops had a rising clock, and the top's ports counted from the mean of its 361
free-running registers. Sign-off removes that condition from its copies of the kit's SEQ Liberty
files, and we now do the same. ``scripts/timing_load.tcl`` writes copies without it to
``build/checks/liberty`` and reads them in every mode and at every corner, so the clock check
reads them too. A file in which the condition is not found and removed once for every ICG cell,
or a copy that cannot be written, fails the check. On the same top and partitions, the kit's
files and the copies gave:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``shift``
     - SS, kit's files
     - SS, copies
     - FF, kit's files
     - FF, copies
   * - Flops with a rising clock
     - 7,269
     - 24,043
     - 7,269
     - 24,043
   * - Top registers the ports count from
     - 361
     - 4,765
     - 361
     - 4,765
   * - Worst setup
     - +4,250.5 ps
     - +4,249.3 ps
     - +4,425.0 ps
     - +4,422.5 ps
   * - Worst hold
     - +18.2 ps
     - +1.1 ps
     - −6.2 ps (11 endpoints)
     - −16.4 ps (1,423 endpoints)
   * - Insertion delay
     - 562.7 ps
     - 582.4 ps
     - 377.0 ps
     - 401.9 ps

In ``func`` every figure stayed as it was at both corners (setup −51.0 ps on 27 endpoints and
hold +1.1 ps at SS, setup +93.9 ps and hold −16.4 ps on 1,423 endpoints at FF). With ``scan_en``
at 0 the condition is just ``ENA``, so sta keeps the unconditional arc of every gate whose enable
is not tied high, and with the kit's files every flop already had a rising clock in ``func``.
Shift now gives the same hold as ``func`` at both corners, with the same worst paths (at FF from
``g_port[1].u_req_station.main_q[16]_reg`` into
``u_xbar/g_port[1].u_port.g_entry[3].data_q[16]_reg``). Hold does not depend on the period, and
the scan flops' hold check on ``D`` has a form without a condition, so the functional paths are
timed while shifting as well.

Seen to fail
------------

``make checks-selftest`` copies the bank's last stitched database and plants one fault for each
check (``scripts/bad_inputs.tcl``): the flop at position 100 of chain 3 takes its ``SI`` from the
net that feeds position 99, so the chain loses a stage; one flop's clock passes through 24 more
``BUFx2`` cells; every third logic cell is swapped to SLVT; and unconnected SLVT buffers named
like hold buffers are added, a seventh of the cell area. Each check must then fail, and for the
planted reason. The run on the bank's CTS database gave:

.. code-block:: text

   selftest scan-shift: seen to fail
   FAIL chain 3 (scan_in[3] to scan_out[3], clk, 213 flops): the pattern comes out after 212
     flops, inverted; the flop at position 100 (u_plru.bits[17]_reg) does not hold its bit
   selftest clock-targets: seen to fail
   FAIL tlb_bank: insertion delay 601.8 ps at SS, the limit is 595 ps
   FAIL tlb_bank: skew 455.9 ps at SS, the limit is 80 ps
   selftest area-targets: seen to fail
   FAIL tlb_bank: hold buffers take 19.62% of cell area, the limit is under 10%
   FAIL tlb_bank: 49.38% of cells are SLVT, the limit is 32%

On an earlier CTS database of the bank without the faults, all eight chains shifted (1,705
flops) and the area targets passed (hold buffers 7.74% of cell area, SLVT 0.64% of cells,
utilization 53.4%). Both databases also failed for a fault of their own: four clock buffers
have the names of nets (``clock_gate_feed``, ``clock_root``, ``sram_clock_root``,
``sram_clock_spine``), which the scan shift reports and the clock check finds as nets without
parasitics. A still earlier CTS database of the bank failed the area check with hold buffers at
18.99% of cell area, and the SRAM check with the SRAM clocks 64 to 165 ps behind their driving
flops at SS. The crossbar partition's stitched database shifted on all eight chains (11,702
flops).

Flat timing needs the top's views beside the planted bank. The self-test writes them from the
top's final database with ``scripts/level_views.tcl``, which also needs the bank's timing views.
The planted copy lacked them at first, so the flat case stopped on the missing top netlist and
the self-test reported it as failed for another reason. The bank's timing views are now linked
beside the copy, and on the routed top of commit 114e3b0 the self-test wrote the top's views
itself and the flat run in ``func`` at FF failed for the planted fault, against −16.4 ps on 1,423
endpoints without it (``boundaries.rpt`` gives the last line):

.. code-block:: text

   selftest flat-timing: seen to fail
   FAIL 104 driven nets have no parasitics, first u_bank0/late_clock_buffer_0/Y ...
   FAIL hold slack -221.6 ps in func at FF, 1556 endpoints below zero
   u_bank0 in hold: -168.3 ps from scan_in[0] to u_bank0/u_compare.compare_lookup[16]_reg/SI

The worst hold path ends at ``u_bank0/u_compare.compare_lookup[16]_reg``, the flop behind the 24
buffers, and the nets without parasitics are the buffers' own. Earlier, the check was seen to
fail on the synthesized netlists of the crossbar partition and the top, linked without a tree or
parasitics with a trial tree of the bank: setup −499.7 ps and hold −415.8 ps in ``func`` at SS,
with 967 and 13,034 failing endpoints. Read with the kit's own SEQ files in ``shift`` mode, on
the top of commit 114e3b0, it failed at both corners on the flops behind clock gates:

.. code-block:: text

   FAIL 16774 of 24043 flops get no rising clock in shift at FF, first
     {g_port[0].u_req_station.main_q[0]_reg/CLK} ...

A kit SEQ file without the condition failed the load with ``the clock-gate condition was removed
0 times for 10 ICG cells``.

Limits of the checks
--------------------

- The scan shift checks shifting only. Capture, the test-mode bypass of the reset synchronizers
  and the clock gates' test enable in capture are not simulated.
- A chain is expected to repeat ``scan_in`` without inversion, as the flow stitches it. A flow
  that stitched otherwise would fail here until the expectation is changed.
- The SRAM lead is judged on the mean of the driving flops, and on the earliest of them only for
  its sign.
- Skew is taken over all flops of a partition, launching and capturing alike, which is stricter
  than the skew between related flops.
- Hold buffers that the flow inserts under other names are not counted unless the flow lists
  them.
- Before routing, every clock figure rests on parasitics estimated from placement.
