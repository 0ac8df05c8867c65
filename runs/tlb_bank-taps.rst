Bank SRAM clock taps on the routed wires
========================================

The plan puts every SRAM clock 30 to 50 ps (at SS) ahead of the mean of its driving registers
(Clock and reset structure). The tree stage sets the spine and the five taps on placement
estimates, aiming at 45 ps. On the bank of commit 578c22b, signed off with SIGNOFF PASS, our own
clock-target check then read the tag SRAM 26.2 ps ahead at SS, and at FF one driving register of
each SRAM was clocked 0.1 to 2.4 ps before the SRAM (``make clock-targets-tlb_bank``)::

    u_tag_sram.u_macro: clock at 176.4 ps, 197 driving flops at 183.9 to 208.1 ps, ahead by 26.2 ps on their mean
    FAIL u_tag_sram.u_macro: clock 26.2 ps ahead of its driving flops at SS, the range is 30 to 50 ps

The tree stage had estimated 37.5 ps for the tag SRAM. Routed, its clock net came out 16.4 ps
slower than estimated and its drivers 5.1 ps later on average, while the way SRAMs moved by 7 to
8 ps. One offset in the tree stage cannot correct both, so the taps are now trimmed after the ECO
stage, on the routed and extracted wires (``flow/sram_taps.tcl``, stage ``taps`` between the ECO
and finishing, bank only).

The stage reads each SRAM's lead at SS and its room at FF (earliest driver less the SRAM's clock)
with late arrivals and the SDC's derates, as the own check does. A size change keeps every net's
pins, so the leads are read on the extracted wires throughout. It tries three spine sizes and,
for each, every tap size in up to three rounds. The choice minimises the distance from 40 ps, and
any lead outside the window or room at FF under 2 ps counts a hundred times over. A tap whose
SRAM would still lead by too little may take the spine's input instead, which no SRAM needed
here. The resized cells are legalised with every other cell locked, their nets and those of their
neighbours are routed again, and the leads are read once more after a new extraction.

A first trial extracted in the same session as the detailed route. The router then saw every net
as unrouted (456,991 markers in its first pass) and crashed. Extraction now runs in a process of
its own (``flow/extract_db.tcl``), and the same trial routed to 0 markers.

Result
------

From ``build/tlb_bank/taps_report.txt`` (commit 18894b9, rebuilt from the ECO stage, whose
database came out byte for byte as before)::

    Routed and extracted after the trim (spine BUFx16f_ASAP7_75t_L)
      SRAM                               tap                      fed from             lead SS   room FF
      g_way\[0\].u_way_sram.u_macro      BUFx6f_ASAP7_75t_L       sram_clock_spine        48.8       3.8
      g_way\[1\].u_way_sram.u_macro      BUFx6f_ASAP7_75t_L       sram_clock_spine        49.4       4.4
      g_way\[2\].u_way_sram.u_macro      BUFx8_ASAP7_75t_L        sram_clock_spine        49.8       5.0
      g_way\[3\].u_way_sram.u_macro      BUFx8_ASAP7_75t_L        sram_clock_spine        47.3       2.4
      u_tag_sram.u_macro                 BUFx16f_ASAP7_75t_L      sram_clock_spine        40.6       2.9

Two cells changed (the spine from BUFx8 to BUFx16f, way 3's tap from BUFx6f to BUFx8) and seven
nets were routed again, with 0 router markers and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - Bank
     - Leads at SS (ps)
     - Room at FF (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Sign-off
   * - commit 578c22b
     - 26.2 to 37.3
     - -2.4 to +1.1
     - +7.2
     - +0.2
     - SIGNOFF PASS, 28 passed
   * - commit 18894b9, taps trimmed
     - 40.6 to 49.8
     - +2.4 to +5.0
     - +7.3
     - +0.7
     - SIGNOFF PASS, 28 passed

The sign-off run was ``signoff run signoff/tlb_bank.toml --out build/signoff/tlb_bank -j 4
--record`` (36 minutes). The own checks on its netlist and parasitics all pass: clock targets
(``CLOCK TARGETS SS PASS``, ``CLOCK TARGETS FF PASS``), areas (hold buffers 8.31% of cell area,
SLVT 2.79% of cells, utilization 53.08% final) and scan shift (8 chains, 1,876 flops).

The way SRAMs now sit near the top of the window at SS (47.3 to 49.8 ps), since the room at FF
binds: their earliest driving registers are only 2.4 to 5.0 ps after them there. A later change
to the tree that moves those registers early would break one of the two.
