Run r30: clock gate clones in the partition's tree stage
========================================================

Why: run r28's clock report failed on the leaf spread, 92.7 ps in each
partition at SS against the 80 ps limit (specification, "Clock targets")
and 103.8 ps across the block against 100. The partition's own sign-off
passes its port skew (36.1 ps); the spread is between registers of one
partition, so the cause is inside the partition's tree.

Where the spread comes from (r28, routed)
------------------------------------------

``scripts/clock_leaf_groups.tcl`` on r28's ``6_final.odb`` with sign-off's
SS extraction (``build/signoff/mce_channel/parasitics/SS.spef``) and the SS
corner alone; latencies from the partition's clock port, so they are about
170 ps below the clock report's, which counts from the top's port.
``scripts/clock_leaf_tree.py`` gives::

   132 gates; CLK 198.3 to 262.0 ps; gate delay 24.2 to 32.4;
   GCLK to latest register 52.9 to 123.9 (median 62.2);
   free 293.3 to 334.7; gated 292.7 to 384.5; spread 91.8 ps

The free registers and most gated groups end between 293 and 335 ps. The
latest leaves all lie under the gates of ``u_bank_head`` (44 or 45
registers a gate, 50 such gates): ``gen_bank[8].u_head_gate`` ends at 384.5
ps, ``gen_bank[8].u_next_gate`` at 382.7, ``gen_bank[21]`` at 379.9. Under
``gen_bank[8].u_head_gate`` the gate's output (260.6 ps) drives one
``BUFx8`` whose net spans 18.7 x 92.9 um, 57 ps to its output, and 13 leaf
buffers below it end at 360 to 382 ps, 124 ps below the gate's output. The
configuration registers' gate, whose 87 registers lie within 3.3 x 16.5 um,
takes 66 ps from its output to its latest register. The registers of one
bank's head are placed beside the logic that reads them, across the
partition's height, while their gate sits among its enable logic; the tree
builder then crosses the whole span below the gate.

The change
----------

``flow/channel/pre_cts.tcl``, before the tree: the registers of a gate
whose sinks span more than a limit (half perimeter of their box) are cut
in two at the median of the box's longer side, again until every group
spans the limit or less, while every group keeps 8 registers or more. Each
group gets its own copy of the gate (same cell, clock, enable and scan
enable) at its centroid. Every register keeps its enable; equivalence
proves clock gates as enables and handles cloned cells ('signoff help
logic'). The same commit gives the divided-clock registers' D inputs a
third ``BUFx2`` (r28: -2.1 ps shift hold at FF) and lets the divided-clock
tree collapse remove the tree builder's delay buffers as well as its
``clkbuf_`` cells.

Trials
------

Flow of commit 3add432 with the change, on r28's placement (its
``build/channel`` copied into a worktree each), ``make grt-channel
NUM_CORES=4`` (tree stage and global routing again). Spread and latency
from ``scripts/clock_leaf_groups.tcl`` at ``5_1_grt`` with global-route
parasitics and the SS corner alone, the two divider flops left out;
setup, hold and clock-pin slew from a session with both corners on
``5_1_grt.odb``; utilization is the standard-cell area over the core area
(the partition has no macro), at global route. All are estimates.

=======  ========  ======  ==========  ===========  =======  =======  =====  ======  ========
Trial    Limit     Gate    Leaf        Latest       Setup    Hold     Clock  Hold    Util.
         (um)      copies  spread      register     SS (ps)  FF (ps)  pin    bufs    (%)
                           (ps)        (ps)                           slew   (tree,
                                                                      (ps)   GRT)
=======  ========  ======  ==========  ===========  =======  =======  =====  ======  ========
r28      none      0       106.9       438.5        +25.4    +3.2     50.5   341+41  63.19
r30a     40        149     78.5        436.6        +0.4     +8.0     38.1   478+41  64.87
r30b     60        87      65.6        399.0        +2.8     +8.2     40.8   429+17  63.98
r30c     80        57      66.0        392.8        +13.8    +3.2     40.4   410+19  63.79
=======  ========  ======  ==========  ===========  =======  =======  =====  ======  ========

Global routing had no overflow in any trial. The first attempt at r30b
stopped in the tree stage (``divide by zero`` in the divided-clock tree
collapse): the tree builder had put delay buffers into the column clock's
tree, which the collapse did not walk; with the collapse fixed it ran
through.

Where the gates sit in r30c's tree (``clock_leaf_tree.py``)::

   189 gates; CLK 242.2 to 290.1 ps; gate delay 25.8 to 36.5;
   GCLK to latest register 54.4 to 93.5 (median 69.1);
   free 326.8 to 373.6; gated 328.4 to 392.8; spread 66.0 ps

against r28 at the same stage::

   132 gates; CLK 241.3 to 308.9 ps; gate delay 25.0 to 34.0;
   GCLK to latest register 54.3 to 131.4 (median 64.6);
   free 331.6 to 390.0; gated 340.1 to 438.5; spread 106.9 ps

Reading:

- The copies take the long gated subtrees out (at most 93.5 ps below a
  gate's output against 131.4) and the latest register comes 46 ps
  earlier; the tree builder then lets the gates' clock pins arrive over a
  narrower range (242 to 290 ps against 241 to 309).
- 40 um makes 149 copies; their clock pins spread over the partition and
  the trunk reaches them late (CLK up to 343.5 ps), so the spread gains
  less and utilization rises 1.7 points, past the 64% bound. 60 and 80 um
  give the same spread; 80 um costs 0.6 points of utilization and 12 ps
  less setup than r28, 60 um 0.8 points and 23 ps. 80 um is taken.
- r28's routed spread was 15 ps below its global-route estimate; the same
  ratio puts r30c near 58 ps routed. Routed utilization was 0.3 points
  above global route in r28, which would put r30c at about 64.1%, at the
  upper bound of the window; the run of record decides.

Commit ca46d6b carries the 80 um limit, the third D pad, the collapse fix
and the top's tree buffers of run r29 trial b.
