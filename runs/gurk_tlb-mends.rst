Top on the mended partitions
============================

The top was rebuilt on 2026-12-25 from its floorplan, on the bank of commit 18894b9 (SIGNOFF
PASS, runs/tlb_bank-taps.rst) and the crossbar partition's third build after the ECO of commit
582f10e (SIGNOFF FAIL, runs/tlb_xbar-mends.rst). The top's RTL carries the walk-credit order of
the fill steering, and the hold budgets are the new split (inputs -20 ps, outputs -40 ps).

Stages
------

``make top-final`` at the pinned thread counts (four, and eight for routing and the ECO)::

    build/gurk_tlb/place.stamp: done in 176 s
    build/gurk_tlb/cts.stamp: done in 256 s
    build/gurk_tlb/route.stamp: done in 3002 s
    build/gurk_tlb/eco.stamp: done in 3093 s
    build/gurk_tlb/finish.stamp: done in 170 s
    build/gurk_tlb/gds.stamp: done in 86 s

The tree stage put the five taps within 5.3 ps at SS (335.9 to 341.2 ps) on placement
estimates. Global routing had no overflow and read -252.7 ps at SS before its repair and
-10.8 ps after, with hold met at FF; the detailed route ended with 0 markers. Routed and
extracted, the taps lay within 9.6 ps at SS (292.9 to 302.5 ps). The ECO stage routed 15,872
nets again; its detailed route started at 7,127 markers and ended at 0. The finishing stage's
own timing on the extracted wires read setup -34.5 ps at SS and hold +5.9 ps at FF.

Sign-off
--------

``signoff run signoff/gurk_tlb.toml --out build/signoff/gurk_tlb -j 6 --record``, started in the
checkout at commit 0bc7624, whose crossbar RTL writes the answer mark a cycle later than the
crossbar layout under this top. The top's equivalence check treats the partitions as black boxes,
and the gate-level runs of the bench on every level's netlist pass, as the RTL runs do::

    OPEN  slack        fail setup/func/SS: -0.030634 ns, u_registers.hits_q[2]_reg/QN to u_registers.hit_count_q[29]_reg/D; 11 of 11687 endpoints miss
                       fail hold/func/FF: -0.007645 ns, cluster_req_data[58] to g_port[1].u_req_station.skid_q[2]_reg/D; 14 of 11628 endpoints miss
    OPEN  electrical   fail slew/func/SS: 5 pins over; worst input524/Y 0.3426 ns (at most 0.32)
    OPEN  routing      fail rules/Metal_Spacing/M6: 33, between nets of the top's own tree and the H-tree or trunk (clock_h_centre_middle, clock_top)
                       fail rules/Metal_Spacing/M7: 3 (clock_top_region_0 and net4139)
    OPEN  ir           fail drop/VDD: 3.5991 % (at most 2), 25.2 mV at u_bank1 (70.932, 140.94)
                       fail drop/VSS: 3.9047 % (at most 2), 27.3 mV at u_bank1 (70.74, 140.94)
    OPEN  levels       fail tlb_bank: build/signoff/tlb_bank/report.json says PASS, but changed since: rtl/tlb_mmt_answer.sv, rtl/tlb_mmt_queue.sv
                       fail tlb_xbar: build/signoff/tlb_xbar/report.json says FAIL, but changed since: rtl/tlb_mmt_answer.sv, rtl/tlb_mmt_queue.sv
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN gurk_tlb (not signed off): 24 passed; open: routing, ir, slack, electrical, levels

The run took 81 minutes. DRC, LVS, clocks (port skew and clock slew), power (184.7 mW), grid,
crossings, equivalence and every function check pass. Against the top of 2026-12-24 (on the
partitions before the mends): setup -30.6 ps on 11 endpoints (was -18.4 ps on 4), now in the
event counters (``u_registers.hits_q`` into ``hit_count_q``) rather than at the cluster inputs;
hold -7.6 ps at FF on 14 (was -7.1 ps on 42), still ``cluster_req_data`` into the request
stations' skid registers; 5 slew pins (was 6); 36 spacing markers between clock nets on M6 and M7
(was 12); the IR check's figures at the partitions' centre nodes as before. The levels check
reads both partitions' runs as older than the RTL merged after them (the answer mark and the
miss queue's check, which the bank does not use); the bank's run was repeated on the current
commit (below).

Own checks
----------

``make -k top-taps clock-targets-gurk_tlb area-targets-gurk_tlb scan-shift-gurk_tlb
flat-timing ir-partitions`` on this top and the partitions under it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - taps, spread at SS / FF (limit 20 ps)
     - 292.8 to 303.0 ps, 10.2 ps / 206.5 to 214.1 ps, 7.6 ps: pass
   * - insertion, ``clk`` pin to any flop (limit 595 ps)
     - 582.0 ps at SS, in the crossbar partition (``u_mmt.u_table.g_entry[0].stored_key[19]``)
   * - port registers of neighbours (limit 100 ps)
     - banks and ``u_xbar`` 66.1 to 81.4 ps, top and ``u_xbar`` 87.4 ps at SS: pass
   * - hold buffers / SLVT (limits 10% / 32%)
     - top 7.36% / 1.04%, whole block 8.21% / 7.67%: pass
   * - scan shift
     - 61 chains, 24,242 flops: pass
   * - flat timing, func at FF
     - hold -7.6 ps on 14 endpoints (setup +142.5 ps): fail
   * - IR drop with each partition's current on its pins (``make ir-partitions``, limit 2%)
     - 1.38% VDD, 1.05% VSS: pass
   * - flat timing, func at SS
     - setup -46.3 ps on 25 endpoints, all inside a level: ``u_mmt.u_park.available`` (-46.3 ps)
       and the answer marks (-30.9 ps) in the crossbar partition, the top's event counters
       (-30.6 ps); hold +9.8 ps: fail
   * - flat timing, shift at SS / FF
     - pass (hold +9.8 ps) / hold -7.6 ps on 14: fail

Flat, every partition boundary meets setup and hold. From ``build/checks/flat/func_ff/boundaries.rpt``::

    u_xbar in hold: 9.4 ps from g_port[0].u_req_station.main_q[3]_reg/QN to u_xbar/g_port[0].u_port.g_entry[1].data_q[3]_reg/D
    u_xbar out hold: 53.6 ps from u_xbar/g_response[3].u_response.rsp_q[41]_reg/QN to g_port[3].u_rsp_station.g_slot[2].word_q[41]_reg/D
    u_bank3 out hold: 40.9 ps from u_bank3/u_result.result_valid_reg/QN to u_xbar/result_valid_q[3]_reg/D

On the old budgets the flat run had read hold -10.4 ps at FF on 394 endpoints into the crossbar
partition's port queues. The 14 hold misses are the cluster inputs into the request stations'
skid registers, the same as in the top's sign-off, and the 309 input endpoints that fail the
crossbar partition's own run against its budgets meet setup flat, where real neighbours drive
them. The first flat session at SS stopped on a missing SPEF (the bank's sign-off had been
started beside it and emptied its folder) and was run again once the bank's run had written its
parasitics.

Bank sign-off again
-------------------

The levels check reads a level's run as older than the checkout when any RTL file changed after
it, the bank's too, although the bank uses neither changed file. ``signoff run
signoff/tlb_bank.toml --out build/signoff/tlb_bank -j 4 --record`` on the same bank, in the
checkout with the RTL of commit 0bc7624, gave SIGNOFF PASS, 28 passed, with the same recorded
figures. The crossbar partition's layout is on the RTL before that commit and was not signed off
again.
