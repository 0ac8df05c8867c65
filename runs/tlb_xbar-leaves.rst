Crossbar partition with capped clock leaves, and the bank rebuilt
================================================================

This record covers the runs of 2026-12-26 on a new machine with an empty build folder: the bank
rebuilt from the committed files, and the crossbar partition's seventh build, from synthesis,
with no clock leaf larger than 20 registers. Threads were pinned at four for placement and for
every stage of the bank, and at eight for every back-end stage of the crossbar partition
(commit 05310a2; the sixth build ran its routing at eight and its other back-end stages with
eight given on the command line).

Bank
----

The bank was rebuilt from the committed files (``make bank-views bank-final``). Its first
rebuild failed sign-off: equivalence and the RTL check found 14 entry registers
(``u_engine.g_entry[0].entry[2]`` and others) whose next state differed from the netlist's, and
the workload run failed on the final netlist. The ECO stage's move of a late register group to a
nearer tree net (commit cbf4f1a, made for the crossbar partition) had taken a buffer below one of
the bank's clock gates onto a free-running tree net, so those registers lost their gate. The
move now keeps a group on a net of the same clock root, gate or port, and never below its own
driver (commit 12e7fc8); on the bank it moves nothing, as before commit cbf4f1a.

The second rebuild matches the bank that was signed off before: its SRAM taps lead by 40.6 to
49.8 ps at SS, 302 cells are SLVT (2.79%), and the sign-off figures that ``--record`` wrote into
runs/signoff.csv are unchanged. ``signoff run signoff/tlb_bank.toml --out build/signoff/tlb_bank
-j 4 --record`` in the checkout of commit 12e7fc8 (45 minutes beside the crossbar partition's
routing)::

    figures: ... die_area_um2=16534 core_area_um2=16257 cell_area_um2=1529.5 wire_length_um=1.1864e+05 power_mw=39.007 period_ns=0.909 setup_slack_ns=0.007338 hold_slack_ns=0.000722 timed_endpoints=9056 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on it (``make -k clock-targets-tlb_bank area-targets-tlb_bank scan-shift-tlb_bank``)
pass, with the figures given in the README.

Crossbar partition: clock leaves
--------------------------------

The sixth build's sign-off failed clock slew at TT, 88.7 ps against 60 ps on 80 register clock
pins, all on two leaf nets of 44 and 36 registers behind a BUFx4 each, where a leaf has about 16.
The tree stage groups the free-running registers, and each clock gate's registers, by place
(k-means), about 16 to a group; where registers crowd, a group grows. A group above 20 is now
split again by place, or cut in order of x where its registers share a spot (commit 05310a2).
From ``build/tlb_xbar/cts.log`` and ``cts_report.txt``::

    [INFO FLW-0127] 2960 free-running registers behind 223 leaf buffers, 2 to 20 on each, 848 gate copies
    Leaf buffers BUFx4_ASAP7_75t_L (free-running against gated means within 6.7 ps); mean register arrival 232.3 ps at SS
    After repair
      SS: insertion delay 288.4 ps from the source, 273.7 ps from the pin (at 14.7 ps); earliest register 208.4 ps, skew 80.1 ps over 15088 registers
    Hold buffers: 12796 cells, 932.8 um2 of 11588.5 um2 standard-cell area (8.05%)

The gate copies hold 13 to 20 registers each (the sixth build had up to 16 by count, unequal by
place). The leaf sizing again chose BUFx4, now for at most 20 registers. The tree stage took 41
minutes.

Routing and ECO
---------------

The routing stage took 89 minutes (62 for the sixth build): its global route had no congested
cell and read -86.1 ps at SS, +3.7 ps after its repair, and its detailed route ended with one
marker. The ECO stage routes every net again from a new global route: on the routing stage's
extraction the registers' clock latency lay within 40.7 ps at SS (224.2 to 264.9 ps), the balance
took back 97 delay buffers and added 2, no group moved to another tree net, and the stage ended
with no marker and no antenna violation in 76 minutes. From ``build/tlb_xbar/eco_report.txt``::

    Register clock latency after 97 delay buffers taken back and 2 added; SS 222.8 to 256.0 ps, mean 237.5 ps; FF 131.7 to 158.3 ps, mean 145.9 ps, 15088 registers
    New global route, after its repair
      SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack      3.1, worst hold slack     19.3
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack    114.8, worst hold slack      5.9
    Detailed route violations: 0

Finishing read setup -23.5 ps at SS on the final extraction; the threshold swaps moved 110 cells
to SLVT and 3 buffers one threshold slower, and the swap stage's report after them, with the
parasitics read again, was setup +2.3 ps at SS and hold +2.4 ps at FF.

The first whole sign-off of this database (``signoff run signoff/tlb_xbar.toml --out
build/signoff/tlb_xbar -j 8 --record``, checkout of commit 12e7fc8, 48 minutes beside the top's
routing) gave SIGNOFF FAIL, 26 passed:

- slack: output setup -2.1 ps at SS, ``g_lookup[3].u_lookup.lookup_q[20]_reg/QN`` to
  ``bank_lookup_data[221]``, 1 of 1,427 endpoints. The swap stage timed the ports from the
  register nearest both corners' means, and read that path as met.
- clocks: clock slew 60.56 ps at TT (limit 60) on 2 of 15,088 register clock pins
  (``u_mmt.u_queue.g_column[1].g_row[1].word[8]_reg/CLK``), in both modes; the sixth build had
  88.7 ps on 80. Read at TT in a scratch session on the final database, the worst drivers were
  gate copies of 15 registers spread along the miss queue's rows (``gated_clone_182_3`` 60.6 ps,
  ``gated_clone_179_1`` 58.2 ps; 75.8 and 72.4 ps at SS), not the largest groups.

Everything else passed: hold +2.4 ps, electrical, DRC, LVS, IR, equivalence, gate simulation,
mutants, coverage and the die-area goal. The swap stage now times the ports as sign-off does and
gives every clock gate or buffer over 68 ps of register clock slew at SS (about 54 ps at TT) its
SLVT master of the same footprint (commits 83a7e29 and 1e9fcae, for the crossbar partition
only; the bank's swap stage, run again with the changed script, wrote a byte-identical
database). On this build it swapped nine ICGx5 gates, picked 110 cells for SLVT and made 45
buffers one threshold slower, and read setup +1.6 ps at SS with the ports timed as at sign-off
and hold +2.4 ps at FF after the swaps.

Own checks on the final database after that swap stage, all passing (``make -k
clock-targets-tlb_xbar area-targets-tlb_xbar scan-shift-tlb_xbar``):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Seventh build
     - Sixth build
   * - register skew, SS / FF
     - 80 ps
     - 32.8 / 31.8 ps
     - 33.6 / 31.3 ps
   * - latest register from the clock source, SS / FF
     -
     - 278.0 / 175.0 ps
     - 309.6 / 192.1 ps
   * - parking SRAM ahead of its drivers, SS / FF
     - 30 to 50 ps at SS
     - 38.7 / 32.4 ps
     - 47.1 / 31.9 ps
   * - hold buffers, share of cell area
     - under 10%
     - 9.55%
     - 9.46%
   * - SLVT share of cells
     - at most 32%
     - 10.56%
     - 10.32%
   * - utilization as sized / placed / final
     - 46% within one point
     - 45.45% / 47.91% / 55.10%
     - 45.45% / 47.91% / 55.22%

The scan shift ran through all 20 chains (15,088 flops). The final database holds 75,421 cells
besides 2,673 taps. The layout picture is runs/tlb_xbar-leaves.png.

Sign-off
--------

The second whole sign-off of the seventh build, after the swap stage of commit 1e9fcae
(``signoff run signoff/tlb_xbar.toml --out build/signoff/tlb_xbar -j 8 --record``, checkout of
commit 1e9fcae, beside the top's ECO stage), failed slack again on the same output:

    FAIL  slack        35 of 36 items passed
            fail output_setup/func/SS: -0.001962 ns (at least 0), g_lookup[3].u_lookup.lookup_q[20]_reg/QN to bank_lookup_data[221]; 1 of 1427 endpoints miss

Sign-off counts the output budget from a register at 1,169.2 ps, as the swap stage's copy of the
constraints did, and times the path at 538.1 ps of arrival (``lookup_q[20]`` at 266.4 ps, then an
INVx1, a BUFx2 driving 18.3 fF with 124 ps of slew, and the output buffer); the swap stage read
that path as met, on its own parasitics. Sign-off extracts its own, so the stage now swaps on
every path under 5 ps of setup slack for the crossbar partition (commit ee8c8fc). That swap
stage, and the sign-off after it, have not run.

Clocks pass (10 of 10): no register clock pin is over 60 ps of clock slew at TT. The run gave
SIGNOFF FAIL, 27 passed; failed: slack.

Hold (+2.4 ps), electrical, DRC, LVS, IR, equivalence, RTL, gate simulation, mutants, coverage,
routing and the die-area goal pass.
