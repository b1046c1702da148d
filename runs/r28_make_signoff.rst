Run r28: make signoff of commit 3f51afb (clean checkout)
=========================================================

``make signoff NUM_CORES=15 RECORD=1`` on a fresh clone of commit 3f51afb in
an empty build folder, the lock beside it, both levels from RTL to GDS, then
the sign-off command of each level and the project's own checks. The run
took 4 h 20 min (partition to GDS 9,807 s, top to GDS 4,482 s). A
development top (the top flow of e8992a4 on run r26's partition views,
``make final-top NUM_CORES=7``, then ``signoff run signoff/mce_top.toml``)
ran beside it during the partition's routing and is quoted as "dev" below;
it is not a clean-checkout run.

Script summary::

   PASS  channel-gds  (9807 s)
   PASS  channel-views  (98 s)
   PASS  top-gds  (4482 s)
   PASS  scan-channel  (15 s)
   FAIL  signoff-channel  (494 s)
   FAIL  signoff-top  (885 s)
   FAIL  clock-report  (206 s)
   FAIL  flat-timing  (370 s)
   PASS  four-state  (3 s)
   PASS  layout-figures  (1 s)
   PASS  scan-top  (258 s)
   SIGNOFF SCRIPT: 4 of 11 steps failed

Partition
---------

::

   SIGNOFF FAIL mce_channel (not signed off): 26 passed; failed: slack
   fail hold/shift/FF: -0.002068 ns, u_command_out.col_stage_q[0]/QN to
        u_command_out.col_cmd[0]/D; 4 of 7858 endpoints miss, by 0.003503 ns in all
   record: 15 figures were written to runs/signoff.csv, not compared

Tree stage as in run r27e (same placement and numbers: 341 hold buffers at
the tree, 41 at global route, 108 slew buffers in 54 nets, no dummy loads);
detailed routing 1 h 20 min; hold round 262 hold buffers and 1 h 11 min.

=======================================  ===========================  ===========================
Figure                                   r25 (4a81873)                r28 (3f51afb)
=======================================  ===========================  ===========================
power, workload                          2.5281 mW                    2.3338 mW
clock, sequential, combinational, leak   1.1667, 0.7333, 0.6281,      0.9731, 0.7327, 0.6280,
                                         0.0537 mW                    0.0518 mW
setup at SS, func / shift                +58.7 / +4,460.2 ps          +83.7 / +4,475.0 ps
hold func SS, TT, FF                     +22.8, +12.5, +4.9 ps        +22.0, +12.7, +5.2 ps
hold shift SS, TT, FF                    +22.8, +12.5, +4.9 ps        +15.8, +4.6, -2.1 ps
clock-pin slew at TT, port skew at SS    45.1 ps, 32.2 ps             44.3 ps, 36.1 ps
view latency (clock_latency)             310.6 ps                     314.1 ps
IR drop                                  0.17% VDD                    0.19%
cells synthesized, placed                24,476, 25,374               24,476, 25,143
cell area                                3,596.3 um2                  3,565.8 um2
utilization (``make measure``)           64.1% (r26)                  63.5% PASS
SLVT share                               10.9% (r26)                  10.7%
gated flops (final netlist)              3,551 of 3,863 (91.9%)       3,551 of 3,863 (91.9%)
=======================================  ===========================  ===========================

The tree change of r27 did what it was for: utilization 63.5% (window
62 +/- 2) and 0.19 mW less clock power. The one miss is the shift-mode hold
of the column command register's D input at FF, 2.1 ps short, on the path
from its staging flop through the two ``BUFx2`` pads. The flow's constraints
leave this D pin's hold to sign-off, so neither the tree stage nor the hold
round repairs it; without the dummy loads the partition's divided-clock
tree and the staging flop's leaf moved by a few picoseconds against each
other, which took the 4.9 ps of r25 below zero in shift mode.

Top
---

::

   SIGNOFF FAIL mce_top (not signed off): 26 passed; failed: ir, levels; open: constrained
   fail drop/VSS: 2.4821 % (at most 2), 17.4 mV at delaybuf_189_clk_core (71.658, 169.56)
   levels: the partition's sign-off reads FAIL
   constrained: the two command-port 'tool:' rows (400 ports func, 416 shift)

=======================================  ===========================  ===========================
Figure                                   dev (r26 partition)          r28
=======================================  ===========================  ===========================
block power, workload                    46.944 mW                    45.304 mW
macros (8 partitions, 8 SRAMs)           41.505 mW                    39.951 mW
top's own power                          5.439 mW                     5.353 mW
top's clock, sequential, combinational   3.429, 0.930, 1.080 mW       3.384, 0.933, 1.036 mW
setup at SS, func / shift                +145.3 / +1,192.7 ps         +160.4 / +1,187.8 ps
hold SS, TT, FF (both modes)             +28.5, +18.8, +6.7 ps        +39.2, +22.9, +3.6 ps
IR drop VSS                              PASS                         2.48%, FAIL
detailed routing                         2 h 23 min at 7 threads      55 min at 15 threads
=======================================  ===========================  ===========================

Tree stage of r28's top: 45 of 164 chain links taken out, top flops at
504.0 to 571.6 ps on the estimate (554.4 to 632.0 before), 71 gates of 568
flops driving their flops directly, partition pins with no delay buffers,
SRAM branch with 9 delay buffers, 2,254 hold buffers. Final stage: 2
drivers swapped to SLVT, latest partition leaf 14.2 ps ahead of the latest
top flop, hold through the partitions' outputs 12.1 ps at FF.

The top's own power is 5.353 mW against 8.075 mW in 1.0 (-33.7%), 0.15 mW
over the 5.2 mW target. By unit in the dev run (``scripts/unit_power.py`` on
its instance table): the top's clock tree 2.79 mW of 585 cells outside the
units, of which 188 delay buffers 1.16 mW and 107 leaf buffers 1.09 mW;
1,053 of the top's clock cells are ``BUFx12``, the only buffer that the
top's tree builder is given (``flow/top/route.mk``). Flops 0.93 mW, gates
0.18 mW. Trials on this follow in run record r29.

The VSS drop peaks at a delay buffer of the ``clk_core`` chains in the
spine; the dev top, with a different chain placement, passed the same
check.

Block
-----

- Flat timing (``make flat-timing``): FAIL in shift mode at FF, hold -1.3
  ps at ``u_channel_N/u_command_out.col_cmd[0]/D`` in every partition, the
  partition's own miss; func FF +3.6 ps, func SS +22.0 ps, shift SS +19.3
  ps, all passing.
- Clock report (``make clock-report``): FAIL at SS. Insertion passes
  (clk_core 459.2 to 563.1 ps, at most 600; divided clocks up to 506.9 ps,
  at most 715), but the leaves of each partition spread over 92.7 ps at SS
  (at most 80; 66.4 ps at FF) and the block's over 103.8 ps (at most 100;
  76.0 ps at FF). The dev top on r26's partition read 94.6 and 97.5 ps:
  the gated partition's spread was over its limit before this run's tree
  change and had not been measured, because no routed top of 1.1 existed.
  Release 1.0 read 75.3 ps a partition and 80.5 ps the block.
- ``make measure``: PASS (partition 63.5%, SLVT 10.7% and 5.8%, channels
  2.112 um). Scan flush of every chain of both levels: PASS. Four-state
  check: PASS. ``make divider-phase`` was not run.
- Gated flops on the final netlists (``scripts/gate_share.py``): partition
  3,551 of 3,863 (91.9%), top 3,377 of 3,745 (90.2%).

What follows
------------

- Partition leaf spread: behind the gates, the tree builder balances each
  gate as a sink and leaves the subtree below it out, as it does at the top
  (specification, "Clock insertion and skew"). The partition needs the
  top's kind of step, levelling the gated subtrees against the free leaves,
  judged with the clock report's figure on the routed partition.
- The divided-clock D pads: the shift-mode hold at FF needs a few
  picoseconds more than two ``BUFx2`` give on this tree.
- Top power and IR: smaller clock buffers at the top (run record r29).

``runs/signoff.csv`` was rewritten by this run in its clone; the committed
file keeps release 1.0's figures, since r28 is not a signed-off run.
Pictures: ``runs/mce_channel_route_r28.png``, ``runs/mce_channel_gates_r28.png``,
``runs/mce_top_route_r28.png``, ``runs/mce_top_gates_r28.png`` (``make pictures``
in the run's clone).
