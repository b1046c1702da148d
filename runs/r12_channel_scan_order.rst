r12: the partition with chains in clock-leaf order
==================================================

Run r07 left the partition at 66.9% utilization against 62%, with 2,918 hold
buffers (213 um2) and 4,351 repair buffers in all (477 um2), and with slew
over its limits at 74 pins after extraction. This run rebuilds the partition
from synthesis with the causes of all three fixed in the flow, and with the
assertion hold-off of commit c7498a7 (no synthesized logic changes, but a new
synthesis: 24,426 cells of 3,111.0 um2 against r07's 24,329 of 3,122.0 um2).

Hold paths before repair
------------------------

We built the tree on r07's placement without the repair step and read the
hold slack of every scan flop's SI and D pins at FF
(``build/dbg_hold``). A chain link joins two flops of one clock leaf in 802 of
3,857 links, since the chains were stitched by location before the tree
existed. All 802 met the 8 ps margin (worst +11.4 ps). Of the 3,055 links
across two leaves, 1,581 missed it, 1,546 of them with less than 10 ps of skew
between launch and capture. The cause is the 5% derate on the two clock
paths. Once a link leaves its leaf, the clock reconvergence credit covers only
the part up to the common buffer, and the derate on the rest (up to 160 ps
of each path at FF) costs about 10 ps. Neither SI hold time nor skew between neighbours is
the cause.

The other large group is 45 D pins of the command registers with -50 to -135
ps. These are clk_core to clk_col and clk_row paths, and with both corners
loaded the divided clocks take the slow corner's latency up to the divider
at the fast corner too (closing notes of the sign-off tool, "asap7"), so the
flow pads paths that a single-corner run at FF does not see as short.

Fixes
-----

- ``flow/common/scan_restitch.tcl`` (after the tree, before repair) walks
  the clock tree depth first, siblings nearest first, and cuts the four
  chains again from the flops in that order: 3,522 of 3,857 links now join
  flops of one leaf. ``repair_design`` after the restitch stopped the tree
  step with a segmentation fault in ``dbNetwork::findFlatDbNet`` (it does so
  without the restitch too, once the divided-clock trees have been edited),
  so the new links are repaired at global routing.
- Leaf clusters of at most 12 sinks within 20 um (``CTS_CLUSTER_SIZE``,
  ``CTS_CLUSTER_DIAMETER``). Clustered by buffer capacitance alone, the
  gated trees of ``u_bank_head`` left clock pins 65 um from their leaf buffer
  in r07, at 80.5 ps of slew at TT.
- ``SLEW_MARGIN = 15`` and ``CAP_MARGIN = 10`` at every ``repair_design``
  step. Run r07's 71 data pins read up to 9% over the global-route estimate.
- Timing-driven global placement, tried again at this outline: it ran
  without the OpenSTA abort of run r02 and stays on.
- The outline: ``flow/floorplan.py`` now sizes it for the routed partition
  (growth 2.6% through placement and 6% after it, measured here), which
  gives the same 45.36 by 136.08 um as before, 61.5% expected.

Before and after
----------------

Tree step on the same synthesis and placement (trial build ``ch12t``,
identical to r12 up to the tree):

==================================  ===========  ===========
Figure                              r07          r12
==================================  ===========  ===========
links on one clock leaf             802          3,522
SI pins under 8 ps before repair    1,581        22
D pins under 8 ps before repair     77           98
hold endpoints repaired at the tree 1,730        195
hold buffers at the tree            2,548        891
hold buffers at global route        369          107
cells and taps after the tree       3,835 um2    3,522 um2
utilization after global route      66.9%        61.1%
==================================  ===========  ===========

Of r12's 891 hold buffers at the tree, most sit on the command registers'
clk_core to divided-clock paths described above (worst -173 ps on their D
pins, two scan links at -248 and -103 ps). They stay for now: the flow has
no single-corner hold step, and those paths do need some padding at FF.

Global routing: no overflow, 44% of the resources used, 223,695 um of wire.
Setup WNS +107.9 ps at SS after placement (estimate), no setup repair needed
at the tree or at global routing.

Detailed routing and sign-off
-----------------------------

Detailed routing (10 threads) went from 9,388 violations after the first
pass to 0 after eight iterations, in about 80 minutes with other runs on the
machine. ``make abstract-channel`` wrote the views one corner a session:
clk_core latency 275.3 ps at SS and 170.4 ps at FF (r07's views: 266.8 and
160.4 ps).

``signoff run signoff/mce_channel.toml -j 3 --record``: ``SIGNOFF PASS
mce_channel: 27 passed``. A first run had failed only on the two slew rows of
``signoff/pending``, which no longer matched a failure and were removed.

=====================================  ==============  ==============
Figure (sign-off, extracted)           r07             r12
=====================================  ==============  ==============
setup WNS at SS, func (ps)             +14.3           +41.1
setup WNS at SS, shift (ps)            +4,420          +4,420.8
hold WNS at FF, func and shift (ps)    +2.6            +7.1
hold WNS at SS, func (ps)              +14.1           +12.3
clock-pin slew at TT, worst (ps)       80.5 (3 over)   50.4
data slew at SS, worst (ns)            0.349 (71 over) 0.303
utilization (cells and taps)           66.9%           61.1%
cells (buffers and ties aside)         --              22,294
wire (um)                              164,671         175,564
IR drop, VSS                           0.20%           0.35%
power on the workload (mW)             3.54            3.25
DRC, LVS                               0, clean        0, clean
mutants                                29/30, 19/20    29/30, 19/20
=====================================  ==============  ==============

The worst hold at FF (+7.1 ps) is a scan link across clock leaves, from
``u_queue_refill.refill_column[5]`` to ``u_clock_divider.phase[1]``/SI. The
worst setup at SS (+41.1 ps) ends at a bank clock gate's enable. ``make
scan-flush-channel`` shifts all four chains (966, 966, 966 and 963 flops)
and passes.

Not done in this run: the command registers' hold padding at FF (see above),
and a run at another thread count.
