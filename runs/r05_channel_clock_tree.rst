r05: partition clock tree and the divided clocks
================================================

``make cts-channel`` on the placed partition of 24 banks, NUM_CORES 8, five
tries on one placement. Arrivals below are late arrivals at register clock
pins at SS (early at FF where given), with placement parasitics and the clock
wires estimated on M5, so they are estimates.

The stock tree put the two divider flops among the clk_core leaves and their
inverters and test muxes wherever placement had left them, 50 to 90 um from
the command registers. The divided clocks then came out 500 ps after clk_core,
and hold repair stopped at the buffer limit::

   [INFO RSZ-0032] Inserted 5166 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The path report showed three causes. The divider flop of clk_col was also
``phase_q[0]``: synthesis had merged the two, since ``col_div_q`` was the same
function of the same bit, so the clock left a flop with ten data loads. An
``INVx1`` behind it drove 12 fF of wire to the mux. And the column command
registers were spread over 90 um of the partition's height, so their tree
needed three levels.

We changed four things, each in the partition's flow except the first:

- ``col_div_q`` toggles from its own output (``rtl/channel/clock_divider.sv``),
  so it cannot be merged with the phase counter. The testbench passed on the
  new RTL (15 of 15 bench items).
- The row and column command registers are placed under their pins at the
  outer edge, and the divider flops, their inverters and the test muxes sit in
  one cluster beside them (``flow/channel/pre_cts.tcl``).
- After the tree is built, the divider flops move to a tap on the clk_core
  trunk (the first buffer nearest the cluster within 40% of the leaf arrival),
  and the test muxes' clk_core inputs hang on that tap behind four buffers that
  stand in for the divider's clock-to-output, so shift mode sees about the same
  latency (``flow/channel/post_cts.tcl``).
- Each divided clock drives its 23 or 25 registers through one BUFx16f in
  place of the builder's three levels.

A first version of the last step also removed the buffer that fed the
forwarded-clock port buffer, so ``col_clk`` and ``row_clk`` were left
undriven. Global routing's timing warned of it
(``STA-1062 generated clock clk_col_out source pin col_clk missing paths``),
and the port buffers now hang on the mux output.

=====================================  ============  ============  ============  ============
Try                                    clk_core      clk_col       clk_row       Hold buffers
=====================================  ============  ============  ============  ============
stock tree, tap buffer before tree     190-333       639-1453      594-1320      5166, stopped
cluster at the command pins, port tap  292-340       424           349           --
own col flop, port tap                 298-364       354           352           2741
trunk tap, one buffer a divided tree   299-366       322           318           2765
same, early at FF                      139-172       146           144           --
same, shift mode                       302-321       288-320       288-320       --
=====================================  ============  ============  ============  ============

In shift mode every register takes clk_shift, and the divided registers take
it through the test muxes, so their range covers both divided trees. That
row was measured with three delay buffers ahead of the muxes, 25 ps early;
the flow now uses four.

The partition's clock spread, divided clocks included, went from about
1,100 ps to 67 ps at SS.

Most of the 2,765 hold buffers are on scan paths between neighbouring flops
(381 of the 463 worst hold endpoints before repair were SI pins), where a
clock-to-output of 25 to 38 ps at FF meets 10 ps of uncertainty, the 8 ps
repair margin and up to 30 ps between gated and free leaves. About 70 more are
on paths from clk_core into the divided clocks. With both corners in one
session the flow gives the divided clocks the slow corner's latency up to the
divider at FF as well (a capture arrival of 317 ps where the one-corner value
is about 176 ps), so it over-repairs those paths; sign-off times one corner a
session and does not see that excess. Hold repair added 5.4% of cell area.
