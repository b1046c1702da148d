r16: clock-leaf ECO on the r15 partition, stopped in detailed routing
=====================================================================

Run r15's partition failed sign-off on 11 register clock pins over 60 ps
at TT, all on gated leaf nets of ``u_bank_head``. This run tried a scripted
ECO on the routed database (``make final-channel CHANNEL_ECO=clock`` with
``flow/channel/eco_clock.tcl``, 6 threads, on a copy of r15's build folder):
each group of slow sinks gets a sibling leaf buffer, driven from the net
that feeds the original leaf buffer, and only the nets of new and moved
cells lose their wires.

Cause as read on r15
--------------------

A script over every clock net of r15's routed partition, on sign-off's TT
extraction, gave each leaf's widest sink distance from its driver and its
slowest sink:

=============================================  =========  ========  ==========
Leaf net                                       Sinks      Widest    Worst slew
=============================================  =========  ========  ==========
``clknet_2_0__leaf_..gen_bank[13].next_clk``   10         24.5 um   108.2 ps
``clknet_2_0__leaf_..gen_bank[0].next_clk``    8          33.5 um   74.1 ps
``clknet_2_0__leaf_..gen_bank[3].next_clk``    8          21.3 um   55.4 ps
``clknet_2_1__leaf_..gen_bank[12].next_clk``   10         37.5 um   37.6 ps
``clknet_2_1__leaf_..gen_bank[0].next_clk``    10         34.6 um   36.5 ps
=============================================  =========  ========  ==========

Of the 19 leaves whose sinks reach 30 um or more, 3 read over 45 ps. The
spread of a leaf does not decide its slew. The worst leaf carries 19.5 fF of
routed wire for 10 sinks. Each of the six leaves over 45 ps is the first
leaf (``2_0``) of its gated tree, while the other three leaves of the same
gates read 26.6 to 36.5 ps. The routes of those first leaves have not yet been read.

ECO
---

The round's own extraction read the database as sign-off did (``ECO clock
before: 11 register clock pins over 60 ps at TT, worst 108.2 ps``). It
moved 18 sinks of three leaf nets to 7 new leaf buffers and marked 10 nets
for routing. Detailed routing then went over the whole die in every
iteration:

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          725         about 33
1          569         about 40
2          stopped     --
=========  ==========  ========

In its third iteration it stopped with::

    [ERROR DRT-1231] Pin u_bank_head.gen_bank\[23\].head_row_q\[5\]$_DFFE_PP_/SE does not have access point

a pin of a net that the round had not touched, beside a new buffer. The
stage failed after 1 h 59 min, so no GDS, extraction or sign-off followed.

Not checked
-----------

The round was not run again with the wires of the nets around new buffers
removed as well. Whether the slow first leaves come from their routes or
from the tree builder's placement of their buffers has not been read.
``CHANNEL_ECO`` is back at 0 by default, so ``make signoff`` gives r15's
partition again.
