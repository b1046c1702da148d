r15: make signoff from a clean checkout
=======================================

``make signoff NUM_CORES=15 RECORD=1`` ran on a clean clone of commit
aba8073 (flow of commit a33842a, with the fixes that run r14 called for):
the partition from synthesis to GDS, its views one corner a session, the
partition's sign-off and scan flush beside the top's layout, then the top's
sign-off and the project's own checks. The machine had been replaced since
r14, so every stage ran from an empty build folder.

Partition
---------

The outline is 44.928 by 134.73 um (6,053.1 um2), derived by
``flow/floorplan.py`` for 62% after the layout's growth. Synthesis gave
24,426 cells, as in r12.

===========================================  ============  ============
Figure                                       r12           r15
===========================================  ============  ============
hold buffers, routed                         998           236
placed cells (taps and fill left out)        25,019        24,379
cell area (um2)                              3,496.9       3,456.8
utilization (cells and taps over the core)   61.1%         61.6%
detailed-route violations by iteration       9,388 to 0    10,487, 1,659, 1,393, 65, 6, 5, 5, 0
===========================================  ============  ============

Hold repair took 184 buffers at the tree and 52 at global route. The
command registers' D pins no longer take hold buffers in the flow (their
hold is left to sign-off), and the scan chains are stitched in clock-tree
order. Detailed routing took 131 minutes at 15 threads, against 76 minutes
at 14 threads for r14 on the earlier machine.

``signoff run signoff/mce_channel.toml --record`` (in
``build/signoff_logs/mce_channel.out``)::

    FAIL  clocks       14 of 16 items passed, 812 s
            fail slew/func/TT: 108.22 ps (at most 60), u_bank_head.gen_bank[13].next_column_q[0]$_DFF_P_/CLK; 11 of 3861 pins over
            fail slew/shift/TT: 108.22 ps (at most 60), u_bank_head.gen_bank[13].next_column_q[0]$_DFF_P_/CLK; 11 of 3861 pins over
    SIGNOFF FAIL mce_channel (not signed off): 25 passed; failed: clocks

Every other check passed, among them the three that failed in r14.

=====================================  ============  ============
Figure (sign-off)                      r14           r15
=====================================  ============  ============
hold at FF, func (ps)                  -48.5         +7.5
hold at SS, func (ps)                  --            +7.0
setup at SS, func (ps)                 --            +50.0
port registers from their mean (ps)    66.0          15.6
worst data slew at SS                  0.336 ns      passes
register clock-pin slew at TT (ps)     --            108.2
=====================================  ============  ============

The 11 clock pins lie on two gated leaf nets of ``u_bank_head``. The leaf
buffer of ``gen_bank[13].next_clk`` (a BUFx8 at 25.2, 76.7 um) drives 11
sinks spread over 14 by 32 um with 19.5 fF of wire, and its four farthest
sinks read 104.5 to 108.2 ps. Those of ``gen_bank[0].next_clk`` read 66.0
to 74.1 ps. Both leaves come from the tree builder's own clusters, which
r14 had chosen over clusters of 12 within 20 um for port skew, judged on
global-route estimates that put the worst clock pin at 61.5 ps at SS.
Extraction of the routed wires reads these nets far slower. The fix is a
scripted ECO on the routed partition (run r16).

Other figures of the sign-off run: IR drop 0.45%, power 3.46 mW on the
workload, DRC 0, LVS clean (metal and vias traced to the cells' pins, no
device extraction in this kit), mutants 29 of 30 and 19 of 20 in control,
line and branch coverage 100%. Scan flush passed on all four chains (966,
966, 966 and 963 flops). The mean clock arrival at SS is 301.8 ps for
``clk_core``, 286.2 ps for ``clk_col`` and 283.9 ps for ``clk_row``. The
column clock no longer comes later than ``clk_core`` as it did in r12.

Top
---

The top was built from synthesis on r15's partition views (12 threads).
The partitions' ``clk_core`` pins hang on their own H-tree with one delay
buffer, which brings the latest pin to 251.9 ps against a target of
253.4 ps (the latest top flop less the view's 284.6 ps of partition
latency at SS). Hold repair took 1,042 buffers at the tree and 117 at
global route. Detailed routing reached 0 violations after 23 iterations
(96 minutes). The final stage's slew ECO swapped one buffer to SLVT
(``place3450``, 323.3 ps at SS).

==============================  ============  ============  ============
Flow report at SS               CTS           global route  final
==============================  ============  ============  ============
Setup WNS (ps)                  +123.2        +99.4         +108.4
Hold WNS (ps)                   +40.0         +41.0         +38.0
clk_core insertion (ps)         536.5         548.7         526.3
Skew over flops, SRAM pins and  78.3          72.0          79.6
partition flops (ps)
==============================  ============  ============  ============

``signoff run signoff/mce_top.toml --record`` (in
``build/signoff_logs/mce_top.out``)::

    OPEN  constrained  17 of 19 items passed, 831 s
            fail endpoints/func: 400 endpoints are unconstrained: col_cmd_0[0], ...
            fail endpoints/shift: 416 endpoints are unconstrained: col_clk_0, ...
    FAIL  levels       mce_channel: build/signoff/mce_channel/report.json says FAIL
    SIGNOFF FAIL mce_top (not signed off): 26 passed; failed: levels; open: constrained

The two 'tool:' rows now count 400 and 416 ports, since no chain ends on a
command register any more. Every other check passed: setup at SS +122.7 ps
(func) and +1,189.2 ps (shift), hold +38.0 ps at SS and +10.3 ps at FF in
both modes, data slew 0.308 ns at SS, clock pins 25.1 ps at TT, port
registers within 15.3 ps of their mean, IR drop 0.35% on VDD and 0.40% on
VSS, DRC 0 on 128 of 640 windows, LVS clean, mutants 30 of 30 and 19 of 20,
gate-level simulation 22 of 22. The die is 191.43 by 318.60 um (60,989.6
um2). The VDD drop of r13 (1.40%) is gone with this build; its cause was not
read.

Block checks
------------

``make flat-timing`` passed in both modes at SS and FF: setup +105.1 ps
(func) and +1,189.2 ps (shift) at SS, hold +7.5 ps at FF in both modes, the
same as the partition's own run, and the command ports' column setup
+1,287.1 ps and row setup +2,824.5 ps with hold +48.2 and +48.4 ps at FF.
``make clock-report`` passed, where r13 had failed:

=====================================  ============  ============
Clock report at SS                     r13           r15
=====================================  ============  ============
skew in each partition (ps)            88.0          60.0
skew across the block (ps)             152.5         89.3
clk_core insertion (ps)                448.1-566.6   459.9-549.2
divided insertion, latest (ps)         600.5         500.4
clk_core to divided at the command     -31.7..+62.5  -23.8..+0.3
registers (ps)
=====================================  ============  ============

At FF the skew is 40.3 ps in each partition and 69.4 ps across the block.
Excerpts are in ``runs/r15_block_reports.txt``.

``make measure``: partition utilization 61.6%, SLVT 15.5% of the
partition's cells, 6.9% of the top's and 14.5% of the block's, channels
2.112 um. ``make scan-flush-channel`` and ``make scan-flush-top`` passed (all 34
chains, 34,675 flops). The four-state check passed. ``make divider-phase`` on the
final netlists of both levels passed (1,411 core cycles, 16,896 edges, 0
mismatches), and its ``drop-sync`` fault failed as it must
(``runs/divider_phase.txt``).
