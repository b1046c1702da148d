r22: first pass of the gated RTL through both flows
===================================================

The release 1.1 RTL (132 gates in the partition, 282 at the top) went through
``make final-channel NUM_CORES=15``, the views, the partition's sign-off
(``signoff run signoff/mce_channel.toml``, own ``--out``) and ``make
final-top``, from the uncommitted tree that became commit 4e05bfc. The
partition's first clock-tree attempt stopped in the divider tap step
(FLW-933): the leaf buffers that drive clock gates arrive a gated subtree
early, so their mean was no longer the registers' insertion delay, and no
trunk buffer lay within 40% of it. The tap now takes the mean clock arrival
of the clk_core registers (301.4 ps at the placement estimate).

Partition
---------

SIGNOFF FAIL, 25 passed; failed slack, clocks and record. Power fell to
2.498 mW from r21's 3.485 (28.3% less), and the routed design is otherwise
healthy: DRC 0, LVS clean, equivalence, gate-level simulation (22 of 22),
IR drop and scan flush of all four chains pass, utilization as before.

======================================  ==============  ==============
Figure                                  r21 (1.0)       r22
======================================  ==============  ==============
power_mw                                3.4852          2.4984
clock_power_mw                          1.4240          1.1528
sequential_power_mw                     1.3916          0.7337
combinational_power_mw                  0.6696          0.6120
flops behind a gate                     2,712 (70.2%)   3,551 (91.9%)
setup WNS at SS, func (ps)              +56.6           -26.1
hold WNS, worst corner (ps)             +5.1            -11.2
wire length (um)                        176,110         186,743
======================================  ==============  ==============

The three failures:

* Setup at a clock gate's enable: ``column_ready_q[3]`` through the column
  choice to ``u_bank_head.gen_bank[19].u_head_gate`` ENA, -26.1 ps at SS.
  The gate's clock pin sits at 188 ps, the launching flop behind the free
  trunk at 314 ps, and the ICG's setup is 96 ps at a 275 ps edge. On the
  global-route estimate the same path read +54.7 ps, so the flow never
  repaired it. A plain setup margin of 30 ps (tried in the aborted run
  between this one and r23) does not reach it; the flow now adds 80 ps of
  setup uncertainty at the gates' clock pins for its own repair
  (``flow/common/post_cts.tcl``).
* Hold on the core-to-divided crossings: ``col_stage_q`` to ``col_cmd`` and
  the row registers, -7.8 ps at FF in func and -11.2 ps in shift, 14 to 36
  endpoints. The divider tap now hangs on ``clkbuf_0_clk_core`` 74 um from
  the divider flops, and that wire scales less from SS to FF than the
  buffered tree: the divided registers are clocked 25 ps before the staging
  registers at SS but 31 ps after them at FF. The flow now repairs these
  crossings with 16 ps more hold uncertainty.
* Clock-pin slew: 87.6 ps at TT on 4 pins of ``u_bank_head.gen_bank[21]``,
  on ``clknet_2_2_0``, a tree net above the leaf level that the wide-leaf
  split did not look at. The split now takes every tree net with
  registers on it.

The record check failed on power (lower, as intended), setup and wire
length against r20's recorded figures.

Top
---

The tree stage failed twice. First, ``cts_post.tcl`` hung the SRAM port
gates on register leaves behind clock gates (the lanes' ``stamp_clk``,
``count_clk`` and bank gates), which would have clocked the SRAMs only while
those groups load, and hold repair then stopped at its buffer limit
(RSZ-0060, 5,017 buffers). Only leaves on the free clock qualify now (4 of
472). Second, with that fixed, the hold repair still found 1,830 endpoints
at up to -117.6 ps. The tree builder had put 13 delay buffers in front of
the free trunk, so the 268 free flops sat at 630 ps against the gated
flops' 510 ps, over the 600 ps insertion limit, and the port registers
missed hold against port budgets taken from the mean arrival. The tree
stage now removes delay buffers from the free trunk, root first, until the
free flops are within 12.5 ps of the gated ones (r23).
