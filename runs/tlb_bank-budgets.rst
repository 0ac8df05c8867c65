Bank under the new hold budgets
===============================

The partitions' hold budgets used to cover no clock offset between neighbours. The output's
minimum delay of +20 ps let data change 20 ps before the launcher's mean clock, and the input's
-20 ps fixed hold only for data changing 20 ps before the receiver's own mean, so the two runs
were safe together only when the launcher's mean was not earlier than the receiver's. The
budgets now split the 40 ps window and about 20 ps of branch derate (Partition port budgets,
Hold). The bank was rebuilt three times on the way to the split that stands. Every run here is
a whole sign-off run of the bank, recorded, on a new machine with an empty build folder.

First split: -30 ps on both sides
---------------------------------

Commit 455549f set the inputs to -30 ps and the outputs to -30 ps. Everything but slack passed::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.008954 ns (at least 0), fill_data[13] to u_engine.channel_data[13]_reg/D;
            153 of 4448 endpoints miss, by 0.2626 ns in all
    SIGNOFF FAIL tlb_bank (not signed off): 27 passed; failed: slack

The ECO stage's report names the cause. The fill and lookup inputs needed about 10 ps more at FF
and had 20 to 29 ps of setup slack at SS, less than the 30 ps that the stage asks before it puts
an RVT buffer in front of a pin::

    Hold at u_engine.channel_data[13]_reg/D left: -10.8 ps, setup slack 28.6 ps, no room for a buffer
    Hold at u_input.in_lookup[10]_reg/D left: -7.7 ps, setup slack 29.2 ps, no room for a buffer

SLVT input chains
-----------------

Commit cce4b0c gave the bank's input chains SLVT buffers, as the crossbar partition has, to get
more FF delay per ps of SS delay. The ECO swapped 820 of 1,136 input buffers and repaired hold on
its own estimate, but the run came out worse: setup -38.8 ps at SS on 130 fill inputs, 16 shorts
at LVS, 44 routing markers and 10 DRC errors, all at the port edge (x = 117.8 to 118.6 um), where
the longer chains of smaller delay had crowded the cells next to the pins. Gate-level simulation
failed as well, on a new RTL assertion that fired before the first reset (fixed in commit
1f8f934). This run was on the RTL with the miss-merge table's mends.

Split by setup room
-------------------

The outputs leave flops with most of their 200 ps of setup unused, and the inputs land in wide
capture registers whose setup window is the tight one. So commit 578c22b gives the outputs 40 ps
and the inputs 20 ps of the 60 ps, with the ECO back to RVT chains.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Other failures
   * - -30 / -30 ps, RVT chains
     - +1.2 ps
     - -9.0 ps on 153
     - none
   * - -30 / -30 ps, SLVT chains
     - -38.8 ps on 130
     - +1.8 ps
     - routing, DRC, LVS, gate-level simulation
   * - -20 / -40 ps, RVT chains
     - +7.2 ps
     - +0.2 ps
     - none: SIGNOFF PASS, 28 passed

The last run (bank built at commit 578c22b, sign-off with the bench and RTL of commit 39f359c)
reads::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +7.2 ps at SS (``lookup_data[49]`` into the input register), output hold +66.2 ps at
SS, hold +0.2 ps at FF, port skew 14.3 ps at SS, IR 0.38% on VDD and 0.40% on VSS, cell area
1,529.4 um2 and 39.0 mW. The ECO stage added 127 cells; one scan input was left at -1.0 ps on its
own estimate, and sign-off finds no hold miss. The picture is runs/tlb_bank-budgets.png.

Not checked here: the flat run across the levels, which needs the crossbar partition and the top
on the same budgets, and whether the 20 ps of derate allowance holds on the real branches.
