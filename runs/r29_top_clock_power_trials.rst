Run r29: top tree-stage trials for the top's own power
======================================================

Flow of commit 670f559 with one change per trial, on the placement of the
development top of run r28 (the top flow on run r26's partition views).
Each trial runs the tree stage and global routing again (``do-cts
do-5_1_grt`` at 3 or 4 threads); the figures come from a session of the
flow on each ``5_1_grt.odb`` at the SS corner with global-route
parasitics: OpenSTA's ``report_power`` with its default activity (clocks
toggling every cycle, data at its default rate), so they compare the trees
with one another and are not the workload figure of sign-off; the clk_core
latency to the latest register; the flow's setup and hold.

Why: the top's own power on the workload is 5.353 mW in r28 (5.439 mW dev)
against the 5.2 mW target; its clock tree draws 3.38 mW of that, and every
one of its 1,053 clock buffers is ``BUFx12``, the only buffer in
``CTS_BUF_LIST`` of ``flow/top/route.mk``. The 188 delay buffers of the
chains above the gates drew 1.16 mW in the dev run, though a link inside a
chain drives only the next link.

======  ========================================  ==========  ========  ==========  ========  =========  ======
Trial   Change                                    Clock       Comb.     Latest      Setup     Hold at    Tree
                                                  group (mW)  (mW)      register    at SS     FF (ps)    hold
                                                                        (ps)        (ps)                 bufs
======  ========================================  ==========  ========  ==========  ========  =========  ======
dev     none                                      2.75        6.16      584.8       +170.0    +15.1      2,165
r29a    chain links inside a chain ``BUFx4``      2.58        6.24      593.1       +170.6    +15.0      2,640
r29b    ``CTS_BUF_LIST`` BUFx4f, BUFx8, BUFx12    2.12        6.19      593.3       +152.9    +15.0      2,341
r29c    r29b and links ``BUFx4f``                 2.10        6.31      597.6       +163.4    +15.0      2,733
======  ========================================  ==========  ========  ==========  ========  =========  ======

The combinational group here holds the eight partitions' views as well, so
only its differences count. The delay buffers alone read 0.421 mW (dev) and
0.269 mW (r29a) at SS.

Reading:

- Smaller links (r29a) are slower per link; the chain trim then takes 13
  more links out (50 of 159), but the top's flops spread wider (504.3 to
  571.7 ps against 501.6 to 563.6 on the estimate), 475 more hold buffers
  follow, and the latest register comes 8.3 ps later, 6.9 ps under the
  600 ps limit on the estimate. Not taken.
- Letting the tree builder size its own buffers (r29b) saves 23% of the
  clock group on this estimate, the most of the three, for 8.5 ps of
  latest latency and 176 hold buffers more. Scaled to the workload's 3.38
  mW it would take the top's own power to about 4.6 mW. The routed top of
  r18 read its latest flop 19 ps earlier than the estimate, which would
  leave r29b's latest register about 575 ps routed. This is the next
  attempt, to be judged on a routed top with sign-off's power and IR.
- r29c adds little to r29b and costs latency and hold buffers.

None of these is in the flow yet; r28's top is the flow of 3f51afb.
