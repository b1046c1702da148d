r19: the top's final stage with the partition clock balance
===========================================================

Run r18 failed the clock report on the block's skew, 103.1 ps at SS against
100, because the partitions' latest leaves landed 37.8 ps after the top's
latest flop (record r18). Commit f6781d9 adds a step to the top's final
stage (``flow/top/eco_clock_balance.tcl``, sourced by ``eco_vt.tcl`` on the
same extraction): while the latest partition leaf, the latest ``clk_core``
pin plus the view's latency with the SDC's late derate of 1.05, lies more
than 12.5 ps after the latest top flop at SS, the buffers of the partitions'
H-tree take the SLVT cell of the same size, one level at a time from the
root. A level is undone when the worst hold slack at FF through the
partitions' outputs would fall under 10 ps. Placement and wires stay as
they are.

``make signoff NUM_CORES=15 RECORD=1`` then ran again in r18's folder, after
``git pull`` to commit f6781d9. The content stamps kept every stage whose
inputs were unchanged: the partition from synthesis to its views (0 s each)
and the top up to detailed routing. The script redid the top's final stage
(792 s), both sign-off runs and the block checks. ``make divider-phase``
and ``make handoff`` followed. The run is not a clean checkout of
f6781d9, but every stage that it reused has the same inputs at f6781d9 as
at b2c175f.

The step's own log (``build/signoff_logs/top-gds.log``)::

    [INFO FLW-0958] Partition clock balance as routed: latest partition leaf 29.8 ps after the latest top flop at SS, hold through the partitions' outputs 27.2 ps at FF
    [INFO FLW-0958] After clk_core_partition_delay_0 and its level to SLVT: latest partition leaf 26.7 ps after the latest top flop at SS, hold through the partitions' outputs 26.6 ps at FF
    [INFO FLW-0958] After clk_core_partition_delay_1 and its level to SLVT: latest partition leaf 21.6 ps after the latest top flop at SS, hold through the partitions' outputs 25.4 ps at FF
    [INFO FLW-0958] After clk_core_partition_tree and its level to SLVT: latest partition leaf 13.5 ps after the latest top flop at SS, hold through the partitions' outputs 22.9 ps at FF
    [INFO FLW-0958] After clk_core_partition_tree_pair_0 and its level to SLVT: latest partition leaf 7.2 ps after the latest top flop at SS, hold through the partitions' outputs 21.1 ps at FF
    [INFO FLW-0961] 5 partition clock-tree buffers swapped to SLVT.

The same step had been tried first on a copy of r18's routed database
(``do-finish`` alone), where it printed the same lines. Its first version
compared the view's latency without the derate, read the partitions 15.2 ps
late and stopped after one buffer, which would have left the block near
100 ps; the derate was added before the commit.

Clock report
------------

=====================================  ============  ============
Clock report                           r18           r19
=====================================  ============  ============
skew across the block at SS (ps)       103.1 (FAIL)  80.5
skew in each partition at SS (ps)      75.3          75.3
clk_core insertion at SS (ps)          482.1-585.1   482.1-562.6
divided insertion at SS, latest (ps)   526.3         503.7
skew across the block at FF (ps)       81.0          74.1
clk_core to divided at the command     -25.0..-9.4   -25.0..-9.4
registers at SS (ps)
=====================================  ============  ============

The block's earliest leaf is still the SRAM read clock pin at 482.1 ps, and
its latest is now a register of partition 2 at 562.6 ps, against the top's
latest flop at 547.3 ps.

Sign-off and block checks
-------------------------

``signoff run signoff/mce_top.toml --record``: SIGNOFF OPEN mce_top, 28
passed, open only on the two 'tool:' rows of the command ports. Setup
+146.1 ps at SS (func), +1,191.0 ps (shift), TNS 0; hold +39.6 ps at SS
and +11.3 ps at FF in both modes (r18: +23.5 and +11.3 ps; the SS worst
was a top-to-partition scan input, which the earlier partition clock
helps); register clock pins 20.8 ps at TT; data slew 0.294 ns at SS; IR
drop 0.29% and 0.39% and 57.2 mW, estimates; DRC 0, LVS clean; mutants 30
of 30 and 19 of 20; coverage 100% and 98.7%; gate-level simulation 22 of 22.
The five swapped cells leave every wire in place: routing, DRC and LVS
pass as in r18, and the SLVT share of the top stays 6.9% (1,762 of 25,372
cells against 1,757).

The partition's sign-off ran again on r18's layout: SIGNOFF PASS, 26
passed, with r18's figures.

``make flat-timing`` passed in both modes at SS and FF: setup +106.1 ps
(func) and +1,191.0 ps (shift) at SS, hold +26.6 ps (func) and +23.3 ps
(shift) at SS and +7.2 ps at FF in both modes; column commands setup
+1,285.6 ps and hold +48.3 ps at FF, row commands +2,825.4 and +48.1 ps.
The request inputs' hold at FF went from +31.6 to +26.4 ps and their setup
at SS from +126.3 to +148.2 ps, because their budgets count from the mean
clock arrival of all ``clk_core`` registers, which the earlier partitions
moved. ``make measure``, the scan
flush of all 34 chains and the four-state check passed. ``make signoff``
ended ``SIGNOFF SCRIPT: 1 of 11 steps failed``, the top's OPEN sign-off.
Excerpts are in ``runs/r19_block_reports.txt``.

``make divider-phase`` on r19's top netlist with r18's partition netlist
passed (1,411 core cycles, 16,896 edges, 0 mismatches), and its
``drop-sync`` fault failed with 2,060 mismatches as it must
(``runs/divider_phase.txt``). ``make handoff`` then built every view of
both levels from r19 (``doc/integration.rst``).

``signoff run signoff/mce_top.toml --release`` (own ``--out``): ``SIGNOFF FAIL mce_top (not signed off): 29 passed; failed:
constrained``, the two 'tool:' rows, which the release bars do not accept.
