r18: make signoff from a clean checkout of the split-leaf flow
==============================================================

``make signoff NUM_CORES=15 RECORD=1`` ran on a clean clone of commit
b2c175f (flow of commit 77ebcfa, with wide clock leaves split in the
partition) on a machine that had been replaced since r17, so every stage ran
from an empty build folder: the partition from synthesis to GDS, its views
one corner a session, the partition's sign-off and scan flush beside the
top's layout, the top's sign-off, then the project's own checks. The script
ended ``SIGNOFF SCRIPT: 2 of 11 steps failed``: the top's sign-off, which is
OPEN on its two 'tool:' rows as expected, and the clock report, on block
skew. Its summary is in ``build/signoff_logs/``, and the block checks'
excerpts are in ``runs/r18_block_reports.txt``.

The partition's sign-off ran before ``../shared`` was present beside the
clone, so its lock check read N/A there. The release runs and the top's
sign-off ran with it and passed the lock check.

Partition
---------

The partition came out as in r17, which had been built with the same flow
from r15's placement: the same detailed-route violations by iteration
(10,740, 1,977, 1,484, 32, 3, 3, 0, in 109 minutes at 15 threads, against
153 minutes for r17 on the earlier machine), the same 129 leaves split with
187 buffers, 193 hold buffers at the tree and 80 at global route, and a
layout picture identical byte for byte to r17's.

``signoff run signoff/mce_channel.toml --record``: SIGNOFF PASS
mce_channel, 26 passed. Setup +56.6 ps at SS (func), +4,430.3 ps (shift),
TNS 0; hold +17.5 ps at SS and +5.7 ps at FF (func), +16.2 and +5.1 ps
(shift); register clock pins 44.0 ps at TT (0 of 3,861 over 60 ps); data
slew 0.300 ns at SS and 20.2 fF at FF; port registers within 20.1 ps of
their mean at SS; IR drop 0.45% (VDD) and 0.30% (VSS); 3.49 mW on the
workload; DRC 0 on 36 of 70 windows; LVS clean; mutants 29 of 30 and 19 of
20; coverage 100% of lines and branches; gate-level simulation 22 of 22. The
figures written to ``runs/signoff.csv`` equal r17's.

``signoff run signoff/mce_channel.toml --release`` (own ``--out``, 3
threads, beside the top's layout): SIGNOFF PASS mce_channel, 28 passed.

Top
---

The top was built from synthesis on the partition's views (12 threads).
The H-tree of the partitions' ``clk_core`` pins took 2 delay buffers, which
brought the latest pin to 274.1 ps against a target of 275.8 ps at the
tree (the latest top flop, 566.4 ps on placement estimates, less the view's
290.6 ps). Hold repair took 1,308 buffers at the tree and 65 at global
route. Detailed routing reached 0 violations after 28 iterations (50
minutes). The slew ECO of the final stage swapped one buffer to SLVT
(``place3458``, 326.3 ps at SS, as the same step printed again on a copy of
r18's routed database; r19 overwrote r18's own log of it).

``signoff run signoff/mce_top.toml --record``::

    OPEN  constrained  17 of 19 items passed, 718 s
    SIGNOFF OPEN mce_top (not signed off): 28 passed; open: constrained; not applicable: frozen, antenna, rebuilt, faults, record

The open rows are the two 'tool:' rows of ``signoff/pending`` (400 command
ports in func, 416 in shift). Setup +146.1 ps at SS (func), +1,191.0 ps
(shift), TNS 0; hold +23.5 ps at SS and +11.3 ps at FF (func), +22.1 and
+11.3 ps (shift), the FF worst on a top-to-SRAM write address; register
clock pins 20.8 ps at TT; data slew 0.294 ns at SS, 13.6 fF at FF; IR drop
0.29% (VDD) and 0.39% (VSS), and 57.2 mW for the block on the workload,
both estimates; DRC 0 on 128 of 640 windows; LVS clean with the partitions
traced to their pins; mutants 30 of 30 and 19 of 20; coverage 100% of lines
and 98.7% of branches; gate-level simulation 22 of 22; die 191.43 by 318.60
um; 25,372 cells placed.

``signoff run signoff/mce_top.toml --release`` (own ``--out``) was run
after the record run; its outcome is in ``runs/runs.rst``, section
"Release bars".

Block checks
------------

``make flat-timing`` passed in both modes at SS and FF: setup +106.1 ps
(func) and +1,191.0 ps (shift) at SS, hold +20.8 ps (func) and +19.7 ps
(shift) at SS and +7.2 ps at FF in both modes; command ports column setup
+1,285.6 ps and row setup +2,825.4 ps, hold +48.3 and +48.1 ps at FF.

``make clock-report`` failed at SS on the block's skew:

=====================================  ============  ============
Clock report at SS                     r15           r18
=====================================  ============  ============
skew in each partition (ps)            60.0          75.3
skew across the block (ps)             89.3          103.1 (FAIL)
clk_core insertion (ps)                459.9-549.2   482.1-585.1
divided insertion, latest (ps)         500.4         526.3
clk_core to divided at the command     -23.8..+0.3   -25.0..-9.4
registers (ps)
=====================================  ============  ============

At FF it passed: 58.6 ps in a partition, 81.0 ps across the block,
clk_core 275.4 to 356.4 ps.

The block's earliest leaf is an SRAM read clock pin of the top (482.1 ps)
and its latest a partition register (585.1 ps, partition 2). The top's
registers span 497.7 to 547.3 ps and the partitions' 506.1 to 585.1 ps, so
the partitions' latest leaves come 37.8 ps after the top's latest flop,
where the clock-tree stage meant to set them level within 12.5 ps. Read on
the routed databases with the sign-off extraction:

* The tree stage judged the balance on placement estimates, which put the
  latest top flop at 566.4 ps; routed, it reads 547.3 ps.
* The stage compares the pin's arrival, which carries the SDC's late
  derate of 1.05, with the view's 290.6 ps of latency, which
  ``abstract.tcl`` writes without derates; derated it is 305.1 ps. The
  latest partition register reads 585.1 ps in the flat run, 313.2 ps after
  the latest pin's 271.9 ps in the top's own timing with the sign-off
  SPEF.

Trying the cell swap on r18's database with the sign-off SPEF (one
OpenROAD session, no database written): the five buffers of the H-tree
above the column buffers, turned from LVT to SLVT cells of the same size,
move every partition pin 22.5 ps earlier at SS (3.1, 5.0 and 8.2 ps for the
two delay buffers and the middle buffer, 5.7 ps for each pair) and 6.9 ps
at FF. The worst hold path through the partitions' outputs, the SRAM read
enable from partition 4, has 18.6 ps at FF in the flat run. The swap is now
a scripted step of the top's final stage (``flow/top/eco_clock_balance.tcl``,
commit f6781d9), run r19.

Other figures: ``make measure`` passed (partition utilization 62.2%, SLVT
15.3% of the partition, 6.9% of the top, 14.3% of the block, channels
2.112 um); ``make scan-flush-channel`` and the top's scan flush passed on
all 34 chains (34,675 flops); the four-state check passed. ``make
divider-phase`` on r18's final netlists passed (1,411 core cycles, 16,896
edges, 0 mismatches), and its ``drop-sync`` fault failed with 2,060
mismatches as it must. ``make handoff`` built every view from this run.
