Top constraints for the crossbar partition's constant outputs, and the top's records
===================================================================================

This record covers the runs of 2026-12-27 on a new machine with an empty build folder. No top
was laid out: the crossbar partition's routed views did not exist yet, and its back end ran
two and a half times as long as in the record of its seventh build (the tree stage took 103
minutes, against 41).

Constant outputs at the partition boundary
------------------------------------------

The crossbar partition drives ten of its outputs from tie cells: the walk request's two reserved
bits and, to each bank, the lookup tag's reserved bit and the upper bit of the tag's source
(``bank_lookup_data[66]``, ``[133]``, ``[200]`` and ``[267]``), which is 0 for both source codes
in use, a new request and a replay. Its sign-off lists all ten as constant outputs. Its timing
view has no arc for them, so at the top the inputs that they drive have no clock. The top's
constraints held the first six at 0 by case analysis; they now hold the four source bits too
(commit 07c674c).

The top's early check judges paths into and out of the partitions, and unconstrained
endpoints, only with the partitions' timing views. Run with the views of both placed partitions
(``make bank-abstract xbar-abstract top-synth``, then ``signoff run signoff/gurk_tlb.toml
--early build/gurk_tlb/synth.v -D bank_views=build/tlb_bank/place_views -D
xbar_views=build/tlb_xbar/place_views -D tree=_tree``), in a checkout of commit 392ab4e::

    FAIL  constrained  17 of 19 items passed, 146 s
            fail endpoints/func: 4 endpoints are unconstrained: u_bank0/lookup_data[66], u_bank1/lookup_data[66], u_bank2/lookup_data[66], u_bank3/lookup_data[66]
            fail endpoints/shift: 4 endpoints are unconstrained: u_bank0/lookup_data[66], u_bank1/lookup_data[66], u_bank2/lookup_data[66], u_bank3/lookup_data[66]
    SIGNOFF FAIL gurk_tlb (not signed off): 3 passed; failed: constrained; ...

and on the same netlist and views in the checkout of commit 07c674c::

    PASS  exceptions   3 of 3 items passed, 141 s
    PASS  constrained  19 of 19 items passed, 141 s
    PASS  sdc          21 of 21 items passed, 143 s
    figures: timed_endpoints=14618 exceptions=12 excepted_endpoints=742 max_delays_ns=25.818

CI now places the crossbar partition, writes both partitions' placement views and runs the
top's early check on them (commit 7fd486c). Its crossing check runs only in a whole run, on the
top's final netlist with the same case analysis; it has not run on these constraints.

Records
-------

The top's bench figures were renewed with ``signoff run signoff/gurk_tlb.toml --only bench
--record`` in the checkout of commit 07c674c (16 of 16 items passed)::

    figures: bench_hits_per_cycle=3.729 bench_workload_start_ns=4252 bench_workload_end_ns=7892 bench_hit_latency_max=10 bench_hit_latency_min=10 bench_hit_latency_under_misses_max=14 bench_walks_outstanding_max=16 bench_replacement_steps=15616 bench_request_wait_max=4343

The longest request wait had been recorded as 4,252 ns by the top's run of 2026-12-25, before
the RTL changes of commits 1df6bc2 to c75ab06.

The top's recorded core and die areas (180,149 and 181,067 um2) are also from that run, on a
smaller outline. The outline follows the partitions' sizes. The top's floorplan in the
checkout of commit 07c674c (``make top-floorplan TOP_VIEWS=place``, read by odb)::

    die 436.320 x 436.320 = 190375.1 um2
    core 435.240 x 435.240 = 189433.9 um2

These lie within the locked die-area goal (186,560 to 194,190 um2). Recording them needs the
placement check of a whole top layout, so both figures stand on the pending list until the next
whole run of the top records them.

Bank
----

The bank was rebuilt from the committed files (``make -j2 bank-final bank-views xbar-final
xbar-views``; its routing took 36 minutes and its ECO 29). ``signoff run signoff/tlb_bank.toml
--out build/signoff/tlb_bank -j 4``, without ``--record``, in the checkout of commit 41360da
(62 minutes)::

    figures: ... die_area_um2=16534 core_area_um2=16257 cell_area_um2=1529.5 wire_length_um=1.1864e+05 power_mw=39.007 ... setup_slack_ns=0.007338 hold_slack_ns=0.000722 ...
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks (``make -k clock-targets-tlb_bank area-targets-tlb_bank scan-shift-tlb_bank
CHECK_THREADS=2``) pass with the figures of its earlier rebuild: skew 51.6 ps at SS and 47.3 ps
at FF, SRAM lead 40.6 to 49.8 ps at SS, hold buffers 8.31% of cell area, SLVT 2.79% of cells,
utilization as sized 51.73%, 8 scan chains of 1,876 flops.

Crossbar partition
------------------

The crossbar partition was rebuilt from the committed files in the same make run, every back-end
stage at eight threads. Through routing it repeats its seventh build (runs/tlb_xbar-leaves.rst)
figure for figure; from ``build/tlb_xbar/route_report.txt``::

    Global route
      SS  setup WNS    -86.1 TNS    -5930.3   hold WNS      0.0 TNS        0.0
    Global route, after repair
      SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack      3.7, worst hold slack     14.5
    Detailed route violations: 1

Placement took 13 minutes, the tree stage 103 and routing 146 (5, 41 and 89 in the seventh
build's record). Its ECO stage started at 01:03 and stopped with the session; its swap stage
with the 5 ps margin (commit ee8c8fc), its views and its sign-off have not run.

CI
--

``make ci`` (through .ci/run) on commit 7fd486c in a fresh clone with an empty HOME: 9 passed,
0 failed, in 42 minutes beside the bank's back end and the crossbar partition's tree stage. The
new step's early check of the top on both placement views passes constrained (19 of 19).
Mutants caught: top 93.3% and 85% (control), bank 100% and 100%, crossbar partition 93.3% and
90%, as before.
