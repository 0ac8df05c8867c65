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

Utilization is the area of cells, taps and macros over the core. The outline is sized for the
target from the synthesized area, and placement, the tree and hold repair add cells after that,
so a level passes from 2 points below its target to 8 points above it. The top has no target.

Flat timing
-----------

The script reads the netlists of all three levels, links ``gurk_tlb``, reads the top's
constraints for the mode, and reads each level's SPEF, the bank's once under each of ``u_bank0``
to ``u_bank3`` and the crossbar partition's under ``u_xbar``. It reports the worst setup and hold
slack with their totals and the number of failing endpoints, the worst setup and hold path into
and out of each partition instance, and the insertion delay to every flop. Negative slack fails,
and so does a level whose last database comes before the clock tree. The worst paths go to
``build/checks/flat/MODE_CORNER``. A session took about a minute at 100,000 cells.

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

Flat timing needs a top database, so its planted fault has not been run yet. It was seen to fail
on the synthesized netlists of the crossbar partition and the top, linked without a tree or
parasitics with a trial tree of the bank: setup −499.7 ps and hold −415.8 ps in ``func`` at SS,
with 967 and 13,034 failing endpoints.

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
